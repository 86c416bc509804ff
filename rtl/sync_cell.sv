// Two-flop synchronizer without reset
module sync_cell (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic stage1;
  logic stage2;

  // stage1 may go metastable, so it stays out of the scan chains
  always_ff @(posedge clk) begin
    stage1 <= data_in;
  end

  always_ff @(posedge clk) begin
    stage2 <= stage1;
  end

  assign data_out = stage2;

endmodule
