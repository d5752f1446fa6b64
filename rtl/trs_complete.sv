// Completion ports and their merge into two lanes toward the scoreboard.
// Each port buffers two completions at its pins. The merge sees each push a
// cycle late and pops through a register, so no path runs from the pins to
// the merge and back in one cycle, and every pick spends a credit for an
// entry of the scoreboard's input queue.
module trs_complete #(
  parameter int MERGE_DEPTH = 5
) (
  input  logic             clk,
  input  logic             core_reset,
  input  logic             running,
  input  logic             test_mode,
  input  logic [15:0]      complete_valid,
  output logic [15:0]      complete_ready,
  input  logic [255:0]     complete_data,
  output logic [1:0]       lane_valid,
  output logic [1:0][15:0] lane_data,
  input  logic             merge_credit
);

  localparam int CREDIT_BITS = $clog2(MERGE_DEPTH + 1);

  function automatic logic [15:0] lowest_set(input logic [15:0] request);
    logic [15:0] result;
    logic        found;
    found = 1'b0;
    for (int port = 0; port < 16; port++) begin
      result[port] = request[port] & ~found;
      found        = found | request[port];
    end
    return result;
  endfunction

  function automatic logic [15:0] highest_set(input logic [15:0] request);
    logic [15:0] result;
    logic        found;
    found = 1'b0;
    for (int port = 15; port >= 0; port--) begin
      result[port] = request[port] & ~found;
      found        = found | request[port];
    end
    return result;
  endfunction

  // Pin buffers
  logic [15:0]       ready_flag;
  logic [15:0]       push;
  logic [15:0]       push_seen;
  logic [15:0]       pop;
  logic [15:0][1:0]  fill;
  logic [15:0]       write_slot;
  logic [15:0]       read_slot;
  logic [15:0][15:0] entry_first;
  logic [15:0][15:0] entry_second;
  logic [15:0][15:0] head;

  assign complete_ready = ready_flag & {16{~core_reset}};
  assign push = complete_valid & complete_ready;

  for (genvar port = 0; port < 16; port++) begin : g_port
    logic [1:0]  fill_next;
    logic        first_clk;
    logic        second_clk;
    logic [15:0] stored_first;
    logic [15:0] stored_second;

    assign fill_next = fill[port] + {1'b0, push[port]} - {1'b0, pop[port]};

    always_ff @(posedge clk) begin
      if (core_reset) begin
        ready_flag[port] <= 1'b0;
        fill[port]       <= 2'd0;
        write_slot[port] <= 1'b0;
        read_slot[port]  <= 1'b0;
        push_seen[port]  <= 1'b0;
      end else begin
        ready_flag[port] <= running & ~fill_next[1];
        fill[port]       <= fill_next;
        write_slot[port] <= write_slot[port] ^ push[port];
        read_slot[port]  <= read_slot[port] ^ pop[port];
        push_seen[port]  <= push[port];
      end
    end

    trs_clock_gate u_first_gate (
      .clk         (clk),
      .enable      (push[port] & ~write_slot[port] | core_reset),
      .test_enable (test_mode),
      .gated_clk   (first_clk)
    );

    trs_clock_gate u_second_gate (
      .clk         (clk),
      .enable      (push[port] & write_slot[port] | core_reset),
      .test_enable (test_mode),
      .gated_clk   (second_clk)
    );

    always_ff @(posedge first_clk) begin
      stored_first <= complete_data[16*port +: 16];
    end

    always_ff @(posedge second_clk) begin
      stored_second <= complete_data[16*port +: 16];
    end

    assign entry_first[port] = stored_first;
    assign entry_second[port] = stored_second;

    assign head[port] = read_slot[port] ? entry_second[port] : entry_first[port];
  end

  // Merge arbiter
  logic [15:0][1:0]       waiting;
  logic [15:0]            pending;
  logic [15:0]            upper;
  logic [CREDIT_BITS-1:0] credits;
  logic                   pick;
  logic [15:0]            first_choice;
  logic [15:0]            second_choice;
  logic [15:0]            pick_first;
  logic [15:0]            pick_second;
  logic [15:0]            above_first;
  logic [15:0]            take_first;
  logic [15:0]            take_second;

  for (genvar port = 0; port < 16; port++) begin : g_pending
    assign pending[port] = |waiting[port];
  end

  // Lane 0 takes the first waiting port from the pointer up and lane 1 the
  // first from the pointer down, which differ whenever two ports wait
  assign first_choice = |(pending & upper) ? lowest_set(pending & upper) : lowest_set(pending);
  assign second_choice = |(pending & ~upper) ? highest_set(pending & ~upper) : highest_set(pending);

  assign pick = |pending & |credits;
  assign pick_first = first_choice & {16{pick}};
  assign pick_second = second_choice & {16{pick & ~|(first_choice & second_choice)}};

  for (genvar port = 0; port < 16; port++) begin : g_above
    if (port == 0) begin : g_bottom
      assign above_first[port] = 1'b0;
    end else begin : g_rest
      assign above_first[port] = |first_choice[port-1:0];
    end
  end

  for (genvar port = 0; port < 16; port++) begin : g_waiting
    always_ff @(posedge clk) begin
      if (core_reset) begin
        waiting[port] <= 2'd0;
      end else begin
        waiting[port] <= waiting[port] + {1'b0, push_seen[port]} - {1'b0, pick_first[port] | pick_second[port]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      upper       <= '1;
      credits     <= CREDIT_BITS'(MERGE_DEPTH);
      take_first  <= '0;
      take_second <= '0;
    end else begin
      if (pick) begin
        upper <= above_first;
      end
      credits     <= credits - CREDIT_BITS'(pick) + CREDIT_BITS'(merge_credit);
      take_first  <= pick_first;
      take_second <= pick_second;
    end
  end

  assign pop = take_first | take_second;

  // Lane registers
  logic [15:0] first_data;
  logic [15:0] second_data;

  always_comb begin
    first_data  = '0;
    second_data = '0;
    for (int port = 0; port < 16; port++) begin
      first_data  = first_data | (head[port] & {16{take_first[port]}});
      second_data = second_data | (head[port] & {16{take_second[port]}});
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      lane_valid <= '0;
    end else begin
      lane_valid[0] <= |take_first;
      lane_valid[1] <= |take_second;
    end
  end

  always_ff @(posedge clk) begin
    lane_data[0] <= first_data;
    lane_data[1] <= second_data;
  end

endmodule
