// Host side of the register request/acknowledge port
module register_host (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  output logic        reg_req,
  output logic        reg_we,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  int errors;
  int accesses;
  int timeout_cycles;
  bit busy;
  bit checking = 0;
  time request_time;
  time ack_time;

  initial begin
    reg_req = 0;
    reg_we = 0;
    reg_addr = 0;
    reg_wdata = 0;
    errors = 0;
    accesses = 0;
    timeout_cycles = 400;
    busy = 0;
  end

  // One access. A register reset drops the request, and the access then
  // reports abandoned without an answer.
  task automatic access(input bit we, input bit [7:0] address, input bit [31:0] data,
                        output bit [31:0] read_data, output bit abandoned);
    int waited;
    int edges_in_reset;
    bit acked;
    @(negedge reg_clk);
    busy = 1;
    reg_we = we;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1;
    request_time = $time;
    waited = 0;
    edges_in_reset = 0;
    acked = 0;
    abandoned = 0;
    read_data = 0;
    while (!acked && !abandoned) begin
      @(posedge reg_clk);
      if (reg_ack) begin
        acked = 1;
        read_data = reg_rdata;
        ack_time = $time;
      end else if (!reg_rst_n) begin
        // The reset reaches the bridge through its synchronizer, so an
        // acknowledge may still arrive on the first edges
        edges_in_reset++;
        if (edges_in_reset >= 3) abandoned = 1;
      end else begin
        edges_in_reset = 0;
        waited++;
        if (waited > timeout_cycles) begin
          $display("ERROR: register access to 0x%02h got no acknowledge in %0d cycles", address, waited);
          errors++;
          abandoned = 1;
        end
      end
    end
    @(negedge reg_clk);
    reg_req = 0;
    if (acked) begin
      @(posedge reg_clk);
      if (reg_ack) begin
        $display("ERROR: reg_ack high for more than one cycle at %0t", $time);
        errors++;
      end
    end
    accesses++;
    busy = 0;
  endtask

  task automatic write(input bit [7:0] address, input bit [31:0] data);
    bit [31:0] unused;
    bit abandoned;
    access(1, address, data, unused, abandoned);
  endtask

  task automatic read(input bit [7:0] address, output bit [31:0] data);
    bit abandoned;
    access(0, address, 0, data, abandoned);
  endtask

  // An acknowledge with no request outstanding is never legal
  always @(posedge reg_clk) begin
    if (checking && reg_ack && !busy) begin
      $display("ERROR: reg_ack without a request at %0t", $time);
      errors++;
    end
  end

endmodule
