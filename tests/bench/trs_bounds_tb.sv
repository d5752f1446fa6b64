// Cycle bounds of the Sheridan-TRS scheduler seen at its ports
`timescale 1ns/1ps

module trs_bounds_tb;

  `include "trs_bench.svh"

  real pclk_stretch;

  // Moves the next pclk rising edge to the given fraction of a clk cycle
  // after a clk rising edge. The generator stretches one low phase.
  task automatic set_pclk_phase(input real fraction);
    real wanted;
    @(posedge pclk);
    wanted = period_ns * (0.5 + fraction) - ($realtime + PCLK_PERIOD);
    pclk_stretch = wanted - period_ns * $floor(wanted / period_ns);
    @(posedge pclk);
  endtask

  // APB timing

  task automatic single_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                               input logic [31:0] expected, input bit expect_error, input string where);
    apb_access(write, address, data);
    if (apb_done && apb_edges != 4) begin
      fail($sformatf("%s: pready sampled at pclk edge %0d after psel, expected 4", where, apb_edges));
    end
    if (apb_done && (apb_error !== expect_error || (!write && apb_data !== expected))) begin
      fail($sformatf("%s: pslverr %b, prdata %h, expected pslverr %b, prdata %h", where, apb_error, apb_data,
                     expect_error, expected));
    end
  endtask

  // psel stays high from the first access to the last
  task automatic burst(input int count, input logic [11:0] addresses [8], input bit writes [8],
                       input logic [31:0] values [8], input string where);
    int edge_count;
    int ends [8];
    edge_count = 0;
    @(posedge pclk);
    psel <= 1'b1;
    for (int access = 0; access < count; access++) begin
      penable <= 1'b0;
      pwrite <= writes[access];
      paddr <= addresses[access];
      pwdata <= values[access];
      @(posedge pclk);
      if (access == 0) begin
        edge_count = 0;
      end else begin
        edge_count++;
      end
      penable <= 1'b1;
      do begin
        @(posedge pclk);
        edge_count++;
      end while (pready !== 1'b1 && edge_count < 200);
      ends[access] = edge_count;
      if (pready !== 1'b1) begin
        fail($sformatf("%s: access %0d never completed", where, access));
        break;
      end
      if (access == 0 && edge_count != 4) begin
        fail($sformatf("%s: first access ended at pclk edge %0d after psel, expected 4", where, edge_count));
      end
      if (access > 0 && ends[access] - ends[access - 1] != 6) begin
        fail($sformatf("%s: access %0d ended %0d pclk edges after the one before, expected 6", where, access,
                       ends[access] - ends[access - 1]));
      end
      if (pslverr !== 1'b0 || (!writes[access] && addresses[access] == ID && prdata !== ID_VALUE)) begin
        fail($sformatf("%s: access %0d to %h gave pslverr %b, prdata %h", where, access, addresses[access], pslverr,
                       prdata));
      end
      if (!writes[access] && addresses[access] == ERROR_COUNT && access > 0 && writes[access - 1]
          && prdata !== values[access - 1]) begin
        fail($sformatf("%s: ERROR_COUNT reads %h after a write of %h in the burst", where, prdata,
                       values[access - 1]));
      end
    end
    psel <= 1'b0;
    penable <= 1'b0;
    pwrite <= 1'b0;
  endtask

  // One APB reset. Pclk edges are counted from the start of the round.
  // presetn falls after edge fall_edge and rises after edge first_high - 1,
  // both in mid-cycle, so first_high is the first edge that samples it high.
  // The APB logic leaves its reset at the second or third edge that samples
  // presetn high, so we take an access whose psel is first sampled from the
  // fourth such edge on as one made out of reset. Accesses first sampled at
  // the first three edges may end up to three edges late, and earlier ones
  // are only held to the bound of eight edges from first_high.
  task automatic apb_reset_round(input int offset, input int hold, input bit in_flight, input real phase);
    localparam int FALL_EDGE = 4;
    int first_high;
    int psel_edge;
    int done_edge;
    int latest;
    int edge_number;
    bit open;
    logic [31:0] data;
    logic error;
    string where;
    int failures_before;

    failures_before = failures;
    first_high = FALL_EDGE + hold + 1;
    psel_edge = in_flight ? FALL_EDGE + 1 : first_high + offset;
    latest = psel_edge > first_high ? psel_edge : first_high;
    where = $sformatf("APB reset of %0d cycles, ID read first sampled at edge %0d from presetn high, pclk phase %.2f",
                      hold, psel_edge - first_high, phase);
    done_edge = -1;
    open = 1'b0;
    set_pclk_phase(phase);

    edge_number = 0;
    while (edge_number < latest + 12) begin
      @(posedge pclk);
      edge_number++;

      if (open && pready === 1'b1) begin
        done_edge = edge_number;
        data = prdata;
        error = pslverr;
        open = 1'b0;
        psel <= 1'b0;
        penable <= 1'b0;
      end else if (!open && done_edge < 0 && pready === 1'b1) begin
        fail($sformatf("%s: pready high at edge %0d with no access open", where, edge_number));
      end

      // pready low while the APB logic is surely in reset
      if (edge_number >= FALL_EDGE + 4 && edge_number <= first_high + 1 && pready !== 1'b0) begin
        fail($sformatf("%s: pready %b at edge %0d, inside the APB reset", where, pready, edge_number - first_high));
      end

      if (edge_number == psel_edge - 1) begin
        psel <= 1'b1;
        penable <= 1'b0;
        pwrite <= 1'b0;
        paddr <= ID;
      end
      if (edge_number == psel_edge) begin
        penable <= 1'b1;
        open = 1'b1;
      end
      if (edge_number == FALL_EDGE) begin
        fork
          #(PCLK_PERIOD / 2.0) presetn = 1'b0;
        join_none
      end
      if (edge_number == first_high - 1) begin
        fork
          #(PCLK_PERIOD / 2.0) presetn = 1'b1;
        join_none
      end
    end

    if (done_edge < 0) begin
      fail($sformatf("%s: access not completed by edge %0d", where, edge_number - first_high));
      psel <= 1'b0;
      penable <= 1'b0;
    end else begin
      if (done_edge > latest + 8) begin
        fail($sformatf("%s: pready at edge %0d, more than 8 after edge %0d", where, done_edge - first_high,
                       latest - first_high));
      end
      if (psel_edge >= first_high + 3 && done_edge != psel_edge + 4) begin
        fail($sformatf("%s: pready at edge %0d after psel, expected 4", where, done_edge - psel_edge));
      end
      if (psel_edge >= first_high && psel_edge < first_high + 3
          && (done_edge < psel_edge + 4 || done_edge > psel_edge + 7)) begin
        fail($sformatf("%s: pready at edge %0d after psel, expected 4 to 7", where, done_edge - psel_edge));
      end
      if (error !== 1'b0 || data !== ID_VALUE) begin
        fail($sformatf("%s: pslverr %b, prdata %h", where, error, data));
      end
    end
    @(posedge pclk);
    case_done(failures_before);
  endtask

  // Accesses made while the core domain is in reset or sweeping
  task automatic core_reset_round(input int hold, input real phase);
    logic [11:0] addresses [8];
    bit writes [8];
    logic [31:0] values [8];
    int rise_cycle;
    int step;
    int failures_before;
    string where;

    failures_before = failures;
    set_pclk_phase(phase);
    addresses = '{ID, CTRL, STATUS, TILE_COUNT, ERROR_COUNT, ID, CTRL, ID};
    writes = '{1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0};
    values = '{32'd0, 32'd3, 32'd0, 32'd99, 32'd0, 32'd0, 32'd1, 32'd0};

    @(negedge clk);
    rst_n = 1'b0;
    flush = 1'b1;
    rise_cycle = cycle + hold;
    fork
      begin
        repeat (hold) @(negedge clk);
        rst_n = 1'b1;
      end
    join_none
    scenes_offered = 0;
    scenes_accepted = 0;
    scenes_retired = 0;
    tiles_taken = 0;
    completions_sent = 0;

    // The core logic is in reset from the third clk edge after the fall, and
    // the sweep runs to the 258th after the rise at the earliest. An access
    // takes up to ten pclk cycles here, counting the wait for its first edge.
    tick(4);
    step = 0;
    while (cycle + 10 * 8 < rise_cycle + 258) begin
      where = $sformatf("access %0d to %h during a core reset of %0d clk cycles, %0d cycles after the rise, pclk phase %.2f",
                        step, addresses[step % 8], hold, cycle - rise_cycle, phase);
      apb_access(writes[step % 8], addresses[step % 8], values[step % 8]);
      if (apb_done && apb_edges > 8) begin
        fail($sformatf("%s: pready at pclk edge %0d after psel", where, apb_edges));
      end
      if (apb_done && (apb_error !== 1'b1 || apb_data !== '0)) begin
        fail($sformatf("%s: pslverr %b, prdata %h, expected pslverr and zero", where, apb_error, apb_data));
      end
      step++;
    end

    wait_running();
    expect_register(CTRL, '0, $sformatf("CTRL after writes during a core reset of %0d cycles", hold));
    expect_register(TILE_COUNT, '0, $sformatf("TILE_COUNT after writes during a core reset of %0d cycles", hold));
    case_done(failures_before);
  endtask

  task automatic test_apb_timing();
    real phases [6] = '{0.1, 0.3, 0.45, 0.65, 0.8, 0.93};
    logic [11:0] addresses [8];
    bit writes [8];
    logic [31:0] values [8];
    int start;
    int failures_before;
    string where;

    restart_core(6);
    start = int'(next_random(6));

    // Single accesses and bursts
    foreach (phases[p]) begin
      failures_before = failures;
      set_pclk_phase(phases[p]);
      where = $sformatf("pclk phase %.2f", phases[p]);
      single_access(1'b0, ID, '0, ID_VALUE, 1'b0, $sformatf("read of ID, %s", where));
      single_access(1'b1, ERROR_COUNT, 32'(p + 17), '0, 1'b0, $sformatf("write of ERROR_COUNT, %s", where));
      single_access(1'b0, ERROR_COUNT, '0, 32'(p + 17), 1'b0, $sformatf("read of ERROR_COUNT, %s", where));
      single_access(1'b0, UNMAPPED, '0, '0, 1'b1, $sformatf("read of an unused offset, %s", where));
      single_access(1'b1, UNMAPPED, 32'hFFFF_FFFF, '0, 1'b1, $sformatf("write of an unused offset, %s", where));
      single_access(1'b0, STATUS, '0, 32'h1, 1'b0, $sformatf("read of STATUS, %s", where));

      addresses = '{ID, ERROR_COUNT, ERROR_COUNT, STATUS, ID, TILE_COUNT, TILE_COUNT, ID};
      writes = '{1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0};
      values = '{32'd0, 32'(100 + p), 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0};
      burst(2 + p, addresses, writes, values, $sformatf("burst of %0d, %s", 2 + p, where));
      case_done(failures_before);
    end
    write_register(ERROR_COUNT, '0, "ERROR_COUNT");

    // APB resets with the core running
    for (int hold = 4; hold <= 6; hold += 2) begin
      apb_reset_round(0, hold, 1'b1, phases[(start + hold) % 6]);
      for (int offset = -3; offset <= 5; offset++) begin
        apb_reset_round(offset, hold, 1'b0, phases[(start + hold + offset + 3) % 6]);
      end
    end

    // Core resets, the APB side running
    core_reset_round(6, phases[start]);
    core_reset_round(9, phases[(start + 3) % 6]);
  endtask

  // Earliest ring tail after the last good completion

  // A good completion is written eight cycles after its transfer edge E at
  // the earliest, and ring_valid is set from the fourth cycle after that
  // write, so it is first sampled high at edge E + 13 at the earliest. The
  // 200-cycle limit on its rise is this bench's own.
  task automatic ring_round(input int count, input int spacing, input int rotation);
    localparam int TILES = 32;
    localparam int RISE_LIMIT = 200;
    int scene;
    int retired;
    int sent;
    int base;
    int last_edge;
    int position;
    bit is_last [TILES];
    logic [15:0] words [TILES];
    logic [15:0] late [$];
    int late_ports [$];
    string where;
    int failures_before;

    failures_before = failures;
    where = $sformatf("4x8 scene, last %0d completions %0d cycles apart, rotation %0d", count, spacing, rotation);
    scene = scenes_offered;
    retired = scenes_retired;
    hold_tag[scene % 4] = 1'b1;
    offer(4, 8);
    `WAIT_UNTIL(kept.size() == TILES, 500, $sformatf("the tiles of the %s", where))
    hold_tag[scene % 4] = 1'b0;

    // Tiles returned last
    foreach (is_last[i]) begin
      is_last[i] = 1'b0;
    end
    for (int k = 0; k < count; k++) begin
      case (rotation)
        0: position = TILES - 1 - k;
        1: position = k;
        default: position = (5 + 9 * k) % TILES;
      endcase
      is_last[position] = 1'b1;
    end
    foreach (kept[i]) begin
      words[kept[i][12:0]] = kept[i];
    end
    kept.delete();

    // The rest, over ports 0 to 7
    sent = completions_sent;
    position = 0;
    for (int index = 0; index < TILES; index++) begin
      if (is_last[index]) begin
        late.push_back(words[index]);
      end else begin
        schedule(position % 8, cycle + 1 + 2 * (position / 8) + int'(next_random(3)), words[index]);
        position++;
      end
    end
    `WAIT_UNTIL(completions_sent == sent + TILES - count, 200, $sformatf("the early completions of the %s", where))
    tick(60);
    if (scenes_retired != retired) begin
      fail($sformatf("%s: ring tail taken before the last completions were sent", where));
    end

    // The last ones at other ports, on planned edges
    sent = completions_sent;
    base = cycle + 2;
    for (int k = 0; k < count; k++) begin
      late_ports.push_back((8 + k + 3 * rotation) % 16);
      schedule(late_ports[k], base + k * spacing, late[k]);
    end
    `WAIT_UNTIL(completions_sent == sent + count, 100, $sformatf("the last completions of the %s", where))
    last_edge = 0;
    for (int k = 0; k < count; k++) begin
      if (last_transfer[late_ports[k]] != base + 1 + k * spacing) begin
        fail($sformatf("%s: completion %0d taken at edge %0d, planned for %0d", where, k,
                       last_transfer[late_ports[k]], base + 1 + k * spacing));
      end
      if (last_transfer[late_ports[k]] > last_edge) begin
        last_edge = last_transfer[late_ports[k]];
      end
    end

    `WAIT_UNTIL(scenes_retired > retired || cycle > last_edge + RISE_LIMIT, RISE_LIMIT + 10,
                $sformatf("the ring tail of the %s", where))
    if (scenes_retired == retired) begin
      fail($sformatf("%s: ring_valid not high within %0d cycles of the last completion (bench limit)", where,
                     RISE_LIMIT));
    end else begin
      if (ring_edge < last_edge + 13) begin
        fail($sformatf("%s: ring_valid sampled high %0d edges after the last completion, 13 at the earliest", where,
                       ring_edge - last_edge));
      end
      if (ring_value !== end_pointer(scene)) begin
        fail($sformatf("%s: ring_tail %h, expected %h", where, ring_value, end_pointer(scene)));
      end
    end
    tick(5);
    case_done(failures_before);
  endtask

  task automatic test_ring_earliest();
    restart_core(6);
    write_register(CTRL, 32'd1, "CTRL");
    render_min = 1;
    render_max = 4;
    for (int count = 1; count <= 6; count++) begin
      for (int spacing = 0; spacing <= 3; spacing++) begin
        ring_round(count, spacing, (count + spacing) % 3);
      end
    end
  endtask

  // Error bits within their bound

  logic [15:0] current_word;
  int          error_count;

  // Holds a 16x16 scene's completions, eight scoreboard words
  task automatic hold_scene();
    int scene;
    scene = scenes_offered;
    hold_tag[scene % 4] = 1'b1;
    offer(16, 16);
    `WAIT_UNTIL(kept.size() == 256, 1000, "the tiles of a held 16x16 scene")
    hold_tag[scene % 4] = 1'b0;
    current_word = kept[0];
  endtask

  task automatic release_scene();
    int retired;
    retired = scenes_retired;
    foreach (kept[i]) begin
      schedule(i % 16, cycle + 1 + i / 16, kept[i]);
    end
    kept.delete();
    `WAIT_UNTIL(scenes_retired > retired, 4000, "retirement of a held scene")
  endtask

  task automatic need_tiles(input int count);
    if (kept.size() < count) begin
      release_scene();
      hold_scene();
    end
  endtask

  // The read's psel is first sampled at the first pclk edge no earlier than
  // the bound, and the APB crossing moves the register read a few clk cycles
  // later, so a bit set a few cycles after its bound still passes.
  task automatic error_case(input int kind, input bit busy, input int offset);
    localparam int STREAM_PORTS = 6;
    localparam int STREAM_LENGTH = 8;
    int port;
    int other;
    int gap;
    int sent_before;
    int bound;
    int due;
    int transfer_edge;
    real transfer_time;
    real read_time;
    logic [15:0] word;
    logic [31:0] allowed;
    string kinds [4] = '{"TAG", "GEN", "INDEX", "DUP"};
    string where;
    int failures_before;

    failures_before = failures;
    need_tiles(STREAM_PORTS * STREAM_LENGTH + 1);
    port = offset % 10;
    other = (offset + 5) % 10;
    gap = offset % 4;
    bound = kind == DUP ? 24 : 23;
    case (kind)
      TAG: word = {current_word[15], 2'(current_word[14:13] + 1), 13'(offset)};
      GEN: word = {~current_word[15], current_word[14:13], 13'(17 * offset)};
      INDEX: word = {current_word[15], current_word[14:13], 13'(256 + 300 * offset)};
      default: word = kept.pop_front();
    endcase
    allowed = kind == DUP ? 32'((1 << DUP) | (1 << CLEAR)) : 32'(1 << kind);

    // Transfer edges step through the eight clk cycles of a pclk cycle
    @(posedge pclk);
    tick(offset + 1);
    due = cycle + 8;
    sent_before = port_sent[port];
    if (busy) begin
      for (int stream = 0; stream < STREAM_PORTS; stream++) begin
        for (int k = 0; k < STREAM_LENGTH; k++) begin
          schedule(10 + stream, due - 6 + 2 * k + int'(next_random(2)), kept.pop_front());
        end
      end
    end
    if (kind == DUP) begin
      schedule(other, due, word);
      schedule(port, due + gap, word);
    end else begin
      schedule(port, due, word);
    end
    `WAIT_UNTIL(port_sent[port] > sent_before, 100, "the error completion")
    transfer_edge = last_transfer[port];
    transfer_time = last_transfer_time[port];
    if (kind == DUP && last_transfer[other] > transfer_edge) begin
      transfer_edge = last_transfer[other];
      transfer_time = last_transfer_time[other];
    end
    where = $sformatf("%s completion %h at port %0d", kinds[kind], word, port);
    if (kind == DUP) begin
      where = {where, $sformatf(" %0d cycles after port %0d", gap, other)};
    end
    where = {where, busy ? ", six ports returning tiles" : ", ports idle"};

    // ERROR read no earlier than the bound
    @(posedge pclk);
    while ($realtime + PCLK_PERIOD < transfer_time + bound * period_ns) begin
      @(posedge pclk);
    end
    read_time = $realtime + PCLK_PERIOD;
    apb_transfer(1'b0, ERROR, '0);
    if (apb_done && (apb_error || (apb_data & allowed) == 0 || (apb_data & ~allowed) != 0)) begin
      fail($sformatf("%s: ERROR %h read with psel first sampled %.1f cycles after the transfer, expected %h",
                     where, apb_data, (read_time - transfer_time) / period_ns, allowed));
    end
    error_count++;
    read_register(ERROR_COUNT, "ERROR_COUNT");
    if (apb_done && !apb_error && apb_data !== 32'(error_count)) begin
      fail($sformatf("%s: ERROR_COUNT %0d, expected %0d", where, apb_data, error_count));
      error_count = apb_data;
    end
    write_register(ERROR, 32'h3F, "ERROR");
    `WAIT_UNTIL(ports_idle(), 200, "the returning ports")
    case_done(failures_before);
  endtask

  task automatic test_error_within();
    restart_core(6);
    write_register(CTRL, 32'd1, "CTRL");
    write_register(ERROR, 32'h3F, "ERROR");
    write_register(ERROR_COUNT, '0, "ERROR_COUNT");
    error_count = 0;
    hold_scene();
    for (int busy = 0; busy < 2; busy++) begin
      for (int kind = TAG; kind <= DUP; kind++) begin
        for (int offset = 0; offset < 8; offset++) begin
          error_case(kind, busy[0], offset);
        end
      end
    end
    release_scene();
    expect_register(ERROR, '0, "ERROR after the error cases");
  endtask

  // Test selection

  task automatic run_test(input string name);
    int failures_before;
    int start_cycle;
    failures_before = failures;
    start_cycle = cycle;
    messages = 0;
    cases = 0;
    failed_cases = 0;
    note($sformatf("test %s", name));
    case (name)
      "apb_timing": test_apb_timing();
      "ring_earliest": test_ring_earliest();
      "error_within": test_error_within();
      default: fail($sformatf("unknown test %s", name));
    endcase
    if (cases > 0) begin
      note($sformatf("%s: %0d of %0d swept cases failed in %0d cycles", name, failed_cases, cases,
                     cycle - start_cycle));
    end
    $display("TEST %s %s", name, failures == failures_before ? "PASS" : "FAIL");
  endtask

  initial begin
    initialize();
    pclk_stretch = 0.0;
    read_options(200000, "apb_timing,ring_earliest,error_within");

    // The stretch is read at the falling edge, never at the rising one
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #3.3;
        forever begin
          #(PCLK_PERIOD / 2.0 + pclk_stretch);
          pclk_stretch = 0.0;
          pclk = 1'b1;
          #(PCLK_PERIOD / 2.0);
          pclk = 1'b0;
        end
      end
      watchdog();
    join_none

    power_on();
    run_tests();
  end

endmodule
