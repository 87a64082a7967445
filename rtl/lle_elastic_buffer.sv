// Lane elastic buffer: two-clock macros with Gray pointers crossing both ways.
module lle_elastic_buffer (
  input  logic        test_mode,

  // WRITE SIDE (rx_clk)
  input  logic        write_clock,
  input  logic        write_reset_n,
  input  logic        write_valid,
  input  logic [63:0] write_data,
  input  logic [7:0]  write_parity,
  input  logic        write_align,

  // READ SIDE (core_clk)
  input  logic        read_clock,
  input  logic        read_reset_n,
  input  logic        read_take,
  output logic        head_valid,
  output logic [63:0] head_data,
  output logic [7:0]  head_parity,
  output logic        head_align,
  output logic        head_gap,
  output logic        overflow,
  output logic        drained,
  output logic [5:0]  backlog,
  output logic        lane_in_reset
);

  // Cycles that a domain in reset keeps its pointer before clearing it, so that the far side has
  // taken its reset copy through two synchronizer flops first.
  localparam int HOLD_CYCLES = 6;
  localparam int OVERFLOW_FILL = 30;
  localparam int DRAINED_FILL = 2;

  // WRITE SIDE
  logic                   write_core_reset_n;
  logic [HOLD_CYCLES-1:0] write_hold;
  logic                   write_half_in_reset;
  logic                   write_pointer_clear;
  logic [5:0]             write_binary;
  logic [5:0]             write_binary_next;
  logic [5:0]             write_gray;
  logic [5:0]             write_gray_next;
  logic [5:0]             read_gray_synced;
  logic [5:0]             read_binary_synced;
  logic [5:0]             read_binary_at_write;
  logic                   write_full;
  logic                   write_enable;
  logic                   gap_pending;
  logic [91:0]            write_entry;

  // READ SIDE
  logic                   read_lane_reset_n;
  logic [HOLD_CYCLES-1:0] read_hold;
  logic                   read_half_in_reset;
  logic                   read_pointer_clear;
  logic [5:0]             read_binary;
  logic [5:0]             read_binary_next;
  logic [5:0]             read_gray;
  logic [5:0]             read_gray_next;
  logic [5:0]             write_gray_synced;
  logic [5:0]             write_binary_synced;
  logic [5:0]             write_binary_at_read;
  logic [5:0]             read_fill;
  logic                   read_not_empty;
  logic                   read_enable;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [91:0]            read_entry;
  /* verilator lint_on UNUSEDSIGNAL */

  // CHECKS
  logic [5:0]             write_gray_change;
  logic [5:0]             read_gray_change;
  /* verilator lint_off PROCASSINIT */
  logic                   write_checks_on = 1'b0;
  logic                   read_checks_on = 1'b0;
  /* verilator lint_on PROCASSINIT */

  // WRITE SIDE RESET
  lle_sync u_write_core_reset (
    .clock     (write_clock),
    .test_mode (test_mode),
    .data_in   (read_reset_n),
    .data_out  (write_core_reset_n)
  );

  always_ff @(posedge write_clock) begin
    if (write_reset_n) begin
      write_hold <= '1;
    end else begin
      write_hold <= {write_hold[HOLD_CYCLES-2:0], 1'b0};
    end
  end

  assign write_half_in_reset = !write_reset_n || !write_core_reset_n;
  assign write_pointer_clear = !write_core_reset_n || !write_hold[HOLD_CYCLES-1];

  // WRITE POINTER
  lle_sync #(.WIDTH(6)) u_read_pointer_sync (
    .clock     (write_clock),
    .test_mode (test_mode),
    .data_in   (read_gray),
    .data_out  (read_gray_synced)
  );

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      read_binary_synced[i] = ^(read_gray_synced >> i);
    end
  end

  always_ff @(posedge write_clock) begin
    if (write_half_in_reset) begin
      read_binary_at_write <= '0;
    end else begin
      read_binary_at_write <= read_binary_synced;
    end
  end

  // The synchronized read pointer lags, so full is seen early and no entry is overwritten.
  assign write_full = (write_binary[5] != read_binary_at_write[5]) && (write_binary[4:0] == read_binary_at_write[4:0]);
  assign write_enable = write_valid && !write_half_in_reset && !write_full;

  always_comb begin
    if (write_pointer_clear) begin
      write_binary_next = '0;
    end else begin
      write_binary_next = write_binary + {5'd0, write_enable};
    end
  end

  assign write_gray_next = write_binary_next ^ (write_binary_next >> 1);

  always_ff @(posedge write_clock) begin
    write_binary <= write_binary_next;
    write_gray   <= write_gray_next;
  end

  // GAP FLAG
  always_ff @(posedge write_clock) begin
    if (write_half_in_reset) begin
      gap_pending <= 1'b0;
    end else if (write_valid && write_full) begin
      gap_pending <= 1'b1;
    end else if (write_enable) begin
      gap_pending <= 1'b0;
    end
  end

  assign write_entry = {18'd0, gap_pending, write_align, write_parity, write_data};

  // MACROS
  lle_sram_2clk_32x46 u_bank0 (
    .write_clock   (write_clock),
    .write_enable  (write_enable),
    .write_address (write_binary[4:0]),
    .write_data    (write_entry[45:0]),
    .read_clock    (read_clock),
    .read_enable   (read_enable),
    .read_address  (read_binary[4:0]),
    .read_data     (read_entry[45:0])
  );

  lle_sram_2clk_32x46 u_bank1 (
    .write_clock   (write_clock),
    .write_enable  (write_enable),
    .write_address (write_binary[4:0]),
    .write_data    (write_entry[91:46]),
    .read_clock    (read_clock),
    .read_enable   (read_enable),
    .read_address  (read_binary[4:0]),
    .read_data     (read_entry[91:46])
  );

  // READ SIDE RESET
  lle_sync u_read_lane_reset (
    .clock     (read_clock),
    .test_mode (test_mode),
    .data_in   (write_reset_n),
    .data_out  (read_lane_reset_n)
  );

  always_ff @(posedge read_clock) begin
    if (read_reset_n) begin
      read_hold <= '1;
    end else begin
      read_hold <= {read_hold[HOLD_CYCLES-2:0], 1'b0};
    end
  end

  assign read_half_in_reset = !read_reset_n || !read_lane_reset_n;
  assign read_pointer_clear = !read_lane_reset_n || !read_hold[HOLD_CYCLES-1];

  // READ POINTER
  lle_sync #(.WIDTH(6)) u_write_pointer_sync (
    .clock     (read_clock),
    .test_mode (test_mode),
    .data_in   (write_gray),
    .data_out  (write_gray_synced)
  );

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      write_binary_synced[i] = ^(write_gray_synced >> i);
    end
  end

  always_ff @(posedge read_clock) begin
    if (read_half_in_reset) begin
      write_binary_at_read <= '0;
    end else begin
      write_binary_at_read <= write_binary_synced;
    end
  end

  assign read_not_empty = write_binary_at_read != read_binary;
  assign read_enable = !read_half_in_reset && read_not_empty && (!head_valid || read_take);

  always_comb begin
    if (read_pointer_clear) begin
      read_binary_next = '0;
    end else begin
      read_binary_next = read_binary + {5'd0, read_enable};
    end
  end

  assign read_gray_next = read_binary_next ^ (read_binary_next >> 1);

  always_ff @(posedge read_clock) begin
    read_binary <= read_binary_next;
    read_gray   <= read_gray_next;
  end

  // HEAD WORD
  // The macro output holds while read_enable is low, so it is the head register itself.
  always_ff @(posedge read_clock) begin
    if (read_half_in_reset) begin
      head_valid <= 1'b0;
    end else if (read_enable) begin
      head_valid <= 1'b1;
    end else if (read_take) begin
      head_valid <= 1'b0;
    end
  end

  assign head_data   = read_entry[63:0];
  assign head_parity = read_entry[71:64];
  assign head_align  = read_entry[72];
  assign head_gap    = read_entry[73];

  // FILL
  // The head word has left the count, so the fill is the words that arrived behind it
  assign read_fill = write_binary_at_read - read_binary;
  assign backlog   = read_half_in_reset ? 6'd0 : read_fill;

  always_ff @(posedge read_clock) begin
    if (read_half_in_reset) begin
      overflow <= 1'b0;
      drained  <= 1'b1;
    end else begin
      overflow <= read_fill >= 6'(OVERFLOW_FILL);
      drained  <= read_fill <= 6'(DRAINED_FILL);
    end
  end

  assign lane_in_reset = !read_lane_reset_n;

  // GRAY POINTER CHECKS
  // The checks start once each half has kept its reset for the hold time, so that a random
  // start state before the first reset is not judged. These flags feed only the assertions.
  assign write_gray_change = write_gray ^ write_gray_next;
  assign read_gray_change  = read_gray ^ read_gray_next;

  always_ff @(posedge write_clock) begin
    if (!write_reset_n && write_hold == '0) begin
      write_checks_on <= 1'b1;
    end
  end

  always_ff @(posedge read_clock) begin
    if (!read_reset_n && read_hold == '0) begin
      read_checks_on <= 1'b1;
    end
  end

  always_ff @(posedge write_clock) begin
    if (write_checks_on && read_checks_on && !(write_half_in_reset && read_half_in_reset)) begin
      assert ((write_gray_change & (write_gray_change - 6'd1)) == 6'd0);
    end
  end

  always_ff @(posedge read_clock) begin
    if (write_checks_on && read_checks_on && !(write_half_in_reset && read_half_in_reset)) begin
      assert ((read_gray_change & (read_gray_change - 6'd1)) == 6'd0);
    end
  end

endmodule
