// Ports, bench cores, APB master and common steps of the Sheridan-TRS extra benches

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] ERROR = 12'h008;
  localparam logic [11:0] ERROR_COUNT = 12'h00C;
  localparam logic [11:0] TILE_COUNT = 12'h014;
  localparam logic [11:0] ID = 12'h01C;
  localparam logic [11:0] UNMAPPED = 12'h020;

  localparam int TAG = 0;
  localparam int GEN = 1;
  localparam int INDEX = 2;
  localparam int DUP = 3;
  localparam int CLEAR = 4;
  localparam int SIZE = 5;

  localparam logic [31:0] ID_VALUE = 32'h5452_5304;
  localparam real PCLK_PERIOD = 10.0;
  localparam int MESSAGE_LIMIT = 40;

  logic          clk;
  logic          rst_n;
  logic          pclk;
  logic          presetn;
  logic          scene_valid;
  logic          scene_ready;
  logic [127:0]  scene_data;
  logic [15:0]   dispatch_valid;
  logic [15:0]   dispatch_ready;
  logic [1023:0] dispatch_data;
  logic [15:0]   complete_valid;
  logic [15:0]   complete_ready;
  logic [255:0]  complete_data;
  logic          ring_valid;
  logic          ring_ready;
  logic [31:0]   ring_tail;
  logic          psel;
  logic          penable;
  logic          pwrite;
  logic [11:0]   paddr;
  logic [31:0]   pwdata;
  logic [31:0]   prdata;
  logic          pready;
  logic          pslverr;
  logic          scan_en;
  logic          test_mode;
  logic [23:0]   scan_in;
  logic [23:0]   scan_out;

  trs dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .scene_valid    (scene_valid),
    .scene_ready    (scene_ready),
    .scene_data     (scene_data),
    .dispatch_valid (dispatch_valid),
    .dispatch_ready (dispatch_ready),
    .dispatch_data  (dispatch_data),
    .complete_valid (complete_valid),
    .complete_ready (complete_ready),
    .complete_data  (complete_data),
    .ring_valid     (ring_valid),
    .ring_ready     (ring_ready),
    .ring_tail      (ring_tail),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .paddr          (paddr),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run options and results
  real   period_ns;
  int    seed;
  int    max_cycles;
  string test_list;
  int    failures;
  int    messages;
  int    cycle;
  int    cases;
  int    failed_cases;

  // Bench cores and front end
  typedef struct packed {
    int          due;
    logic [15:0] word;
  } completion_t;

  completion_t  outgoing [16][$];
  bit           presenting [16];
  bit           hold_tag [4];
  logic [15:0]  kept [$];
  int           render_min;
  int           render_max;
  int unsigned  random_state;
  bit           flush;
  logic [127:0] offers [$];
  int           offer_due [$];
  int           scenes_offered;
  int           scenes_accepted;
  int           scenes_retired;
  int           accept_cycle;
  int           tiles_taken;
  int           completions_sent;
  int           port_sent [16];
  int           last_transfer [16];
  real          last_transfer_time [16];
  int           ring_edge;
  logic [31:0]  ring_value;
  bit           ready_seen;

  // APB results
  logic [31:0] apb_data;
  bit          apb_error;
  bit          apb_done;
  int          apb_edges;

  // Reporting

  function automatic void fail(string message);
    failures++;
    messages++;
    if (messages <= MESSAGE_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end else if (messages == MESSAGE_LIMIT + 1) begin
      $display("ERROR cycle %0d: further errors of this test not shown", cycle);
    end
  endfunction

  // Cases of a sweep, counted as failed when they report an error
  function automatic void case_done(int failures_before);
    cases++;
    if (failures != failures_before) begin
      failed_cases++;
    end
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  function automatic int unsigned next_random(int unsigned limit);
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return (random_state >> 8) % limit;
  endfunction

  // Bench cores, scene source and memory manager

  function automatic void schedule(int port, int due, logic [15:0] word);
    completion_t entry;
    int position;
    entry.due = due;
    entry.word = word;
    position = outgoing[port].size();
    while (position > (presenting[port] ? 1 : 0) && outgoing[port][position - 1].due > due) begin
      position--;
    end
    outgoing[port].insert(position, entry);
  endfunction

  function automatic logic [31:0] end_pointer(int scene);
    return 32'h00C0_0000 + 32'(scene);
  endfunction

  function automatic void offer_at(int width, int height, int due);
    logic [127:0] record;
    record = '0;
    record[31:0] = 32'h0040_0000 + 32'(scenes_offered) * 32'h1000;
    record[63:32] = end_pointer(scenes_offered);
    record[70:64] = 7'(width - 1);
    record[78:72] = 7'(height - 1);
    offers.push_back(record);
    offer_due.push_back(due);
    scenes_offered++;
  endfunction

  function automatic void offer(int width, int height);
    offer_at(width, height, 0);
  endfunction

  // Tag and generation of the n-th scene since the last core reset
  function automatic logic [15:0] completion_word(int scene, int index);
    return {1'(scene / 4 % 2), 2'(scene % 4), 13'(index)};
  endfunction

  function automatic bit ports_idle();
    for (int port = 0; port < 16; port++) begin
      if (outgoing[port].size() > 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Values are sampled at the edge, before the design updates them
  always @(posedge clk) begin
    bit offering;
    logic [15:0] word;
    cycle++;

    if (flush) begin
      flush = 1'b0;
      offers.delete();
      offer_due.delete();
      kept.delete();
      for (int port = 0; port < 16; port++) begin
        outgoing[port].delete();
        presenting[port] = 1'b0;
      end
      scene_valid <= 1'b0;
      complete_valid <= '0;
    end else begin
      // scene intake
      offering = scene_valid;
      if (scene_valid && scene_ready) begin
        scenes_accepted++;
        accept_cycle = cycle;
        offering = 1'b0;
      end
      if (!offering && offers.size() > 0 && offer_due[0] <= cycle) begin
        scene_data <= offers.pop_front();
        void'(offer_due.pop_front());
        offering = 1'b1;
      end
      scene_valid <= offering;

      // ring tail
      if (ring_valid && ring_ready) begin
        scenes_retired++;
        ring_edge = cycle;
        ring_value = ring_tail;
      end

      // dispatch, each descriptor is rendered at the port that took it
      for (int port = 0; port < 16; port++) begin
        if (dispatch_valid[port] && dispatch_ready[port]) begin
          word = dispatch_data[64 * port +: 16];
          tiles_taken++;
          if (hold_tag[word[14:13]]) begin
            kept.push_back(word);
          end else begin
            schedule(port, cycle + render_min + int'(next_random(render_max - render_min + 1)), word);
          end
        end
      end

      // completions
      for (int port = 0; port < 16; port++) begin
        if (presenting[port] && complete_ready[port]) begin
          void'(outgoing[port].pop_front());
          presenting[port] = 1'b0;
          completions_sent++;
          port_sent[port]++;
          last_transfer[port] = cycle;
          last_transfer_time[port] = $realtime;
        end
        if (!presenting[port] && outgoing[port].size() > 0 && outgoing[port][0].due <= cycle) begin
          complete_data[16 * port +: 16] <= outgoing[port][0].word;
          presenting[port] = 1'b1;
        end
        complete_valid[port] <= presenting[port];
      end
    end

    if (scene_ready) begin
      ready_seen = 1'b1;
    end
  end

  // APB master

  // Starts from the current pclk edge, so psel is first sampled at the next
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= data;
    apb_edges = 0;
    @(posedge pclk);
    penable <= 1'b1;
    do begin
      @(posedge pclk);
      apb_edges++;
    end while (pready !== 1'b1 && apb_edges < 100);
    apb_done = pready === 1'b1;
    apb_data = prdata;
    apb_error = pslverr;
    psel <= 1'b0;
    penable <= 1'b0;
    pwrite <= 1'b0;
    if (!apb_done) begin
      fail($sformatf("APB access to %h never completed", address));
    end
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    apb_transfer(write, address, data);
  endtask

  task automatic read_register(input logic [11:0] address, input string name);
    apb_access(1'b0, address, '0);
    if (apb_done && apb_error) begin
      fail($sformatf("read of %s returned pslverr", name));
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input string name);
    apb_access(1'b1, address, data);
    if (apb_done && apb_error) begin
      fail($sformatf("write of %s returned pslverr", name));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string name);
    read_register(address, name);
    if (apb_done && !apb_error && apb_data !== expected) begin
      fail($sformatf("%s reads %h, expected %h", name, apb_data, expected));
    end
  endtask

  // Common steps

  task automatic tick(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  `define WAIT_UNTIL(condition, limit, what) \
    begin \
      int waited; \
      waited = 0; \
      while (!(condition)) begin \
        @(negedge clk); \
        waited++; \
        if (waited > (limit)) begin \
          fail($sformatf("timeout after %0d cycles waiting for %s", waited, what)); \
          break; \
        end \
      end \
    end

  task automatic wait_running();
    int polls;
    polls = 0;
    forever begin
      apb_access(1'b0, STATUS, '0);
      if (apb_done && !apb_error && apb_data[0] === 1'b1) begin
        break;
      end
      polls++;
      if (!apb_done || polls > 200) begin
        fail("core domain never reported RUNNING");
        break;
      end
    end
  endtask

  // Core reset of the given length with the bench emptied, then the sweep
  task automatic restart_core(input int hold);
    @(negedge clk);
    rst_n = 1'b0;
    flush = 1'b1;
    repeat (hold) @(negedge clk);
    rst_n = 1'b1;
    scenes_offered = 0;
    scenes_accepted = 0;
    scenes_retired = 0;
    tiles_taken = 0;
    completions_sent = 0;
    for (int tag = 0; tag < 4; tag++) begin
      hold_tag[tag] = 1'b0;
    end
    wait_running();
  endtask

  // Start of a run

  task automatic initialize();
    clk = 1'b0;
    pclk = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    scene_valid = 1'b0;
    scene_data = '0;
    dispatch_ready = '1;
    complete_valid = '0;
    complete_data = '0;
    ring_ready = 1'b1;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    cycle = 0;
    failures = 0;
    messages = 0;
    flush = 1'b0;
    render_min = 1;
    render_max = 8;
    scenes_offered = 0;
    scenes_accepted = 0;
    scenes_retired = 0;
    accept_cycle = 0;
    tiles_taken = 0;
    completions_sent = 0;
    ready_seen = 1'b0;
    ring_edge = 0;
    ring_value = '0;
    for (int port = 0; port < 16; port++) begin
      presenting[port] = 1'b0;
      port_sent[port] = 0;
      last_transfer[port] = 0;
      last_transfer_time[port] = 0.0;
    end
    for (int tag = 0; tag < 4; tag++) begin
      hold_tag[tag] = 1'b0;
    end
  endtask

  task automatic read_options(input int default_cycles, input string default_tests);
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.25;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("max_cycles=%d", max_cycles)) begin
      max_cycles = default_cycles;
    end
    if (!$value$plusargs("test=%s", test_list)) begin
      test_list = default_tests;
    end
    random_state = 32'(seed) * 32'h9E37_79B9 + 32'd1;
    note($sformatf("tests %s, seed %0d, clk period %.3f ns", test_list, seed, period_ns));
  endtask

  task automatic watchdog();
    forever begin
      @(posedge clk);
      if (cycle > max_cycles) begin
        $display("ERROR cycle %0d: watchdog expired", cycle);
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  // Power-on reset of both domains
  task automatic power_on();
    repeat (6) @(posedge pclk);
    #1.3;
    presetn = 1'b1;
    repeat (3) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    wait_running();
  endtask

  // Runs each test of the comma-separated list, then ends the simulation
  task automatic run_tests();
    string name;
    while (test_list.len() > 0) begin
      int comma;
      comma = -1;
      for (int i = 0; i < test_list.len(); i++) begin
        if (test_list[i] == ",") begin
          comma = i;
          break;
        end
      end
      if (comma < 0) begin
        name = test_list;
        test_list = "";
      end else begin
        name = test_list.substr(0, comma - 1);
        test_list = test_list.substr(comma + 1, test_list.len() - 1);
      end
      run_test(name);
    end

    note($sformatf("%0d failures", failures));
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask
