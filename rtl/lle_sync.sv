// Multi-flop synchronizer without reset, bypassed in test mode.
module lle_sync #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clock,
  input  logic             test_mode,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [STAGES-1:0][WIDTH-1:0] stage;

  always_ff @(posedge clock) begin
    stage <= {stage[STAGES-2:0], data_in};
  end

  assign data_out = test_mode ? data_in : stage[STAGES-1];

endmodule
