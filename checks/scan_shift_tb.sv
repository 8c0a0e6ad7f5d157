`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam real PERIOD_NS = 50.0;
  localparam int EXTRA_BITS = 64;
  localparam int REPORT_LIMIT = 5;

  logic        clk_core;
  logic        rst_core_n;
  logic        ch_valid;
  logic        ch_last;
  logic [95:0] ch_data;
  logic        ch_ready;
  logic        tm_valid;
  logic        tm_first;
  logic        tm_last;
  logic [63:0] tm_data;
  logic        tm_ready;
  logic        clk_reg;
  logic        rst_reg_n;
  logic        reg_req;
  logic        reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en;
  logic        test_mode;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;

  martin_ble dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .ch_valid   (ch_valid),
    .ch_last    (ch_last),
    .ch_data    (ch_data),
    .ch_ready   (ch_ready),
    .tm_valid   (tm_valid),
    .tm_first   (tm_first),
    .tm_last    (tm_last),
    .tm_data    (tm_data),
    .tm_ready   (tm_ready),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // both clocks from the tester at 20 MHz, rising at 25 ns and every 50 ns after
  initial begin
    clk_core = 1'b0;
    forever #(PERIOD_NS / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_reg = 1'b0;
    forever #(PERIOD_NS / 2.0) clk_reg = ~clk_reg;
  end

  int   length [CHAINS];
  bit   inverted [CHAINS];
  bit   sent [CHAINS][$];
  int   first_known [CHAINS];
  int   compared [CHAINS];
  int   mismatches [CHAINS];
  int   early [CHAINS];
  int   longest;
  int   failures;
  logic expected;

  initial begin
    // chain lengths and polarities traced from the netlist
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no +chain_length_%0d given", chain);
      end
      if (!$value$plusargs($sformatf("chain_inverted_%0d=%%d", chain), value)) begin
        $fatal(1, "no +chain_inverted_%0d given", chain);
      end
      if (length[chain] < 1) begin
        $fatal(1, "chain %0d has length %0d", chain, length[chain]);
      end
      inverted[chain] = value != 0;
      longest = length[chain] > longest ? length[chain] : longest;
      first_known[chain] = -1;
      compared[chain] = 0;
      mismatches[chain] = 0;
      early[chain] = 0;
    end

    // shift mode, functional inputs idle
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    ch_valid = 1'b0;
    ch_last = 1'b0;
    ch_data = '0;
    tm_ready = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_in = 'x;

    // The chains start unknown, so each output must stay unknown for exactly
    // its length in cycles and then repeat the bits shifted in.
    for (int cycle = 0; cycle < longest + EXTRA_BITS; cycle++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
          first_known[chain] = cycle;
        end
        if (cycle < length[chain]) begin
          if (!$isunknown(scan_out[chain])) begin
            early[chain]++;
          end
        end else begin
          expected = sent[chain][cycle - length[chain]] ^ inverted[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= REPORT_LIMIT) begin
              $display("ERROR: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain].push_back($urandom_range(1, 0));
        scan_in[chain] = sent[chain][cycle];
      end
    end

    // report
    failures = 0;
    $display("%5s %7s %11s %8s %10s %11s", "chain", "length", "first known", "compared", "mismatches", "known early");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d %7d %11d %8d %10d %11d", chain, length[chain], first_known[chain], compared[chain],
               mismatches[chain], early[chain]);
      if (mismatches[chain] > 0 || early[chain] > 0 || first_known[chain] != length[chain]) begin
        failures++;
      end
    end
    if (failures > 0) begin
      $display("SCAN FAIL: %0d of %0d chains do not shift as traced", failures, CHAINS);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN PASS: %0d chains, %0d flops, each out after exactly its length", CHAINS,
             length.sum());
    $finish;
  end

endmodule
