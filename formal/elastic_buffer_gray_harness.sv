// Formal harness: one elastic buffer with two free clocks and generated resets.
module lle_elastic_buffer_gray_harness (
  input  logic        write_clock,
  input  logic        read_clock,
  input  logic        write_reset_change,
  input  logic        read_reset_change,
  input  logic        write_valid,
  input  logic [63:0] write_data,
  input  logic [7:0]  write_parity,
  input  logic        write_align,
  input  logic        read_take
);

  localparam logic [4:0] MIN_RESET_CYCLES = 5'd16;

  logic       write_reset_n;
  logic       read_reset_n;
  logic       write_toggle;
  logic       read_toggle;
  logic       write_seen_toggle;
  logic       read_seen_toggle;
  logic [1:0] read_edges_since_write;
  logic [1:0] write_edges_since_read;
  logic       word_read;

  // Both resets are asserted at the start, from any state of the design.
  logic       write_reset_in_n = 1'b0;
  logic       read_reset_in_n = 1'b0;
  logic [4:0] write_reset_cycles = 5'd0;
  logic [4:0] read_reset_cycles = 5'd0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic        head_valid;
  logic [63:0] head_data;
  logic [7:0]  head_parity;
  logic        head_align;
  logic        head_gap;
  logic        overflow;
  logic        drained;
  logic        lane_in_reset;
  /* verilator lint_on UNUSEDSIGNAL */

  // DESIGN
  lle_reset_sync u_write_reset_sync (
    .clock       (write_clock),
    .test_mode   (1'b0),
    .reset_in_n  (write_reset_in_n),
    .reset_out_n (write_reset_n)
  );

  lle_reset_sync u_read_reset_sync (
    .clock       (read_clock),
    .test_mode   (1'b0),
    .reset_in_n  (read_reset_in_n),
    .reset_out_n (read_reset_n)
  );

  lle_elastic_buffer u_buffer (
    .test_mode     (1'b0),
    .write_clock   (write_clock),
    .write_reset_n (write_reset_n),
    .write_valid   (write_valid),
    .write_data    (write_data),
    .write_parity  (write_parity),
    .write_align   (write_align),
    .read_clock    (read_clock),
    .read_reset_n  (read_reset_n),
    .read_take     (read_take),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_parity   (head_parity),
    .head_align    (head_align),
    .head_gap      (head_gap),
    .overflow      (overflow),
    .drained       (drained),
    .lane_in_reset (lane_in_reset)
  );

  // RESETS
  // A reset input falls or rises at a free choice, and stays low for at least 16 cycles of its
  // own clock. With the clock ratio below that is at least 8 cycles of the other clock.
  always_ff @(posedge write_clock) begin
    if (!write_reset_in_n) begin
      if (write_reset_cycles != 5'd31) begin
        write_reset_cycles <= write_reset_cycles + 5'd1;
      end
      if (write_reset_change && write_reset_cycles >= MIN_RESET_CYCLES) begin
        write_reset_in_n <= 1'b1;
      end
    end else if (write_reset_change) begin
      write_reset_in_n   <= 1'b0;
      write_reset_cycles <= 5'd0;
    end
  end

  always_ff @(posedge read_clock) begin
    if (!read_reset_in_n) begin
      if (read_reset_cycles != 5'd31) begin
        read_reset_cycles <= read_reset_cycles + 5'd1;
      end
      if (read_reset_change && read_reset_cycles >= MIN_RESET_CYCLES) begin
        read_reset_in_n <= 1'b1;
      end
    end else if (read_reset_change) begin
      read_reset_in_n   <= 1'b0;
      read_reset_cycles <= 5'd0;
    end
  end

  // CLOCK RATIO
  // The lane and core clocks differ by about 6%, so neither rises three times between two
  // rising edges of the other. Allowing two keeps a wide margin.
  always_ff @(posedge write_clock) begin
    write_toggle <= !write_toggle;
    if (read_toggle != write_seen_toggle) begin
      write_seen_toggle      <= read_toggle;
      write_edges_since_read <= 2'd1;
    end else if (write_edges_since_read != 2'd3) begin
      write_edges_since_read <= write_edges_since_read + 2'd1;
    end
  end

  always_ff @(posedge read_clock) begin
    read_toggle <= !read_toggle;
    if (write_toggle != read_seen_toggle) begin
      read_seen_toggle       <= write_toggle;
      read_edges_since_write <= 2'd1;
    end else if (read_edges_since_write != 2'd3) begin
      read_edges_since_write <= read_edges_since_write + 2'd1;
    end
  end

  always_comb begin
    assume (read_edges_since_write <= 2'd2);
    assume (write_edges_since_read <= 2'd2);
  end

  // COVERS
  // Words pass after both resets, and each side is reset again after that.
  always_ff @(posedge read_clock) begin
    if (head_valid && read_reset_in_n) begin
      word_read <= 1'b1;
    end else if (!read_reset_in_n && read_reset_cycles == 5'd0) begin
      word_read <= 1'b0;
    end
  end

  always_comb begin
    cover (head_valid && write_reset_in_n && read_reset_in_n);
    cover (word_read && !write_reset_in_n && read_reset_in_n);
    cover (word_read && write_reset_in_n && !read_reset_in_n);
  end

endmodule
