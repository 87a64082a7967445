// PRBS31 payload generator, 256 bits per step.
module lle_prbs
  import lle_pkg::*;
(
  input  logic         clock,
  input  logic         reset_n,
  input  logic         prbs_load,
  input  logic [30:0]  prbs_seed,
  input  logic         prbs_step,
  output logic [255:0] prbs_word
);

  logic [30:0] state;
  logic [30:0] start;

  // ZERO-STATE LOCK-OUT
  assign start = (state == 31'd0) ? 31'd1 : state;

  assign prbs_word = prbs_output(start);

  // A load wins over a step in the same cycle
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      state <= '0;
    end else if (prbs_load) begin
      state <= prbs_seed;
    end else if (prbs_step) begin
      state <= prbs_advance(start);
    end
  end

endmodule
