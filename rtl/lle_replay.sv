// Replay slot ring, ACK and NAK handling, replay timer and replay read pipeline.
module lle_replay #(
  parameter int REPLAY_FLITS = 128
) (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         advance,

  // receive side, cycle 1 fields and cycle 2 event
  input  logic         check_last,
  input  logic [7:0]   check_ack_seq,
  input  logic [7:0]   check_nak_seq,
  input  logic         event_ack_valid,
  input  logic         event_nak_valid,

  // transmit generator
  input  logic         flit_start,
  input  logic         build_active,
  input  logic         new_valid,
  input  logic [255:0] new_word,
  input  logic [2:0]   new_index,
  input  logic         new_sequenced,
  input  logic         repeat_request,

  input  logic [15:0]  replay_timeout,

  output logic         replay_busy,
  output logic         replay_full,
  output logic [7:0]   oldest_sequence,

  // replayed words to the transmit output
  output logic         replay_valid,
  output logic [255:0] replay_word,
  output logic [2:0]   replay_index,
  output logic         replay_repeat,

  output logic         replay_event,
  output logic         replay_timeout_event,
  output logic         nak_ignored_event,
  output logic         ack_ignored_event
);

  localparam int BANKS = REPLAY_FLITS / 32;

  // SLOT ARITHMETIC
  function automatic logic [7:0] slot_add(logic [7:0] slot, logic [7:0] distance);
    logic [8:0] sum;
    sum = {1'b0, slot} + {1'b0, distance};
    if (sum >= 9'(REPLAY_FLITS)) begin
      sum = sum - 9'(REPLAY_FLITS);
    end
    return sum[7:0];
  endfunction

  function automatic logic [7:0] slot_increment(logic [7:0] slot);
    logic [7:0] result;
    result = slot + 8'd1;
    if (slot == 8'(REPLAY_FLITS - 1)) begin
      result = 8'd0;
    end
    return result;
  endfunction

  function automatic logic [BANKS-1:0] bank_of(logic [2:0] bank);
    logic [BANKS-1:0] select;
    for (int b = 0; b < BANKS; b++) begin
      select[b] = (bank == 3'(b));
    end
    return select;
  endfunction

  // WINDOW STATE
  logic [7:0] oldest;          // oldest unacknowledged sequence number
  logic [7:0] outstanding;     // flits from oldest to newest
  logic [7:0] oldest_slot;
  logic [7:0] newest_slot;
  logic [7:0] write_slot;      // slot of the next flit to start
  logic [7:0] fill_slot;       // slot of the flit being written

  // PRECOMPUTE IN CYCLE 1
  // The window checks and slot sums are taken from the DLP of the check register, so that
  // cycle 2 only selects. The oldest number moves only on an event, at most one per flit.
  logic [7:0] ack_distance;
  logic [7:0] nak_distance;
  logic [7:0] pre_ack_distance;
  logic [7:0] pre_nak_distance;
  logic       pre_ack_in_window;
  logic       pre_nak_in_window;
  logic       pre_nak_at_end;
  logic       pre_nak_after_ack;
  logic [7:0] pre_ack_slot;
  logic [7:0] pre_nak_slot;

  assign ack_distance = check_ack_seq + 8'd1 - oldest;
  assign nak_distance = check_nak_seq - oldest;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      pre_ack_distance <= '0;
      pre_nak_distance <= '0;
      pre_ack_in_window <= 1'b0;
      pre_nak_in_window <= 1'b0;
      pre_nak_at_end <= 1'b0;
      pre_nak_after_ack <= 1'b0;
      pre_ack_slot <= '0;
      pre_nak_slot <= '0;
    end else if (check_last) begin
      pre_ack_distance <= ack_distance;
      pre_nak_distance <= nak_distance;
      pre_ack_in_window <= (ack_distance <= outstanding);
      pre_nak_in_window <= (nak_distance < outstanding);
      pre_nak_at_end <= (nak_distance == outstanding);
      pre_nak_after_ack <= (nak_distance >= ack_distance);
      pre_ack_slot <= slot_add(oldest_slot, ack_distance);
      pre_nak_slot <= slot_add(oldest_slot, nak_distance);
    end
  end

  // EVENT IN CYCLE 2
  logic       ack_taken;
  logic       nak_window;
  logic       nak_taken;
  logic       nak_replay;
  logic [7:0] freed;
  logic [7:0] freed_slot;

  assign ack_taken = event_ack_valid && pre_ack_in_window;
  assign nak_window = ack_taken ? (pre_nak_after_ack && (pre_nak_in_window || pre_nak_at_end))
                                : (pre_nak_in_window || pre_nak_at_end);
  assign nak_taken = event_nak_valid && nak_window;
  assign nak_replay = nak_taken && pre_nak_in_window;

  always_comb begin
    freed = 8'd0;
    freed_slot = oldest_slot;
    if (nak_taken) begin
      freed = pre_nak_distance;
      freed_slot = pre_nak_slot;
    end else if (ack_taken) begin
      freed = pre_ack_distance;
      freed_slot = pre_ack_slot;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      oldest <= '0;
      outstanding <= '0;
      oldest_slot <= '0;
      newest_slot <= 8'(REPLAY_FLITS - 1);
      write_slot <= '0;
      fill_slot <= '0;
    end else begin
      oldest <= oldest + freed;
      outstanding <= outstanding - freed + {7'd0, flit_start};
      oldest_slot <= freed_slot;
      if (flit_start) begin
        fill_slot <= write_slot;
        newest_slot <= write_slot;
        write_slot <= slot_increment(write_slot);
      end
    end
  end

  assign oldest_sequence = oldest;

  // Full is registered from the count, which a flit start raises at most once in eight cycles
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      replay_full <= 1'b0;
    end else begin
      replay_full <= (outstanding >= 8'(REPLAY_FLITS));
    end
  end

  assign replay_event = nak_replay;
  assign nak_ignored_event = event_nak_valid && !nak_window;
  assign ack_ignored_event = event_ack_valid && !pre_ack_in_window;

  // REPLAY REQUESTS
  // One request waits at a time. A NAK or the timer replaces a waiting repeat, whose flit
  // that replay sends again, and a repeat never replaces a waiting replay.
  logic        request_waiting;
  logic [7:0]  request_slot;
  logic        request_repeat;
  logic        timer_fire;
  logic [15:0] timer;

  logic        request_now;
  logic [7:0]  request_now_slot;
  logic        request_now_repeat;

  always_comb begin
    request_now = request_waiting;
    request_now_slot = request_slot;
    request_now_repeat = request_repeat;
    if (nak_replay) begin
      request_now = 1'b1;
      request_now_slot = pre_nak_slot;
      request_now_repeat = 1'b0;
    end
  end

  // READ CONTROL, CYCLE 3: address and chip enable go straight to the macros
  logic             read_valid;
  logic [7:0]       read_slot;
  logic [2:0]       read_word;
  logic [7:0]       read_last_slot;
  logic             read_repeat;
  logic [BANKS-1:0] read_bank;

  logic             read_start;
  logic             read_step;
  logic             read_end;
  logic             replay_done;
  logic [7:0]       read_next_slot;

  assign read_next_slot = slot_increment(read_slot);

  assign read_step = advance && read_valid;
  assign read_end = read_step && (read_word == 3'd7);
  assign read_start = advance && request_now && (read_valid ? read_end : !build_active);
  assign replay_done = read_end && !request_now && (read_slot == read_last_slot);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      read_slot <= '0;
      read_word <= '0;
      read_last_slot <= '0;
      read_repeat <= 1'b0;
      read_bank <= '0;
    end else if (read_start) begin
      read_valid <= 1'b1;
      read_slot <= request_now_slot;
      read_word <= 3'd0;
      read_last_slot <= request_now_repeat ? request_now_slot : newest_slot;
      read_repeat <= request_now_repeat;
      read_bank <= bank_of(request_now_slot[7:5]);
    end else if (replay_done) begin
      read_valid <= 1'b0;
    end else if (read_end) begin
      read_slot <= read_next_slot;
      read_word <= 3'd0;
      read_bank <= bank_of(read_next_slot[7:5]);
    end else if (read_step) begin
      read_word <= read_word + 3'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      request_waiting <= 1'b0;
      request_slot <= '0;
      request_repeat <= 1'b0;
    end else if (read_start) begin
      request_waiting <= 1'b0;
    end else if (nak_replay) begin
      request_waiting <= 1'b1;
      request_slot <= pre_nak_slot;
      request_repeat <= 1'b0;
    end else if (timer_fire) begin
      request_waiting <= 1'b1;
      request_slot <= oldest_slot;
      request_repeat <= 1'b0;
    end else if (repeat_request && !request_waiting) begin
      request_waiting <= 1'b1;
      request_slot <= newest_slot;
      request_repeat <= 1'b1;
    end
  end

  // REPLAY TIMER
  // A repeat is a fault action and not a replay, so the timer counts on through its copy. A
  // time-out written below the running count fires at once.
  logic timer_counting;
  logic replay_running;

  assign timer_counting = (replay_timeout != 16'd0) && (outstanding != 8'd0) && !replay_running;
  assign timer_fire = timer_counting && (freed == 8'd0) && (timer >= replay_timeout);
  assign replay_timeout_event = timer_fire;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      timer <= '0;
    end else if (!timer_counting || (freed != 8'd0) || (replay_done && !read_repeat) || timer_fire) begin
      timer <= '0;
    end else begin
      timer <= timer + 16'd1;
    end
  end

  // MACROS
  // Reads and writes never meet: writes come from a new flit, and a read starts only when
  // no new flit is being built, while new flits are held until the replay has ended.
  logic             write_enable;
  logic [BANKS-1:0] fill_bank;
  logic [7:0]       macro_address;
  logic [127:0]     bank_low [BANKS];
  logic [127:0]     bank_high [BANKS];

  assign write_enable = advance && new_valid && new_sequenced;
  assign fill_bank = bank_of(fill_slot[7:5]);
  assign macro_address = read_valid ? {read_slot[4:0], read_word} : {fill_slot[4:0], new_index};

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic chip_enable;

    assign chip_enable = (read_step && read_bank[b]) || (write_enable && fill_bank[b]);

    lle_sram_256x128 u_low (
      .clock        (clock),
      .chip_enable  (chip_enable),
      .write_enable (write_enable),
      .address      (macro_address),
      .write_data   (new_word[127:0]),
      .read_data    (bank_low[b])
    );

    lle_sram_256x128 u_high (
      .clock        (clock),
      .chip_enable  (chip_enable),
      .write_enable (write_enable),
      .address      (macro_address),
      .write_data   (new_word[255:128]),
      .read_data    (bank_high[b])
    );
  end

  // BANK SELECT, CYCLE 4
  // One select register per half, placed by the mux of that half's macros. The keep
  // attribute stops synthesis from merging the two copies.
  logic [BANKS-1:0] select_low;
  logic [BANKS-1:0] select_high;
  logic             select_valid;
  logic [2:0]       select_word;
  logic             select_repeat;

  (* keep *)
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      select_low <= '0;
    end else if (advance) begin
      select_low <= read_valid ? read_bank : '0;
    end
  end

  (* keep *)
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      select_high <= '0;
    end else if (advance) begin
      select_high <= read_valid ? read_bank : '0;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      select_valid <= 1'b0;
      select_word <= '0;
      select_repeat <= 1'b0;
    end else if (advance) begin
      select_valid <= read_valid;
      select_word <= read_word;
      select_repeat <= read_repeat;
    end
  end

  logic [127:0] selected_low;
  logic [127:0] selected_high;

  always_comb begin
    selected_low = '0;
    selected_high = '0;
    for (int b = 0; b < BANKS; b++) begin
      selected_low = selected_low | (bank_low[b] & {128{select_low[b]}});
      selected_high = selected_high | (bank_high[b] & {128{select_high[b]}});
    end
  end

  // REPLAY DATA, CYCLE 5
  // The register loads once more after the last replayed word, so that it holds zero while
  // replay_valid is 0; the transmit output ORs it with the new word.
  logic data_load;
  logic data_clock;

  assign data_load = (advance && (select_valid || replay_valid)) || !reset_n;

  lle_clock_gate u_data_gate (
    .clock       (clock),
    .enable      (data_load),
    .scan_en     (scan_en),
    .gated_clock (data_clock)
  );

  always_ff @(posedge data_clock) begin
    if (!reset_n) begin
      replay_word <= '0;
    end else begin
      replay_word <= {selected_high, selected_low};
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      replay_valid <= 1'b0;
      replay_index <= '0;
      replay_repeat <= 1'b0;
    end else if (advance) begin
      replay_valid <= select_valid;
      replay_index <= select_word;
      replay_repeat <= select_repeat;
    end
  end

  // New flits wait until the last replayed word has passed the bank select
  assign replay_busy = request_waiting || read_valid || select_valid;

  // The replay timer stops for a replay but not for a repeat's copy
  assign replay_running = (request_waiting && !request_repeat) || (read_valid && !read_repeat)
                       || (select_valid && !select_repeat);

endmodule
