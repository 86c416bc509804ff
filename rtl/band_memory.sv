// Rolling line band: BANKS two-port macros with gated write clocks and
// read capture registers. Bank k holds every BANKS-th beat of a line, so
// one read address gives BANKS words side by side.
module band_memory #(
  parameter int BANKS = 4,
  localparam int BANK_BITS = (BANKS == 4) ? 2 : 1,
  localparam int SLOT_BITS = (BANKS == 4) ? 4 : 3
) (
  input  logic                 clk,
  input  logic                 test_mode,
  input  logic                 wr_en,
  input  logic [BANK_BITS-1:0] wr_bank,
  input  logic [8:0]           wr_addr,
  input  logic [31:0]          wr_data,
  input  logic                 rd_en,
  input  logic [8:0]           rd_addr,
  output logic [32*BANKS-1:0]  rd_data
);

  // Macros
  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    logic        write_clk;
    logic [31:0] macro_data;
    logic [31:0] capture;

    clock_gate u_write_gate (
      .clk       (clk),
      .enable    (wr_en && (wr_bank == BANK_BITS'(k))),
      .test_mode (test_mode),
      .gated_clk (write_clk)
    );

    sram_2p_512x32 u_sram (
      .clk           (clk),
      .write_clk     (write_clk),
      .write_enable  (wr_en),
      .write_address (wr_addr),
      .write_data    (wr_data),
      .read_enable   (rd_en),
      .read_address  (rd_addr),
      .read_data     (macro_data)
    );

    // The macro output arrives 6.6 ns after the edge, so it goes straight
    // into this flop. It loads every cycle and relies on the macro holding
    // its output between reads.
    always_ff @(posedge clk) begin
      capture <= macro_data;
    end

    assign rd_data[32*k +: 32] = capture;
  end

  // Collision check
  logic [SLOT_BITS-1:0] read_slot;
  logic [SLOT_BITS-1:0] write_slot;

  assign read_slot = rd_addr[8 -: SLOT_BITS];
  assign write_slot = wr_addr[8 -: SLOT_BITS];

  always @(posedge clk) begin
    if (rd_en && wr_en) begin
      assert (read_slot != write_slot);
    end
  end

endmodule
