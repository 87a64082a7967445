// Transmit output: word select, dynamic DLP insertion, faults, skid and port registers.
module lle_tx_out
  import lle_pkg::*;
(
  input  logic         clock,
  input  logic         reset_n,

  // new words from the generator
  input  logic         new_valid,
  input  logic [255:0] new_word,
  input  logic [2:0]   new_index,
  input  logic         new_sequenced,

  // replayed words
  input  logic         replay_valid,
  input  logic [255:0] replay_word,
  input  logic [2:0]   replay_index,
  input  logic         replay_repeat,

  // fault of the new flit
  input  logic         fault_drop,
  input  logic         fault_corrupt,
  input  logic [2:0]   fault_word,
  input  logic [2:0]   fault_dword,
  input  logic [15:0]  fault_pattern,

  // receive state for ACK and NAK
  input  logic         ack_valid,
  input  logic [7:0]   expected_sequence,
  input  logic         nak_pending,

  // credit return from the register ring
  input  logic         credit_return_write,
  input  logic [1:0]   credit_return_vc,
  input  logic [7:0]   credit_return_header,
  input  logic [9:0]   credit_return_data,

  output logic [63:0]  tx_data0,
  output logic [63:0]  tx_data1,
  output logic [63:0]  tx_data2,
  output logic [63:0]  tx_data3,
  output logic         tx_valid,
  input  logic         tx_ready,

  output logic         advance,
  output logic         dlp_commit,
  output logic         dlp_commit_nak,
  output logic         credit_return_pending,

  output logic         tx_flit_event,
  output logic         tx_idle_event,
  output logic         tx_replayed_event,
  output logic         tx_nak_event
);

  // INPUT SELECT
  // The generator and the replay never offer a word in the same cycle, and each holds a zero
  // word while its valid is 0, so the words are ORed without a select.
  logic         in_valid;
  logic [255:0] in_word;
  logic [2:0]   in_index;
  logic         in_new;
  logic         in_drop;

  assign in_new = new_valid;
  assign in_drop = new_valid && new_sequenced && fault_drop;
  assign in_valid = (new_valid && !in_drop) || replay_valid;
  assign in_word = new_word | replay_word;
  assign in_index = new_valid ? new_index : replay_index;

  logic accept;

  assign accept = advance && in_valid;

  // CREDIT RETURN TO SEND
  logic       return_pending;
  logic [1:0] return_vc;
  logic [7:0] return_header;
  logic [9:0] return_data;

  // DYNAMIC DLP FIELDS
  // The fields are taken with word 5 and the check-bit change is registered with word 6, so
  // word 7 only XORs registers. A NAK or credit return taken once is not sent again, so a
  // repeated copy carries only what became pending after the first.
  logic                     sample;
  logic [DYNAMIC_WIDTH-1:0] fields;
  logic [DYNAMIC_WIDTH-1:0] current;
  logic [111:0]             delta;

  assign sample = accept && (in_index == 3'd5);

  always_comb begin
    current = '0;
    current[DLP_ACK_VALID - DYNAMIC_BASE] = ack_valid;
    current[DLP_ACK_SEQ - DYNAMIC_BASE +: 8] = ack_valid ? (expected_sequence - 8'd1) : 8'd0;
    current[DLP_NAK_VALID - DYNAMIC_BASE] = nak_pending;
    current[DLP_NAK_SEQ - DYNAMIC_BASE +: 8] = nak_pending ? expected_sequence : 8'd0;
    current[DLP_CREDIT_VALID - DYNAMIC_BASE] = return_pending;
    current[DLP_CREDIT_VC - DYNAMIC_BASE +: 2] = return_pending ? return_vc : 2'd0;
    current[DLP_CREDIT_HEADER - DYNAMIC_BASE +: 8] = return_pending ? return_header : 8'd0;
    current[DLP_CREDIT_DATA - DYNAMIC_BASE +: 10] = return_pending ? return_data : 10'd0;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      fields <= '0;
      delta <= '0;
    end else begin
      if (sample) begin
        fields <= current;
      end
      delta <= check_delta(fields);
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      return_pending <= 1'b0;
      return_vc <= '0;
      return_header <= '0;
      return_data <= '0;
    end else if (credit_return_write) begin
      return_pending <= 1'b1;
      return_vc <= credit_return_vc;
      return_header <= credit_return_header;
      return_data <= credit_return_data;
    end else if (sample) begin
      return_pending <= 1'b0;
    end
  end

  assign credit_return_pending = return_pending;

  // COMMIT EVENTS
  // The receive side clears what was taken in the same cycle, so that an accept in order
  // right after still reopens the NAK.
  assign dlp_commit = sample;
  assign dlp_commit_nak = sample && nak_pending;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      tx_flit_event <= 1'b0;
      tx_idle_event <= 1'b0;
      tx_replayed_event <= 1'b0;
      tx_nak_event <= 1'b0;
    end else begin
      tx_flit_event <= sample && in_new && new_sequenced;
      tx_idle_event <= sample && in_new && !new_sequenced;
      tx_replayed_event <= sample && !in_new && !replay_repeat;
      tx_nak_event <= sample && nak_pending;
    end
  end

  // WORD ASSEMBLY
  // Word 7 is known one word ahead: both sources send words 6 and 7 on consecutive moves.
  // The flag has one copy for each lane that takes inserted bits.
  logic [3:1]   last_lane;
  logic         next_last;
  logic [255:0] inserted;
  logic [255:0] corrupt_mask;
  logic [255:0] out_word;
  logic         corrupt_here;

  assign next_last = (new_valid && (new_index == 3'd6)) || (replay_valid && (replay_index == 3'd6));

  (* keep *)
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      last_lane <= '0;
    end else if (advance) begin
      last_lane <= {3{next_last}};
    end
  end

  always_comb begin
    inserted = '0;
    inserted[127:DYNAMIC_LOW] = fields[127-DYNAMIC_LOW:0] & {(128-DYNAMIC_LOW){last_lane[1]}};
    inserted[CRC_LOW-1:128] = fields[DYNAMIC_WIDTH-1:128-DYNAMIC_LOW] & {(CRC_LOW-128){last_lane[2]}};
    inserted[191:CRC_LOW] = delta[191-CRC_LOW:0] & {(192-CRC_LOW){last_lane[2]}};
    inserted[255:192] = delta[111:192-CRC_LOW] & {64{last_lane[3]}};
  end

  assign corrupt_here = in_new && new_sequenced && fault_corrupt && (new_index == fault_word);

  always_comb begin
    for (int i = 0; i < 256; i++) begin
      corrupt_mask[i] = corrupt_here && (fault_dword == 3'(i / 32)) && fault_pattern[i % 16];
    end
  end

  assign out_word = in_word ^ inserted ^ corrupt_mask;

  // SKID AND PORT REGISTERS
  // tx_ready loads registers only. The upstream stages move with advance, a register, so
  // the word already in flight when tx_ready falls lands in the skid register. The data
  // registers take their selects from one copy of tx_valid and skid_valid for each lane.
  logic [255:0] out_data;
  logic [255:0] skid_data;
  logic         skid_valid;
  logic [3:0]   valid_lane;
  logic [3:0]   skid_lane;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      tx_valid <= 1'b0;
      skid_valid <= 1'b0;
      advance <= 1'b0;
    end else if (skid_valid) begin
      if (!tx_valid || tx_ready) begin
        tx_valid <= 1'b1;
        skid_valid <= 1'b0;
        advance <= 1'b1;
      end
    end else if (!tx_valid || tx_ready) begin
      tx_valid <= accept;
      advance <= 1'b1;
    end else if (accept) begin
      skid_valid <= 1'b1;
      advance <= 1'b0;
    end else begin
      advance <= 1'b1;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic out_free;

    assign out_free = !valid_lane[lane] || tx_ready;

    (* keep *)
    always_ff @(posedge clock) begin
      if (!reset_n) begin
        valid_lane[lane] <= 1'b0;
        skid_lane[lane] <= 1'b0;
      end else if (skid_lane[lane]) begin
        if (out_free) begin
          valid_lane[lane] <= 1'b1;
          skid_lane[lane] <= 1'b0;
        end
      end else if (out_free) begin
        valid_lane[lane] <= accept;
      end else if (accept) begin
        skid_lane[lane] <= 1'b1;
      end
    end

    always_ff @(posedge clock) begin
      if (!reset_n) begin
        out_data[64*lane +: 64] <= '0;
      end else if (skid_lane[lane]) begin
        if (out_free) begin
          out_data[64*lane +: 64] <= skid_data[64*lane +: 64];
        end
      end else if (out_free && accept) begin
        out_data[64*lane +: 64] <= out_word[64*lane +: 64];
      end
    end

    always_ff @(posedge clock) begin
      if (!reset_n) begin
        skid_data[64*lane +: 64] <= '0;
      end else if (!skid_lane[lane] && !out_free && accept) begin
        skid_data[64*lane +: 64] <= out_word[64*lane +: 64];
      end
    end
  end

  assign tx_data0 = out_data[63:0];
  assign tx_data1 = out_data[127:64];
  assign tx_data2 = out_data[191:128];
  assign tx_data3 = out_data[255:192];

endmodule
