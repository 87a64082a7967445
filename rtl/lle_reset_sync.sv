// Reset synchronizer: asserts at once, releases on the second clock edge.
module lle_reset_sync (
  input  logic clock,
  input  logic test_mode,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clock or negedge reset_in_n) begin
    if (!reset_in_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  assign reset_out_n = test_mode ? reset_in_n : second_stage;

endmodule
