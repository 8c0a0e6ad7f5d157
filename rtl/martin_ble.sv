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
  // the chains are stitched in the layout, which connects these
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out
);

  logic core_rst_n;
  logic reg_rst_n;

  // configuration
  logic [12:0]  cfg_carriers;
  logic [4:0]   cfg_group_size;
  logic [7:0]   cfg_margin;
  logic [31:0]  cfg_budget;
  logic [15:0]  cfg_step_limit;
  logic [2:0]   cfg_smooth;
  logic [143:0] cfg_req;
  logic [143:0] cfg_inc;
  logic [511:0] cfg_mask;

  // map sequencing
  logic        est_start;
  logic        frame_error;
  logic        map_done;
  logic [16:0] map_bits;
  logic        search_done;
  logic [31:0] search_cycles;
  logic        hist_valid;
  logic        hist_used;
  logic        loader_done;
  logic [31:0] steps;
  logic [31:0] loop_cycles;
  logic [7:0]  longest;
  logic [31:0] power;
  logic        removed;
  logic        limit_hit;
  logic        header_sent;
  logic [15:0] seq;
  logic        frame_flag;

  // front end to search
  logic               search_idle;
  logic [2:0]         buffer_full;
  logic [1:0]         buffer_sel;
  logic               buffer_shift;
  logic               ldet_shift;
  logic               buffer_release;
  logic [18:0]        carrier_p11;
  logic signed [19:0] carrier_delta;
  logic signed [19:0] carrier_qr;
  logic signed [19:0] carrier_qi;
  logic [11:0]        carrier_ldet;

  // register crossing
  logic        cross_req;
  logic        cross_we;
  logic [11:0] cross_addr;
  logic [31:0] cross_wdata;
  logic        cross_ack_n;
  logic [31:0] cross_rdata;

  // memory requests of each unit
  logic [3:0]   search_snr_csb;
  logic [3:0]   search_snr_web;
  logic [15:0]  search_snr_wmask;
  logic [35:0]  search_snr_addr;
  logic [127:0] search_snr_din;
  logic         search_prec_csb;
  logic         search_prec_web;
  logic [3:0]   search_prec_wmask;
  logic [7:0]   search_prec_addr;
  logic [31:0]  search_prec_din;

  logic [3:0]   loader_snr_csb;
  logic [3:0]   loader_snr_web;
  logic [15:0]  loader_snr_wmask;
  logic [35:0]  loader_snr_addr;
  logic [127:0] loader_snr_din;
  logic [3:0]   loader_bits_csb;
  logic [3:0]   loader_bits_web;
  logic [39:0]  loader_bits_addr;
  logic [31:0]  loader_bits_din;
  logic         loader_prec_csb;
  logic         loader_prec_web;
  logic [3:0]   loader_prec_wmask;
  logic [7:0]   loader_prec_addr;
  logic [31:0]  loader_prec_din;

  logic [3:0]   packer_bits_csb;
  logic [3:0]   packer_bits_web;
  logic [39:0]  packer_bits_addr;
  logic [31:0]  packer_bits_din;
  logic         packer_prec_csb;
  logic         packer_prec_web;
  logic [3:0]   packer_prec_wmask;
  logic [7:0]   packer_prec_addr;
  logic [31:0]  packer_prec_din;

  // merged memory ports
  logic [3:0]   snr_csb;
  logic [3:0]   snr_web;
  logic [15:0]  snr_wmask;
  logic [35:0]  snr_addr;
  logic [127:0] snr_din;
  logic [127:0] snr_dout;
  logic [3:0]   bits_csb;
  logic [3:0]   bits_web;
  logic [39:0]  bits_addr;
  logic [31:0]  bits_din;
  logic [31:0]  bits_dout;
  logic         prec_csb;
  logic         prec_web;
  logic [3:0]   prec_wmask;
  logic [7:0]   prec_addr;
  logic [31:0]  prec_din;
  logic [31:0]  prec_dout;

  assign scan_out = '0;

  // resets
  ble_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  ble_reset_sync u_reg_reset (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (reg_rst_n)
  );

  // units
  ble_frontend u_frontend (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .ch_valid       (ch_valid),
    .ch_last        (ch_last),
    .ch_data        (ch_data),
    .ch_ready       (ch_ready),
    .cfg_carriers   (cfg_carriers),
    .map_done       (map_done),
    .search_idle    (search_idle),
    .est_start      (est_start),
    .frame_error    (frame_error),
    .buffer_sel     (buffer_sel),
    .buffer_shift   (buffer_shift),
    .ldet_shift     (ldet_shift),
    .buffer_release (buffer_release),
    .buffer_full    (buffer_full),
    .carrier_p11    (carrier_p11),
    .carrier_delta  (carrier_delta),
    .carrier_qr     (carrier_qr),
    .carrier_qi     (carrier_qi),
    .carrier_ldet   (carrier_ldet)
  );

  ble_search #(
    .LANES (LANES)
  ) u_search (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .est_start      (est_start),
    .frame_error    (frame_error),
    .cfg_carriers   (cfg_carriers),
    .cfg_smooth     (cfg_smooth),
    .search_idle    (search_idle),
    .search_done    (search_done),
    .search_cycles  (search_cycles),
    .hist_valid     (hist_valid),
    .hist_used      (hist_used),
    .buffer_full    (buffer_full),
    .carrier_p11    (carrier_p11),
    .carrier_delta  (carrier_delta),
    .carrier_qr     (carrier_qr),
    .carrier_qi     (carrier_qi),
    .carrier_ldet   (carrier_ldet),
    .buffer_sel     (buffer_sel),
    .buffer_shift   (buffer_shift),
    .ldet_shift     (ldet_shift),
    .buffer_release (buffer_release),
    .snr_csb        (search_snr_csb),
    .snr_web        (search_snr_web),
    .snr_wmask      (search_snr_wmask),
    .snr_addr       (search_snr_addr),
    .snr_din        (search_snr_din),
    .snr_dout       (snr_dout),
    .prec_csb       (search_prec_csb),
    .prec_web       (search_prec_web),
    .prec_wmask     (search_prec_wmask),
    .prec_addr      (search_prec_addr),
    .prec_din       (search_prec_din),
    .prec_dout      (prec_dout)
  );

  ble_loader u_loader (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .start          (search_done),
    .done           (loader_done),
    // STATUS takes its busy flag from the map sequence in the register file
    /* verilator lint_off PINCONNECTEMPTY */
    .busy           (),
    /* verilator lint_on PINCONNECTEMPTY */
    .cfg_carriers   (cfg_carriers),
    .cfg_margin     (cfg_margin),
    .cfg_budget     (cfg_budget),
    .cfg_step_limit (cfg_step_limit),
    .cfg_req        (cfg_req),
    .cfg_inc        (cfg_inc),
    .cfg_mask       (cfg_mask),
    .snr_csb        (loader_snr_csb),
    .snr_web        (loader_snr_web),
    .snr_wmask      (loader_snr_wmask),
    .snr_addr       (loader_snr_addr),
    .snr_din        (loader_snr_din),
    .snr_dout       (snr_dout),
    .bits_csb       (loader_bits_csb),
    .bits_web       (loader_bits_web),
    .bits_addr      (loader_bits_addr),
    .bits_din       (loader_bits_din),
    .bits_dout      (bits_dout),
    .prec_csb       (loader_prec_csb),
    .prec_web       (loader_prec_web),
    .prec_wmask     (loader_prec_wmask),
    .prec_addr      (loader_prec_addr),
    .prec_din       (loader_prec_din),
    .prec_dout      (prec_dout),
    .steps          (steps),
    .loop_cycles    (loop_cycles),
    .longest        (longest),
    .power          (power),
    .removed        (removed),
    .limit_hit      (limit_hit)
  );

  ble_packer u_packer (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .start          (loader_done),
    .hist_used      (hist_used),
    .removed        (removed),
    .limit_hit      (limit_hit),
    .frame_flag     (frame_flag),
    .cfg_carriers   (cfg_carriers),
    .cfg_group_size (cfg_group_size),
    .prec_csb       (packer_prec_csb),
    .prec_web       (packer_prec_web),
    .prec_wmask     (packer_prec_wmask),
    .prec_addr      (packer_prec_addr),
    .prec_din       (packer_prec_din),
    .prec_dout      (prec_dout),
    .bits_csb       (packer_bits_csb),
    .bits_web       (packer_bits_web),
    .bits_addr      (packer_bits_addr),
    .bits_din       (packer_bits_din),
    .bits_dout      (bits_dout),
    .tm_valid       (tm_valid),
    .tm_first       (tm_first),
    .tm_last        (tm_last),
    .tm_data        (tm_data),
    .tm_ready       (tm_ready),
    .header_sent    (header_sent),
    .seq            (seq),
    .done           (map_done),
    .map_bits       (map_bits)
  );

  ble_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .cross_req      (cross_req),
    .cross_we       (cross_we),
    .cross_addr     (cross_addr),
    .cross_wdata    (cross_wdata),
    .cross_ack_n    (cross_ack_n),
    .cross_rdata    (cross_rdata),
    .est_start      (est_start),
    .frame_error    (frame_error),
    .map_done       (map_done),
    .hist_valid     (hist_valid),
    .search_done    (search_done),
    .search_cycles  (search_cycles),
    .loader_done    (loader_done),
    .steps          (steps),
    .loop_cycles    (loop_cycles),
    .longest        (longest),
    .power          (power),
    .removed        (removed),
    .limit_hit      (limit_hit),
    .header_sent    (header_sent),
    .seq            (seq),
    .map_bits       (map_bits),
    .frame_flag     (frame_flag),
    .cfg_carriers   (cfg_carriers),
    .cfg_group_size (cfg_group_size),
    .cfg_margin     (cfg_margin),
    .cfg_budget     (cfg_budget),
    .cfg_step_limit (cfg_step_limit),
    .cfg_smooth     (cfg_smooth),
    .cfg_req        (cfg_req),
    .cfg_inc        (cfg_inc),
    .cfg_mask       (cfg_mask)
  );

  ble_regport u_regport (
    .clk            (clk_reg),
    .rst_n          (reg_rst_n),
    .scan_en        (scan_en),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .cross_req      (cross_req),
    .cross_we       (cross_we),
    .cross_addr     (cross_addr),
    .cross_wdata    (cross_wdata),
    .cross_ack_n    (cross_ack_n),
    .cross_rdata    (cross_rdata)
  );

  // memory port merge, valid because an idle unit drives csb and web high and the rest low
  assign snr_csb   = search_snr_csb & loader_snr_csb;
  assign snr_web   = search_snr_web & loader_snr_web;
  assign snr_wmask = search_snr_wmask | loader_snr_wmask;
  assign snr_addr  = search_snr_addr | loader_snr_addr;
  assign snr_din   = search_snr_din | loader_snr_din;

  assign bits_csb  = loader_bits_csb & packer_bits_csb;
  assign bits_web  = loader_bits_web & packer_bits_web;
  assign bits_addr = loader_bits_addr | packer_bits_addr;
  assign bits_din  = loader_bits_din | packer_bits_din;

  assign prec_csb   = search_prec_csb & loader_prec_csb & packer_prec_csb;
  assign prec_web   = search_prec_web & loader_prec_web & packer_prec_web;
  assign prec_wmask = search_prec_wmask | loader_prec_wmask | packer_prec_wmask;
  assign prec_addr  = search_prec_addr | loader_prec_addr | packer_prec_addr;
  assign prec_din   = search_prec_din | loader_prec_din | packer_prec_din;

  // smoothed SNR memory
  ble_sram_snr u_snr_0 (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .csb   (snr_csb[0]),
    .web   (snr_web[0]),
    .wmask (snr_wmask[3:0]),
    .addr  (snr_addr[8:0]),
    .din   (snr_din[31:0]),
    .dout  (snr_dout[31:0])
  );

  ble_sram_snr u_snr_1 (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .csb   (snr_csb[1]),
    .web   (snr_web[1]),
    .wmask (snr_wmask[7:4]),
    .addr  (snr_addr[17:9]),
    .din   (snr_din[63:32]),
    .dout  (snr_dout[63:32])
  );

  ble_sram_snr u_snr_2 (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .csb   (snr_csb[2]),
    .web   (snr_web[2]),
    .wmask (snr_wmask[11:8]),
    .addr  (snr_addr[26:18]),
    .din   (snr_din[95:64]),
    .dout  (snr_dout[95:64])
  );

  ble_sram_snr u_snr_3 (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .csb   (snr_csb[3]),
    .web   (snr_web[3]),
    .wmask (snr_wmask[15:12]),
    .addr  (snr_addr[35:27]),
    .din   (snr_din[127:96]),
    .dout  (snr_dout[127:96])
  );

  // bit tables
  // The derivative with two 2 KB macros holds the four banks' rows as bytes of
  // their words, behind one wrapper with the banks' own interface.
