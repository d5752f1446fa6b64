// Control, status, error and counter registers, and the core side of the APB crossing
module trs_regs #(
  parameter int STEAL_WINDOW = 8
) (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        test_mode,
  input  logic        apb_reset,
  input  logic        request,
  input  logic [9:0]  request_address,
  input  logic        request_write,
  input  logic [31:0] request_write_data,
  output logic        acknowledge,
  output logic [31:0] response_data,
  output logic        response_error,
  input  logic        running,
  input  logic [3:0]  live,
  input  logic [1:0]  oldest,
  input  logic        waiting,
  output logic        enable,
  output logic        steal_disable,
  input  logic [4:0]  error_flags,
  input  logic [7:0]  error_count,
  input  logic        size_error,
  input  logic        scene_done,
  input  logic [15:0] dispatch_valid,
  input  logic [15:0] dispatch_ready,
  input  logic [15:0] dispatch_stolen
);

  localparam logic [31:0] IDENTITY = {24'h545253, 8'(STEAL_WINDOW)};

  function automatic logic [4:0] population(input logic [15:0] bits);
    logic [4:0] total;
    total = '0;
    for (int port = 0; port < 16; port++) begin
      total = total + 5'(bits[port]);
    end
    return total;
  endfunction

  // Request from the APB domain
  logic apb_in_reset;
  logic request_seen;
  logic armed;
  logic take;

  trs_sync #(
    .WIDTH (2)
  ) u_sync (
    .clk      (clk),
    .async_in ({apb_reset, request}),
    .sync_out ({apb_in_reset, request_seen})
  );

  // After a core reset the request must be seen low once the core runs
  // again. The APB side learns of the reset late and can raise a request
  // during it, which must not be taken in the sweep or after it.
  assign take = request_seen & armed & ~acknowledge & ~apb_in_reset;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      armed       <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      armed       <= armed | running & ~request_seen;
      acknowledge <= take | acknowledge & request_seen & ~apb_in_reset;
    end
  end

  // Decode
  logic       known;
  logic [2:0] field;
  logic       write_strobe;
  logic       write_control;
  logic       write_error;
  logic       write_error_count;
  logic       write_scene_count;
  logic       write_tile_count;
  logic       write_steal_count;

  assign known = request_address[9:3] == 7'd0;
  assign field = request_address[2:0];
  assign write_strobe = take & request_write & known;
  assign write_control = write_strobe & (field == 3'd0);
  assign write_error = write_strobe & (field == 3'd2);
  assign write_error_count = write_strobe & (field == 3'd3);
  assign write_scene_count = write_strobe & (field == 3'd4);
  assign write_tile_count = write_strobe & (field == 3'd5);
  assign write_steal_count = write_strobe & (field == 3'd6);

  // Dispatch events
  logic [15:0] taken;
  logic [15:0] stolen;
  logic [4:0]  taken_count;
  logic [4:0]  stolen_count;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      taken        <= '0;
      stolen       <= '0;
      taken_count  <= '0;
      stolen_count <= '0;
    end else begin
      taken        <= dispatch_valid & dispatch_ready;
      stolen       <= dispatch_valid & dispatch_ready & dispatch_stolen;
      taken_count  <= population(taken);
      stolen_count <= population(stolen);
    end
  end

  // Registers
  logic [5:0]  error;
  logic [15:0] error_total;
  logic [31:0] scene_total;
  logic [31:0] tile_total;
  logic [31:0] steal_total;

  // An error in the cycle of a write of one keeps its bit
  always_ff @(posedge clk) begin
    if (core_reset) begin
      enable        <= 1'b0;
      steal_disable <= 1'b0;
      error       <= '0;
      error_total <= '0;
      scene_total <= '0;
      tile_total  <= '0;
      steal_total <= '0;
    end else begin
      if (write_control) begin
        enable        <= request_write_data[0];
        steal_disable <= request_write_data[1];
      end
      error       <= error & ~(request_write_data[5:0] & {6{write_error}}) | {size_error, error_flags};
      error_total <= (write_error_count ? request_write_data[15:0] : error_total) + 16'(error_count) + 16'(size_error);
      scene_total <= (write_scene_count ? request_write_data : scene_total) + 32'(scene_done);
      tile_total  <= (write_tile_count ? request_write_data : tile_total) + 32'(taken_count);
      steal_total <= (write_steal_count ? request_write_data : steal_total) + 32'(stolen_count);
    end
  end

  // Read data, held while the acknowledge is high
  logic [31:0] read_value;
  logic        response_clk;

  always_comb begin
    case (field)
      3'd0:    read_value = {30'd0, steal_disable, enable};
      3'd1:    read_value = {21'd0, waiting, oldest, live, 3'd0, running};
      3'd2:    read_value = {26'd0, error};
      3'd3:    read_value = {16'd0, error_total};
      3'd4:    read_value = scene_total;
      3'd5:    read_value = tile_total;
      3'd6:    read_value = steal_total;
      default: read_value = IDENTITY;
    endcase
  end

  // The APB side may still answer a read from these registers after a core
  // reset has begun, until it drops the request. In reset and sweep they
  // load only once the request is seen low.
  trs_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (take | (core_reset | ~running) & ~request_seen),
    .test_enable (test_mode),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data  <= read_value & {32{known}};
    response_error <= ~known;
  end

endmodule
