// One SAD column: absolute difference, then the running sum of the pass
module sad_column (
  input  logic        clk,
  input  logic [7:0]  cur_pixel,
  input  logic [7:0]  window_pixel,
  input  logic        accumulate,
  input  logic        first,
  input  logic        latch,
  output logic [13:0] pass_result
);

  logic [7:0]  difference;
  logic [13:0] sum;
  logic [13:0] next_sum;

  // Absolute difference
  always_ff @(posedge clk) begin
    if (cur_pixel > window_pixel)
      difference <= cur_pixel - window_pixel;
    else
      difference <= window_pixel - cur_pixel;
  end

  // Running sum
  assign next_sum = (first ? 14'd0 : sum) + {6'd0, difference};

  always_ff @(posedge clk) begin
    if (accumulate)
      sum <= next_sum;
    if (latch)
      pass_result <= next_sum;
  end

endmodule
