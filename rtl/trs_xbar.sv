// Read crossbar from the queues to the ports, registered beside each macro and near each port
module trs_xbar #(
  parameter int STEAL_WINDOW = 8
) (
  input  logic              clk,
  input  logic              core_reset,
  input  logic              test_mode,

  input  logic [15:0][15:0] read_grant,
  input  logic [15:0][63:0] read_data,

  output logic [15:0]       arrive_valid,
  output logic [15:0]       arrive_stolen,
  output logic [15:0][63:0] arrive_data
);

  localparam int COLUMNS = STEAL_WINDOW / 2;

  function automatic int window_start(int column);
    int start;
    start = column - STEAL_WINDOW / 4;
    if (start < 0) begin
      start = 0;
    end
    if (start > 8 - STEAL_WINDOW / 2) begin
      start = 8 - STEAL_WINDOW / 2;
    end
    return start;
  endfunction

  // Slots 0 to COLUMNS-1 hold the north queues of the window, the rest the south ones
  function automatic int slot_queue(int port, int slot);
    int start;
    start = window_start(port % 8);
    if (slot < COLUMNS) begin
      return start + slot;
    end
    return 8 + start + slot - COLUMNS;
  endfunction

  function automatic int own_slot(int port);
    int slot;
    slot = port % 8 - window_start(port % 8);
    if (port >= 8) begin
      slot = slot + COLUMNS;
    end
    return slot;
  endfunction

  logic [15:0][63:0] return_word;

  // Beside each macro
  for (genvar queue = 0; queue < 16; queue++) begin : g_queue
    logic        return_clk;
    logic [63:0] word;

    trs_clock_gate u_return_gate (
      .clk         (clk),
      .enable      (|read_grant[queue] | core_reset),
      .test_enable (test_mode),
      .gated_clk   (return_clk)
    );

    always_ff @(posedge return_clk) begin
      word <= read_data[queue];
    end

    assign return_word[queue] = word;
  end

  // Near each port
  for (genvar port = 0; port < 16; port++) begin : g_port
    localparam int OWN = own_slot(port);
    logic [STEAL_WINDOW-1:0]       source;
    logic [STEAL_WINDOW-1:0][63:0] masked;
    logic [63:0]                   gathered;
    logic                          valid;
    logic                          stolen;
    logic [63:0]                   word;
    logic                          arrive_clk;

    for (genvar slot = 0; slot < STEAL_WINDOW; slot++) begin : g_slot
      localparam int SOURCE = slot_queue(port, slot);
      logic returned;

      always_ff @(posedge clk) begin
        returned <= read_grant[SOURCE][port];
      end

      assign source[slot] = returned;
      assign masked[slot] = {64{returned}} & return_word[SOURCE];
    end

    always_comb begin
      gathered = '0;
      for (int slot = 0; slot < STEAL_WINDOW; slot++) begin
        gathered = gathered | masked[slot];
      end
    end

    trs_clock_gate u_arrive_gate (
      .clk         (clk),
      .enable      (|source | core_reset),
      .test_enable (test_mode),
      .gated_clk   (arrive_clk)
    );

    always_ff @(posedge clk) begin
      valid <= |source;
    end

    always_ff @(posedge arrive_clk) begin
      word <= gathered;
      stolen <= ~source[OWN];
    end

    assign arrive_valid[port] = valid;
    assign arrive_stolen[port] = stolen;
    assign arrive_data[port] = word;
  end

endmodule
