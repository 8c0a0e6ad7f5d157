module ble_regport (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        cross_req,
  output logic        cross_we,
  output logic [11:0] cross_addr,
  output logic [31:0] cross_wdata,
  input  logic        cross_ack_n,
  input  logic [31:0] cross_rdata
);

  logic       ack_n_sync;
  logic [1:0] ack_low;
  logic       accept;
  logic       finish;
  logic       hold_gclk;
  logic       rdata_gclk;

  // the acknowledge crosses inverted, so the synchronizer's reset state
  // reads as a raised acknowledge and the wait below counts real samples only
  ble_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cross_ack_n),
    .q     (ack_n_sync)
  );

  assign accept = reg_req && !cross_req && !reg_ack && (ack_low == 2'b11);
  assign finish = cross_req && !ack_n_sync;

  // handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_low   <= 2'b00;
      cross_req <= 1'b0;
      reg_ack   <= 1'b0;
    end else begin
      ack_low <= {ack_low[0], ack_n_sync};
      if (accept) begin
        cross_req <= 1'b1;
      end else if (finish) begin
        cross_req <= 1'b0;
      end
      if (finish) begin
        reg_ack <= 1'b1;
      end else if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // held request, read by the core while its synchronized request is high
  ble_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gclk        (hold_gclk)
  );

  always_ff @(posedge hold_gclk) begin
    cross_we    <= reg_we;
    cross_addr  <= reg_addr;
    cross_wdata <= reg_wdata;
  end

  // read data
  ble_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (finish && !cross_we),
    .test_enable (scan_en),
    .gclk        (rdata_gclk)
  );

  always_ff @(posedge rdata_gclk) begin
    reg_rdata <= cross_rdata;
  end

endmodule
