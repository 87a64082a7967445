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
  input  logic [23:0]  backlog,
  input  logic [3:0]   lane_in_reset,
  output logic [3:0]   read_take,

  // PAIRING CHECK
  output logic         pairing_check,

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
  localparam logic [6:0] HOLD_MARGIN = 7'd6;
  localparam logic [2:0] FAILED_HOLD_LAST = 3'd7;
  localparam logic [4:0] LEAD_SURE = 5'd12;
  localparam logic [5:0] LATE_GRACE = 6'd3;
  localparam logic [5:0] LEAD_APART = 6'd1;
  localparam logic [5:0] LEAD_SPAN = 6'd17;
  localparam logic [4:0] FILL_CYCLES = 5'd16;
  localparam logic [10:0] FILL_SPREAD = 11'd264;
  localparam logic [10:0] FILL_APART = 11'd16;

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
  logic [3:0] holding;
  logic [3:0] held;
  logic [3:0] skipping;
  logic [4:0] hold_age [4];
  logic [5:0] age [4];
  logic [4:0] lead [4];
  logic [5:0] youngest_age;
  logic [3:0] out_of_step;
  logic [3:0] step_held [4];
  logic [3:0] step_free [4];
  logic [3:0] out_of_step_held;
  logic [3:0] step_fault;
  logic       in_step;
  logic [3:0] step_enable [4];
  logic [3:0] late_alone;
  logic       narrow;
  logic       measuring;
  logic [5:0] lane_fill [4];
  logic [9:0] fill_sum [4];
  logic [4:0] fill_count;
  logic [3:0] fill_wider [4];
  logic [3:0] fill_ahead [4];
  logic       fill_compared;
  logic [3:0] fill_high;
  logic       fill_wide;
  logic       fill_pass;
  logic       fill_fail;
  logic [3:0] fill_order [4];
  logic       pairing_known;
  logic       pairing_fault;
  logic       trial_abandon;
  logic       slip;
  logic       split_seen;
  logic       split_free;
  logic [3:0] lead_held;
  logic [2:0] split_pending;
  logic [4:0] lead_top;
  logic [3:0] order_guess [4];
  logic [3:0] earlier [4];
  logic [3:0] expired;
  logic       any_expired;
  logic [3:0] timed_out;
  logic       any_timed_out;
  logic       spread_known;
  logic [2:0] failed_holds;
  logic       failed_hold;
  logic       drain_again;
  logic       forget_spread;
  logic [4:0] settle_age;
  logic       searching;
  logic       settling;
  logic       settle_done;
  logic       settle_expired;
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
  assign flush          = any_lane_in_reset || overflow_flush || misalign || pairing_fault;
  assign take_all       = all_valid && !flush;
  assign word_out       = deskew_aligned && take_all && !all_align;
  assign resync         = deskew_aligned && take_all && all_align;

  // SEARCH
  // A lane that restarts empty after its reset is ahead of lanes that still hold old words,
  // and would overflow while it waited for them. So after a flush every lane discards every
  // word until all four have drained to a fill of 2 or less, and only then holds its next
  // alignment word. From then on a head is at most a few cycles old, and the cycle in which a
  // lane's alignment word reaches its head tells when the word arrived.
  assign all_fresh = &fresh;
  assign holding   = {4{searching && all_fresh}} & align_seen & ~skipping;

  // AGES
  // A lane's age is how long ago its head word arrived. While it holds, that is the hold time,
  // started from the words already behind the word when it reached the head: a lane that
  // dropped a word and caught up reaches its next alignment word late, but with its true age.
  // A lane that is not holding gives its head word's age by its backlog alone.
  for (genvar lane = 0; lane < 4; lane++) begin : g_age
    assign age[lane] = held[lane] ? {1'b0, hold_age[lane]} : backlog[6*lane +: 6];

    always_ff @(posedge clock) begin
      if (!reset_n || !holding[lane] || found || expired[lane]) begin
        held[lane]     <= 1'b0;
        hold_age[lane] <= '0;
      end else begin
        held[lane]     <= 1'b1;
        hold_age[lane] <= age[lane][4:0] + 5'd1;
      end
    end
  end

  // HOLD RULE
  // Until the leads are known, a lane holds its alignment word for up to 24 cycles. A match
  // records each lane's lead, how much earlier than the latest lane its word arrived, and the
  // skew of a running link does not change. Once the leads are known a held word must be
  // in step with every other lane: the word at that lane's head, held or not, may not be younger
  // than the lead difference allows, by more than a margin of 6 cycles. A word that is out of
  // step has no partner on that lane, because the lane's copy of it went by or the lane holds an
  // earlier word, and the lane drops it. A late lane that holds word X while the early lanes
  // discarded theirs thus drops X at once, and the lanes pair on X+1. Timing alone cannot do
  // this at 16 ns of skew and alignment words 33 slots apart, since a late lane waits as long
  // for the early lanes' X+1 as for their X.
  always_comb begin
    youngest_age = age[0];
    for (int lane = 1; lane < 4; lane++) begin
      if (age[lane] < youngest_age) begin
        youngest_age = age[lane];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int other = 0; other < 4; other++) begin
        step_enable[lane][other] = (other != lane) && spread_known;
      end
    end
  end

  // After a failed pairing check or a split the order of the lanes is known. A lane drops an
  // alignment word that arrived 3 cycles ago or more while some lane whose copies arrive before
  // its own holds none, since that lane's copy went by. It drops it early, since every cycle it
  // holds adds to the wait of the other lanes for its next word.
  for (genvar lane = 0; lane < 4; lane++) begin : g_late
    assign late_alone[lane] = slip && holding[lane] && (|(earlier[lane] & ~holding)) && age[lane] >= LATE_GRACE;
  end

  // The other lane's head age is its age while it holds and its backlog otherwise. Both compares
  // are made, and the hold flags, which come late in the cycle from the buffer macros' outputs,
  // choose between them at the end.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int other = 0; other < 4; other++) begin
        step_held[lane][other] = step_enable[lane][other]
                              && 7'(age[lane]) + 7'(lead[other]) > 7'(age[other]) + 7'(lead[lane]) + HOLD_MARGIN;
        step_free[lane][other] = step_enable[lane][other]
                              && 7'(age[lane]) + 7'(lead[other]) > 7'(backlog[6*other +: 6]) + 7'(lead[lane]) + HOLD_MARGIN;
      end
      out_of_step[lane]      = |((holding & step_held[lane]) | (~holding & step_free[lane]));
      out_of_step_held[lane] = |step_held[lane];
    end
  end

  // The step check is registered, since it would otherwise sit between the buffer heads and
  // the read enables. A lane out of step drops its word a cycle later, and the lanes match a
  // cycle after all four hold, both well inside the margin.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      step_fault <= '0;
      in_step    <= 1'b0;
    end else begin
      step_fault <= out_of_step | late_alone;
      in_step    <= (&holding) && !(|out_of_step_held);
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign expired[lane] = holding[lane] && (age[lane] >= 6'(HOLD_LIMIT) || step_fault[lane]);

    always_ff @(posedge clock) begin
      if (!reset_n || forget_spread) begin
        lead[lane] <= '0;
      end else if (found || split_free) begin
        lead[lane] <= 5'(age[lane] - youngest_age);
      end
    end

    // An expired lane drops the rest of its run of alignment words too
    always_ff @(posedge clock) begin
      if (!reset_n || !searching || search_restart) begin
        skipping[lane] <= 1'b0;
      end else if (expired[lane]) begin
        skipping[lane] <= 1'b1;
      end else if (head_valid[lane] && !head_align[lane]) begin
        skipping[lane] <= 1'b0;
      end
    end
  end

  assign any_expired   = |expired;
  assign timed_out     = holding & {age[3] >= 6'(HOLD_LIMIT), age[2] >= 6'(HOLD_LIMIT),
                                    age[1] >= 6'(HOLD_LIMIT), age[0] >= 6'(HOLD_LIMIT)};
  assign any_timed_out = |timed_out;
  assign discard     = head_valid & (~head_align | {4{!all_fresh}} | overflow | skipping | expired);
  assign found       = (&holding) && in_step && !any_expired && !any_overflow && !any_lane_in_reset;

  // FAILED HOLDS
  // With the leads known, or the lane order known after a failed pairing check or a split, an
  // expired lane drops its word alone, the others keep theirs and the search goes on. Otherwise
  // an expired hold starts again from the drain. Each cycle with an expiry counts one failed
  // hold, and the eighth in a row forgets the leads and drains again. While a lane is in reset
  // its head is empty and the other lanes drop every alignment word, so those cycles are not
  // counted. The leads are kept across the reset of a lane, and forgotten after a core reset and
  // after all four lanes were in reset at once, which may change the skew.
  assign failed_hold   = searching && any_expired && !any_lane_in_reset;
  assign drain_again   = (failed_hold && (!(spread_known || slip) || failed_holds == FAILED_HOLD_LAST)) || split_seen;
  assign forget_spread = (&lane_in_reset) || (failed_hold && failed_holds == FAILED_HOLD_LAST);

  always_ff @(posedge clock) begin
    if (!reset_n || found || forget_spread) begin
      failed_holds <= '0;
    end else if (failed_hold) begin
      failed_holds <= failed_holds + 3'd1;
    end
  end

  // PAIRING CHECK
  // Without leads, a late lane whose partner copies went by in the drain pairs with the early
  // lanes' next alignment word. At 16 ns of skew and 33 slots between alignment words the two
  // pairings differ by 1 ns, less than the lead measurement can resolve at a match, and the flit
  // content cannot tell them apart either when the device repeats a flit at the alignment
  // interval. So a match without leads whose leads are all 12 cycles or less is taken at once,
  // since a pairing one interval apart has a lead of 18 cycles or more. Any other match is checked
  // by the lanes' fill once they read in lockstep.
  //
  // In lockstep every lane gives up one word per read, so the difference between two lanes' words
  // in hand (backlog plus head) is how many slots earlier one lane's copy of a word arrives than
  // the other's. A right pairing differs by up to 16 slots, a pairing one interval apart by 17 or
  // more. A single reading is off by up to a word, but the 941 ps core clock slips against the
  // 999.9 ps slots by a whole slot every 17 cycles, so the sum over 16 cycles comes within a
  // fraction of a word of 16 times the true difference. A pause in the device's words only
  // lowers the difference of a right pairing and raises that of a wrong one. The pairing is taken
  // if no two sums differ by more than 264 (16.5 words per cycle), and otherwise the block
  // realigns with the lane order from the sums (below). While the check runs, rx_flit marks a
  // flit that fails as bad and not as a CRC or FEC error.
  assign narrow    = (lead[0] <= LEAD_SURE) && (lead[1] <= LEAD_SURE)
                  && (lead[2] <= LEAD_SURE) && (lead[3] <= LEAD_SURE);
  assign measuring = pairing_check && deskew_aligned;

  for (genvar lane = 0; lane < 4; lane++) begin : g_fill
    always_ff @(posedge clock) begin
      lane_fill[lane] <= backlog[6*lane +: 6] + {5'd0, head_valid[lane]};
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n || !measuring) begin
      fill_count <= '0;
      for (int lane = 0; lane < 4; lane++) begin
        fill_sum[lane] <= '0;
      end
    end else if (fill_count != FILL_CYCLES) begin
      fill_count <= fill_count + 5'd1;
      for (int lane = 0; lane < 4; lane++) begin
        fill_sum[lane] <= fill_sum[lane] + 10'(lane_fill[lane]);
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int other = 0; other < 4; other++) begin
        fill_wider[lane][other] <= 11'(fill_sum[lane]) > 11'(fill_sum[other]) + FILL_SPREAD;
        fill_ahead[lane][other] <= 11'(fill_sum[lane]) > 11'(fill_sum[other]) + FILL_APART;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      fill_compared <= 1'b0;
    end else begin
      fill_compared <= measuring && fill_count == FILL_CYCLES;
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      fill_high[lane] = |fill_wider[lane];
    end
  end

  assign fill_wide = |fill_high;

  always_ff @(posedge clock) begin
    if (!reset_n || !measuring) begin
      fill_pass <= 1'b0;
      fill_fail <= 1'b0;
    end else begin
      fill_pass <= fill_compared && !fill_wide;
      fill_fail <= fill_compared && fill_wide;
    end
  end

  assign pairing_known = pairing_check && (narrow || fill_pass);
  assign pairing_fault = pairing_check && fill_fail && deskew_aligned;
  assign trial_abandon = pairing_check && ((deskew_aligned && flush) || search_restart);

  always_ff @(posedge clock) begin
    if (!reset_n || forget_spread || pairing_known || trial_abandon) begin
      pairing_check <= 1'b0;
    end else if (found && !spread_known) begin
      pairing_check <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n || forget_spread) begin
      spread_known <= 1'b0;
    end else if (pairing_known) begin
      spread_known <= 1'b1;
    end
  end

  // A hold without leads times out only after all copies of its word have arrived, since no skew
  // reaches 24 cycles. So each lane then holds that word, holds the next one, or holds none
  // because its copy went by. The lanes that hold the older word come last, and the leads are
  // recorded as at a match. A time-out with the order known shows a lane that holds none and was
  // not known to come later to have let the word go by first, and that is added to the order.
  // The lane that timed out has a backlog, so either way the search drains again.
  assign split_seen = searching && any_timed_out && !any_lane_in_reset && !spread_known;
  assign split_free = split_seen && !slip;

  always_ff @(posedge clock) begin
    if (!reset_n || found) begin
      lead_held <= 4'b1111;
    end else if (split_free) begin
      lead_held <= holding;
    end
  end

  // LANE ORDER
  // After a wide fill the lanes whose sums lie more than 16.5 words per cycle above another lane's
  // were paired one interval early, so their copies arrive last. Within each side the sums give
  // the order, apart from lanes within a word of each other.
  //
  // After a split, copies of one word arrive within 17 cycles, the largest skew, and the next word
  // comes 18 or more cycles after the last copy, so the lanes whose leads lie within 17 cycles of
  // the largest hold the older word and come last. A lane whose copy went by holds none and has a
  // lead of a few cycles. Within each side the leads give the order, apart from lanes within 1
  // cycle of each other. This order rests on the leads of one hold, which are off by up to a
  // cycle, so at close to 16 ns of skew it can be wrong. A search with a wrong order only costs
  // time, since its match is checked by the fill like any other. The order is worked out over
  // two register stages while the leads stand, from the split to the end of the drain after it.
  always_ff @(posedge clock) begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int other = 0; other < 4; other++) begin
        if (fill_high[lane] != fill_high[other]) begin
          fill_order[lane][other] <= fill_high[lane];
        end else begin
          fill_order[lane][other] <= fill_ahead[other][lane];
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    logic [4:0] top;
    top = lead[0];
    for (int lane = 1; lane < 4; lane++) begin
      if (lead[lane] > top) begin
        top = lead[lane];
      end
    end
    lead_top <= top;
  end

  always_ff @(posedge clock) begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int other = 0; other < 4; other++) begin
        if ((6'(lead[lane]) + LEAD_SPAN >= 6'(lead_top)) != (6'(lead[other]) + LEAD_SPAN >= 6'(lead_top))) begin
          order_guess[lane][other] <= 6'(lead[lane]) + LEAD_SPAN >= 6'(lead_top);
        end else if (lead_held[lane] && lead_held[other]) begin
          order_guess[lane][other] <= 6'(lead[other]) > 6'(lead[lane]) + LEAD_APART;
        end else begin
          order_guess[lane][other] <= lead_held[other] && !lead_held[lane];
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      split_pending <= '0;
    end else begin
      split_pending <= {split_pending[1:0], split_free};
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n || forget_spread || pairing_known) begin
      slip <= 1'b0;
    end else if (pairing_fault || split_pending[2]) begin
      slip <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int other = 0; other < 4; other++) begin
        if (!reset_n) begin
          earlier[lane][other] <= 1'b0;
        end else if (pairing_fault) begin
          earlier[lane][other] <= fill_order[lane][other];
        end else if (split_pending[2]) begin
          earlier[lane][other] <= order_guess[lane][other];
        end else if (split_seen && slip && timed_out[lane] && !holding[other] && !earlier[other][lane]) begin
          earlier[lane][other] <= 1'b1;
        end
      end
    end
  end

  // SETTLE
  // The device may send several alignment words in a row, and a lane that left reset during
  // such a run sees fewer of them. After the match each lane drops the rest of its run, and
  // the lanes start in lockstep once all four hold a word that is not an alignment word, so
  // that they pair on the last word of the run. The device may pause for any time after the
  // run, so the settle time-out counts only cycles in which some lane shows a word.
  assign settle_done     = settling && all_valid && !any_align && !any_overflow && !any_lane_in_reset;
  assign settle_expired  = settling && settle_age == HOLD_LIMIT;
  assign search_overflow = all_fresh && (|(align_seen & overflow));
  assign search_restart  = (searching && !found && (search_overflow || drain_again))
                        || (settling && !settle_done && (settle_expired || any_overflow || any_lane_in_reset));

  always_ff @(posedge clock) begin
    if (!reset_n || !settling) begin
      settle_age <= '0;
    end else if ((|head_valid) && settle_age != HOLD_LIMIT) begin
      settle_age <= settle_age + 5'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n || (deskew_aligned && flush) || search_restart) begin
      fresh <= '0;
    end else begin
      fresh <= fresh | drained;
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
