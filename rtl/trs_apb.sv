// APB slave and the APB side of the four-phase crossing to the core domain.
// An access is held in pclk registers while its request is high, and answered
// from the core's held response once the acknowledge arrives. While the core
// domain is not running, an access is answered with an error instead, and a
// request already raised is dropped.
module trs_apb (
  input  logic        pclk,
  input  logic        apb_reset,
  input  logic        test_mode,
  input  logic        psel,
  input  logic        pwrite,
  input  logic [11:2] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        core_running,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error,
  output logic        request,
  output logic [9:0]  request_address,
  output logic        request_write,
  output logic [31:0] request_write_data
);

  // Core state and acknowledge
  logic running_seen;
  logic acknowledge_seen;

  trs_sync #(
    .WIDTH (2)
  ) u_sync (
    .clk      (pclk),
    .async_in ({core_running, acknowledge}),
    .sync_out ({running_seen, acknowledge_seen})
  );

  // Access sequencing
  logic        active;
  logic        answered;
  logic        failed;
  logic [31:0] read_value;
  logic        opening;
  logic        current;
  logic        answer_data;
  logic        answer_error;
  logic        answer;
  logic        ask;
  logic        hold_clk;

  // The earliest answer comes a cycle after psel rises, so penable is never
  // needed, and an access phase seen without its setup phase (the first
  // access after a reset) is served as well
  assign opening = psel & ~active & ~answered;
  assign current = opening | active;
  assign answer_data = request & acknowledge_seen;
  assign answer_error = current & ~running_seen & ~answer_data;
  assign answer = answer_data | answer_error;

  // A new request waits for the previous acknowledge to fall
  assign ask = current & ~request & ~acknowledge_seen & running_seen;

  trs_clock_gate u_hold_gate (
    .clk         (pclk),
    .enable      (opening | apb_reset),
    .test_enable (test_mode),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    request_address    <= paddr;
    request_write      <= pwrite;
    request_write_data <= pwdata;
  end

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      active     <= 1'b0;
      request    <= 1'b0;
      answered   <= 1'b0;
      failed     <= 1'b0;
      read_value <= '0;
    end else begin
      active     <= current & ~answer;
      request    <= (request | ask) & ~answer;
      answered   <= answer;
      failed     <= answer_error | answer_data & response_error;
      read_value <= response_data & {32{answer_data}};
    end
  end

  assign pready = answered & ~apb_reset;
  assign pslverr = failed & ~apb_reset;
  assign prdata = read_value & {32{~apb_reset}};

endmodule
