// Directed defect tests of the Sheridan-TRS scheduler
`timescale 1ns/1ps

module trs_defects_tb;

  localparam logic [31:0] READ_VALUE = 32'hA5A5_1234;

  `include "trs_bench.svh"

  task automatic clear_errors();
    write_register(ERROR, 32'h3F, "ERROR");
    write_register(ERROR_COUNT, 32'd0, "ERROR_COUNT");
  endtask

  task automatic run_scene(input int width, input int height);
    int retired;
    retired = scenes_retired;
    offer(width, height);
    `WAIT_UNTIL(scenes_retired > retired, 4000, $sformatf("retirement of a %0dx%0d scene", width, height))
  endtask

  // Register write raised as a core reset begins

  task automatic write_across_reset(input logic [11:0] address, input logic [31:0] value, input string name,
                                    input real lead, input int hold);
    string where;
    int failures_before;
    failures_before = failures;
    where = $sformatf("write of %s = %0d with rst_n falling %.1f ns before psel is sampled, held %0d clk cycles",
                      name, value, lead, hold);
    ready_seen = 1'b0;

    // psel is first sampled two pclk edges on
    @(posedge pclk);
    fork
      begin
        #(2.0 * PCLK_PERIOD - lead);
        rst_n = 1'b0;
        #(hold * period_ns);
        rst_n = 1'b1;
      end
      begin
        @(posedge pclk);
        apb_transfer(1'b1, address, value);
      end
    join

    if (apb_done && apb_edges > 8) begin
      fail($sformatf("%s: pready sampled %0d pclk edges after psel", where, apb_edges));
    end
    // The core logic is in reset by the third clk edge after the fall
    if (apb_done && lead > 3.0 * period_ns && !apb_error) begin
      fail($sformatf("%s: completed without pslverr while the core domain was in reset", where));
    end
    if (apb_done && apb_error && apb_data !== '0) begin
      fail($sformatf("%s: pslverr with prdata %h", where, apb_data));
    end

    wait_running();
    read_register(address, name);
    if (apb_done && !apb_error && apb_data !== '0) begin
      fail($sformatf("%s: %s reads %0d after the sweep", where, name, apb_data));
      write_register(address, '0, name);
    end
    if (ready_seen) begin
      fail($sformatf("%s: scene_ready rose after the sweep", where));
    end
    case_done(failures_before);
  endtask

  task automatic test_apb_write_across_reset();
    int holds [3] = '{4, 6, 10};
    restart_core(6);
    foreach (holds[h]) begin
      for (real lead = 0.0; lead <= 20.0; lead += 0.9) begin
        write_across_reset(TILE_COUNT, 32'd77, "TILE_COUNT", lead, holds[h]);
        write_across_reset(CTRL, 32'd1, "CTRL", lead, holds[h]);
      end
    end
  endtask

  // Register read answered across a core reset

  task automatic read_across_reset(input real delay, input int hold);
    string where;
    int failures_before;
    failures_before = failures;
    where = $sformatf("read of TILE_COUNT with rst_n falling %.1f ns after psel is sampled, held %0d clk cycles",
                      delay, hold);
    write_register(TILE_COUNT, READ_VALUE, "TILE_COUNT");

    @(posedge pclk);
    fork
      begin
        #(PCLK_PERIOD + delay);
        rst_n = 1'b0;
        #(hold * period_ns);
        rst_n = 1'b1;
      end
      apb_transfer(1'b0, TILE_COUNT, '0);
    join

    if (apb_done && apb_edges > 8) begin
      fail($sformatf("%s: pready sampled %0d pclk edges after psel", where, apb_edges));
    end
    if (apb_done && !(apb_error ? apb_data === '0 : apb_data === READ_VALUE)) begin
      fail($sformatf("%s: pslverr %b with prdata %h, expected pslverr with zero or %h", where, apb_error, apb_data,
                     READ_VALUE));
    end

    wait_running();
    expect_register(TILE_COUNT, '0, "TILE_COUNT after the sweep");
    case_done(failures_before);
  endtask

  task automatic test_apb_read_across_reset();
    int holds [3] = '{4, 7, 10};
    restart_core(6);
    foreach (holds[h]) begin
      for (real delay = 8.0; delay <= 26.0; delay += 0.9) begin
        read_across_reset(delay, holds[h]);
      end
    end
  endtask

  // Repeated completions while the younger scene waits on hold-back

  // Tile 0 of the older scene is kept back, so the younger scene stays held
  // on scoreboard word 0 and the older tag's engine takes that word's slots
  // at once. Each step sends a tile, another tile of the same word and the
  // first tile again. The walker rereads the older bitmap on a timer of its
  // own, which can stall the engine, so the steps are timed from the last
  // transfer of the step before, each one cycle later than the last.
  task automatic repeat_round(input int gap, input int repeat_gap, input int first_delay);
    localparam int FIRST_PORT = 10;
    localparam int SECOND_PORT = 11;
    localparam int REPEAT_PORT = 3;
    localparam int SPACING = 40;
    int failures_before;
    int older;
    int when;
    int sent;
    logic [15:0] first;
    logic [15:0] second;
    string where;

    failures_before = failures;
    where = $sformatf("tile at port %0d, same word at port %0d after %0d, repeat at port %0d after %0d, delays %0d to %0d",
                      FIRST_PORT, SECOND_PORT, gap, REPEAT_PORT, repeat_gap, first_delay, first_delay + 6);
    older = scenes_offered;
    hold_tag[older % 4] = 1'b1;
    offer(3, 5);
    offer(3, 5);
    `WAIT_UNTIL(kept.size() == 15 && scenes_accepted == older + 2, 500, "the older scene's tiles")
    when = cycle + 20;

    for (int step = 0; step < 7; step++) begin
      first = kept[1 + 2 * step];
      second = kept[2 + 2 * step];
      when += first_delay + step;
      sent = completions_sent;
      schedule(FIRST_PORT, when, first);
      schedule(SECOND_PORT, when + gap, second);
      schedule(REPEAT_PORT, when + repeat_gap, first);
      `WAIT_UNTIL(completions_sent == sent + 3, 100, "a tile, its neighbour and the repeat")
      if (last_transfer[REPEAT_PORT] - last_transfer[FIRST_PORT] != repeat_gap
          || last_transfer[SECOND_PORT] - last_transfer[FIRST_PORT] != gap) begin
        fail($sformatf("%s: step %0d taken at cycles %0d, %0d and %0d", where, step, last_transfer[FIRST_PORT],
                       last_transfer[SECOND_PORT], last_transfer[REPEAT_PORT]));
      end
      when = last_transfer[REPEAT_PORT] + SPACING;
    end

    // Both scenes retire only once every repeat has been dropped or written
    hold_tag[older % 4] = 1'b0;
    schedule(0, cycle + 1, kept[0]);
    kept.delete();
    `WAIT_UNTIL(scenes_retired == older + 2, 2000, "retirement of the repeat round's scenes")
    tick(10);

    expect_register(ERROR_COUNT, 32'd7, $sformatf("ERROR_COUNT after 7 repeats (%s)", where));
    read_register(ERROR, "ERROR");
    if (apb_done && !apb_error && (apb_data & ~32'((1 << DUP) | (1 << CLEAR))) != 0) begin
      fail($sformatf("%s: ERROR %h after repeats alone", where, apb_data));
    end
    clear_errors();
    case_done(failures_before);
  endtask

  task automatic test_repeat_counted_once();
    restart_core(6);
    write_register(CTRL, 32'd1, "CTRL");
    render_min = 1;
    render_max = 8;
    clear_errors();

    for (int repeat_gap = 2; repeat_gap <= 10; repeat_gap++) begin
      for (int gap = 1; gap < repeat_gap; gap++) begin
        repeat_round(gap, repeat_gap, 0);
        repeat_round(gap, repeat_gap, 7);
      end
    end
  endtask

  // Index check against what the current scene has enqueued

  task automatic send_and_check(input logic [15:0] word, input int bit_expected, input int count, input string where);
    int sent;
    sent = completions_sent;
    schedule(5, cycle + 1, word);
    `WAIT_UNTIL(completions_sent > sent, 100, where)
    tick(40);
    read_register(ERROR, "ERROR");
    if (apb_done && !apb_error && apb_data !== 32'(1 << bit_expected)) begin
      fail($sformatf("%s: ERROR %h, expected %h", where, apb_data, 32'(1 << bit_expected)));
    end
    expect_register(ERROR_COUNT, 32'(count), $sformatf("ERROR_COUNT after %s", where));
    write_register(ERROR, 32'h3F, "ERROR");
  endtask

  task automatic oversize_on_used_tag();
    int indices [3] = '{0, 5, 155};
    logic [15:0] word;

    restart_core(6);
    write_register(CTRL, 32'd1, "CTRL");
    render_min = 1;
    render_max = 6;

    // Tag 2 walks 156 tiles, then three more scenes, the last one kept
    run_scene(1, 1);
    run_scene(1, 1);
    run_scene(12, 13);
    run_scene(1, 1);
    run_scene(1, 1);
    hold_tag[1] = 1'b1;
    offer(1, 1);
    `WAIT_UNTIL(kept.size() == 1, 500, "the kept 1x1 tile")

    // Oversize record on tag 2, held in flight behind the 1x1 scene
    offer(128, 100);
    `WAIT_UNTIL(scenes_accepted == 7, 500, "acceptance of the oversize record")
    tick(10);
    expect_register(STATUS, 32'h0000_0161, "STATUS with the 1x1 and oversize scenes in flight");
    expect_register(ERROR, 32'(1 << SIZE), "ERROR after the oversize record");
    clear_errors();

    foreach (indices[i]) begin
      word = completion_word(6, indices[i]);
      send_and_check(word, INDEX, i + 1,
                     $sformatf("completion of index %0d on the oversize scene's tag %0d", indices[i], word[14:13]));
    end

    hold_tag[1] = 1'b0;
    schedule(0, cycle + 1, kept.pop_front());
    `WAIT_UNTIL(scenes_retired == 7, 500, "retirement of the 1x1 and oversize scenes")
    if (tiles_taken != 4 + 156 + 1) begin
      fail($sformatf("%0d descriptors dispatched, expected %0d", tiles_taken, 4 + 156 + 1));
    end
  endtask

  task automatic index_at_start(input int offset);
    int failures_before;
    int scene;
    int base;
    int retired;
    int sent;
    int transfer;
    logic [15:0] word;
    string where;

    failures_before = failures;
    scene = scenes_offered;
    word = completion_word(scene, 127);
    base = cycle + 20;
    sent = completions_sent;
    retired = scenes_retired;

    // The record is accepted at base + 1, with every tag free and the walker idle
    offer_at(16, 8, base);
    schedule(9, base + 1 + offset, word);
    `WAIT_UNTIL(completions_sent > sent && scenes_accepted > scene, 100, "the record and the early completion")
    transfer = last_transfer[9] - accept_cycle;
    where = $sformatf("completion of tag %0d, generation %0d, index 127 taken %0d cycles after the record",
                      word[14:13], word[15], transfer);
    if (accept_cycle != base + 1) begin
      fail($sformatf("record accepted at cycle %0d, expected %0d", accept_cycle, base + 1));
    end
    `WAIT_UNTIL(scenes_retired > retired, 2000, "retirement of a 16x8 scene")
    tick(10);

    read_register(ERROR, "ERROR");
    if (apb_done && !apb_error && apb_data !== 32'(1 << TAG) && apb_data !== 32'(1 << INDEX)) begin
      fail($sformatf("%s: ERROR %h, expected TAG or INDEX alone", where, apb_data));
    end
    expect_register(ERROR_COUNT, 32'd1, $sformatf("ERROR_COUNT after %s", where));
    clear_errors();
    case_done(failures_before);
  endtask

  task automatic test_index_after_start();
    oversize_on_used_tag();

    // Every tag has walked 128 tiles before the sweep
    restart_core(6);
    write_register(CTRL, 32'd1, "CTRL");
    for (int scene = 0; scene < 4; scene++) begin
      run_scene(16, 8);
    end
    clear_errors();
    for (int offset = -14; offset <= 14; offset++) begin
      index_at_start(offset);
    end
  endtask

  // Test selection

  task automatic run_test(input string name);
    int failures_before;
    failures_before = failures;
    messages = 0;
    cases = 0;
    failed_cases = 0;
    note($sformatf("test %s", name));
    case (name)
      "apb_write_across_reset": test_apb_write_across_reset();
      "apb_read_across_reset": test_apb_read_across_reset();
      "repeat_counted_once": test_repeat_counted_once();
      "index_after_start": test_index_after_start();
      default: fail($sformatf("unknown test %s", name));
    endcase
    if (cases > 0) begin
      note($sformatf("%s: %0d of %0d swept cases failed", name, failed_cases, cases));
    end
    $display("TEST %s %s", name, failures == failures_before ? "PASS" : "FAIL");
  endtask

  initial begin
    initialize();
    read_options(400000, "apb_write_across_reset,apb_read_across_reset,repeat_counted_once,index_after_start");

    // The pclk edges fall between clk edges
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #3.3;
        forever begin
          #(PCLK_PERIOD / 2.0);
          pclk = ~pclk;
        end
      end
      watchdog();
    join_none

    power_on();
    run_tests();
  end

endmodule
