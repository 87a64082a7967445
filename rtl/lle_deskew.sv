// Lane deskew: alignment search, then lockstep reads of the four elastic buffers.
module lle_deskew (
  input  logic         clock,
  input  logic         reset_n,

  // ELASTIC BUFFER HEADS (lane N in bits of N)
  input  logic [3:0]   head_valid,
  input  logic [255:0] head_data,
  input  logic [31:0]  head_parity,
  input  logic [3:0]   head_align,
  input  logic [3:0]   head_gap,
  input  logic [3:0]   overflow,
  input  logic [3:0]   drained,
  input  logic [3:0]   lane_in_reset,
  output logic [3:0]   read_take,

  // TO RX_FLIT
  output logic         deskew_word_valid,
  output logic [255:0] deskew_word,
  output logic         deskew_parity_error,
  output logic         deskew_flush,
  output logic         deskew_resync,
  output logic         deskew_aligned,

  // EVENTS
  output logic         realignment_event,
  output logic         overflow_event,
  output logic         parity_error_event
);

  localparam logic [4:0] HOLD_LIMIT = 5'd24;
  localparam logic [4:0] HOLD_MARGIN = 5'd3;

  logic       all_valid;
  logic [3:0] align_seen;
  logic       all_align;
  logic       any_align;
  logic       any_gap;
  logic       any_overflow;
  logic       any_lane_in_reset;
  logic       overflow_flush;
  logic       misalign;
  logic       flush;
  logic       take_all;
  logic       word_out;
  logic       resync;
  logic [3:0] discard;
  logic [3:0] fresh;
  logic       all_fresh;
  logic       holding;
  logic [4:0] hold_age;
  logic [4:0] hold_limit;
  logic [1:0] failed_holds;
  logic       searching;
  logic       settling;
  logic       settle_done;
  logic       settle_expired;
  logic       hold_expired;
  logic       search_restart;
  logic       found;
  logic       search_overflow;
  logic [31:0] parity_mismatch;

  // LANE CONDITIONS
  assign all_valid         = &head_valid;
  assign align_seen        = head_valid & head_align;
  assign all_align         = &align_seen;
  assign any_align         = |align_seen;
  assign any_gap           = |(head_valid & head_gap);
  assign any_overflow      = |overflow;
  assign any_lane_in_reset = |lane_in_reset;

  // ALIGNED
  // A gap flag means a word before it was dropped, so the lockstep order is already lost.
  assign overflow_flush = any_overflow || (all_valid && any_gap);
  assign misalign       = all_valid && any_align && !all_align;
  assign flush          = any_lane_in_reset || overflow_flush || misalign;
  assign take_all       = all_valid && !flush;
  assign word_out       = deskew_aligned && take_all && !all_align;
  assign resync         = deskew_aligned && take_all && all_align;

  // SEARCH
  // A lane that restarts empty after its reset is ahead of lanes that still hold old words,
  // and would overflow while it waited for them. So after a flush every lane discards every
  // word until all four have drained to a fill of 2 or less, and only then holds its next
  // alignment word. The heads then differ by no more than the lane skew plus that fill.
  // Discarding one word per core cycle drains about 0.06 words per cycle net, so a full
  // buffer takes up to about 500 cycles.
  //
  // The alignment words of one slot reach the four heads within the lane skew, 17 core
  // cycles at 16 ns, plus a cycle or two of synchronizer sampling. A hold that waits longer
  // than that without all four lanes has paired words of different slots (one lane discarded
  // its word of the slot before holding began), so the lanes drop their words and drain again
  // rather than lock one slot apart. The limit is 24 cycles after a core reset or a reset of
  // all four lanes, which may change the skew. After an alignment it is the spread seen then
  // plus 3, since the skew of a running link does not change, and it returns to 24 after four
  // failed holds in a row. An overflow during a hold also restarts the drain.
  assign all_fresh       = &fresh;
  assign holding         = searching && all_fresh && any_align;
  assign hold_expired    = searching && hold_age >= hold_limit;
  assign settle_expired  = settling && hold_age == HOLD_LIMIT;
  assign discard         = head_valid & (~head_align | {4{!all_fresh}} | overflow);
  assign found           = searching && all_align && all_fresh && !hold_expired && !any_overflow && !any_lane_in_reset;

  // SETTLE
  // The device may send several alignment words in a row, and a lane that left reset during
  // such a run sees fewer of them. After the match each lane drops the rest of its run, and
  // the lanes start in lockstep once all four hold a word that is not an alignment word, so
  // that they pair on the last word of the run.
  assign settle_done     = settling && all_valid && !any_align && !any_overflow && !any_lane_in_reset;
  assign search_overflow = all_fresh && (|(align_seen & overflow));
  assign search_restart  = (searching && !found && (search_overflow || hold_expired))
                        || (settling && !settle_done && (settle_expired || any_overflow || any_lane_in_reset));

  always_ff @(posedge clock) begin
    if (!reset_n || (deskew_aligned && flush) || search_restart) begin
      fresh <= '0;
    end else begin
      fresh <= fresh | drained;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n || deskew_aligned || found || !(holding || settling)) begin
      hold_age <= '0;
    end else if (hold_age != HOLD_LIMIT) begin
      hold_age <= hold_age + 5'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n || (&lane_in_reset) || (search_restart && hold_expired && failed_holds == 2'd3)) begin
      hold_limit <= HOLD_LIMIT;
    end else if (found) begin
      hold_limit <= (hold_age + HOLD_MARGIN > HOLD_LIMIT) ? HOLD_LIMIT : hold_age + HOLD_MARGIN;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n || found) begin
      failed_holds <= '0;
    end else if (search_restart && hold_expired) begin
      failed_holds <= failed_holds + 2'd1;
    end
  end

  always_comb begin
    if (deskew_aligned) begin
      read_take = {4{take_all}};
    end else if (settling) begin
      read_take = settle_done ? 4'b0000 : align_seen;
    end else if (found) begin
      read_take = 4'b1111;
    end else begin
      read_take = discard;
    end
  end

  // STATE
  assign searching = !deskew_aligned && !settling;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      deskew_aligned <= 1'b0;
      settling       <= 1'b0;
    end else if (deskew_aligned) begin
      deskew_aligned <= !flush;
    end else if (settling) begin
      deskew_aligned <= settle_done;
      settling       <= !settle_done && !search_restart;
    end else begin
      settling <= found;
    end
  end

  // PARITY
  always_comb begin
    for (int b = 0; b < 32; b++) begin
      parity_mismatch[b] = (^head_data[8*b +: 8]) ^ head_parity[b];
    end
  end

  // OUTPUT REGISTER
  // The word register loads every cycle: the macro outputs hold between reads, and
  // deskew_word_valid marks the cycles that carry a word.
  always_ff @(posedge clock) begin
    deskew_word <= head_data;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      deskew_word_valid   <= 1'b0;
      deskew_parity_error <= 1'b0;
      deskew_flush        <= 1'b0;
      deskew_resync       <= 1'b0;
      realignment_event   <= 1'b0;
      overflow_event      <= 1'b0;
      parity_error_event  <= 1'b0;
    end else begin
      deskew_word_valid   <= word_out;
      deskew_parity_error <= word_out && (|parity_mismatch);
      deskew_flush        <= deskew_aligned && flush;
      deskew_resync       <= resync;
      realignment_event   <= deskew_aligned && flush;
      overflow_event      <= deskew_aligned ? overflow_flush : search_overflow;
      parity_error_event  <= word_out && (|parity_mismatch);
    end
  end

endmodule