`ifdef BIT_TABLES_PAIR
  ble_sram_bits_pair u_bits (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .csb   (bits_csb),
    .web   (bits_web),
    .addr  (bits_addr),
    .din   (bits_din),
    .dout  (bits_dout)
  );

  // the loader and the packer never use the bit tables in the same cycle
  assert property (@(posedge clk_core) disable iff (!core_rst_n) !(!(&loader_bits_csb) && !(&packer_bits_csb)));
`else
  ble_sram_bits u_bits_0 (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .csb   (bits_csb[0]),
    .web   (bits_web[0]),
    .wmask (1'b1),
    .addr  (bits_addr[9:0]),
    .din   (bits_din[7:0]),
    .dout  (bits_dout[7:0])
  );

  ble_sram_bits u_bits_1 (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .csb   (bits_csb[1]),
    .web   (bits_web[1]),
    .wmask (1'b1),
    .addr  (bits_addr[19:10]),
    .din   (bits_din[15:8]),
    .dout  (bits_dout[15:8])
  );

  ble_sram_bits u_bits_2 (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .csb   (bits_csb[2]),
    .web   (bits_web[2]),
    .wmask (1'b1),
    .addr  (bits_addr[29:20]),
    .din   (bits_din[23:16]),
    .dout  (bits_dout[23:16])
  );

  ble_sram_bits u_bits_3 (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .csb   (bits_csb[3]),
    .web   (bits_web[3]),
    .wmask (1'b1),
    .addr  (bits_addr[39:30]),
    .din   (bits_din[31:24]),
    .dout  (bits_dout[31:24])
  );
`endif

  // precoder memory
  ble_sram_prec u_prec (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .csb   (prec_csb),
    .web   (prec_web),
    .wmask (prec_wmask),
    .addr  (prec_addr),
    .din   (prec_din),
    .dout  (prec_dout)
  );

endmodule
