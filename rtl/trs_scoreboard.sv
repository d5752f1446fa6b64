// Per-tile scoreboard: one bitmap macro per scene tag, 32 open-word slots
// common to all tags, and one write-back engine per tag. Completions from the
// merge lanes are checked against the tag state and collect in the slots. An
// engine takes one slot of its tag, reads the word when the walker leaves the
// macro free, and writes it back cleared in the next cycle from the macro output.
module trs_scoreboard #(
  parameter int MERGE_DEPTH = 5
) (
  input  logic             clk,
  input  logic             core_reset,
  input  logic             test_mode,
  output logic             running,
  input  logic             start,
  input  logic [1:0]       start_tag,
  input  logic             count_load,
  input  logic [1:0]       count_tag,
  input  logic [13:0]      count_tiles,
  input  logic [3:0]       generation,
  input  logic [1:0]       oldest,
  output logic             retire,
  input  logic             walking,
  input  logic [1:0]       walk_tag,
  input  logic [13:0]      walk_count,
  input  logic [3:0]       board_request,
  input  logic [3:0]       board_write,
  input  logic [7:0]       board_address,
  input  logic [31:0]      board_write_data,
  output logic [3:0]       board_busy,
  output logic [3:0][31:0] board_read_data,
  output logic [3:0][7:0]  board_written_word,
  input  logic             held,
  input  logic [1:0]       lane_valid,
  input  logic [1:0][15:0] lane_data,
  output logic             merge_credit,
  output logic [4:0]       error_flags,
  output logic [7:0]       error_count
);

  localparam int QUEUE_BITS = $clog2(MERGE_DEPTH);

  function automatic logic [31:0] lowest_set(input logic [31:0] request);
    logic [31:0] result;
    logic        found;
    found = 1'b0;
    for (int slot = 0; slot < 32; slot++) begin
      result[slot] = request[slot] & ~found;
      found        = found | request[slot];
    end
    return result;
  endfunction

  function automatic logic [31:0] highest_set(input logic [31:0] request);
    logic [31:0] result;
    logic        found;
    found = 1'b0;
    for (int slot = 31; slot >= 0; slot--) begin
      result[slot] = request[slot] & ~found;
      found        = found | request[slot];
    end
    return result;
  endfunction

  function automatic logic [31:0] above_of(input logic [31:0] chosen);
    logic [31:0] result;
    logic        found;
    found = 1'b0;
    for (int slot = 0; slot < 32; slot++) begin
      result[slot] = found;
      found        = found | chosen[slot];
    end
    return result;
  endfunction

  function automatic logic [5:0] population(input logic [31:0] bits);
    logic [5:0] total;
    total = '0;
    for (int slot = 0; slot < 32; slot++) begin
      total = total + 6'(bits[slot]);
    end
    return total;
  endfunction

  // Sweep after reset
  logic       sweeping;
  logic [7:0] sweep_address;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      sweeping      <= 1'b1;
      sweep_address <= '0;
      running       <= 1'b0;
    end else begin
      sweeping      <= sweeping & (sweep_address != 8'd255);
      sweep_address <= sweep_address + 8'(sweeping);
      running       <= ~sweeping;
    end
  end

  // Tag state
  logic [3:0]       active;
  logic [3:0][13:0] outstanding;
  logic [3:0][13:0] enqueued;
  logic             walked;

  // The count after the final pair arrives in the cycle after the walk ends.
  // A start clears its tag's count, since an oversize scene never walks.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      walked   <= 1'b0;
      enqueued <= '0;
    end else begin
      walked <= walking;
      if (walking | walked) begin
        enqueued[walk_tag] <= walk_count;
      end
      if (start) begin
        enqueued[start_tag] <= '0;
      end
    end
  end

  // Input queue from the merge lanes
  logic [QUEUE_BITS-1:0]             queue_head;
  logic [QUEUE_BITS-1:0]             queue_tail;
  logic [QUEUE_BITS:0]               queue_count;
  logic [MERGE_DEPTH-1:0]            queue_second;
  logic [MERGE_DEPTH-1:0][1:0][15:0] queue_data;
  logic                              queue_pop;
  logic                              advance;

  for (genvar entry = 0; entry < MERGE_DEPTH; entry++) begin : g_queue
    logic             entry_clk;
    logic             stored_second;
    logic [1:0][15:0] stored_data;

    trs_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (lane_valid[0] & (queue_tail == QUEUE_BITS'(entry)) | core_reset),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_second <= lane_valid[1];
      stored_data   <= lane_data;
    end

    assign queue_second[entry] = stored_second;
    assign queue_data[entry] = stored_data;
  end

  assign queue_pop = advance & (queue_count != '0);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      queue_head   <= '0;
      queue_tail   <= '0;
      queue_count  <= '0;
      merge_credit <= 1'b0;
    end else begin
      if (lane_valid[0]) begin
        queue_tail <= (queue_tail == QUEUE_BITS'(MERGE_DEPTH - 1)) ? '0 : queue_tail + 1'b1;
      end
      if (queue_pop) begin
        queue_head <= (queue_head == QUEUE_BITS'(MERGE_DEPTH - 1)) ? '0 : queue_head + 1'b1;
      end
      queue_count  <= queue_count + (QUEUE_BITS+1)'(lane_valid[0]) - (QUEUE_BITS+1)'(queue_pop);
      merge_credit <= queue_pop;
    end
  end

  // Check against the tag state
  logic [1:0][15:0] head_entry;
  logic [1:0]       check_present;
  logic [1:0][1:0]  check_tag;
  logic [1:0][12:0] check_index;
  logic [1:0]       check_pass;
  logic [1:0][2:0]  check_fail;

  for (genvar lane = 0; lane < 2; lane++) begin : g_check
    logic [15:0] word;
    logic        tag_good;
    logic        generation_good;
    logic        index_good;

    assign word = head_entry[lane];
    assign check_tag[lane] = word[14:13];
    assign check_index[lane] = word[12:0];
    assign tag_good = active[check_tag[lane]];
    assign generation_good = generation[check_tag[lane]] == word[15];
    assign index_good = {1'b0, check_index[lane]} < enqueued[check_tag[lane]];

    assign check_pass[lane] = check_present[lane] & tag_good & generation_good & index_good;
    assign check_fail[lane][0] = check_present[lane] & ~tag_good;
    assign check_fail[lane][1] = check_present[lane] & tag_good & ~generation_good;
    assign check_fail[lane][2] = check_present[lane] & tag_good & generation_good & ~index_good;
  end

  assign head_entry = queue_data[queue_head];
  assign check_present[0] = queue_count != '0;
  assign check_present[1] = (queue_count != '0) & queue_second[queue_head];

  // Merge stage registers
  logic [1:0]       merge_valid;
  logic [1:0][1:0]  merge_tag;
  logic [1:0][7:0]  merge_word;
  logic [1:0][31:0] merge_bit;
  logic             merge_same_word;
  logic             merge_same_bit;
  logic [1:0][2:0]  check_errors;
  logic [1:0]       merged;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      merge_valid  <= '0;
      check_errors <= '0;
    end else if (advance) begin
      merge_valid  <= check_pass;
      check_errors <= check_fail;
    end else begin
      merge_valid  <= merge_valid & ~merged;
      check_errors <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      merge_tag[0]    <= check_tag[0];
      merge_tag[1]    <= check_tag[1];
      merge_word[0]   <= check_index[0][12:5];
      merge_word[1]   <= check_index[1][12:5];
      merge_bit[0]    <= 32'd1 << check_index[0][4:0];
      merge_bit[1]    <= 32'd1 << check_index[1][4:0];
      merge_same_word <= check_tag[0] == check_tag[1] && check_index[0][12:5] == check_index[1][12:5];
      merge_same_bit  <= check_index[0][4:0] == check_index[1][4:0];
    end
  end

  // Open-word slots
  logic [31:0]       slot_valid;
  logic [31:0][1:0]  slot_tag;
  logic [31:0][7:0]  slot_word;
  logic [31:0][31:0] slot_mask;
  logic [31:0][2:0]  slot_age;
  logic [1:0][31:0]  lane_hit;
  logic [1:0][31:0]  lane_seen;
  logic [31:0]       first_free;
  logic [31:0]       last_free;
  logic              full;
  logic              single_free;
  logic [1:0]        hit_any;
  logic              share;
  logic              open_first;
  logic              open_second;
  logic              place_first;
  logic              place_second;
  logic [31:0]       fill_first;
  logic [31:0]       fill_last;
  logic [31:0]       gets_first;
  logic [31:0]       gets_second;
  logic [31:0]       taken;
  logic [31:0]       held_on;
  logic [1:0]        duplicate;
  logic [3:0]        engine_read;
  logic [3:0]        engine_write;
  logic [3:0][7:0]   engine_word;
  logic [3:0][31:0]  engine_mask;
  logic [1:0]        pending_write;
  logic              merging;

  for (genvar slot = 0; slot < 32; slot++) begin : g_compare
    assign lane_hit[0][slot] = slot_valid[slot] && slot_tag[slot] == merge_tag[0] && slot_word[slot] == merge_word[0];
    assign lane_hit[1][slot] = slot_valid[slot] && slot_tag[slot] == merge_tag[1] && slot_word[slot] == merge_word[1];
    assign lane_seen[0][slot] = |(slot_mask[slot] & merge_bit[0]);
    assign lane_seen[1][slot] = |(slot_mask[slot] & merge_bit[1]);
    assign held_on[slot] = held && slot_word[slot] == walk_count[12:5];
  end

  assign first_free = lowest_set(~slot_valid);
  assign last_free = highest_set(~slot_valid);
  assign full = &slot_valid;
  assign single_free = |(first_free & last_free);

  // A bit that a write-back has taken but not yet written is still waiting
  always_comb begin
    pending_write = '0;
    for (int tag = 0; tag < 4; tag++) begin
      for (int lane = 0; lane < 2; lane++) begin
        pending_write[lane] = pending_write[lane]
                            | (engine_read[tag] | engine_write[tag])
                            & (merge_tag[lane] == 2'(tag))
                            & (engine_word[tag] == merge_word[lane])
                            & |(engine_mask[tag] & merge_bit[lane]);
      end
    end
  end

  assign hit_any[0] = |lane_hit[0];
  assign hit_any[1] = |lane_hit[1];
  assign share = merge_valid[0] & merge_valid[1] & merge_same_word & ~|pending_write;
  assign open_first = merge_valid[0] & ~hit_any[0] & ~pending_write[0];
  assign open_second = merge_valid[1] & ~hit_any[1] & ~share & ~pending_write[1];
  assign place_first = open_first & ~full;
  assign place_second = open_second & ~full & ~(open_first & single_free);

  assign merged[0] = merge_valid[0] & (hit_any[0] | pending_write[0] | ~full);
  assign merged[1] = merge_valid[1] & (hit_any[1] | pending_write[1] | place_second | share & place_first);
  assign advance = ~(merge_valid[0] & ~merged[0]) & ~(merge_valid[1] & ~merged[1]);

  // A lane that repeats a pending bit, or lane 1 naming the same tile as lane 0
  assign duplicate[0] = merge_valid[0] & (|(lane_hit[0] & lane_seen[0]) | pending_write[0]);
  assign duplicate[1] = merge_valid[1] & (|(lane_hit[1] & lane_seen[1]) | pending_write[1] | share & merge_same_bit & merged[0]);

  assign merging = merge_valid[0] | merge_valid[1];
  assign fill_first = first_free & {32{place_first}};
  assign fill_last = last_free & {32{place_second}};
  assign gets_first = lane_hit[0] & {32{merge_valid[0] & ~pending_write[0]}} | fill_first;
  assign gets_second = lane_hit[1] & {32{merge_valid[1] & ~pending_write[1]}} | fill_last | fill_first & {32{share}};

  for (genvar slot = 0; slot < 32; slot++) begin : g_slot
    logic        identity_clk;
    logic        mask_clk;
    logic        filled;
    logic [31:0] mask_next;
    logic [1:0]  stored_tag;
    logic [7:0]  stored_word;
    logic [31:0] stored_mask;

    assign filled = fill_first[slot] | fill_last[slot];
    assign mask_next = (filled ? 32'd0 : slot_mask[slot])
                     | merge_bit[0] & {32{gets_first[slot]}}
                     | merge_bit[1] & {32{gets_second[slot]}};

    // The gates open on merge registers, the slot's own compare and the
    // free-slot picks, and the slot search picks the register inputs. A
    // gate's clock runs ahead of its registers by the gated branch, some
    // 110 ps, which the search cannot spare. A slot is filled only as the
    // first or last free one, and a valid slot gets a bit only on a lane
    // hit; otherwise its mask keeps its value through mask_next.
    trs_clock_gate u_identity_gate (
      .clk         (clk),
      .enable      (merging & (first_free[slot] | last_free[slot]) | core_reset),
      .test_enable (test_mode),
      .gated_clk   (identity_clk)
    );

    trs_clock_gate u_mask_gate (
      .clk         (clk),
      .enable      (merging & (first_free[slot] | last_free[slot] | lane_hit[0][slot] | lane_hit[1][slot])
                    | core_reset),
      .test_enable (test_mode),
      .gated_clk   (mask_clk)
    );

    always_ff @(posedge identity_clk) begin
      if (filled) begin
        stored_tag  <= fill_last[slot] ? merge_tag[1] : merge_tag[0];
        stored_word <= fill_last[slot] ? merge_word[1] : merge_word[0];
      end
    end

    always_ff @(posedge mask_clk) begin
      stored_mask <= mask_next;
    end

    assign slot_tag[slot] = stored_tag;
    assign slot_word[slot] = stored_word;
    assign slot_mask[slot] = stored_mask;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        slot_valid[slot] <= 1'b0;
      end else begin
        slot_valid[slot] <= slot_valid[slot] & ~taken[slot] | filled;
      end
    end

    // Cycles without a hit, saturating at four
    always_ff @(posedge clk) begin
      if (gets_first[slot] | gets_second[slot]) begin
        slot_age[slot] <= '0;
      end else if (!slot_age[slot][2]) begin
        slot_age[slot] <= slot_age[slot] + 1'b1;
      end
    end
  end

  // Write-back engines and bitmaps
  logic [3:0][31:0] mine;
  logic [3:0][31:0] candidate;
  logic [3:0]       candidate_valid;
  logic [3:0]       taking;
  logic [3:0][31:0] engine_upper;
  logic [3:0]       captured;
  logic [3:0][31:0] cleared_bits;
  logic [3:0][31:0] failed_bits;
  logic [3:0]       tally_valid;
  logic [3:0][5:0]  cleared_count;
  logic [3:0][5:0]  failed_count;
  logic [3:0]       engine_idle;

  always_comb begin
    taken = '0;
    for (int tag = 0; tag < 4; tag++) begin
      taken = taken | candidate[tag] & {32{taking[tag]}};
    end
  end

  for (genvar tag = 0; tag < 4; tag++) begin : g_tag
    logic        urgent;
    logic [31:0] priority_slot;
    logic [31:0] eligible;
    logic [31:0] ripe;
    logic [31:0] chosen;
    logic [7:0]  word_copy;
    logic [31:0] mask_copy;
    logic        engine_clk;
    logic        capture_clk;
    logic [31:0] bitmap_read;
    logic        bitmap_enable;
    logic        bitmap_write;
    logic [7:0]  bitmap_address;
    logic [31:0] bitmap_data;
    logic [7:0]  stored_word;
    logic [31:0] stored_mask;
    logic [31:0] stored_cleared;
    logic [31:0] stored_failed;

    for (genvar slot = 0; slot < 32; slot++) begin : g_mine
      assign mine[tag][slot] = slot_valid[slot] && slot_tag[slot] == 2'(tag);
      assign ripe[slot] = slot_age[slot][2];
    end

    // Slot choice, registered one cycle ahead of the take. A slot on the word
    // the walker is held on goes first. Otherwise slots that have gone four
    // cycles without a hit are taken round-robin, or any slot of the tag when
    // no slot is free or the tag is the oldest and its walk has ended.
    assign urgent = full | (oldest == 2'(tag)) & active[tag] & ~(walking & (walk_tag == 2'(tag)));
    assign priority_slot = mine[tag] & held_on;
    assign eligible = mine[tag] & (ripe | {32{urgent}});
    assign chosen = |priority_slot ? priority_slot
                  : |(eligible & engine_upper[tag]) ? lowest_set(eligible & engine_upper[tag])
                  : lowest_set(eligible);

    assign taking[tag] = candidate_valid[tag] & ~engine_read[tag] & |(candidate[tag] & mine[tag]);

    // A completion that merges into the slot in the cycle it is taken joins the copy
    always_comb begin
      word_copy = '0;
      mask_copy = '0;
      for (int slot = 0; slot < 32; slot++) begin
        word_copy = word_copy | slot_word[slot] & {8{candidate[tag][slot]}};
        mask_copy = mask_copy | slot_mask[slot] & {32{candidate[tag][slot]}};
      end
      mask_copy = mask_copy | merge_bit[0] & {32{merge_valid[0] & ~pending_write[0] & |(lane_hit[0] & candidate[tag])}};
      mask_copy = mask_copy | merge_bit[1] & {32{merge_valid[1] & ~pending_write[1] & |(lane_hit[1] & candidate[tag])}};
    end

    always_ff @(posedge clk) begin
      if (core_reset) begin
        candidate_valid[tag] <= 1'b0;
        engine_read[tag]     <= 1'b0;
        engine_write[tag]    <= 1'b0;
        engine_upper[tag]    <= '1;
        captured[tag]        <= 1'b0;
        tally_valid[tag]     <= 1'b0;
      end else begin
        candidate_valid[tag] <= |eligible | |priority_slot;
        engine_read[tag]     <= taking[tag] | engine_read[tag] & board_request[tag];
        engine_write[tag]    <= engine_read[tag] & ~board_request[tag];
        if (taking[tag]) begin
          engine_upper[tag] <= above_of(candidate[tag]);
        end
        captured[tag]        <= engine_write[tag];
        tally_valid[tag]     <= captured[tag];
      end
    end

    always_ff @(posedge clk) begin
      candidate[tag]     <= chosen;
      cleared_count[tag] <= population(cleared_bits[tag]);
      failed_count[tag]  <= population(failed_bits[tag]);
    end

    trs_clock_gate u_engine_gate (
      .clk         (clk),
      .enable      (taking[tag] | core_reset),
      .test_enable (test_mode),
      .gated_clk   (engine_clk)
    );

    always_ff @(posedge engine_clk) begin
      stored_word <= word_copy;
      stored_mask <= mask_copy;
    end

    assign engine_word[tag] = stored_word;
    assign engine_mask[tag] = stored_mask;

    trs_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (engine_write[tag] | core_reset),
      .test_enable (test_mode),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      stored_cleared <= bitmap_read & engine_mask[tag];
      stored_failed  <= engine_mask[tag] & ~bitmap_read;
    end

    assign cleared_bits[tag] = stored_cleared;
    assign failed_bits[tag] = stored_failed;

    // Macro port: sweep, then write-back write, walker, write-back read
    assign bitmap_enable = sweeping | engine_write[tag] | board_request[tag] | engine_read[tag];
    assign bitmap_write = sweeping | engine_write[tag] | board_request[tag] & board_write[tag];
    assign bitmap_address = sweeping ? sweep_address
                          : board_request[tag] & ~engine_write[tag] ? board_address
                          : engine_word[tag];
    assign bitmap_data = {32{~sweeping}} & (engine_write[tag] ? bitmap_read & ~engine_mask[tag] : board_write_data);

    trs_score_ram u_ram (
      .clk          (clk),
      .test_enable  (test_mode),
      .enable       (bitmap_enable),
      .write_enable (bitmap_write),
      .address      (bitmap_address),
      .write_data   (bitmap_data),
      .read_data    (bitmap_read)
    );

    assign board_read_data[tag] = bitmap_read;
    assign engine_idle[tag] = ~engine_read[tag] & ~engine_write[tag] & ~captured[tag] & ~tally_valid[tag];
  end

  assign board_busy = engine_write;
  assign board_written_word = engine_word;

  // Outstanding counts
  for (genvar tag = 0; tag < 4; tag++) begin : g_outstanding
    always_ff @(posedge clk) begin
      if (core_reset) begin
        outstanding[tag] <= '0;
      end else if (count_load && count_tag == 2'(tag)) begin
        outstanding[tag] <= count_tiles;
      end else if (tally_valid[tag]) begin
        outstanding[tag] <= outstanding[tag] - 14'(cleared_count[tag]);
      end
    end
  end

  // Retirement of the oldest scene
  logic retire_now;
  logic oldest_in_lanes;

  assign oldest_in_lanes = merge_valid[0] & (merge_tag[0] == oldest)
                         | merge_valid[1] & (merge_tag[1] == oldest)
                         | check_pass[0] & (check_tag[0] == oldest)
                         | check_pass[1] & (check_tag[1] == oldest);
  assign retire_now = active[oldest]
                    & ~(walking & (walk_tag == oldest))
                    & (outstanding[oldest] == '0)
                    & ~|mine[oldest]
                    & engine_idle[oldest]
                    & ~oldest_in_lanes;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      active <= '0;
      retire <= 1'b0;
    end else begin
      if (start) begin
        active[start_tag] <= 1'b1;
      end
      if (retire_now) begin
        active[oldest] <= 1'b0;
      end
      retire <= retire_now;
    end
  end

  // Error reporting
  logic [1:0] duplicate_seen;
  logic [7:0] clear_total;
  logic       clear_any;

  always_comb begin
    clear_total = '0;
    clear_any   = 1'b0;
    for (int tag = 0; tag < 4; tag++) begin
      clear_total = clear_total + 8'(failed_count[tag] & {6{tally_valid[tag]}});
      clear_any   = clear_any | tally_valid[tag] & |failed_count[tag];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      duplicate_seen <= '0;
      error_flags    <= '0;
      error_count    <= '0;
    end else begin
      duplicate_seen <= duplicate;
      error_flags[0] <= check_errors[0][0] | check_errors[1][0];
      error_flags[1] <= check_errors[0][1] | check_errors[1][1];
      error_flags[2] <= check_errors[0][2] | check_errors[1][2];
      error_flags[3] <= |duplicate_seen;
      error_flags[4] <= clear_any;
      error_count    <= clear_total + 8'(|check_errors[0]) + 8'(|check_errors[1]) + 8'(duplicate_seen[0]) + 8'(duplicate_seen[1]);
    end
  end

endmodule
