// Transmit flit scheduler: TLP packing from templates, PRBS payload, CRC and FEC.
module lle_tx_gen
  import lle_pkg::*;
(
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         advance,

  input  logic         gen_enable,
  input  logic         idle_enable,
  input  logic [7:0]   template_first,
  input  logic [7:0]   template_last,
  input  logic [15:0]  flit_limit,

  // reasons to hold or to send an idle flit
  input  logic         nak_hold,
  input  logic         replay_busy,
  input  logic         replay_full,
  input  logic         ack_waiting,
  input  logic         nak_pending,
  input  logic         credit_return_pending,

  input  logic [255:0] prbs_word,
  output logic         prbs_step,

  // credit check of the template at the head of the queue
  output logic [1:0]   credit_check_vc,
  output logic [2:0]   credit_check_length,
  input  logic         credit_ok,
  output logic         credit_consume,

  output logic         flit_start,
  output logic [7:0]   flit_start_sequence,
  output logic         log_write,
  output logic [7:0]   log_sequence,
  output logic         build_active,

  // scheduler output register
  output logic         new_valid,
  output logic [255:0] new_word,
  output logic [2:0]   new_index,
  output logic         new_sequenced,

  output logic [7:0]   next_sequence,
  output logic         limit_reached,
  output logic         tlp_event,

  // register ring
  input  logic         template_access_request,
  input  logic         template_access_write,
  input  logic         template_access_high,
  input  logic [7:0]   template_access_address,
  input  logic [63:0]  template_access_write_data,
  output logic         template_access_done,
  output logic [63:0]  template_access_read_data
);

  // FLIT STATE
  logic       building;        // words 1 to 7 of a flit are still to be built
  logic [2:0] slot;
  logic       slot_last;       // building word 7
  logic       flit_sequenced;
  logic [7:0] flit_sequence;
  logic [2:0] tlp_remaining;
  logic [15:0] sent;

  // TEMPLATE QUEUE
  // Head (current), next, and the macro output as a third entry. A fetch is issued only
  // when the macro output may be overwritten, from registers alone, so one TLP per cycle is
  // sustained.
  logic         head_valid;
  logic [127:0] head;
  logic         second_valid;
  logic [127:0] second;
  logic         fetched_valid;
  logic [7:0]   fetched_index;
  logic [7:0]   fetch_index;
  logic [127:0] fetched;

  logic         queue_on;
  logic         fetch_wanted;
  logic         fetch;
  logic         ring_turn;
  logic         ring_take;
  logic         pop;

  function automatic logic [7:0] template_after(logic [7:0] index, logic [7:0] first, logic [7:0] last);
    logic [7:0] result;
    result = index + 8'd1;
    if (index == last) begin
      result = first;
    end
    return result;
  endfunction

  assign queue_on = gen_enable;
  assign fetch_wanted = queue_on && !(head_valid && second_valid && fetched_valid);
  assign ring_turn = slot_last;
  assign ring_take = template_access_request && !template_access_done && (ring_turn || !fetch_wanted);
  assign fetch = fetch_wanted && !ring_take;

  // Queue moves at the end of the cycle
  logic after_pop_head_valid;
  logic after_pop_second_valid;
  logic head_load;
  logic head_from_fetched;
  logic second_load;
  logic fetched_stays;

  assign after_pop_head_valid = pop ? second_valid : head_valid;
  assign after_pop_second_valid = pop ? 1'b0 : second_valid;
  assign head_from_fetched = !after_pop_head_valid;
  assign head_load = (head_from_fetched && fetched_valid) || (pop && second_valid);
  assign second_load = after_pop_head_valid && !after_pop_second_valid && fetched_valid;
  assign fetched_stays = after_pop_head_valid && after_pop_second_valid && fetched_valid;

  always_ff @(posedge clock) begin
    if (!reset_n || !queue_on) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
      fetched_valid <= 1'b0;
      fetched_index <= '0;
      fetch_index <= template_first;
    end else begin
      head_valid <= after_pop_head_valid || fetched_valid;
      second_valid <= after_pop_second_valid || (after_pop_head_valid && fetched_valid);
      if (fetch) begin
        fetched_valid <= 1'b1;
        fetched_index <= fetch_index;
        fetch_index <= template_after(fetch_index, template_first, template_last);
      end else if (fetched_stays && ring_take) begin
        // the ring access overwrote the macro output, so the template is fetched again
        fetched_valid <= 1'b0;
        fetch_index <= fetched_index;
      end else begin
        fetched_valid <= fetched_stays;
      end
    end
  end

  logic head_enable;
  logic second_enable;
  logic head_clock;
  logic second_clock;

  assign head_enable = head_load || !reset_n;
  assign second_enable = second_load || !reset_n;

  lle_clock_gate u_head_gate (
    .clock       (clock),
    .enable      (head_enable),
    .scan_en     (scan_en),
    .gated_clock (head_clock)
  );

  lle_clock_gate u_second_gate (
    .clock       (clock),
    .enable      (second_enable),
    .scan_en     (scan_en),
    .gated_clock (second_clock)
  );

  always_ff @(posedge head_clock) begin
    if (!reset_n) begin
      head <= '0;
    end else begin
      head <= head_from_fetched ? fetched : second;
    end
  end

  always_ff @(posedge second_clock) begin
    if (!reset_n) begin
      second <= '0;
    end else begin
      second <= fetched;
    end
  end

  // TEMPLATE MACROS
  logic [63:0] template_low;
  logic [63:0] template_high;
  logic        ring_done;

  lle_sram_256x64 u_template_low (
    .clock        (clock),
    .chip_enable  (fetch || (ring_take && !template_access_high)),
    .write_enable (!fetch && template_access_write),
    .address      (fetch ? fetch_index : template_access_address),
    .write_data   (template_access_write_data),
    .read_data    (template_low)
  );

  lle_sram_256x64 u_template_high (
    .clock        (clock),
    .chip_enable  (fetch || (ring_take && template_access_high)),
    .write_enable (!fetch && template_access_write),
    .address      (fetch ? fetch_index : template_access_address),
    .write_data   (template_access_write_data),
    .read_data    (template_high)
  );

  assign fetched = {template_high, template_low};

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      ring_done <= 1'b0;
    end else begin
      ring_done <= ring_take;
    end
  end

  assign template_access_done = ring_done;
  assign template_access_read_data = template_access_high ? template_high : template_low;

  // HEAD TEMPLATE
  logic [2:0] length;
  logic       fits;

  assign length = (head[2:0] == 3'd0) ? 3'd1 : head[2:0];
  assign credit_check_vc = head[4:3];
  assign credit_check_length = length;

  // SCHEDULE
  logic       can_start;
  logic       sequenced_ready;
  logic       start_sequenced;
  logic       start_idle;
  logic       active;
  logic [2:0] slot_now;
  logic       sequenced_now;
  logic [7:0] sequence_now;
  logic       continuing;
  logic       tlp_start;

  assign can_start = advance && !building && !nak_hold && !replay_busy;
  assign sequenced_ready = gen_enable && !replay_full && !limit_reached && head_valid;
  assign start_sequenced = can_start && sequenced_ready;
  assign start_idle = can_start && !sequenced_ready && idle_enable
                      && (ack_waiting || nak_pending || credit_return_pending);

  assign active = (advance && building) || start_sequenced || start_idle;
  assign slot_now = building ? slot : 3'd0;
  assign sequenced_now = building ? flit_sequenced : start_sequenced;
  assign sequence_now = building ? flit_sequence : next_sequence;
  assign continuing = building && (tlp_remaining != 3'd0);
  assign fits = ({1'b0, slot_now} + {1'b0, length}) <= 4'd7;

  assign tlp_start = active && sequenced_now && !slot_last && !continuing
                     && head_valid && credit_ok && fits;
  assign pop = tlp_start;
  assign credit_consume = tlp_start;
  assign prbs_step = active && !slot_last && (continuing || tlp_start);

  assign flit_start = start_sequenced;
  assign flit_start_sequence = next_sequence;
  assign log_write = active && sequenced_now && slot_last;
  assign log_sequence = sequence_now;
  assign build_active = building;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      building <= 1'b0;
      slot <= '0;
      slot_last <= 1'b0;
      flit_sequenced <= 1'b0;
      flit_sequence <= '0;
      tlp_remaining <= '0;
      next_sequence <= '0;
      tlp_event <= 1'b0;
    end else begin
      tlp_event <= tlp_start;
      if (active) begin
        building <= (slot_now != 3'd7);
        slot <= slot_now + 3'd1;
        slot_last <= (slot_now == 3'd6);
        if (tlp_start) begin
          tlp_remaining <= length - 3'd1;
        end else if (continuing) begin
          tlp_remaining <= tlp_remaining - 3'd1;
        end else begin
          tlp_remaining <= 3'd0;
        end
      end
      if (start_sequenced || start_idle) begin
        flit_sequenced <= start_sequenced;
        flit_sequence <= start_sequenced ? next_sequence : 8'd0;
      end
      if (start_sequenced) begin
        next_sequence <= next_sequence + 8'd1;
      end
    end
  end

  // Flits sent toward the limit, counted from the last time gen_enable was set. The compare
  // is registered: the count moves at most once in eight cycles.
  always_ff @(posedge clock) begin
    if (!reset_n || !gen_enable) begin
      sent <= '0;
      limit_reached <= 1'b0;
    end else begin
      if (start_sequenced && (sent != 16'hFFFF)) begin
        sent <= sent + 16'd1;
      end
      limit_reached <= (flit_limit != 16'd0) && (sent >= flit_limit);
    end
  end

  // WORD
  // Word 7 takes its CRC and FEC from the codes after word 5 and from word 6, which is in
  // the output register while word 7 is built. The three sources never meet, so they are
  // ORed under registered selects where possible.
  logic [63:0]  crc_state;
  logic [47:0]  fec_state;
  logic [8:0]   static_dlp;
  logic [111:0] check;
  logic [255:0] word;
  logic [255:0] word_last;
  logic [255:0] word_payload;
  logic [255:0] word_header;
  logic [127:0] prbs_high;
  logic         new_last;

  assign prbs_high = prbs_word[255:128];

  // Word 7 is built only while building, so its static DLP comes from the flit registers
  assign static_dlp = {flit_sequence, !flit_sequenced};
  assign check = check_bits(crc_state, fec_state, new_word, static_dlp);

  assign word_last = {check, 39'd0, static_dlp, 96'd0} & {256{slot_last}};
  assign word_payload = prbs_word & {256{continuing}};
  assign word_header = {prbs_high, head} & {256{tlp_start}};
  assign word = word_last | word_payload | word_header;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      new_valid <= 1'b0;
      new_index <= '0;
      new_last <= 1'b0;
      new_sequenced <= 1'b0;
    end else if (advance) begin
      new_valid <= active;
      new_index <= slot_now;
      new_last <= slot_last;
      new_sequenced <= sequenced_now;
    end
  end

  // The word register is clock gated so that advance loads one gate instead of 256 selects.
  // It loads zero after the last word, and the transmit output relies on a zero word while
  // new_valid is 0.
  logic word_enable;
  logic word_clock;

  assign word_enable = (advance && (active || new_valid)) || !reset_n;

  lle_clock_gate u_word_gate (
    .clock       (clock),
    .enable      (word_enable),
    .scan_en     (scan_en),
    .gated_clock (word_clock)
  );

  always_ff @(posedge word_clock) begin
    if (!reset_n) begin
      new_word <= '0;
    end else begin
      new_word <= word;
    end
  end

  // CODES
  // The code registers take the initial value after word 7, so no select sits in front of
  // the trees.
  logic code_enable;
  logic code_clock;

  assign code_enable = (advance && new_valid) || !reset_n;

  lle_clock_gate u_code_gate (
    .clock       (clock),
    .enable      (code_enable),
    .scan_en     (scan_en),
    .gated_clock (code_clock)
  );

  always_ff @(posedge code_clock) begin
    if (!reset_n) begin
      crc_state <= CRC_INIT;
      fec_state <= FEC_INIT;
    end else if (new_last) begin
      crc_state <= CRC_INIT;
      fec_state <= FEC_INIT;
    end else begin
      crc_state <= crc_next(crc_state, new_word);
      fec_state <= fec_next(fec_state, new_word);
    end
  end

endmodule
