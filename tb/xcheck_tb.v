// Four-state check: after both resets no control output of ivtc is unknown,
// and the records, decision and register data that one small field gives
// are known whenever they are valid.
`timescale 1ns/1ps
module xcheck_tb;

  reg clk = 0;
  reg reg_clk = 0;
  reg rst_n = 0;
  reg reg_rst_n = 0;

  always #4.6295 clk = !clk;
  always #10.0 reg_clk = !reg_clk;

  reg  [31:0] cur_tdata = 0;
  reg         cur_tvalid = 0;
  reg         cur_tuser = 0;
  reg         cur_tlast = 0;
  wire        cur_tready;
  reg  [31:0] prev_tdata = 0;
  reg         prev_tvalid = 0;
  reg         prev_tuser = 0;
  reg         prev_tlast = 0;
  wire        prev_tready;
  reg  [31:0] ref_tdata = 0;
  reg         ref_tvalid = 0;
  reg         ref_tuser = 0;
  reg         ref_tlast = 0;
  wire        ref_tready;
  wire [31:0] rec_tdata;
  wire        rec_tvalid;
  wire        rec_tuser;
  wire        rec_tlast;
  wire [31:0] dec_data;
  wire        dec_valid;
  reg         reg_req = 0;
  reg         reg_we = 0;
  reg  [7:0]  reg_addr = 0;
  reg  [31:0] reg_wdata = 0;
  wire        reg_ack;
  wire [31:0] reg_rdata;
  wire [8:0]  scan_out;

  ivtc dut (
    .clk (clk), .rst_n (rst_n), .reg_clk (reg_clk), .reg_rst_n (reg_rst_n),
    .cur_tdata (cur_tdata), .cur_tvalid (cur_tvalid), .cur_tready (cur_tready),
    .cur_tuser (cur_tuser), .cur_tlast (cur_tlast),
    .prev_tdata (prev_tdata), .prev_tvalid (prev_tvalid), .prev_tready (prev_tready),
    .prev_tuser (prev_tuser), .prev_tlast (prev_tlast),
    .ref_tdata (ref_tdata), .ref_tvalid (ref_tvalid), .ref_tready (ref_tready),
    .ref_tuser (ref_tuser), .ref_tlast (ref_tlast),
    .rec_tdata (rec_tdata), .rec_tvalid (rec_tvalid), .rec_tready (1'b1),
    .rec_tuser (rec_tuser), .rec_tlast (rec_tlast),
    .dec_data (dec_data), .dec_valid (dec_valid), .dec_ready (1'b1),
    .reg_req (reg_req), .reg_we (reg_we), .reg_addr (reg_addr), .reg_wdata (reg_wdata),
    .reg_ack (reg_ack), .reg_rdata (reg_rdata),
    .scan_en (1'b0), .test_mode (1'b0), .scan_in (9'd0), .scan_out (scan_out)
  );

  integer failures = 0;
  integer records = 0;
  integer decisions = 0;
  reg checking = 0;

  // Control outputs, every core cycle once the reset has acted
  always @(posedge clk) begin
    if (checking) begin
      if (^{cur_tready, prev_tready, ref_tready, rec_tvalid, dec_valid, scan_out} === 1'bx) begin
        $display("XCHECK FAIL unknown control output at %0t: tready %b%b%b rec_tvalid %b dec_valid %b scan_out %b",
                 $time, cur_tready, prev_tready, ref_tready, rec_tvalid, dec_valid, scan_out);
        failures = failures + 1;
      end
      if (rec_tvalid === 1'b1) begin
        records = records + 1;
        if (^{rec_tdata, rec_tuser, rec_tlast} === 1'bx) begin
          $display("XCHECK FAIL unknown record %h at %0t", rec_tdata, $time);
          failures = failures + 1;
        end
      end
      if (dec_valid === 1'b1) begin
        decisions = decisions + 1;
        if (^dec_data === 1'bx) begin
          $display("XCHECK FAIL unknown decision %h at %0t", dec_data, $time);
          failures = failures + 1;
        end
      end
    end
  end

  always @(posedge reg_clk) begin
    if (checking) begin
      if (reg_ack === 1'bx) begin
        $display("XCHECK FAIL unknown reg_ack at %0t", $time);
        failures = failures + 1;
      end
      if (reg_ack === 1'b1 && ^reg_rdata === 1'bx) begin
        $display("XCHECK FAIL unknown reg_rdata %h at %0t", reg_rdata, $time);
        failures = failures + 1;
      end
    end
  end

  task register_access(input write, input [7:0] address, input [31:0] data);
    integer wait_cycles;
    begin
      @(negedge reg_clk);
      reg_req = 1;
      reg_we = write;
      reg_addr = address;
      reg_wdata = data;
      wait_cycles = 0;
      while (reg_ack !== 1'b1 && wait_cycles < 200) begin
        @(posedge reg_clk);
        wait_cycles = wait_cycles + 1;
      end
      if (wait_cycles >= 200) begin
        $display("XCHECK FAIL no acknowledge for address %h", address);
        failures = failures + 1;
      end
      @(negedge reg_clk);
      reg_req = 0;
      repeat (4) @(posedge reg_clk);
    end
  endtask

  // One field set of 8 lines by 2 block columns (8 beats a line)
  task send_fields;
    integer beat;
    integer line;
    begin
      for (line = 0; line < 8; line = line + 1) begin
        for (beat = 0; beat < 8; beat = beat + 1) begin
          @(negedge clk);
          cur_tdata = {line[7:0], beat[7:0], 8'h40 + beat[7:0], 8'h11 * line[3:0]};
          prev_tdata = cur_tdata ^ 32'h0f0f0f0f;
          ref_tdata = cur_tdata + 32'h01010101;
          cur_tuser = (line == 0 && beat == 0);
          prev_tuser = cur_tuser;
          ref_tuser = cur_tuser;
          cur_tlast = (beat == 7);
          prev_tlast = cur_tlast;
          ref_tlast = cur_tlast;
          cur_tvalid = 1;
          prev_tvalid = 1;
          ref_tvalid = 1;
          fork
            begin : cur_beat
              @(posedge clk);
              while (cur_tready !== 1'b1) @(posedge clk);
              @(negedge clk) cur_tvalid = 0;
            end
            begin : prev_beat
              @(posedge clk);
              while (prev_tready !== 1'b1) @(posedge clk);
              @(negedge clk) prev_tvalid = 0;
            end
            begin : ref_beat
              @(posedge clk);
              while (ref_tready !== 1'b1) @(posedge clk);
              @(negedge clk) ref_tvalid = 0;
            end
          join
        end
      end
    end
  endtask

  initial begin
    repeat (6) @(posedge reg_clk);
    #3.1 rst_n = 1;
    #7.7 reg_rst_n = 1;
    repeat (6) @(posedge clk);
    checking = 1;
    register_access(1, 8'h03, 32'h0002_0008);
    register_access(0, 8'h00, 32'h0);
    fork
      begin : watchdog
        repeat (60000) @(posedge clk);
        $display("XCHECK FAIL watchdog: %0d records, %0d decisions", records, decisions);
        failures = failures + 1;
      end
      begin : traffic
        send_fields;
        while (decisions == 0) @(posedge clk);
        disable watchdog;
      end
    join
    repeat (20) @(posedge clk);
    register_access(0, 8'h02, 32'h0);
    if (records != 4) begin
      $display("XCHECK FAIL %0d records, 4 expected", records);
      failures = failures + 1;
    end
    if (failures == 0) $display("XCHECK PASS %0d records, %0d decision", records, decisions);
    $finish;
  end

endmodule
