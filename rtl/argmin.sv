// Pass argmin and running minimum. The first tree levels reduce each lane's
// column sums to three candidates in the cycle after the pass ends, and the
// last levels merge the pass winner with the running minimum in the next
// cycle. Every comparison is strict, so on equal SAD the earlier candidate in
// scan order (lower column, then lane 0, then the earlier pass) is kept.
module argmin #(
  parameter  int SAD_COLUMNS  = 33,
  localparam int LANES        = (SAD_COLUMNS == 66) ? 2 : 1,
  localparam int LANE_COLUMNS = SAD_COLUMNS / LANES
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [SAD_COLUMNS*14-1:0] pass_result,
  input  logic                      evaluate,
  input  logic                      pass_first,
  input  logic [2:0]                pass_row,
  input  logic                      pass_upper,
  input  logic [SAD_COLUMNS-1:0]    column_enable,
  output logic [13:0]               best_sad,
  output logic [5:0]                best_column,
  output logic [2:0]                best_row
);

  localparam int FIRST_LEVELS = (LANE_COLUMNS > 17) ? 4 : 3;

  function automatic int level_size(input int level);
    int size;
    size = LANE_COLUMNS;
    for (int n = 0; n < level; n++)
      size = (size + 1) / 2;
    return size;
  endfunction

  logic [13:0] stage_sad    [LANES][3];
  logic [5:0]  stage_column [LANES][3];
  logic        stage_valid;
  logic        stage_first;
  logic [2:0]  stage_row;

  // First levels, one tree per lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar level = 0; level <= FIRST_LEVELS; level++) begin : g_level
      localparam int SIZE = level_size(level);

      logic [13:0] sad    [SIZE];
      logic [5:0]  column [SIZE];

      if (level == 0) begin : g_leaf
        for (genvar k = 0; k < SIZE; k++) begin : g_node
          localparam int INDEX = lane * LANE_COLUMNS + k;

          // Masked columns read as the largest sum and never win
          assign sad[k] = column_enable[INDEX] ? pass_result[INDEX*14 +: 14] : 14'h3fff;

          // The upper pass of a 17-column engine holds offsets +1 to +16
          assign column[k] = pass_upper ? 6'(k + 17) : 6'(k);
        end
      end else begin : g_tree
        for (genvar k = 0; k < SIZE; k++) begin : g_node
          if (2 * k + 1 < level_size(level - 1)) begin : g_pair
            logic later;

            assign later = g_level[level-1].sad[2*k+1] < g_level[level-1].sad[2*k];
            assign sad[k] = later ? g_level[level-1].sad[2*k+1] : g_level[level-1].sad[2*k];
            assign column[k] = later ? g_level[level-1].column[2*k+1] : g_level[level-1].column[2*k];
          end else begin : g_single
            assign sad[k] = g_level[level-1].sad[2*k];
            assign column[k] = g_level[level-1].column[2*k];
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (evaluate) begin
        for (int k = 0; k < 3; k++) begin
          stage_sad[lane][k] <= g_level[FIRST_LEVELS].sad[k];
          stage_column[lane][k] <= g_level[FIRST_LEVELS].column[k];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_first <= 1'b0;
      stage_row <= 3'd0;
    end else begin
      stage_valid <= evaluate;
      if (evaluate) begin
        stage_first <= pass_first;
        stage_row <= pass_row;
      end
    end
  end

  // Last levels
  logic [13:0] lane_sad    [LANES];
  logic [5:0]  lane_column [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_sad[lane] = stage_sad[lane][0];
      lane_column[lane] = stage_column[lane][0];
      if (stage_sad[lane][1] < lane_sad[lane]) begin
        lane_sad[lane] = stage_sad[lane][1];
        lane_column[lane] = stage_column[lane][1];
      end
      if (stage_sad[lane][2] < lane_sad[lane]) begin
        lane_sad[lane] = stage_sad[lane][2];
        lane_column[lane] = stage_column[lane][2];
      end
    end
  end

  logic [13:0] pass_sad;
  logic [5:0]  pass_column;
  logic [2:0]  pass_winner_row;

  always_comb begin
    pass_sad = lane_sad[0];
    pass_column = lane_column[0];
    pass_winner_row = stage_row;
    if (LANES == 2 && lane_sad[LANES-1] < lane_sad[0]) begin
      pass_sad = lane_sad[LANES-1];
      pass_column = lane_column[LANES-1];
      pass_winner_row = stage_row + 3'd1;
    end
  end

  // Merge with the running minimum
  always_ff @(posedge clk) begin
    if (stage_valid && (stage_first || pass_sad < best_sad)) begin
      best_sad <= pass_sad;
      best_column <= pass_column;
      best_row <= pass_winner_row;
    end
  end

endmodule
