// Tile queue of one core: a circular FIFO on one two-port register file and
// its read arbiter. A descriptor from the walker's write spine is registered
// here, written into the macro at the next edge and readable from the cycle
// after that. Each cycle the arbiter grants one registered request, round-robin
// over the ports whose steal window holds this queue, pops the head and passes
// the grant on beside the read so the crossbar knows where the word goes.
module trs_queue #(
  parameter int QUEUE        = 0,
  parameter int STEAL_WINDOW = 8
) (
  input  logic              clk,
  input  logic              core_reset,
  input  logic              test_mode,

  input  logic [1:0]        enq_valid,
  input  logic [1:0][3:0]   enq_queue,
  input  logic [1:0][63:0]  enq_data,
  output logic              deq_pulse,
  output logic [7:0]        occupancy,

  input  logic [15:0][15:0] read_request,
  input  logic              owner_withdraw,
  output logic [15:0]       read_grant,
  output logic [63:0]       read_data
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

  function automatic bit requester(int port);
    int start;
    start = window_start(port % 8);
    return QUEUE % 8 >= start && QUEUE % 8 < start + STEAL_WINDOW / 2;
  endfunction

  // Position of a port among the requesters
  function automatic int rank(int port);
    int below;
    below = 0;
    for (int other = 0; other < port; other++) begin
      if (requester(other)) begin
        below++;
      end
    end
    return below;
  endfunction

  localparam int REQUESTERS = rank(16);
  localparam int OWNER      = rank(QUEUE);

  logic [1:0]            lane_hit;
  logic                  write_valid;
  logic [63:0]           write_word;
  logic                  write_clk;
  logic [6:0]            tail;
  logic [6:0]            head;
  logic [7:0]            count;

  logic [REQUESTERS-1:0] request_in;
  logic [REQUESTERS-1:0] request;
  logic [REQUESTERS-1:0] candidate;
  logic [REQUESTERS-1:0] upper;
  logic [REQUESTERS-1:0] choice;
  logic [REQUESTERS-1:0] grant;
  logic [REQUESTERS-1:1] after_grant;
  logic [REQUESTERS-1:1] after_last;
  logic [REQUESTERS-1:0] granted;
  logic                  readable;
  logic                  read_enable;

  // Write spine
  assign lane_hit[0] = enq_valid[0] & (enq_queue[0] == 4'(QUEUE));
  assign lane_hit[1] = enq_valid[1] & (enq_queue[1] == 4'(QUEUE));

  trs_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (|lane_hit | core_reset),
    .test_enable (test_mode),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge clk) begin
    write_valid <= |lane_hit;
  end

  always_ff @(posedge write_clk) begin
    write_word <= lane_hit[1] ? enq_data[1] : enq_data[0];
  end

  // Requests from the ports of every window that holds this queue
  for (genvar port = 0; port < 16; port++) begin : g_port
    if (requester(port)) begin : g_requester
      localparam int INDEX = rank(port);
      assign request_in[INDEX] = read_request[port][QUEUE];
      assign read_grant[port] = granted[INDEX];
    end else begin : g_other
      assign read_grant[port] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    request <= request_in;
  end

  // Round-robin grant
  assign candidate = request & ~(REQUESTERS'(owner_withdraw) << OWNER);
  assign upper = candidate & {after_last, 1'b0};
  assign choice = (|upper) ? upper : candidate;
  assign readable = |count;
  assign read_enable = readable & |candidate;
  assign grant = {REQUESTERS{readable}} & choice & ~(choice - 1'b1);

  for (genvar index = 1; index < REQUESTERS; index++) begin : g_after
    assign after_grant[index] = |grant[index - 1:0];
  end

  // Pointers, occupancy and the grant beside the read
  always_ff @(posedge clk) begin
    if (core_reset) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      after_last <= '0;
      granted <= '0;
    end else begin
      head <= head + 7'(read_enable);
      tail <= tail + 7'(write_valid);
      count <= count + 8'(write_valid) - 8'(read_enable);
      granted <= grant;
      if (read_enable) begin
        after_last <= after_grant;
      end
    end
  end

  always_ff @(posedge clk) begin
    deq_pulse <= read_enable;
  end

  assign occupancy = count;

  trs_queue_ram u_ram (
    .clk           (clk),
    .test_enable   (test_mode),
    .read_enable   (read_enable),
    .read_address  (head),
    .read_data     (read_data),
    .write_enable  (write_valid),
    .write_address (tail),
    .write_data    (write_word)
  );

endmodule
