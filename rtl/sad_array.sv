// SAD columns of the search engine
module sad_array #(
  parameter int SAD_COLUMNS = 33
) (
  input  logic                       clk,
  input  logic [7:0]                 cur_pixel,
  input  logic [SAD_COLUMNS*8-1:0]   window,
  input  logic                       accumulate,
  input  logic                       first,
  input  logic                       latch,
  input  logic [SAD_COLUMNS-1:0]     column_enable,
  output logic [SAD_COLUMNS*14-1:0]  pass_result
);

  for (genvar k = 0; k < SAD_COLUMNS; k++) begin : g_column
    sad_column u_column (
      .clk          (clk),
      .cur_pixel    (cur_pixel),
      .window_pixel (window[k*8 +: 8]),
      .accumulate   (accumulate),
      .first        (first),
      .latch        (latch & column_enable[k]),
      .pass_result  (pass_result[k*14 +: 14])
    );
  end

endmodule
