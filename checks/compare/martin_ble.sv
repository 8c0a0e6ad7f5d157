`timescale 1ns/1ps

module martin_ble #(
  parameter int LANES = 2
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        ch_valid,
  input  logic        ch_last,
  input  logic [95:0] ch_data,
  output logic        ch_ready,
  output logic        tm_valid,
  output logic        tm_first,
  output logic        tm_last,
  output logic [63:0] tm_data,
  input  logic        tm_ready,
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  localparam int PRINT_LIMIT = 100;
  localparam int PORTS = 8;

  logic        pair_ch_ready;
  logic        pair_tm_valid;
  logic        pair_tm_first;
  logic        pair_tm_last;
  logic [63:0] pair_tm_data;
  logic        pair_reg_ack;
  logic [31:0] pair_reg_rdata;
  logic [8:0]  pair_scan_out;

  longint core_cycles;
  longint reg_cycles;
  longint differences;
  longint unknown [PORTS];

  // release 3.0 drives the bench
  base_martin_ble #(.LANES (LANES)) u_base (.*);

  pair_martin_ble #(
    .LANES (LANES)
  ) u_pair (
    .*,
    .ch_ready  (pair_ch_ready),
    .tm_valid  (pair_tm_valid),
    .tm_first  (pair_tm_first),
    .tm_last   (pair_tm_last),
    .tm_data   (pair_tm_data),
    .reg_ack   (pair_reg_ack),
    .reg_rdata (pair_reg_rdata),
    .scan_out  (pair_scan_out)
  );

  initial begin
    core_cycles = 0;
    reg_cycles = 0;
    differences = 0;
    foreach (unknown[port]) unknown[port] = 0;
  end

  // Only the first differences are printed, because a broken copy differs in most cycles. All are counted.
  function automatic void check(input int port, input string name, input string clock, input logic [63:0] base,
                                input logic [63:0] pair);
    if ($isunknown(base) || $isunknown(pair)) unknown[port]++;
    if (base !== pair) begin
      differences++;
      if (differences <= PRINT_LIMIT)
        $error("COMPARE difference %s at %0.3f ns (%s edge): release 3.0 %0h, derivative %0h", name, $realtime,
               clock, base, pair);
    end
  endfunction

  function automatic void check_all(input string clock);
    check(0, "ch_ready", clock, ch_ready, pair_ch_ready);
    check(1, "tm_valid", clock, tm_valid, pair_tm_valid);
    check(2, "tm_first", clock, tm_first, pair_tm_first);
    check(3, "tm_last", clock, tm_last, pair_tm_last);
    check(4, "tm_data", clock, tm_data, pair_tm_data);
    check(5, "reg_ack", clock, reg_ack, pair_reg_ack);
    check(6, "reg_rdata", clock, reg_rdata, pair_reg_rdata);
    check(7, "scan_out", clock, scan_out, pair_scan_out);
  endfunction

  // outputs as they stand at the edge, before any flop of this edge has changed
  always @(posedge clk_core) begin
    core_cycles++;
    check_all("clk_core");
  end

  always @(posedge clk_reg) begin
    reg_cycles++;
    check_all("clk_reg");
  end

  final begin
    if (differences > PRINT_LIMIT)
      $error("COMPARE %0d differences, the first %0d printed", differences, PRINT_LIMIT);
    $display("COMPARE unknown ch_ready %0d tm_valid %0d tm_first %0d tm_last %0d tm_data %0d reg_ack %0d reg_rdata %0d scan_out %0d",
             unknown[0], unknown[1], unknown[2], unknown[3], unknown[4], unknown[5], unknown[6], unknown[7]);
    $display("COMPARE cycles core %0d reg %0d differences %0d", core_cycles, reg_cycles, differences);
  end

endmodule
