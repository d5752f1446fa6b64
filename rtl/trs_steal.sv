// Fullest queue of every steal window, from the occupancies that the queues
// register each cycle. The first stage picks the fuller queue of each column
// and of each pair of adjacent columns that some window starts a group with,
// and the second stage picks among the groups of each window, so a victim is
// two cycles behind the occupancies. Ties go to the lower queue number.
// A window offers no victim in the cycle after one in which steal_disable
// is set, so no port starts a steal then.
module trs_steal #(
  parameter int STEAL_WINDOW = 8
) (
  input  logic             clk,
  input  logic             steal_disable,
  input  logic [15:0][7:0] occupancy,
  output logic [15:0]      steal_valid,
  output logic [15:0][3:0] steal_queue
);

  localparam int COLUMNS = STEAL_WINDOW / 2;
  localparam int SPAN    = (COLUMNS == 2) ? 1 : 2;
  localparam int GROUPS  = (COLUMNS + SPAN - 1) / SPAN;
  localparam int STARTS  = 9 - COLUMNS;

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

  function automatic int group_size(int group);
    int size;
    size = COLUMNS - SPAN * group;
    if (size > SPAN) begin
      size = SPAN;
    end
    return size;
  endfunction

  function automatic bit group_used(int column, int size);
    for (int start = 0; start < STARTS; start++) begin
      for (int group = 0; group < GROUPS; group++) begin
        if (start + SPAN * group == column && group_size(group) == size) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // First-stage groups that some window uses, numbered by column and size
  function automatic int group_index(int column, int size);
    int index;
    index = 0;
    for (int other = 0; other < 2 * column + size - 1; other++) begin
      if (group_used(other / 2, other % 2 + 1)) begin
        index++;
      end
    end
    return index;
  endfunction

  localparam int FIRST_GROUPS = group_index(8, 1);

  // A candidate is {occupancy, north, column}. Groups are taken left to
  // right in column order. On equal occupancy a north queue beats a south
  // one, and otherwise the left one stays, which is the lower queue number
  // in both cases.
  function automatic logic [11:0] fuller(logic [11:0] left, logic [11:0] right);
    if (right[11:3] > left[11:3]) begin
      return right;
    end
    return left;
  endfunction

  logic [7:0][7:0]               column_occupancy;
  logic [7:0]                    column_north;
  logic [FIRST_GROUPS-1:0][11:0] first_best;
  logic [STARTS-1:0]             window_valid;
  logic [STARTS-1:0][3:0]        window_queue;

  // North against south in each column
  for (genvar column = 0; column < 8; column++) begin : g_column
    assign column_north[column] = occupancy[8 + column] <= occupancy[column];
    assign column_occupancy[column] = column_north[column] ? occupancy[column] : occupancy[8 + column];
  end

  // First stage
  for (genvar column = 0; column < 7; column++) begin : g_pair
    if (group_used(column, 2)) begin : g_used
      localparam int INDEX = group_index(column, 2);
      logic       right;
      logic [7:0] best_occupancy;
      logic       best_north;
      logic       best_right;

      assign right = {column_occupancy[column + 1], column_north[column + 1]} > {column_occupancy[column], column_north[column]};

      always_ff @(posedge clk) begin
        best_occupancy <= right ? column_occupancy[column + 1] : column_occupancy[column];
        best_north <= right ? column_north[column + 1] : column_north[column];
        best_right <= right;
      end

      assign first_best[INDEX] = {best_occupancy, best_north, best_right ? 3'(column + 1) : 3'(column)};
    end
  end

  for (genvar column = 0; column < 8; column++) begin : g_single
    if (group_used(column, 1)) begin : g_used
      localparam int INDEX = group_index(column, 1);
      logic [7:0] best_occupancy;
      logic       best_north;

      always_ff @(posedge clk) begin
        best_occupancy <= column_occupancy[column];
        best_north <= column_north[column];
      end

      assign first_best[INDEX] = {best_occupancy, best_north, 3'(column)};
    end
  end

  // Second stage
  for (genvar start = 0; start < STARTS; start++) begin : g_window
    logic [GROUPS-1:0][11:0] group_best;
    logic [GROUPS-1:0]       group_nonempty;
    logic [11:0]             left_best;
    logic [11:0]             right_best;
    logic                    right;
    logic [3:0]              victim;
    logic                    victim_valid;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      localparam int SOURCE = group_index(start + SPAN * group, group_size(group));
      assign group_best[group] = first_best[SOURCE];
      assign group_nonempty[group] = |group_best[group][11:4];
    end

    if (GROUPS == 2) begin : g_two
      assign left_best = group_best[0];
      assign right_best = group_best[1];
    end else if (GROUPS == 3) begin : g_three
      assign left_best = fuller(group_best[0], group_best[1]);
      assign right_best = group_best[2];
    end else begin : g_four
      assign left_best = fuller(group_best[0], group_best[1]);
      assign right_best = fuller(group_best[2], group_best[3]);
    end

    assign right = right_best[11:3] > left_best[11:3];

    always_ff @(posedge clk) begin
      victim <= right ? {~right_best[3], right_best[2:0]} : {~left_best[3], left_best[2:0]};
      victim_valid <= |group_nonempty & ~steal_disable;
    end

    assign window_queue[start] = victim;
    assign window_valid[start] = victim_valid;
  end

  // Ports of one column share a window, as do columns clamped to one end
  for (genvar port = 0; port < 16; port++) begin : g_port
    localparam int START = window_start(port % 8);
    assign steal_queue[port] = window_queue[START];
    assign steal_valid[port] = window_valid[START];
  end

endmodule
