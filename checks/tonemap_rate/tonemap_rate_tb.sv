`timescale 1ns/1ps

module tonemap_rate_tb;

  localparam real CORE_PERIOD_NS = 12.5;
  localparam real REG_PERIOD_NS = 20.0;
  localparam real REG_PHASE_NS = 3.371;
  localparam real RESET_NS = 160.0;
  localparam real SKEW_NS = 1.0;
  localparam int ACK_LIMIT = 40;
  localparam int STALL_LIMIT = 400000;
  localparam int SIZE_MAX = 16;
  localparam logic [11:0] ADDR_CTRL = 12'h001;
  localparam logic [11:0] ADDR_CARRIERS = 12'h010;
  localparam logic [11:0] ADDR_GROUP_SIZE = 12'h011;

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

  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_reg = 1'b0;
    #(REG_PHASE_NS);
    forever #(REG_PERIOD_NS / 2.0) clk_reg = ~clk_reg;
  end

  int errors;

  task automatic fail(input string message);
    $display("ERROR: %t: %s", $realtime, message);
    errors++;
  endtask

  // four-phase access
  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    int cycles;
    @(posedge clk_reg);
    #(SKEW_NS);
    reg_we = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    cycles = 0;
    while (reg_ack !== 1'b1 && cycles < ACK_LIMIT) begin
      @(posedge clk_reg);
      #(SKEW_NS);
      cycles++;
    end
    if (reg_ack !== 1'b1) fail($sformatf("no acknowledge for the write of 0x%03h", address));
    reg_req = 1'b0;
    cycles = 0;
    while (reg_ack !== 1'b0 && cycles < ACK_LIMIT) begin
      @(posedge clk_reg);
      #(SKEW_NS);
      cycles++;
    end
    if (reg_ack !== 1'b0) fail($sformatf("acknowledge of 0x%03h stuck high", address));
  endtask

  // A diagonal channel whose gain steps over 64 levels, so that loads differ
  // from group to group. The rate does not depend on the loads.
  function automatic logic [95:0] estimate(input int carrier);
    logic [11:0] gain;
    gain = 12'(160 + 24 * (carrier % 64));
    return {12'd0, gain, 24'd0, 24'd0, 12'd0, gain};
  endfunction

  // inputs change shortly after the rising edge
  task automatic send_estimate(input int carriers);
    logic ready;
    int waited;
    for (int carrier = 0; carrier < carriers; carrier++) begin
      ch_valid = 1'b1;
      ch_data = estimate(carrier);
      ch_last = carrier == carriers - 1;
      waited = 0;
      forever begin
        ready = ch_ready;
        @(posedge clk_core);
        #(SKEW_NS);
        if (ready) break;
        waited++;
        if (waited > STALL_LIMIT) begin
          fail($sformatf("carrier %0d not accepted", carrier));
          $fatal(1, "tone-map rate check stalled");
        end
      end
    end
    ch_valid = 1'b0;
    ch_last = 1'b0;
  endtask

  // tone-map receiver, tm_ready held high
  // Outputs are sampled at the falling edge, so a word seen with tm_valid
  // high is taken at the next rising edge.
  longint cycle;
  longint header_cycle;
  longint last_cycle;
  int     words;
  int     word_count;
  int     header_size;
  int     header_carriers;
  bit     in_map;
  bit     map_done;

  always @(negedge clk_core) begin
    cycle++;
    if (rst_core_n && tm_valid === 1'b1) begin
      if (tm_first === 1'b1) begin
        if (in_map) fail("tm_first inside a map");
        in_map = 1'b1;
        header_cycle = cycle;
        words = 0;
        word_count = int'(tm_data[31:16]);
        header_size = int'(tm_data[36:32]);
        header_carriers = int'(tm_data[60:48]);
      end else if (!in_map) begin
        fail("tm_valid before a header");
      end
      words++;
      if (tm_last === 1'b1) begin
        last_cycle = cycle;
        in_map = 1'b0;
        map_done = 1'b1;
      end
    end else if ($isunknown(tm_valid) && rst_core_n) begin
      fail("tm_valid unknown");
    end
  end

  // comma-separated counts from a plusarg
  task automatic read_list(input string name, input string text, ref int values[$]);
    int value;
    bit digits;
    value = 0;
    digits = 1'b0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i < text.len() && text[i] >= "0" && text[i] <= "9") begin
        value = value * 10 + int'(text[i] - "0");
        digits = 1'b1;
      end else if (i == text.len() || text[i] == ",") begin
        if (!digits) $fatal(1, "+%s=%s: empty entry", name, text);
        values.push_back(value);
        value = 0;
        digits = 1'b0;
      end else begin
        $fatal(1, "+%s=%s: not a list of counts", name, text);
      end
    end
  endtask

  string  text;
  int     carrier_list[$];
  int     size_list[$];
  int     carriers;
  int     size;
  longint map_cycles;
  int     expected_words;
  int     maps;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    errors = 0;
    maps = 0;
    cycle = 0;
    in_map = 1'b0;
    map_done = 1'b0;
    if (!$value$plusargs("carriers=%s", text)) $fatal(1, "no +carriers= list");
    read_list("carriers", text, carrier_list);
    if ($value$plusargs("sizes=%s", text)) begin
      read_list("sizes", text, size_list);
    end else begin
      for (int entry = 1; entry <= SIZE_MAX; entry++) size_list.push_back(entry);
    end

    // the active copy would clamp other values
    foreach (carrier_list[entry]) begin
      if (carrier_list[entry] % 8 != 0 || carrier_list[entry] < 8 || carrier_list[entry] > 4096)
        $fatal(1, "carrier count %0d is no multiple of 8 from 8 to 4,096", carrier_list[entry]);
    end
    foreach (size_list[entry]) begin
      if (size_list[entry] < 1 || size_list[entry] > SIZE_MAX)
        $fatal(1, "group size %0d is outside 1 to %0d", size_list[entry], SIZE_MAX);
    end

    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    ch_valid = 1'b0;
    ch_last = 1'b0;
    ch_data = '0;
    tm_ready = 1'b1;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (10) @(posedge clk_reg);

    foreach (carrier_list[carrier_entry]) begin
      foreach (size_list[size_entry]) begin
        carriers = carrier_list[carrier_entry];
        size = size_list[size_entry];
        write_reg(ADDR_CARRIERS, carriers);
        write_reg(ADDR_GROUP_SIZE, size);
        write_reg(ADDR_CTRL, 32'h1);
        map_done = 1'b0;
        @(posedge clk_core);
        #(SKEW_NS);
        send_estimate(carriers);

        map_cycles = 0;
        while (!map_done && map_cycles < STALL_LIMIT) begin
          @(posedge clk_core);
          map_cycles++;
        end
        if (!map_done) begin
          fail($sformatf("no tone map at N %0d, S %0d", carriers, size));
          $fatal(1, "tone-map rate check stalled");
        end

        // words by the interface document's map format
        expected_words = 1 + (carriers + 127) / 128 + ((carriers + size - 1) / size + 7) / 8;
        if (header_size != size || header_carriers != carriers)
          fail($sformatf("header gives N %0d, S %0d", header_carriers, header_size));
        if (word_count != expected_words || words != expected_words)
          fail($sformatf("%0d words sent, header count %0d, format %0d", words, word_count, expected_words));
        $display("RATE carriers %0d size %0d cycles %0d words %0d", carriers, size,
                 last_cycle - header_cycle + 1, words);
        maps++;
      end
    end

    if (errors > 0) $fatal(1, "tone-map rate check: %0d errors", errors);
    $display("RATE DONE maps %0d", maps);
    $finish;
  end

endmodule
