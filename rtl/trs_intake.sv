// Scene intake: one-record buffer, start checks, tag and generation choice.
// A record waits in the buffer until a tag is free, the walker is idle and its
// grid matches the scenes in flight (an oversize record needs no match). The
// tile count of the buffered record is registered a cycle after it arrives,
// so the units that need it take it in the cycle after the start.
module trs_intake (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        test_mode,
  input  logic        running,
  input  logic        enable,
  input  logic        scene_valid,
  output logic        scene_ready,
  input  logic [31:0] scene_base,
  input  logic [31:0] scene_end,
  input  logic [6:0]  scene_width,
  input  logic [6:0]  scene_height,
  input  logic        walker_idle,
  input  logic [3:0]  live,
  input  logic [3:0]  generation,
  output logic        start,
  output logic [1:0]  start_tag,
  output logic        start_generation,
  output logic        start_oversize,
  output logic [31:0] start_base,
  output logic [31:0] start_end,
  output logic [6:0]  start_width,
  output logic [6:0]  start_height,
  output logic        count_load,
  output logic [1:0]  count_tag,
  output logic [13:0] count_tiles,
  output logic        waiting,
  output logic        size_error
);

  // Tallest grid, less 64, that fits in 8,192 tiles for widths 65 to 128
  function automatic logic [383:0] fit_table();
    logic [383:0] table_value;
    for (int step = 0; step < 64; step++) begin
      table_value[6*step +: 6] = 6'(8192 / (65 + step) - 64);
    end
    return table_value;
  endfunction

  localparam logic [383:0] FIT_HEIGHT = fit_table();

  // Record buffer
  logic        ready_flag;
  logic        buffer_valid;
  logic        buffer_after;
  logic        accept;
  logic        record_clk;
  logic [31:0] base;
  logic [31:0] end_pointer;
  logic [6:0]  width;
  logic [6:0]  height;

  assign scene_ready = ready_flag & ~core_reset;
  assign accept = scene_valid & scene_ready;
  assign buffer_after = buffer_valid & ~start | accept;

  trs_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (accept | core_reset),
    .test_enable (test_mode),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    base        <= scene_base;
    end_pointer <= scene_end;
    width       <= scene_width;
    height      <= scene_height;
  end

  // Start checks
  logic [1:0] next_tag;
  logic [6:0] grid_width;
  logic [6:0] grid_height;
  logic       oversize;
  logic       grid_equal;

  assign oversize = width[6] & height[6] & (height[5:0] >= FIT_HEIGHT[6*width[5:0] +: 6]);
  assign grid_equal = width == grid_width && height == grid_height;
  assign start = buffer_valid & ~live[next_tag] & walker_idle & (~|live | grid_equal | oversize);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ready_flag   <= 1'b0;
      buffer_valid <= 1'b0;
      next_tag     <= '0;
      grid_width   <= '0;
      grid_height  <= '0;
      count_load   <= 1'b0;
      size_error   <= 1'b0;
    end else begin
      ready_flag   <= running & enable & ~buffer_after;
      buffer_valid <= buffer_after;
      if (start) begin
        next_tag <= next_tag + 2'd1;
      end
      if (start & ~oversize) begin
        grid_width  <= width;
        grid_height <= height;
      end
      count_load   <= start;
      size_error   <= start & oversize;
    end
  end

  // Oversize records count as no tiles
  always_ff @(posedge clk) begin
    count_tag   <= next_tag;
    count_tiles <= oversize ? 14'd0 : ({7'd0, width} + 14'd1) * ({7'd0, height} + 14'd1);
  end

  assign start_tag = next_tag;
  assign start_generation = generation[next_tag];
  assign start_oversize = oversize;
  assign start_base = base;
  assign start_end = end_pointer;
  assign start_width = width;
  assign start_height = height;
  assign waiting = buffer_valid;

endmodule
