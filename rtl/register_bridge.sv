// Register port on reg_clk. The bridge holds one request and passes it to
// the core by a four-phase handshake, and answers the host once the core's
// acknowledge has come back. The handshake state survives a register reset
// alone, so a transfer in flight drains before the port opens again.
module register_bridge (
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  // No register holds bits above 20, so they are not carried across
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        ack_level,
  input  logic [31:0] rdata,
  input  logic        core_in_reset,

  output logic        req_level,
  output logic        req_we,
  output logic [7:0]  req_addr,
  output logic [20:0] req_wdata
);

  // Crossings from the core
  logic ack_sync;
  logic core_reset_sync;

  sync_cell u_ack_sync (
    .clk      (reg_clk),
    .data_in  (ack_level),
    .data_out (ack_sync)
  );

  sync_cell u_core_reset_sync (
    .clk      (reg_clk),
    .data_in  (core_in_reset),
    .data_out (core_reset_sync)
  );

  // Handshake state
  logic busy;
  logic answer;
  logic request_low_seen;
  logic take;
  logic both_reset;

  assign take = reg_rst_n && reg_req && request_low_seen && !busy;
  assign both_reset = !reg_rst_n && core_reset_sync;

  // busy and req_level have no reset. They clear only while both domains
  // are in reset, because a register reset alone must let the transfer in
  // flight finish in the core.
  always_ff @(posedge reg_clk) begin
    if (both_reset) begin
      req_level <= 1'b0;
    end else if (take) begin
      req_level <= 1'b1;
    end else if (ack_sync) begin
      req_level <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (both_reset) begin
      busy <= 1'b0;
    end else if (take) begin
      busy <= 1'b1;
    end else if (!req_level && !ack_sync) begin
      busy <= 1'b0;
    end
  end

  // Request fields
  always_ff @(posedge reg_clk) begin
    if (take) begin
      req_we <= reg_we;
      req_addr <= reg_addr;
      req_wdata <= reg_wdata[20:0];
    end
  end

  // Port side
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request_low_seen <= 1'b1;
    end else if (take) begin
      request_low_seen <= 1'b0;
    end else if (!reg_req) begin
      request_low_seen <= 1'b1;
    end
  end

  // A register reset clears answer, so a transfer that drains afterwards
  // is not acknowledged.
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      answer <= 1'b0;
    end else if (take) begin
      answer <= 1'b1;
    end else if (reg_ack) begin
      answer <= 1'b0;
    end
  end

  logic answer_now;

  assign answer_now = req_level && ack_sync && answer;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= answer_now;
    end
  end

  // The core holds rdata from before its acknowledge rises until the next
  // access, so it is sampled here without a synchronizer.
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_rdata <= '0;
    end else if (answer_now) begin
      reg_rdata <= rdata;
    end
  end

endmodule
