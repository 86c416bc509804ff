// Search center predictor: median of left, co-located and zero, clamped
module predictor (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear,
  input  logic              colo_load,
  input  logic signed [6:0] colo_vx,
  input  logic signed [3:0] colo_vy,
  input  logic              launch,
  input  logic signed [6:0] vector_x,
  input  logic signed [3:0] vector_y,
  output logic              range_left,
  output logic signed [2:0] range_low_y,
  output logic [1:0]        range_count,
  output logic signed [5:0] center_x,
  output logic signed [2:0] center_y,
  output logic [4:0]        center_shift,
  output logic [1:0]        center_slot
);

  // The median of (a, b, 0) is a limited to the span between 0 and b, and
  // clamping commutes with the median, so we keep the clamped span of the
  // co-located vector. It reads as zero until the answer comes in, which
  // gives center 0 for the first block of a row.
  logic signed [5:0] low_x;
  logic signed [5:0] high_x;
  logic signed [2:0] low_y;
  logic signed [2:0] high_y;

  logic signed [5:0] bound_x;
  logic signed [2:0] bound_y;

  always_comb begin
    if (colo_vx > 7'sd16)
      bound_x = 6'sd16;
    else if (colo_vx < -7'sd16)
      bound_x = -6'sd16;
    else
      bound_x = 6'(colo_vx);

    if (colo_vy > 4'sd2)
      bound_y = 3'sd2;
    else if (colo_vy < -4'sd2)
      bound_y = -3'sd2;
    else
      bound_y = 3'(colo_vy);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_x <= '0;
      high_x <= '0;
      low_y <= '0;
      high_y <= '0;
    end else if (clear || launch) begin
      low_x <= '0;
      high_x <= '0;
      low_y <= '0;
      high_y <= '0;
    end else if (colo_load) begin
      low_x <= bound_x[5] ? bound_x : 6'sd0;
      high_x <= bound_x[5] ? 6'sd0 : bound_x;
      low_y <= bound_y[2] ? bound_y : 3'sd0;
      high_y <= bound_y[2] ? 3'sd0 : bound_y;
    end
  end

  assign range_left = low_x[5];
  assign range_low_y = low_y;
  assign range_count = 2'(high_y - low_y + 3'sd1);

  // Median and clamp
  logic signed [5:0] median_x;
  logic signed [2:0] median_y;

  always_comb begin
    if (vector_x < 7'(low_x))
      median_x = low_x;
    else if (vector_x > 7'(high_x))
      median_x = high_x;
    else
      median_x = 6'(vector_x);

    if (vector_y < 4'(low_y))
      median_y = low_y;
    else if (vector_y > 4'(high_y))
      median_y = high_y;
    else
      median_y = 3'(vector_y);
  end

  // The prefetch line starts 16 pixels further left when the span is
  // negative, so the alignment shift stays within 0 to 16.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      center_x <= '0;
      center_y <= '0;
      center_shift <= '0;
      center_slot <= '0;
    end else if (launch) begin
      center_x <= median_x;
      center_y <= median_y;
      center_shift <= 5'(median_x) + (range_left ? 5'd16 : 5'd0);
      center_slot <= 2'(median_y - low_y);
    end
  end

endmodule
