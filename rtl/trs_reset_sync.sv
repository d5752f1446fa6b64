// Reset synchronizer, both edges on the local clock, bypassed in test mode
module trs_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage  <= ~reset_n_in;
    second_stage <= first_stage;
  end

  assign reset = test_mode ? ~reset_n_in : second_stage;

endmodule
