// Lane receiver: pin registers, alignment word detection and byte parity.
module lle_lane_rx (
  input  logic        clock,
  input  logic        reset_n,
  input  logic [63:0] rx_data,
  input  logic        rx_valid,
  output logic        word_valid,
  output logic [63:0] word_data,
  output logic [7:0]  word_parity,
  output logic        word_align
);

  localparam logic [63:0] ALIGN_WORD = 64'hB4A5_96C3_3C69_5A4B;

  logic [63:0] pin_data;
  logic        pin_valid;
  logic [7:0]  pin_parity;

  // PIN REGISTERS
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      pin_valid <= 1'b0;
      pin_data  <= '0;
    end else begin
      pin_valid <= rx_valid;
      pin_data  <= rx_data;
    end
  end

  // BYTE PARITY
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      pin_parity[b] = ^pin_data[8*b +: 8];
    end
  end

  // WORD REGISTER
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      word_valid  <= 1'b0;
      word_data   <= '0;
      word_parity <= '0;
      word_align  <= 1'b0;
    end else begin
      word_valid  <= pin_valid;
      word_data   <= pin_data;
      word_parity <= pin_parity;
      word_align  <= pin_data == ALIGN_WORD;
    end
  end

endmodule
