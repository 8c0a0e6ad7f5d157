module ble_search #(
  parameter int LANES = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               est_start,
  input  logic               frame_error,
  input  logic        [12:0] cfg_carriers,
  input  logic        [2:0]  cfg_smooth,
  output logic               search_idle,
  output logic               search_done,
  output logic        [31:0] search_cycles,
  output logic               hist_valid,
  output logic               hist_used,
  input  logic        [2:0]  buffer_full,
  input  logic        [18:0] carrier_p11,
  input  logic signed [19:0] carrier_delta,
  input  logic signed [19:0] carrier_qr,
  input  logic signed [19:0] carrier_qi,
  input  logic        [11:0] carrier_ldet,
  output logic        [1:0]  buffer_sel,
  output logic               buffer_shift,
  output logic               ldet_shift,
  output logic               buffer_release,
  output logic        [3:0]  snr_csb,
  output logic        [3:0]  snr_web,
  output logic        [15:0] snr_wmask,
  output logic        [35:0] snr_addr,
  output logic       [127:0] snr_din,
  input  logic       [127:0] snr_dout,
  output logic               prec_csb,
  output logic               prec_web,
  output logic        [3:0]  prec_wmask,
  output logic        [7:0]  prec_addr,
  output logic        [31:0] prec_din,
  input  logic        [31:0] prec_dout
);

  localparam int SLOTS = (16 + LANES - 1) / LANES;

  typedef enum logic [2:0] {
    MODE_IDLE,
    MODE_WAIT,
    MODE_SEARCH,
    MODE_REEVAL,
    MODE_FINISH
  } mode_t;

  // slot schedule
  mode_t      mode;
  logic       active;
  logic [2:0] carrier;
  logic [3:0] slot;
  logic [9:0] search_group;
  logic [1:0] search_buffer;
  logic [1:0] last_buffer;
  logic       last_pending;
  logic [1:0] reeval_buffer;
  logic [8:0] reeval_group;
  logic       reeval_pending;
  logic [3:0] reeval_entry;
  logic [3:0] winner;
  logic       winner_valid;
  logic       winner_final;
  logic [3:0] final_entry;
  logic       final_written;
  logic       history_busy;
  logic [9:0] groups;
  logic       reeval_final;

  mode_t      mode_next;
  logic [2:0] carrier_next;
  logic [3:0] slot_next;
  logic [9:0] search_group_next;
  logic [1:0] search_buffer_next;
  logic [1:0] last_buffer_next;
  logic       last_pending_next;
  logic [1:0] reeval_buffer_next;
  logic [8:0] reeval_group_next;
  logic       reeval_pending_next;
  logic [3:0] reeval_entry_next;
  logic       consume;
  logic       boundary;

  assign groups       = cfg_carriers[12:3];
  assign reeval_final = {1'b0, reeval_group} == groups - 10'd1;

  // a period is the search of one group followed by the re-evaluation of the one before;
  // only the last re-evaluation can find the history unit still busy with the group before
  always_comb begin
    mode_next           = mode;
    carrier_next        = carrier;
    slot_next           = slot;
    search_group_next   = search_group;
    search_buffer_next  = search_buffer;
    last_buffer_next    = last_buffer;
    last_pending_next   = last_pending;
    reeval_buffer_next  = reeval_buffer;
    reeval_group_next   = reeval_group;
    reeval_pending_next = reeval_pending;
    reeval_entry_next   = reeval_entry;
    consume             = 1'b0;
    boundary            = 1'b0;

    case (mode)
      MODE_WAIT: begin
        boundary = 1'b1;
      end
      MODE_SEARCH: begin
        if (slot == 4'(SLOTS - 1)) begin
          slot_next    = 4'd0;
          carrier_next = carrier + 3'd1;
        end else begin
          slot_next = slot + 4'd1;
        end
        if (slot == 4'(SLOTS - 1) && carrier == 3'd7) begin
          boundary           = 1'b1;
          search_group_next  = search_group + 10'd1;
          search_buffer_next = (search_buffer == 2'd2) ? 2'd0 : search_buffer + 2'd1;
          last_buffer_next   = search_buffer;
          last_pending_next  = 1'b1;
          if (last_pending) begin
            reeval_pending_next = 1'b1;
            reeval_buffer_next  = last_buffer;
            reeval_group_next   = 9'(search_group - 10'd1);
          end
        end
      end
      MODE_REEVAL: begin
        carrier_next = carrier + 3'd1;
        if (carrier == 3'd7) begin
          reeval_pending_next = 1'b0;
          if (reeval_final) begin
            mode_next = MODE_FINISH;
          end else begin
            boundary = 1'b1;
          end
        end
      end
      default: begin
      end
    endcase

    if (boundary) begin
      mode_next = MODE_WAIT;
      if (reeval_pending_next && winner_valid && !history_busy) begin
        mode_next         = MODE_REEVAL;
        carrier_next      = 3'd0;
        reeval_entry_next = winner;
        consume           = 1'b1;
      end else if (search_group_next < groups && buffer_full[search_buffer_next]) begin
        mode_next    = MODE_SEARCH;
        carrier_next = 3'd0;
        slot_next    = 4'd0;
      end else if (search_group_next == groups && !reeval_pending_next && last_pending_next) begin
        reeval_pending_next = 1'b1;
        reeval_buffer_next  = last_buffer_next;
        reeval_group_next   = 9'(groups - 10'd1);
        last_pending_next   = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode           <= MODE_IDLE;
      active         <= 1'b0;
      carrier        <= 3'd0;
      slot           <= 4'd0;
      search_group   <= 10'd0;
      search_buffer  <= 2'd0;
      last_buffer    <= 2'd0;
      last_pending   <= 1'b0;
      reeval_buffer  <= 2'd0;
      reeval_group   <= 9'd0;
      reeval_pending <= 1'b0;
      reeval_entry   <= 4'd0;
      winner         <= 4'd0;
      winner_valid   <= 1'b0;
    end else if (frame_error) begin
      mode           <= MODE_IDLE;
      active         <= 1'b0;
      last_pending   <= 1'b0;
      reeval_pending <= 1'b0;
      winner_valid   <= 1'b0;
    end else if (est_start) begin
      mode           <= MODE_WAIT;
      active         <= 1'b1;
      carrier        <= 3'd0;
      slot           <= 4'd0;
      search_group   <= 10'd0;
      search_buffer  <= 2'd0;
      last_pending   <= 1'b0;
      reeval_pending <= 1'b0;
      winner_valid   <= 1'b0;
    end else if (final_written) begin
      mode   <= MODE_IDLE;
      active <= 1'b0;
    end else begin
      mode           <= mode_next;
      carrier        <= carrier_next;
      slot           <= slot_next;
      search_group   <= search_group_next;
      search_buffer  <= search_buffer_next;
      last_buffer    <= last_buffer_next;
      last_pending   <= last_pending_next;
      reeval_buffer  <= reeval_buffer_next;
      reeval_group   <= reeval_group_next;
      reeval_pending <= reeval_pending_next;
      reeval_entry   <= reeval_entry_next;
      if (winner_final) begin
        winner       <= final_entry;
        winner_valid <= 1'b1;
      end else if (consume) begin
        winner_valid <= 1'b0;
      end
    end
  end

  // buffer requests of the slot issued this cycle
  logic issue_search;
  logic issue_reeval;
  logic group_start;

  assign issue_search   = mode == MODE_SEARCH;
  assign issue_reeval   = mode == MODE_REEVAL;
  assign buffer_sel     = issue_reeval ? reeval_buffer : search_buffer;
  assign buffer_shift   = (issue_search && slot == 4'(SLOTS - 1)) || issue_reeval;
  assign ldet_shift     = issue_reeval;
  assign buffer_release = issue_reeval && carrier == 3'd7;
  assign group_start    = issue_reeval && carrier == 3'd0;
  assign search_idle    = !active;
  assign search_done    = final_written;

  // search time, from the est_start cycle to search_done
  logic cycles_clk;

  ble_clock_gate u_gate_cycles (
    .clk         (clk),
    .enable      (est_start || (active && !final_written)),
    .test_enable (scan_en),
    .gclk        (cycles_clk)
  );

  always_ff @(posedge cycles_clk or negedge rst_n) begin
    if (!rst_n) begin
      search_cycles <= 32'd0;
    end else if (est_start) begin
      search_cycles <= 32'd1;
    end else begin
      search_cycles <= search_cycles + 32'd1;
    end
  end

  // slot tags; stage k is seen k + 1 cycles after the issue, stage 7 with the lane outputs
  logic [7:0] tag_valid;
  logic       tag_reeval  [8];
  logic [2:0] tag_carrier [8];
  logic [3:0] tag_slot    [8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 8; k++) begin
        tag_valid[k] <= 1'b0;
      end
    end else if (frame_error) begin
      for (int k = 0; k < 8; k++) begin
        tag_valid[k] <= 1'b0;
      end
    end else begin
      tag_valid[0] <= issue_search || issue_reeval;
      for (int k = 1; k < 8; k++) begin
        tag_valid[k] <= tag_valid[k - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_reeval[0]  <= issue_reeval;
    tag_carrier[0] <= carrier;
    tag_slot[0]    <= slot;
    for (int k = 1; k < 8; k++) begin
      tag_reeval[k]  <= tag_reeval[k - 1];
      tag_carrier[k] <= tag_carrier[k - 1];
      tag_slot[k]    <= tag_slot[k - 1];
    end
  end

  // carrier from the front end
  logic        [18:0] head_p11;
  logic signed [19:0] head_delta;
  logic signed [19:0] head_qr;
  logic signed [19:0] head_qi;
  logic        [11:0] ldet_pipe [8];

  always_ff @(posedge clk) begin
    head_p11     <= carrier_p11;
    head_delta   <= carrier_delta;
    head_qr      <= carrier_qr;
    head_qi      <= carrier_qi;
    ldet_pipe[0] <= carrier_ldet;
    for (int k = 1; k < 8; k++) begin
      ldet_pipe[k] <= ldet_pipe[k - 1];
    end
  end

  // constant multiples shared by the lanes
  logic        [18:0] lane_p11;
  logic signed [19:0] lane_delta;
  logic signed [27:0] lane_delta150;
  logic signed [29:0] lane_delta874;
  logic signed [19:0] lane_qr;
  logic signed [29:0] lane_qr724;
  logic signed [19:0] lane_qi;
  logic signed [29:0] lane_qi724;
  logic        [20:0] lane_t16;
  logic        [20:0] t16_delay1;
  logic        [20:0] t16_delay2;
  logic        [3:0]  lane_entry [LANES];
  logic        [20:0] t16_sum;

  // T = 2 p11 + delta is never negative, so the sum is taken modulo 2^21
  assign t16_sum = {1'b0, head_p11, 1'b0} + 21'(head_delta) + 21'd16;

  always_ff @(posedge clk) begin
    lane_p11      <= head_p11;
    lane_delta    <= head_delta;
    lane_delta150 <= 28'(head_delta) * 28'sd150;
    lane_delta874 <= 30'(head_delta) * 30'sd874;
    lane_qr       <= head_qr;
    lane_qr724    <= 30'(head_qr) * 30'sd724;
    lane_qi       <= head_qi;
    lane_qi724    <= 30'(head_qi) * 30'sd724;
    lane_t16      <= t16_sum;
    t16_delay1    <= lane_t16;
    t16_delay2    <= t16_delay1;
    for (int l = 0; l < LANES; l++) begin
      lane_entry[l] <= tag_reeval[0] ? reeval_entry : 4'(32'(tag_slot[0]) * LANES + l);
    end
  end

  // lanes
  logic [10:0] lane_la     [LANES];
  logic [10:0] lane_ld     [LANES];
  logic [11:0] lane_metric [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    ble_lane u_lane (
      .clk      (clk),
      .entry    (lane_entry[l]),
      .p11      (lane_p11),
      .delta    (lane_delta),
      .delta150 (lane_delta150),
      .delta874 (lane_delta874),
      .qr       (lane_qr),
      .qr724    (lane_qr724),
      .qi       (lane_qi),
      .qi724    (lane_qi724),
      .t16      (t16_delay2),
      .la       (lane_la[l]),
      .ld       (lane_ld[l]),
      .metric   (lane_metric[l])
    );
  end

  // group sums: one ring of SLOTS sums per lane, turned once a slot
  logic [15:0] ring_tail [LANES];
  logic        sum_enable;
  logic        sum_clk;

  assign sum_enable = tag_valid[7] && !tag_reeval[7];

  ble_clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (sum_enable),
    .test_enable (scan_en),
    .gclk        (sum_clk)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_sum
    logic [15:0] ring [SLOTS];

    always_ff @(posedge sum_clk) begin
      for (int k = 0; k < SLOTS - 1; k++) begin
        ring[k] <= ring[k + 1];
      end
      ring[SLOTS - 1] <= ((tag_carrier[7] == 3'd0) ? 16'd0 : ring[0]) + 16'(lane_metric[l]);
    end

    assign ring_tail[l] = ring[SLOTS - 1];
  end

  // winner, stage 1: best of the lanes' final sums of one slot
  logic        last_valid;
  logic [3:0]  last_slot;
  logic        candidate_valid;
  logic        candidate_first;
  logic        candidate_last;
  logic [15:0] candidate_sum;
  logic [3:0]  candidate_entry;
  logic [15:0] slot_sum;
  logic [3:0]  slot_entry;

  always_comb begin
    slot_sum   = ring_tail[0];
    slot_entry = 4'(32'(last_slot) * LANES);
    for (int l = 1; l < LANES; l++) begin
      if (32'(last_slot) * LANES + l < 16 && ring_tail[l] < slot_sum) begin
        slot_sum   = ring_tail[l];
        slot_entry = 4'(32'(last_slot) * LANES + l);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid      <= 1'b0;
      candidate_valid <= 1'b0;
    end else if (frame_error) begin
      last_valid      <= 1'b0;
      candidate_valid <= 1'b0;
    end else begin
      last_valid      <= sum_enable && tag_carrier[7] == 3'd7;
      candidate_valid <= last_valid;
    end
  end

  always_ff @(posedge clk) begin
    last_slot       <= tag_slot[7];
    candidate_first <= last_slot == 4'd0;
    candidate_last  <= last_slot == 4'(SLOTS - 1);
    candidate_sum   <= slot_sum;
    candidate_entry <= slot_entry;
  end

  // winner, stage 2: running best over the slots; a tie keeps the lower entry
  logic [15:0] best_sum;
  logic [3:0]  best_entry;
  logic        take_candidate;
  logic        best_clk;

  assign take_candidate = candidate_first || candidate_sum < best_sum;
  assign winner_final   = candidate_valid && candidate_last;
  assign final_entry    = take_candidate ? candidate_entry : best_entry;

  ble_clock_gate u_gate_best (
    .clk         (clk),
    .enable      (candidate_valid && take_candidate),
    .test_enable (scan_en),
    .gclk        (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_sum   <= candidate_sum;
    best_entry <= candidate_entry;
  end

  // stream SNRs of the winner from lane 0
  logic signed [13:0] rate0;
  logic signed [13:0] rate1;
  logic               snr_valid;
  logic [2:0]         snr_carrier;
  logic [7:0]         snr_stream0;
  logic [7:0]         snr_stream1;

  function automatic logic [7:0] snr_clamp(input logic signed [13:0] rate);
    logic signed [11:0] quarter;
    quarter = 12'(rate >>> 2);
    if (quarter < 12'sd0) begin
      snr_clamp = 8'd0;
    end else if (quarter > 12'sd255) begin
      snr_clamp = 8'd255;
    end else begin
      snr_clamp = quarter[7:0];
    end
  endfunction

  assign rate0 = $signed({2'b00, ldet_pipe[7]}) - $signed({3'b000, lane_ld[0]}) - 14'sd256;
  assign rate1 = $signed({2'b00, ldet_pipe[7]}) - $signed({3'b000, lane_la[0]}) - 14'sd256;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snr_valid <= 1'b0;
    end else if (frame_error) begin
      snr_valid <= 1'b0;
    end else begin
      snr_valid <= tag_valid[7] && tag_reeval[7];
    end
  end

  always_ff @(posedge clk) begin
    snr_carrier <= tag_carrier[7];
    snr_stream0 <= snr_clamp(rate0);
    snr_stream1 <= snr_clamp(rate1);
  end

  // smoothing and memory writes
  ble_history u_history (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .est_start     (est_start),
    .frame_error   (frame_error),
    .cfg_carriers  (cfg_carriers),
    .cfg_smooth    (cfg_smooth),
    .group_start   (group_start),
    .group_index   (reeval_group),
    .group_winner  (reeval_entry),
    .group_final   (reeval_final),
    .snr_valid     (snr_valid),
    .snr_carrier   (snr_carrier),
    .snr_stream0   (snr_stream0),
    .snr_stream1   (snr_stream1),
    .final_written (final_written),
    .history_busy  (history_busy),
    .hist_valid    (hist_valid),
    .hist_used     (hist_used),
    .snr_csb       (snr_csb),
    .snr_web       (snr_web),
    .snr_wmask     (snr_wmask),
    .snr_addr      (snr_addr),
    .snr_din       (snr_din),
    .snr_dout      (snr_dout),
    .prec_csb      (prec_csb),
    .prec_web      (prec_web),
    .prec_wmask    (prec_wmask),
    .prec_addr     (prec_addr),
    .prec_din      (prec_din),
    .prec_dout     (prec_dout)
  );

  // a finished winner must not overwrite one that is still waiting for its re-evaluation
  assert property (@(posedge clk) disable iff (!rst_n) winner_final |-> !winner_valid || consume);

endmodule
