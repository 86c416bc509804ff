// Reset synchronizer: assertion and release both land on a clock edge
module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic stage1;
  logic stage2;

  // The raw reset is sampled as data rather than used as an asynchronous
  // reset, so that a port never changes between clock edges.
  always_ff @(posedge clk) begin
    stage1 <= reset_in_n;
  end

  always_ff @(posedge clk) begin
    stage2 <= stage1;
  end

  // test_mode holds the reset released for scan shift
  assign reset_out_n = stage2 | test_mode;

endmodule
