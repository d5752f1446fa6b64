// Clock gate of one macro clock pin, with test enable
// It drives the pin alone, so it is the x5 cell, which takes the place of a
// clock buffer there.
module trs_macro_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  ICGx5_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
