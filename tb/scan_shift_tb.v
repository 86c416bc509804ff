`timescale 1ns/10ps

module scan_shift_tb;

`include "scan_chains.vh"

  localparam real PERIOD = 40.0;
  localparam integer MARGIN = 200;
  localparam integer PLATEAU = 64;
  localparam integer RESET_CYCLES = 4;

  reg clk = 1'b0;
  reg reg_clk = 1'b0;
  reg rst_n = 1'b0;
  reg reg_rst_n = 1'b0;
  reg scan_en = 1'b1;
  reg test_mode = 1'b1;
  reg [8:0] scan_in = 9'b0;
  wire [8:0] scan_out;

  ivtc dut (
    .clk(clk), .rst_n(rst_n), .reg_clk(reg_clk), .reg_rst_n(reg_rst_n),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out),
    .cur_tdata(32'b0), .cur_tlast(1'b0), .cur_tuser(1'b0), .cur_tvalid(1'b0), .cur_tready(),
    .prev_tdata(32'b0), .prev_tlast(1'b0), .prev_tuser(1'b0), .prev_tvalid(1'b0), .prev_tready(),
    .ref_tdata(32'b0), .ref_tlast(1'b0), .ref_tuser(1'b0), .ref_tvalid(1'b0), .ref_tready(),
    .rec_tdata(), .rec_tlast(), .rec_tuser(), .rec_tvalid(), .rec_tready(1'b1),
    .dec_data(), .dec_valid(), .dec_ready(1'b1),
    .reg_req(1'b0), .reg_we(1'b0), .reg_addr(8'b0), .reg_wdata(32'b0), .reg_rdata(), .reg_ack()
  );

  // Clocks and resets
  // The register chains shift first with clk held low, then the core chains with reg_clk held
  // low, so that a chain on the wrong clock stands still and fails.
  reg core_clock_on = 1'b0;
  reg register_clock_on = 1'b1;
  integer core_cycles = 0;
  integer register_cycles = 0;

  always #(PERIOD / 2) clk = core_clock_on & ~clk;
  always #(PERIOD / 2) reg_clk = register_clock_on & ~reg_clk;

  always @(posedge clk) core_cycles = core_cycles + 1;
  always @(posedge reg_clk) register_cycles = register_cycles + 1;

  initial begin
    #(RESET_CYCLES * PERIOD);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
  end
  wire started = rst_n && reg_rst_n;

  // One lane per chain
  wire [CHAINS-1:0] finished;

  genvar chain;
  generate
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin : lane
      localparam integer LENGTH = LENGTHS[32*chain +: 32];
      localparam integer RANDOM_END = LENGTH + MARGIN;
      localparam integer ONES_END = RANDOM_END + LENGTH + PLATEAU;
      localparam integer ZEROS_END = ONES_END + LENGTH + PLATEAU;
      localparam integer SLIPS = 9;

      wire shift_clock = ON_REGISTER_CLOCK[chain] ? reg_clk : clk;
      reg [31:0] lfsr = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      reg [LONGEST+SLIPS:0] sent = 0;
      reg next_bit;
      reg observed;
      reg expected;
      reg done = 1'b0;
      reg failed = 1'b0;
      integer cycle = 0;
      integer compared = 0;
      integer mismatches = 0;
      integer unknown = 0;
      integer ones_seen = 0;
      integer zeros_seen = 0;
      integer slip;
      integer agree [0:SLIPS-1];

      initial
        for (slip = 0; slip < SLIPS; slip = slip + 1)
          agree[slip] = 0;

      // Drive on the falling edge, and check what the last rising edge shifted out.
      always @(negedge shift_clock) begin
        if (started && !done) begin
          observed = scan_out[chain];
          expected = sent[LENGTH-1];
          if (cycle >= LENGTH) begin
            compared = compared + 1;
            if (observed !== 1'b0 && observed !== 1'b1) begin
              unknown = unknown + 1;
              if (unknown <= 3)
                $display("chain %0d: cycle %0d scan_out is %b", chain, cycle, observed);
            end else if (observed !== expected) begin
              mismatches = mismatches + 1;
              if (mismatches <= 3)
                $display("chain %0d: cycle %0d scan_out %b, sent %0d cycles before %b", chain, cycle, observed, LENGTH, expected);
            end
            for (slip = 0; slip < SLIPS; slip = slip + 1)
              if (LENGTH - SLIPS / 2 + slip >= 1 && observed === sent[LENGTH - SLIPS / 2 + slip - 1])
                agree[slip] = agree[slip] + 1;
            if (cycle >= RANDOM_END + LENGTH && cycle < ONES_END + LENGTH && observed === 1'b1)
              ones_seen = ones_seen + 1;
            if (cycle >= ONES_END + LENGTH && observed === 1'b0)
              zeros_seen = zeros_seen + 1;
          end

          if (cycle < RANDOM_END) begin
            next_bit = lfsr[31];
            lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
          end else
            next_bit = cycle < ONES_END;
          scan_in[chain] <= next_bit;
          sent = {sent[LONGEST+SLIPS-1:0], next_bit};
          cycle = cycle + 1;
          done = cycle > ZEROS_END;
        end
      end

      assign finished[chain] = done;

      task report;
        begin
          failed = mismatches != 0 || unknown != 0 || compared != ZEROS_END + 1 - LENGTH
                   || ones_seen != LENGTH + PLATEAU || zeros_seen != PLATEAU + 1;
          if (ON_REGISTER_CLOCK[chain])
            $write("chain %0d: %0d flops on reg_clk", chain, LENGTH);
          else
            $write("chain %0d: %0d flops on clk", chain, LENGTH);
          $display(", %0d bits compared (%0d random), %0d mismatches, %0d unknown, ones %0d/%0d, zeros %0d/%0d: %0s",
                   compared, RANDOM_END, mismatches, unknown, ones_seen, LENGTH + PLATEAU, zeros_seen, PLATEAU + 1,
                   failed ? "FAIL" : "pass");
          if (failed)
            for (slip = 0; slip < SLIPS; slip = slip + 1)
              if (slip != SLIPS / 2 && agree[slip] == compared && compared > 0)
                $display("chain %0d: scan_out is the input delayed %0d cycles, not %0d", chain,
                         LENGTH - SLIPS / 2 + slip, LENGTH);
        end
      endtask
    end
  endgenerate

  // Verdict
  real watchdog_ns;
  integer failures;
  initial begin
    watchdog_ns = PERIOD * (2 * (3 * LONGEST + MARGIN + 2 * PLATEAU) + 100);
    fork
      begin
        wait (&(finished | ~ON_REGISTER_CLOCK));
        register_clock_on = 1'b0;
        core_clock_on = 1'b1;
        wait (&finished);
      end
      begin
        #(watchdog_ns);
        $display("SCAN SHIFT FAIL watchdog after %0.0f ns, chains finished %b", watchdog_ns, finished);
        $finish;
      end
    join_any
    lane[0].report;
    lane[1].report;
    lane[2].report;
    lane[3].report;
    lane[4].report;
    lane[5].report;
    lane[6].report;
    lane[7].report;
    lane[8].report;
    failures = lane[0].failed + lane[1].failed + lane[2].failed + lane[3].failed + lane[4].failed
               + lane[5].failed + lane[6].failed + lane[7].failed + lane[8].failed;
    if (CHAINS != 9)
      $display("SCAN SHIFT FAIL bench reports 9 chains, netlist has %0d", CHAINS);
    else if (failures != 0)
      $display("SCAN SHIFT FAIL %0d of %0d chains", failures, CHAINS);
    else
      $display("SCAN SHIFT PASS %0d chains, %0d cycles on reg_clk, then %0d on clk", CHAINS, register_cycles, core_cycles);
    $finish;
  end

endmodule
