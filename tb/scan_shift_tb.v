`timescale 1ns/10ps

module scan_shift_tb;

`include "scan_chains.vh"

  localparam real PERIOD = 40.0;
  localparam real REGISTER_CLOCK_DELAY = 20.0;
  localparam real DRIVE = 5.0;
  localparam real STROBE = 35.0;
  localparam integer RESET_CYCLES = 4;
  localparam integer MARGIN = 64;
  localparam integer CYCLES = 2 * LONGEST + MARGIN;
  localparam integer REPORTED = 3;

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
  // Both domains shift together, reg_clk half a period after clk. Each chain drives scan_in 5 ns after
  // its own edge and strobes 5 ns before the next, so a flop clocked from the other domain takes its
  // bit one stage early and fails, wherever it sits in the chain.
  always #(PERIOD / 2) clk = ~clk;
  always @(clk) reg_clk <= #(REGISTER_CLOCK_DELAY) clk;

  integer core_cycles = 0;
  integer register_cycles = 0;
  always @(posedge clk) core_cycles = core_cycles + 1;
  always @(posedge reg_clk) register_cycles = register_cycles + 1;

  initial begin
    #(RESET_CYCLES * PERIOD + 10.0);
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
      localparam integer SLIPS = 9;
      localparam [LONGEST-1:0] IN_CHAIN = {LONGEST{1'b1}} >> (LONGEST - LENGTH);

      wire shift_clock = ON_REGISTER_CLOCK[chain] ? reg_clk : clk;
      reg [31:0] lfsr = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      reg [LONGEST+SLIPS:0] sent = 0;
      reg [LONGEST-1:0] filled = 0;
      reg [LONGEST-1:0] state;
      reg [LONGEST-1:0] wrong;
      reg [LONGEST-1:0] ever_wrong = 0;
      reg level = 1'b0;
      integer run_left = 0;
      reg next_bit;
      reg observed;
      reg done = 1'b0;
      reg failed = 1'b0;
      integer cycle = 0;
      integer position;
      integer flop_checks = 0;
      integer flop_errors = 0;
      integer positions_wrong = 0;
      integer lowest = -1;
      integer highest = -1;
      integer compared = 0;
      integer mismatches = 0;
      integer unknown = 0;
      integer slip;
      integer agree [0:SLIPS-1];

      initial
        for (slip = 0; slip < SLIPS; slip = slip + 1)
          agree[slip] = 0;

      // Pattern in
      // The pattern is made of runs of 1 to 8 equal bits, their lengths taken from the LFSR. A new random
      // bit every cycle would toggle twice as many flops, and the netlist simulation slows with every
      // toggle. sent[0] is the bit just driven, so after the next edge flop p holds sent[p + 1].
      always @(posedge shift_clock)
        if (started && !done) begin
          cycle = cycle + 1;
          #(DRIVE);
          if (run_left == 0) begin
            level = ~level;
            run_left = lfsr[2:0] + 1;
          end
          run_left = run_left - 1;
          next_bit = level;
          lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
          scan_in[chain] = next_bit;
          sent = {sent[LONGEST+SLIPS-1:0], next_bit};

          #(STROBE - DRIVE);
          if (cycle > 1)
            filled = {filled[LONGEST-2:0], 1'b1};

          // Every flop against its stitched position
          capture(chain, state);
          wrong = (state ^ sent[LONGEST:1]) & filled & IN_CHAIN;
          flop_checks = flop_checks + (cycle - 1 < LENGTH ? cycle - 1 : LENGTH);
          if (wrong !== {LONGEST{1'b0}})
            for (position = 0; position < LENGTH; position = position + 1)
              if (wrong[position] !== 1'b0) begin
                flop_errors = flop_errors + 1;
                ever_wrong[position] = 1'b1;
                if (flop_errors <= REPORTED)
                  $display("chain %0d: cycle %0d position %0d (%0s) holds %b, its stitched position expects %b",
                           chain, cycle, position, flop_name(chain, position), state[position], sent[position + 1]);
              end

          // Pattern out
          if (cycle > LENGTH) begin
            observed = scan_out[chain];
            compared = compared + 1;
            if (observed !== 1'b0 && observed !== 1'b1) begin
              unknown = unknown + 1;
              if (unknown <= REPORTED)
                $display("chain %0d: cycle %0d scan_out is %b", chain, cycle, observed);
            end else if (observed !== sent[LENGTH]) begin
              mismatches = mismatches + 1;
              if (mismatches <= REPORTED)
                $display("chain %0d: cycle %0d scan_out %b, sent %0d cycles before %b", chain, cycle, observed,
                         LENGTH, sent[LENGTH]);
            end
            for (slip = 0; slip < SLIPS; slip = slip + 1)
              if (observed === sent[LENGTH - SLIPS / 2 + slip])
                agree[slip] = agree[slip] + 1;
          end
          done = cycle >= CYCLES;
        end

      assign finished[chain] = done;

      task report;
        begin
          for (position = 0; position < LENGTH; position = position + 1)
            if (ever_wrong[position]) begin
              positions_wrong = positions_wrong + 1;
              if (lowest < 0)
                lowest = position;
              highest = position;
            end
          failed = positions_wrong != 0 || mismatches != 0 || unknown != 0 || compared != CYCLES - LENGTH;
          if (ON_REGISTER_CLOCK[chain])
            $write("chain %0d: %0d flops on reg_clk", chain, LENGTH);
          else
            $write("chain %0d: %0d flops on clk", chain, LENGTH);
          $write(", %0d flop values checked, %0d positions wrong", flop_checks, positions_wrong);
          if (positions_wrong != 0)
            $write(" (%0d to %0d)", lowest, highest);
          $display(", %0d bits compared at scan_out, %0d mismatches, %0d unknown: %0s",
                   compared, mismatches, unknown, failed ? "FAIL" : "pass");
          if (positions_wrong != 0)
            $display("chain %0d: lowest wrong position %0d is %0s", chain, lowest, flop_name(chain, lowest));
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
    watchdog_ns = PERIOD * (CYCLES + RESET_CYCLES + 100);
    fork
      wait (&finished);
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
      $display("SCAN SHIFT PASS %0d chains shifted together, %0d cycles on clk and %0d on reg_clk, reg_clk %0.0f ns after clk",
               CHAINS, core_cycles, register_cycles, REGISTER_CLOCK_DELAY);
    $finish;
  end

endmodule
