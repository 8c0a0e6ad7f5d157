module loader_prec #(
  parameter bit SEQUENCED = 1'b1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  output logic         done,
  output logic         busy,
  input  logic [12:0]  carriers,
  input  logic [7:0]   cfg_margin,
  input  logic [31:0]  cfg_budget,
  input  logic [15:0]  cfg_step_limit,
  input  logic [143:0] cfg_req,
  input  logic [143:0] cfg_inc,
  input  logic [511:0] cfg_mask,
  output logic [3:0]   snr_csb,
  output logic [3:0]   snr_web,
  output logic [15:0]  snr_wmask,
  output logic [35:0]  snr_addr,
  output logic [127:0] snr_din,
  input  logic [127:0] snr_dout,
  output logic [3:0]   bits_csb,
  output logic [3:0]   bits_web,
  output logic [39:0]  bits_addr,
  output logic [31:0]  bits_din,
  input  logic [31:0]  bits_dout,
  input  logic         others_csb,
  input  logic         others_web,
  input  logic [3:0]   others_wmask,
  input  logic [7:0]   others_addr,
  input  logic [31:0]  others_din,
  output logic [31:0]  steps,
  output logic [31:0]  loop_cycles,
  output logic [7:0]   longest,
  output logic [31:0]  power,
  output logic         removed,
  output logic         limit_hit
);

  logic        loader_csb;
  logic        loader_web;
  logic [3:0]  loader_wmask;
  logic [7:0]  loader_addr;
  logic [31:0] loader_din;
  logic [31:0] prec_dout;
  logic        others_idle;
  logic [12:0] carriers_held;
  logic [12:0] cfg_carriers;

  // The search and the packer are free, and so is N. With SEQUENCED, as in the map sequence of the top level, the
  // other units leave the memory alone while the loader is busy and N holds its value from the start. An idle unit
  // drives csb and web high and the rest low.
  always_ff @(posedge clk) begin
    if (!busy) begin
      carriers_held <= carriers;
    end
  end

  assign cfg_carriers = SEQUENCED && busy ? carriers_held : carriers;
  assign others_idle = SEQUENCED && busy;

  ble_loader u_loader (
    .prec_csb   (loader_csb),
    .prec_web   (loader_web),
    .prec_wmask (loader_wmask),
    .prec_addr  (loader_addr),
    .prec_din   (loader_din),
    .*
  );

  ble_sram_prec u_prec (
    .clk   (clk),
    .rst_n (rst_n),
    .csb   (loader_csb & (others_csb | others_idle)),
    .web   (loader_web & (others_web | others_idle)),
    .wmask (loader_wmask | (others_idle ? 4'd0 : others_wmask)),
    .addr  (loader_addr | (others_idle ? 8'd0 : others_addr)),
    .din   (loader_din | (others_idle ? 32'd0 : others_din)),
    .dout  (prec_dout)
  );

endmodule
