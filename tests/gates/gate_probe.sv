// Clock gate activity probes, bound into the design for scripts/gate_activity.sh
`timescale 1ns/1ps

package gate_activity;
  bit counting;
endpackage

// Counting window: both clock domains out of their first reset
// The window is written from an event control. Verilator 5.046 drops an
// always_comb or assign whose only load is a package variable, which leaves
// the window shut.
module gate_window (
  input logic core_reset,
  input logic apb_reset
);

  bit reset_seen;

  always @(core_reset, apb_reset) begin
    reset_seen = reset_seen || core_reset;
    gate_activity::counting = reset_seen && !core_reset && !apb_reset;
  end

endmodule

// Edges of clk in the window, and the pulses of gated_clk among them
// A cycle with test_enable high is left out, since scan opens every gate.
module gate_probe (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gated_clk
);

  longint unsigned cycles;
  longint unsigned pulses;
  longint unsigned enabled;

  initial begin
    cycles = 0;
    pulses = 0;
    enabled = 0;
  end

  always @(posedge clk) begin
    if (gate_activity::counting && !test_enable) begin
      cycles++;
      if (enable) begin
        enabled++;
      end
    end
  end

  always @(posedge gated_clk) begin
    if (gate_activity::counting && !test_enable) begin
      pulses++;
    end
  end

  final begin
    $display("GATE %m %0d %0d %0d", cycles, pulses, enabled);
  end

endmodule

bind trs gate_window u_gate_window (
  .core_reset (core_reset),
  .apb_reset  (apb_reset)
);

bind trs_clock_gate gate_probe u_gate_probe (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable),
  .gated_clk   (gated_clk)
);

bind trs_macro_gate gate_probe u_gate_probe (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable),
  .gated_clk   (gated_clk)
);
