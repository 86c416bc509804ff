// One-deep decision word register on the dec_* link
module decision_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dec_load,
  input  logic [31:0] dec_word,
  input  logic        dec_ready,
  output logic [31:0] dec_data,
  output logic        dec_valid,
  output logic        dec_empty
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
    end else if (dec_load) begin
      dec_valid <= 1'b1;
    end else if (dec_ready) begin
      dec_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_data <= '0;
    end else if (dec_load) begin
      dec_data <= dec_word;
    end
  end

  assign dec_empty = !dec_valid;

  // The cadence unit loads only into an empty register
  always @(posedge clk) begin
    if (dec_load) begin
      assert (!dec_valid);
    end
  end

endmodule
