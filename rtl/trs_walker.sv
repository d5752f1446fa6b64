// Tile walker: super-tiles in raster order and Morton order inside each, two
// codes a cycle onto the two lanes of the write spine. A pair goes out when both
// named queues have credit and no older scene still holds either tile. While
// it walks one scoreboard word, the walker writes the next word of its own
// bitmap and reads that word of every older tag, so the next hold mask is ready.
module trs_walker (
  input  logic             clk,
  input  logic             core_reset,
  input  logic             test_mode,
  input  logic             start,
  input  logic [1:0]       start_tag,
  input  logic             start_generation,
  input  logic             start_oversize,
  input  logic [31:0]      start_base,
  input  logic [6:0]       start_width,
  input  logic [6:0]       start_height,
  input  logic             count_load,
  input  logic [12:0]      count_tiles,
  input  logic [3:0]       live,
  output logic             walking,
  output logic             idle,
  output logic [1:0]       walk_tag,
  output logic [13:0]      walk_count,
  output logic [1:0]       enq_valid,
  output logic [1:0][3:0]  enq_queue,
  output logic [1:0][63:0] enq_data,
  input  logic [15:0]      deq_pulse,
  output logic [3:0]       board_request,
  output logic [3:0]       board_write,
  output logic [7:0]       board_address,
  output logic [31:0]      board_write_data,
  input  logic [3:0]       board_busy,
  input  logic [3:0][31:0] board_read_data,
  input  logic [3:0][7:0]  board_written_word,
  output logic             held
);

  // Scene registers
  logic        scene_clk;
  logic        count_clk;
  logic [1:0]  tag;
  logic        generation;
  logic [6:0]  width;
  logic [6:0]  height;
  logic [7:0]  final_word;
  logic [4:0]  final_bit;
  logic [3:0]  older;
  logic [12:0] last_index;

  trs_clock_gate u_scene_gate (
    .clk         (clk),
    .enable      (start | core_reset),
    .test_enable (test_mode),
    .gated_clk   (scene_clk)
  );

  always_ff @(posedge scene_clk) begin
    tag        <= start_tag;
    generation <= start_generation;
    width      <= start_width;
    height     <= start_height;
  end

  trs_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_load | core_reset),
    .test_enable (test_mode),
    .gated_clk   (count_clk)
  );

  // A full 8,192 arrives as zero here and still gives the right last index
  assign last_index = count_tiles - 13'd1;

  always_ff @(posedge count_clk) begin
    final_word <= last_index[12:5];
    final_bit  <= last_index[4:0];
  end

  assign walk_tag = tag;
  assign older = live & ~(4'd1 << tag);

  // Walk position
  logic [3:0]  column;
  logic [3:0]  row;
  logic        last_column;
  logic        last_row;
  logic [1:0]  group;
  logic [4:0]  pair;
  logic [1:0]  fill;
  logic [13:0] index;
  logic [31:0] bin_address;
  logic        opening;

  logic [2:0]  edge_x;
  logic [2:0]  edge_y;
  logic [4:0]  final_pair;
  logic [2:0]  local_x;
  logic [2:0]  local_y;
  logic [1:0]  tile_valid;
  logic        super_end;
  logic        scene_end;
  logic [1:0]  tile_count;
  logic [13:0] index_after;
  logic        crossing;
  logic [3:0]  next_column;
  logic [3:0]  next_row;
  logic        send;

  assign edge_x = last_column ? width[2:0] : 3'd7;
  assign edge_y = last_row ? height[2:0] : 3'd7;
  assign final_pair = {edge_y[2], edge_x[2], edge_y[1], edge_x[1], edge_y[0]};
  assign local_x = {pair[3], pair[1], 1'b0};
  assign local_y = {pair[4], pair[2], pair[0]};

  // Lane 1 is the odd code, so it can only be valid when lane 0 is
  assign tile_valid[0] = local_x <= edge_x && local_y <= edge_y;
  assign tile_valid[1] = (local_x | 3'd1) <= edge_x && local_y <= edge_y;
  assign tile_count = {1'b0, tile_valid[0]} + {1'b0, tile_valid[1]};
  assign super_end = pair == final_pair;
  assign scene_end = super_end & last_column & last_row;
  assign index_after = index + {12'd0, tile_count};
  assign crossing = index_after[13:5] != index[13:5];
  assign next_column = column + 4'd1;
  assign next_row = row + 4'd1;

  // Credits, one per free entry of each queue
  logic [15:0]      deq_seen;
  logic [15:0][7:0] credit;
  logic [15:0]      credit_ok;
  logic [1:0][3:0]  queue;
  logic [15:0]      used;

  assign queue[0] = {group, fill};
  assign queue[1] = {group, fill + 2'd1};

  for (genvar number = 0; number < 16; number++) begin : g_credit
    assign credit_ok[number] = |credit[number];
    assign used[number] = send && (tile_valid[0] && queue[0] == 4'(number) || tile_valid[1] && queue[1] == 4'(number));

    always_ff @(posedge clk) begin
      if (core_reset) begin
        credit[number] <= 8'd128;
      end else begin
        credit[number] <= credit[number] + 8'(deq_seen[number]) - 8'(used[number]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      deq_seen <= '0;
    end else begin
      deq_seen <= deq_pulse;
    end
  end

  // Hold masks of the current and the next word
  logic [31:0] hold_current;
  logic [31:0] hold_next;
  logic        current_ready;
  logic        next_ready;
  logic [1:0]  hold_bit;
  logic        needs_next;
  logic        hold_blocks;
  logic        credit_blocks;

  // Lone tiles in lane 0 come in twos, except in a scene's final pair, so a
  // pair with both lanes valid starts at an even index and never leaves its word
  assign hold_bit[0] = hold_current[index[4:0]];
  assign hold_bit[1] = hold_current[{index[4:1], 1'b1}];
  assign needs_next = crossing & ~scene_end;
  assign hold_blocks = tile_valid[0] & hold_bit[0] | tile_valid[1] & hold_bit[1];
  assign credit_blocks = tile_valid[0] & ~credit_ok[queue[0]] | tile_valid[1] & ~credit_ok[queue[1]];
  assign send = walking & current_ready & (~needs_next | next_ready) & ~hold_blocks & ~credit_blocks;

  // Scoreboard requests
  logic        request_active;
  logic        request_to_next;
  logic [7:0]  request_word;
  logic        request_own;
  logic [3:0]  request_read;
  logic [3:0]  request_capture;
  logic [31:0] request_hold;
  logic [3:0]  granted;
  logic [31:0] capture_data;
  logic        install;
  logic [31:0] install_hold;
  logic [2:0]  hold_timer;
  logic        refresh_flag;
  logic        refresh_due;
  logic        written_match;
  logic        ask_first;
  logic        ask_refresh;
  logic        stuck;
  logic        ask_ahead;
  logic [31:0] final_bits;

  assign board_write = {4{request_own}} & (4'd1 << tag);
  assign board_request = request_read | board_write;
  assign board_address = request_word;
  assign granted = board_request & ~board_busy;

  always_comb begin
    for (int position = 0; position < 32; position++) begin
      final_bits[position] = 5'(position) <= final_bit;
    end
  end

  assign board_write_data = request_word == final_word ? final_bits : '1;

  always_comb begin
    capture_data = '0;
    for (int number = 0; number < 4; number++) begin
      capture_data = capture_data | board_read_data[number] & {32{request_capture[number]}};
    end
  end

  assign install = request_active & ~|request_read & ~request_own;
  assign install_hold = request_hold | capture_data;

  always_comb begin
    written_match = 1'b0;
    for (int number = 0; number < 4; number++) begin
      written_match = written_match | board_busy[number] & older[number] & (board_written_word[number] == index[12:5]);
    end
  end

  // A refresh must follow the live hold, so it never targets a word the walk has left
  assign stuck = walking & current_ready & hold_blocks;
  assign refresh_due = stuck & (refresh_flag | written_match | (hold_timer == 3'd7));
  assign ask_first = count_load & walking;
  assign ask_refresh = refresh_due & ~request_active & ~ask_first;
  assign ask_ahead = walking & current_ready & ~next_ready & ~request_active & ~count_load & ~refresh_due
                     & (index[12:5] != final_word);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      request_active  <= 1'b0;
      request_own     <= 1'b0;
      request_read    <= '0;
      request_capture <= '0;
    end else begin
      request_capture <= request_read & granted;
      if (ask_first | ask_refresh | ask_ahead) begin
        request_active <= 1'b1;
        request_own    <= ~ask_refresh;
        request_read   <= older;
      end else begin
        request_active <= request_active & ~install;
        request_own    <= request_own & ~granted[tag];
        request_read   <= request_read & ~granted;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ask_first | ask_refresh | ask_ahead) begin
      request_to_next <= ask_ahead;
      request_word    <= ask_first ? 8'd0 : ask_refresh ? index[12:5] : index[12:5] + 8'd1;
      request_hold    <= '0;
    end else begin
      request_hold    <= install_hold;
    end
  end

  // Hold state, word changes and refresh timing
  always_ff @(posedge clk) begin
    if (core_reset) begin
      current_ready <= 1'b0;
      next_ready    <= 1'b0;
      held          <= 1'b0;
      refresh_flag  <= 1'b0;
      hold_timer    <= '0;
    end else if (start) begin
      // With no older scene in flight the walk starts at once, and its first
      // word is written a cycle or two later, long before any tile comes back
      current_ready <= ~|live;
      next_ready    <= 1'b0;
      held          <= 1'b0;
      refresh_flag  <= 1'b0;
      hold_timer    <= '0;
    end else begin
      if (send & crossing) begin
        current_ready <= next_ready;
        next_ready    <= 1'b0;
      end
      if (install & request_to_next) begin
        next_ready <= 1'b1;
      end
      if (install & ~request_to_next) begin
        current_ready <= 1'b1;
      end
      held          <= stuck;
      refresh_flag  <= refresh_due & ~ask_refresh;
      hold_timer    <= held & ~install ? hold_timer + 3'(hold_timer != 3'd7) : 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      hold_current <= '0;
    end else if (send & crossing) begin
      hold_current <= hold_next;
    end else if (install & ~request_to_next) begin
      hold_current <= install_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (install & request_to_next) begin
      hold_next <= install_hold;
    end
  end

  // Walk state
  always_ff @(posedge clk) begin
    if (core_reset) begin
      walking <= 1'b0;
    end else if (start) begin
      walking <= ~start_oversize;
    end else if (send & scene_end) begin
      walking <= 1'b0;
    end
  end

  // Every scene loads the position at start, but it is cleared in reset too.
  // Synthesis may merge the start load into the address adder so that it only
  // resolves through both polarities of the old value, and an unknown old
  // value then reaches the descriptor in the four-state reset simulation.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      column      <= '0;
      row         <= '0;
      last_column <= 1'b1;
      last_row    <= 1'b1;
      group       <= '0;
      pair        <= '0;
      fill        <= '0;
      index       <= '0;
      bin_address <= '0;
      opening     <= 1'b0;
    end else if (start) begin
      column      <= '0;
      row         <= '0;
      last_column <= (start_width[6:3] == 4'd0);
      last_row    <= (start_height[6:3] == 4'd0);
      group       <= '0;
      pair        <= '0;
      fill        <= '0;
      index       <= '0;
      bin_address <= start_base;
      opening     <= 1'b1;
    end else if (send) begin
      if (super_end) begin
        column      <= last_column ? 4'd0 : next_column;
        row         <= last_column ? next_row : row;
        last_column <= last_column ? (width[6:3] == 4'd0) : (next_column == width[6:3]);
        last_row    <= last_column ? (next_row == height[6:3]) : last_row;
        group       <= group + 2'd1;
        pair        <= '0;
        fill        <= '0;
      end else begin
        pair        <= pair + 5'd1;
        fill        <= fill + tile_count;
      end
      index       <= index_after;
      bin_address <= bin_address + {24'd0, tile_count, 6'd0};
      opening     <= 1'b0;
    end
  end

  assign walk_count = index;
  assign idle = ~walking & ~request_active;

  // Write spine
  logic        spine_clk;
  logic [12:0] index_second;
  logic [31:0] bin_second;

  assign index_second = index[12:0] + 13'd1;
  assign bin_second = bin_address + 32'd64;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      enq_valid <= '0;
    end else begin
      enq_valid <= tile_valid & {2{send}};
    end
  end

  trs_clock_gate u_spine_gate (
    .clk         (clk),
    .enable      (send | core_reset),
    .test_enable (test_mode),
    .gated_clk   (spine_clk)
  );

  always_ff @(posedge spine_clk) begin
    enq_queue   <= queue;
    enq_data[0] <= {bin_address, scene_end & ~tile_valid[1], opening, row, local_y, column, local_x, generation, tag, index[12:0]};
    enq_data[1] <= {bin_second, scene_end, 1'b0, row, local_y, column, local_x | 3'd1, generation, tag, index_second};
  end

endmodule
