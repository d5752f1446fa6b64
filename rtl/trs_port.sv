// Dispatch port of one core, with a two-entry buffer at the pins. It makes at
// most one read request a cycle, to its own queue, or to the fullest queue of
// its window when its own queue and its buffer are empty and the core is
// ready. Every request reserves an entry until its return edge, five cycles
// later, whether or not a word comes back.
module trs_port #(
  parameter int PORT         = 0,
  parameter int STEAL_WINDOW = 8
) (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        test_mode,

  output logic        dispatch_valid,
  input  logic        dispatch_ready,
  output logic [63:0] dispatch_data,
  output logic        dispatch_stolen,

  input  logic [7:0]  own_occupancy,
  input  logic        steal_valid,
  input  logic [3:0]  steal_queue,
  output logic [15:0] read_request,
  output logic        own_withdraw,

  input  logic        arrive_valid,
  input  logic        arrive_stolen,
  input  logic [63:0] arrive_data
);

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

  function automatic bit in_window(int queue);
    int start;
    start = window_start(PORT % 8);
    return queue % 8 >= start && queue % 8 < start + STEAL_WINDOW / 2;
  endfunction

  logic        ready_seen;
  logic [3:0]  in_flight;
  logic        second_request;
  logic [2:0]  committed;
  logic        room;
  logic        own_nonempty;
  logic        take_own;
  logic        take_steal;
  logic        issue;
  logic [3:0]  target;

  logic        take;
  logic        front_free;
  logic        load_front;
  logic        load_back;
  logic        front_valid;
  logic        back_valid;
  logic        front_stolen;
  logic        back_stolen;
  logic [63:0] front_data;
  logic [63:0] back_data;
  logic        front_clk;
  logic        back_clk;

  always_ff @(posedge clk) begin
    ready_seen <= dispatch_ready;
  end

  // Entries presented, buffered or reserved
  always_comb begin
    committed = 3'(front_valid) + 3'(back_valid);
    for (int stage = 0; stage < 4; stage++) begin
      committed = committed + 3'(in_flight[stage]);
    end
  end

  // Request choice
  assign room = committed < 3'd2;
  assign own_nonempty = |own_occupancy;
  assign take_own = own_nonempty & room;
  assign take_steal = ready_seen & (committed == 3'd0) & steal_valid;
  assign issue = take_own | take_steal;
  assign target = own_nonempty ? 4'(PORT) : steal_queue;

  for (genvar queue = 0; queue < 16; queue++) begin : g_queue
    if (in_window(queue)) begin : g_window
      assign read_request[queue] = issue & (target == 4'(queue));
    end else begin : g_outside
      assign read_request[queue] = 1'b0;
    end
  end

  // A second entry is asked for before we know whether the core is ready in
  // the cycle of the request. If it was not, we withdraw the request at the
  // arbiter a cycle later, so a core that has gone busy keeps one descriptor.
  // The withdrawn request's reservation is dropped with it, or it would count
  // as an entry and make the next request a second one, withdrawn in turn.
  always_ff @(posedge clk) begin
    second_request <= issue & (committed != 3'd0);
  end

  assign own_withdraw = second_request & ~ready_seen;

  // Buffer control
  assign take = front_valid & dispatch_ready;
  assign front_free = ~front_valid | take;
  assign load_front = front_free & (back_valid | arrive_valid);

  // No word arrives while the back entry is full, since requests stop at two entries
  assign load_back = arrive_valid & ~front_free;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      in_flight <= '0;
      front_valid <= 1'b0;
      back_valid <= 1'b0;
    end else begin
      in_flight <= {in_flight[2:1], in_flight[0] & ~own_withdraw, issue};
      front_valid <= ~front_free | back_valid | arrive_valid;
      back_valid <= ~front_free & (back_valid | arrive_valid);
    end
  end

  // Buffer words
  trs_clock_gate u_front_gate (
    .clk         (clk),
    .enable      (load_front | core_reset),
    .test_enable (test_mode),
    .gated_clk   (front_clk)
  );

  trs_clock_gate u_back_gate (
    .clk         (clk),
    .enable      (load_back | core_reset),
    .test_enable (test_mode),
    .gated_clk   (back_clk)
  );

  always_ff @(posedge front_clk) begin
    front_data <= back_valid ? back_data : arrive_data;
    front_stolen <= back_valid ? back_stolen : arrive_stolen;
  end

  always_ff @(posedge back_clk) begin
    back_data <= arrive_data;
    back_stolen <= arrive_stolen;
  end

  assign dispatch_valid = front_valid & ~core_reset;
  assign dispatch_data = front_data;
  assign dispatch_stolen = front_stolen;

endmodule
