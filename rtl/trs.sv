// Sheridan-TRS tile render scheduler, top level
module trs #(
  parameter int STEAL_WINDOW = 4
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           pclk,
  input  logic           presetn,

  input  logic           scene_valid,
  output logic           scene_ready,
  input  logic [127:0]   scene_data,

  output logic [15:0]    dispatch_valid,
  input  logic [15:0]    dispatch_ready,
  output logic [1023:0]  dispatch_data,

  input  logic [15:0]    complete_valid,
  output logic [15:0]    complete_ready,
  input  logic [255:0]   complete_data,

  output logic           ring_valid,
  input  logic           ring_ready,
  output logic [31:0]    ring_tail,

  input  logic           psel,
  input  logic           penable,
  input  logic           pwrite,
  input  logic [11:0]    paddr,
  input  logic [31:0]    pwdata,
  output logic [31:0]    prdata,
  output logic           pready,
  output logic           pslverr,

  input  logic           scan_en,
  input  logic           test_mode,
  input  logic [23:0]    scan_in,
  output logic [23:0]    scan_out
);

  logic core_reset;
  logic apb_reset;

  // Write spine and dispatch accounting
  logic [1:0]        enq_valid;
  logic [1:0][3:0]   enq_queue;
  logic [1:0][63:0]  enq_data;
  logic [15:0]       deq_pulse;
  logic [15:0]       dispatch_stolen;

  // Resets
  trs_reset_sync u_reset_core (
    .clk        (clk),
    .reset_n_in (rst_n),
    .test_mode  (test_mode),
    .reset      (core_reset)
  );

  trs_reset_sync u_reset_apb (
    .clk        (pclk),
    .reset_n_in (presetn),
    .test_mode  (test_mode),
    .reset      (apb_reset)
  );

  // Scene start
  logic        running;
  logic        enable;
  logic        steal_disable;
  logic        waiting;
  logic        size_error;
  logic        scene_start;
  logic [1:0]  start_tag;
  logic        start_generation;
  logic        start_oversize;
  logic [31:0] start_base;
  logic [31:0] start_end;
  logic [6:0]  start_width;
  logic [6:0]  start_height;
  logic        count_load;
  logic [1:0]  count_tag;
  logic [13:0] count_tiles;

  // Walker and scoreboard
  logic             walking;
  logic             walker_idle;
  logic [1:0]       walk_tag;
  logic [13:0]      walk_count;
  logic [3:0]       board_request;
  logic [3:0]       board_write;
  logic [7:0]       board_address;
  logic [31:0]      board_write_data;
  logic [3:0]       board_busy;
  logic [3:0][31:0] board_read_data;
  logic [3:0][7:0]  board_written_word;
  logic             held;

  // Completion lanes, errors and tags
  logic [1:0]       lane_valid;
  logic [1:0][15:0] lane_data;
  logic             merge_credit;
  logic [4:0]       error_flags;
  logic [7:0]       error_count;
  logic [3:0]       live;
  logic [3:0]       generation;
  logic [1:0]       oldest;
  logic             retire;
  logic             scene_done;

  // APB crossing
  logic        request;
  logic [9:0]  request_address;
  logic        request_write;
  logic [31:0] request_write_data;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        response_error;

  trs_intake u_intake (
    .clk              (clk),
    .core_reset       (core_reset),
    .test_mode        (test_mode),
    .running          (running),
    .enable           (enable),
    .scene_valid      (scene_valid),
    .scene_ready      (scene_ready),
    .scene_base       (scene_data[31:0]),
    .scene_end        (scene_data[63:32]),
    .scene_width      (scene_data[70:64]),
    .scene_height     (scene_data[78:72]),
    .walker_idle      (walker_idle),
    .live             (live),
    .generation       (generation),
    .start            (scene_start),
    .start_tag        (start_tag),
    .start_generation (start_generation),
    .start_oversize   (start_oversize),
    .start_base       (start_base),
    .start_end        (start_end),
    .start_width      (start_width),
    .start_height     (start_height),
    .count_load       (count_load),
    .count_tag        (count_tag),
    .count_tiles      (count_tiles),
    .waiting          (waiting),
    .size_error       (size_error)
  );

  trs_walker u_walker (
    .clk                (clk),
    .core_reset         (core_reset),
    .test_mode          (test_mode),
    .start              (scene_start),
    .start_tag          (start_tag),
    .start_generation   (start_generation),
    .start_oversize     (start_oversize),
    .start_base         (start_base),
    .start_width        (start_width),
    .start_height       (start_height),
    .count_load         (count_load),
    .count_tiles        (count_tiles[12:0]),
    .live               (live),
    .walking            (walking),
    .idle               (walker_idle),
    .walk_tag           (walk_tag),
    .walk_count         (walk_count),
    .enq_valid          (enq_valid),
    .enq_queue          (enq_queue),
    .enq_data           (enq_data),
    .deq_pulse          (deq_pulse),
    .board_request      (board_request),
    .board_write        (board_write),
    .board_address      (board_address),
    .board_write_data   (board_write_data),
    .board_busy         (board_busy),
    .board_read_data    (board_read_data),
    .board_written_word (board_written_word),
    .held               (held)
  );

  trs_scoreboard u_scoreboard (
    .clk                (clk),
    .core_reset         (core_reset),
    .test_mode          (test_mode),
    .running            (running),
    .start              (scene_start),
    .start_tag          (start_tag),
    .count_load         (count_load),
    .count_tag          (count_tag),
    .count_tiles        (count_tiles),
    .generation         (generation),
    .oldest             (oldest),
    .retire             (retire),
    .walking            (walking),
    .walk_tag           (walk_tag),
    .walk_count         (walk_count),
    .board_request      (board_request),
    .board_write        (board_write),
    .board_address      (board_address),
    .board_write_data   (board_write_data),
    .board_busy         (board_busy),
    .board_read_data    (board_read_data),
    .board_written_word (board_written_word),
    .held               (held),
    .lane_valid         (lane_valid),
    .lane_data          (lane_data),
    .merge_credit       (merge_credit),
    .error_flags        (error_flags),
    .error_count        (error_count)
  );

  trs_complete u_complete (
    .clk            (clk),
    .core_reset     (core_reset),
    .running        (running),
    .test_mode      (test_mode),
    .complete_valid (complete_valid),
    .complete_ready (complete_ready),
    .complete_data  (complete_data),
    .lane_valid     (lane_valid),
    .lane_data      (lane_data),
    .merge_credit   (merge_credit)
  );

  trs_ring u_ring (
    .clk        (clk),
    .core_reset (core_reset),
    .test_mode  (test_mode),
    .start      (scene_start),
    .start_tag  (start_tag),
    .start_end  (start_end),
    .retire     (retire),
    .ring_valid (ring_valid),
    .ring_ready (ring_ready),
    .ring_tail  (ring_tail),
    .live       (live),
    .generation (generation),
    .oldest     (oldest),
    .scene_done (scene_done)
  );

  trs_regs #(
    .STEAL_WINDOW (STEAL_WINDOW)
  ) u_regs (
    .clk                (clk),
    .core_reset         (core_reset),
    .test_mode          (test_mode),
    .apb_reset          (apb_reset),
    .request            (request),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_write_data (request_write_data),
    .acknowledge        (acknowledge),
    .response_data      (response_data),
    .response_error     (response_error),
    .running            (running),
    .live               (live),
    .oldest             (oldest),
    .waiting            (waiting),
    .enable             (enable),
    .steal_disable      (steal_disable),
    .error_flags        (error_flags),
    .error_count        (error_count),
    .size_error         (size_error),
    .scene_done         (scene_done),
    .dispatch_valid     (dispatch_valid),
    .dispatch_ready     (dispatch_ready),
    .dispatch_stolen    (dispatch_stolen)
  );

  trs_apb u_apb (
    .pclk               (pclk),
    .apb_reset          (apb_reset),
    .test_mode          (test_mode),
    .psel               (psel),
    .pwrite             (pwrite),
    .paddr              (paddr[11:2]),
    .pwdata             (pwdata),
    .prdata             (prdata),
    .pready             (pready),
    .pslverr            (pslverr),
    .core_running       (running),
    .acknowledge        (acknowledge),
    .response_data      (response_data),
    .response_error     (response_error),
    .request            (request),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_write_data (request_write_data)
  );

  // Queues, ports, steal compare and crossbar
  logic [15:0][7:0]  occupancy;
  logic [15:0][15:0] read_request;
  logic [15:0]       own_withdraw;
  logic [15:0][15:0] read_grant;
  logic [15:0][63:0] read_data;
  logic [15:0]       steal_valid;
  logic [15:0][3:0]  steal_queue;
  logic [15:0]       arrive_valid;
  logic [15:0]       arrive_stolen;
  logic [15:0][63:0] arrive_data;

  for (genvar n = 0; n < 16; n++) begin : g_core
    trs_queue #(
      .QUEUE        (n),
      .STEAL_WINDOW (STEAL_WINDOW)
    ) u_queue (
      .clk            (clk),
      .core_reset     (core_reset),
      .test_mode      (test_mode),
      .enq_valid      (enq_valid),
      .enq_queue      (enq_queue),
      .enq_data       (enq_data),
      .deq_pulse      (deq_pulse[n]),
      .occupancy      (occupancy[n]),
      .read_request   (read_request),
      .owner_withdraw (own_withdraw[n]),
      .read_grant     (read_grant[n]),
      .read_data      (read_data[n])
    );

    trs_port #(
      .PORT         (n),
      .STEAL_WINDOW (STEAL_WINDOW)
    ) u_port (
      .clk             (clk),
      .core_reset      (core_reset),
      .test_mode       (test_mode),
      .dispatch_valid  (dispatch_valid[n]),
      .dispatch_ready  (dispatch_ready[n]),
      .dispatch_data   (dispatch_data[64*n +: 64]),
      .dispatch_stolen (dispatch_stolen[n]),
      .own_occupancy   (occupancy[n]),
      .steal_valid     (steal_valid[n]),
      .steal_queue     (steal_queue[n]),
      .read_request    (read_request[n]),
      .own_withdraw    (own_withdraw[n]),
      .arrive_valid    (arrive_valid[n]),
      .arrive_stolen   (arrive_stolen[n]),
      .arrive_data     (arrive_data[n])
    );
  end

  trs_steal #(
    .STEAL_WINDOW (STEAL_WINDOW)
  ) u_steal (
    .clk           (clk),
    .steal_disable (steal_disable),
    .occupancy     (occupancy),
    .steal_valid   (steal_valid),
    .steal_queue   (steal_queue)
  );

  trs_xbar #(
    .STEAL_WINDOW (STEAL_WINDOW)
  ) u_xbar (
    .clk           (clk),
    .core_reset    (core_reset),
    .test_mode     (test_mode),
    .read_grant    (read_grant),
    .read_data     (read_data),
    .arrive_valid  (arrive_valid),
    .arrive_stolen (arrive_stolen),
    .arrive_data   (arrive_data)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
