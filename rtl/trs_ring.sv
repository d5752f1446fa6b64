// In-order retirement, tag lifetime and the ring tail port
module trs_ring (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        test_mode,
  input  logic        start,
  input  logic [1:0]  start_tag,
  input  logic [31:0] start_end,
  input  logic        retire,
  output logic        ring_valid,
  input  logic        ring_ready,
  output logic [31:0] ring_tail,
  output logic [3:0]  live,
  output logic [3:0]  generation,
  output logic [1:0]  oldest,
  output logic        scene_done
);

  logic             offer;
  logic             transfer;
  logic [3:0][31:0] end_pointer;

  assign ring_valid = offer & ~core_reset;
  assign transfer = ring_valid & ring_ready;
  assign ring_tail = end_pointer[oldest];

  for (genvar tag = 0; tag < 4; tag++) begin : g_tag
    logic        end_clk;
    logic [31:0] stored_end;

    trs_clock_gate u_end_gate (
      .clk         (clk),
      .enable      (start & (start_tag == 2'(tag)) | core_reset),
      .test_enable (test_mode),
      .gated_clk   (end_clk)
    );

    always_ff @(posedge end_clk) begin
      stored_end <= start_end;
    end

    assign end_pointer[tag] = stored_end;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      offer      <= 1'b0;
      live       <= '0;
      generation <= '0;
      oldest     <= '0;
      scene_done <= 1'b0;
    end else begin
      if (start) begin
        live[start_tag] <= 1'b1;
      end
      if (retire) begin
        offer <= 1'b1;
      end
      if (transfer) begin
        offer              <= 1'b0;
        live[oldest]       <= 1'b0;
        generation[oldest] <= ~generation[oldest];
        oldest             <= oldest + 2'd1;
      end
      scene_done <= transfer;
    end
  end

endmodule
