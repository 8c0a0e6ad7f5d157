module ble_regs #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cross_req,
  input  logic         cross_we,
  input  logic [11:0]  cross_addr,
  input  logic [31:0]  cross_wdata,
  output logic         cross_ack_n,
  output logic [31:0]  cross_rdata,
  input  logic         est_start,
  input  logic         frame_error,
  input  logic         map_done,
  input  logic         hist_valid,
  input  logic         search_done,
  input  logic [31:0]  search_cycles,
  input  logic         loader_done,
  input  logic [31:0]  steps,
  input  logic [31:0]  loop_cycles,
  input  logic [7:0]   longest,
  input  logic [31:0]  power,
  input  logic         removed,
  input  logic         limit_hit,
  input  logic         header_sent,
  input  logic [15:0]  seq,
  input  logic [16:0]  map_bits,
  output logic         frame_flag,
  output logic [12:0]  cfg_carriers,
  output logic [4:0]   cfg_group_size,
  output logic [7:0]   cfg_margin,
  output logic [31:0]  cfg_budget,
  output logic [15:0]  cfg_step_limit,
  output logic [2:0]   cfg_smooth,
  output logic [143:0] cfg_req,
  output logic [143:0] cfg_inc,
  output logic [511:0] cfg_mask
);

  localparam logic [3:0]  REVISION = 4'd2;
  localparam logic [27:0] ID_PREFIX = 28'h424_CE00 + 28'(LANES);

  localparam logic [12:0] CARRIERS_RESET   = 13'd4096;
  localparam logic [4:0]  GROUP_SIZE_RESET = 5'd1;
  localparam logic [31:0] BUDGET_RESET     = 32'd2097152;
  localparam logic [15:0] STEP_LIMIT_RESET = 16'hFFFF;
  localparam logic [2:0]  SMOOTH_RESET     = 3'd3;

  // round(16 log2(2^b - 1)) + 56 for b = 15 down to 1
  localparam logic [15:1][8:0] REQ_RESET = {
    9'd296, 9'd280, 9'd264, 9'd248, 9'd232, 9'd216, 9'd200, 9'd184,
    9'd168, 9'd152, 9'd135, 9'd119, 9'd101, 9'd81,  9'd56
  };

  logic [3:0] revision;
  logic req_sync;
  logic access;
  logic write;
  logic load;

  logic sel_ctrl;
  logic sel_status;
  logic sel_carriers;
  logic sel_group_size;
  logic sel_margin;
  logic sel_budget;
  logic sel_step_limit;
  logic sel_smooth;
  logic [15:1] sel_req;
  logic [14:0] sel_inc;
  logic [15:0] sel_mask;
  logic pending_write;

  logic [12:0]       pending_carriers;
  logic [4:0]        pending_group_size;
  logic [7:0]        pending_margin;
  logic [31:0]       pending_budget;
  logic [15:0]       pending_step_limit;
  logic [2:0]        pending_smooth;
  logic [15:1][8:0]  pending_req;
  logic [14:0][8:0]  pending_inc;
  logic [15:0][31:0] pending_mask;

  logic [12:0] carriers_clamped;
  logic [4:0]  group_size_clamped;

  logic [15:1][8:0] active_req;
  logic [14:0][8:0] active_inc;

  logic commit;
  logic frame_sticky;
  logic limit_sticky;
  logic map_busy;

  logic [31:0] result_steps;
  logic [31:0] result_loop_cycles;
  logic [7:0]  result_longest;
  logic [31:0] result_power;
  logic        result_removed;
  logic        result_limit_hit;
  logic [31:0] result_search_cycles;
  logic [15:0] result_seq;

  logic [15:0][8:0] req_table;
  logic [15:0][8:0] inc_table;
  logic [31:0]      read_data;

  logic carriers_gclk;
  logic margin_gclk;
  logic budget_gclk;
  logic step_limit_gclk;
  logic active_scalar_gclk;
  logic active_table_gclk;
  logic active_mask_gclk;
  logic results_gclk;
  logic search_gclk;
  logic seq_gclk;
  logic rdata_gclk;

  // request from the register port
  ble_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cross_req),
    .q     (req_sync)
  );

  assign access = req_sync && cross_ack_n;
  assign write  = access && cross_we;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cross_ack_n <= 1'b1;
    end else if (access) begin
      cross_ack_n <= 1'b0;
    end else if (!req_sync) begin
      cross_ack_n <= 1'b1;
    end
  end

  // address decode
  assign sel_ctrl       = cross_addr == 12'h001;
  assign sel_status     = cross_addr == 12'h002;
  assign sel_carriers   = cross_addr == 12'h010;
  assign sel_group_size = cross_addr == 12'h011;
  assign sel_margin     = cross_addr == 12'h012;
  assign sel_budget     = cross_addr == 12'h013;
  assign sel_step_limit = cross_addr == 12'h014;
  assign sel_smooth     = cross_addr == 12'h015;

  // REQ[0] and INC[15] are not registers, so a write to them changes nothing
  for (genvar b = 1; b < 16; b++) begin : g_sel_req
    assign sel_req[b] = cross_addr == 12'(32 + b);
  end

  for (genvar b = 0; b < 15; b++) begin : g_sel_inc
    assign sel_inc[b] = cross_addr == 12'(48 + b);
  end

  for (genvar w = 0; w < 16; w++) begin : g_sel_mask
    assign sel_mask[w] = cross_addr == 12'(64 + w);
  end

  assign pending_write = write && (sel_carriers || sel_group_size || sel_margin || sel_budget
                                   || sel_step_limit || sel_smooth || (|sel_req) || (|sel_inc)
                                   || (|sel_mask));

  // pending copy
  ble_clock_gate u_carriers_gate (
    .clk         (clk),
    .enable      (write && sel_carriers),
    .test_enable (scan_en),
    .gclk        (carriers_gclk)
  );

  always_ff @(posedge carriers_gclk or negedge rst_n) begin
    if (!rst_n) begin
      pending_carriers <= CARRIERS_RESET;
    end else begin
      pending_carriers <= cross_wdata[12:0];
    end
  end

  ble_clock_gate u_margin_gate (
    .clk         (clk),
    .enable      (write && sel_margin),
    .test_enable (scan_en),
    .gclk        (margin_gclk)
  );

  always_ff @(posedge margin_gclk or negedge rst_n) begin
    if (!rst_n) begin
      pending_margin <= '0;
    end else begin
      pending_margin <= cross_wdata[7:0];
    end
  end

  ble_clock_gate u_budget_gate (
    .clk         (clk),
    .enable      (write && sel_budget),
    .test_enable (scan_en),
    .gclk        (budget_gclk)
  );

  always_ff @(posedge budget_gclk or negedge rst_n) begin
    if (!rst_n) begin
      pending_budget <= BUDGET_RESET;
    end else begin
      pending_budget <= cross_wdata;
    end
  end

  ble_clock_gate u_step_limit_gate (
    .clk         (clk),
    .enable      (write && sel_step_limit),
    .test_enable (scan_en),
    .gclk        (step_limit_gclk)
  );

  always_ff @(posedge step_limit_gclk or negedge rst_n) begin
    if (!rst_n) begin
      pending_step_limit <= STEP_LIMIT_RESET;
    end else begin
      pending_step_limit <= cross_wdata[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_group_size <= GROUP_SIZE_RESET;
      pending_smooth     <= SMOOTH_RESET;
    end else if (write) begin
      if (sel_group_size) begin
        pending_group_size <= cross_wdata[4:0];
      end
      if (sel_smooth) begin
        pending_smooth <= cross_wdata[2:0];
      end
    end
  end

  for (genvar b = 1; b < 16; b++) begin : g_req
    logic        gclk;
    logic [8:0]  value;

    ble_clock_gate u_gate (
      .clk         (clk),
      .enable      (write && sel_req[b]),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        value <= REQ_RESET[b];
      end else begin
        value <= cross_wdata[8:0];
      end
    end

    assign pending_req[b] = value;
  end

  for (genvar b = 0; b < 15; b++) begin : g_inc
    logic        gclk;
    logic [8:0]  value;

    ble_clock_gate u_gate (
      .clk         (clk),
      .enable      (write && sel_inc[b]),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        value <= 9'(16 * b + 56);
      end else begin
        value <= cross_wdata[8:0];
      end
    end

    assign pending_inc[b] = value;
  end

  for (genvar w = 0; w < 16; w++) begin : g_mask
    logic        gclk;
    logic [31:0] value;

    ble_clock_gate u_gate (
      .clk         (clk),
      .enable      (write && sel_mask[w]),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= cross_wdata;
      end
    end

    assign pending_mask[w] = value;
  end

  // commit
  assign load = est_start && commit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit <= 1'b0;
    end else if (write && sel_ctrl && cross_wdata[0]) begin
      commit <= 1'b1;
    end else if (load || pending_write) begin
      commit <= 1'b0;
    end
  end

  // clamps of the active copy
  always_comb begin
    if (pending_carriers[12:3] == '0) begin
      carriers_clamped = 13'd8;
    end else if (pending_carriers > 13'd4096) begin
      carriers_clamped = 13'd4096;
    end else begin
      carriers_clamped = {pending_carriers[12:3], 3'b000};
    end
  end

  always_comb begin
    if (pending_group_size == '0) begin
      group_size_clamped = 5'd1;
    end else if (pending_group_size > 5'd16) begin
      group_size_clamped = 5'd16;
    end else begin
      group_size_clamped = pending_group_size;
    end
  end

  // active copy
  ble_clock_gate u_active_scalar_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (active_scalar_gclk)
  );

  always_ff @(posedge active_scalar_gclk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_carriers   <= CARRIERS_RESET;
      cfg_group_size <= GROUP_SIZE_RESET;
      cfg_margin     <= '0;
      cfg_budget     <= BUDGET_RESET;
      cfg_step_limit <= STEP_LIMIT_RESET;
      cfg_smooth     <= SMOOTH_RESET;
    end else begin
      cfg_carriers   <= carriers_clamped;
      cfg_group_size <= group_size_clamped;
      cfg_margin     <= pending_margin;
      cfg_budget     <= pending_budget;
      cfg_step_limit <= pending_step_limit;
      cfg_smooth     <= pending_smooth;
    end
  end

  ble_clock_gate u_active_table_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (active_table_gclk)
  );

  always_ff @(posedge active_table_gclk or negedge rst_n) begin
    if (!rst_n) begin
      active_req <= REQ_RESET;
      for (int b = 0; b < 15; b++) begin
        active_inc[b] <= 9'(16 * b + 56);
      end
    end else begin
      active_req <= pending_req;
      active_inc <= pending_inc;
    end
  end

  assign cfg_req = {active_req, 9'd0};
  assign cfg_inc = {9'd0, active_inc};

  ble_clock_gate u_active_mask_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (active_mask_gclk)
  );

  always_ff @(posedge active_mask_gclk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_mask <= '0;
    end else begin
      cfg_mask <= pending_mask;
    end
  end

  // status flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_sticky <= 1'b0;
      limit_sticky <= 1'b0;
      frame_flag   <= 1'b0;
      map_busy     <= 1'b0;
    end else begin
      if (frame_error) begin
        frame_sticky <= 1'b1;
      end else if (write && sel_status && cross_wdata[0]) begin
        frame_sticky <= 1'b0;
      end
      if (loader_done && limit_hit) begin
        limit_sticky <= 1'b1;
      end else if (write && sel_status && cross_wdata[5]) begin
        limit_sticky <= 1'b0;
      end
      if (frame_error) begin
        frame_flag <= 1'b1;
      end else if (header_sent) begin
        frame_flag <= 1'b0;
      end
      if (frame_error) begin
        map_busy <= 1'b0;
      end else if (est_start) begin
        map_busy <= 1'b1;
      end else if (map_done) begin
        map_busy <= 1'b0;
      end
    end
  end

  // results of the units
  ble_clock_gate u_results_gate (
    .clk         (clk),
    .enable      (loader_done),
    .test_enable (scan_en),
    .gclk        (results_gclk)
  );

  always_ff @(posedge results_gclk or negedge rst_n) begin
    if (!rst_n) begin
      result_steps       <= '0;
      result_loop_cycles <= '0;
      result_longest     <= '0;
      result_power       <= '0;
      result_removed     <= 1'b0;
      result_limit_hit   <= 1'b0;
    end else begin
      result_steps       <= steps;
      result_loop_cycles <= loop_cycles;
      result_longest     <= longest;
      result_power       <= power;
      result_removed     <= removed;
      result_limit_hit   <= limit_hit;
    end
  end

  ble_clock_gate u_search_gate (
    .clk         (clk),
    .enable      (search_done),
    .test_enable (scan_en),
    .gclk        (search_gclk)
  );

  always_ff @(posedge search_gclk or negedge rst_n) begin
    if (!rst_n) begin
      result_search_cycles <= '0;
    end else begin
      result_search_cycles <= search_cycles;
    end
  end

  ble_clock_gate u_seq_gate (
    .clk         (clk),
    .enable      (header_sent),
    .test_enable (scan_en),
    .gclk        (seq_gclk)
  );

  always_ff @(posedge seq_gclk or negedge rst_n) begin
    if (!rst_n) begin
      result_seq <= '0;
    end else begin
      result_seq <= seq;
    end
  end

  // revision in ID[3:0]
  ble_revision #(
    .VALUE (REVISION)
  ) u_revision (
    .revision (revision)
  );

  // read mux
  assign req_table = {pending_req, 9'd0};
  assign inc_table = {9'd0, pending_inc};

  always_comb begin
    read_data = '0;
    case (cross_addr[11:4])
      8'h00: begin
        case (cross_addr[3:0])
          4'h0: read_data = {ID_PREFIX, revision};
          4'h1: read_data[0] = commit;
          4'h2: read_data[5:0] = {limit_sticky, result_removed, result_limit_hit, map_busy, hist_valid, frame_sticky};
          default: read_data = '0;
        endcase
      end
      8'h01: begin
        case (cross_addr[3:0])
          4'h0: read_data[12:0] = pending_carriers;
          4'h1: read_data[4:0] = pending_group_size;
          4'h2: read_data[7:0] = pending_margin;
          4'h3: read_data = pending_budget;
          4'h4: read_data[15:0] = pending_step_limit;
          4'h5: read_data[2:0] = pending_smooth;
          default: read_data = '0;
        endcase
      end
      8'h02: read_data[8:0] = req_table[cross_addr[3:0]];
      8'h03: read_data[8:0] = inc_table[cross_addr[3:0]];
      8'h04: read_data = pending_mask[cross_addr[3:0]];
      8'h08: begin
        case (cross_addr[3:0])
          4'h0: read_data[15:0] = result_seq;
          4'h1: read_data = result_steps;
          4'h2: read_data = result_loop_cycles;
          4'h3: read_data[7:0] = result_longest;
          4'h4: read_data = result_search_cycles;
          4'h5: read_data = result_power;
          4'h6: read_data[16:0] = map_bits;
          default: read_data = '0;
        endcase
      end
      default: read_data = '0;
    endcase
  end

  ble_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (access && !cross_we),
    .test_enable (scan_en),
    .gclk        (rdata_gclk)
  );

  always_ff @(posedge rdata_gclk) begin
    cross_rdata <= read_data;
  end

endmodule
