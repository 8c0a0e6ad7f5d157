module ble_frontend (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               ch_valid,
  input  logic               ch_last,
  input  logic        [95:0] ch_data,
  output logic               ch_ready,
  input  logic        [12:0] cfg_carriers,
  input  logic               map_done,
  input  logic               search_idle,
  output logic               est_start,
  output logic               frame_error,
  input  logic        [1:0]  buffer_sel,
  input  logic               buffer_shift,
  input  logic               ldet_shift,
  input  logic               buffer_release,
  output logic        [2:0]  buffer_full,
  output logic        [18:0] carrier_p11,
  output logic signed [19:0] carrier_delta,
  output logic signed [19:0] carrier_qr,
  output logic signed [19:0] carrier_qi,
  output logic        [11:0] carrier_ldet
);

  function automatic logic [6:0] tlog(input logic [5:0] m);
    case (m)
      6'd0:  tlog = 7'd1;
      6'd1:  tlog = 7'd2;
      6'd2:  tlog = 7'd4;
      6'd3:  tlog = 7'd5;
      6'd4:  tlog = 7'd6;
      6'd5:  tlog = 7'd8;
      6'd6:  tlog = 7'd9;
      6'd7:  tlog = 7'd10;
      6'd8:  tlog = 7'd12;
      6'd9:  tlog = 7'd13;
      6'd10: tlog = 7'd14;
      6'd11: tlog = 7'd15;
      6'd12: tlog = 7'd16;
      6'd13: tlog = 7'd18;
      6'd14: tlog = 7'd19;
      6'd15: tlog = 7'd20;
      6'd16: tlog = 7'd21;
      6'd17: tlog = 7'd22;
      6'd18: tlog = 7'd23;
      6'd19: tlog = 7'd25;
      6'd20: tlog = 7'd26;
      6'd21: tlog = 7'd27;
      6'd22: tlog = 7'd28;
      6'd23: tlog = 7'd29;
      6'd24: tlog = 7'd30;
      6'd25: tlog = 7'd31;
      6'd26: tlog = 7'd32;
      6'd27: tlog = 7'd33;
      6'd28: tlog = 7'd34;
      6'd29: tlog = 7'd35;
      6'd30: tlog = 7'd36;
      6'd31: tlog = 7'd37;
      6'd32: tlog = 7'd38;
      6'd33: tlog = 7'd39;
      6'd34: tlog = 7'd40;
      6'd35: tlog = 7'd41;
      6'd36: tlog = 7'd42;
      6'd37: tlog = 7'd43;
      6'd38: tlog = 7'd43;
      6'd39: tlog = 7'd44;
      6'd40: tlog = 7'd45;
      6'd41: tlog = 7'd46;
      6'd42: tlog = 7'd47;
      6'd43: tlog = 7'd48;
      6'd44: tlog = 7'd49;
      6'd45: tlog = 7'd50;
      6'd46: tlog = 7'd50;
      6'd47: tlog = 7'd51;
      6'd48: tlog = 7'd52;
      6'd49: tlog = 7'd53;
      6'd50: tlog = 7'd54;
      6'd51: tlog = 7'd55;
      6'd52: tlog = 7'd55;
      6'd53: tlog = 7'd56;
      6'd54: tlog = 7'd57;
      6'd55: tlog = 7'd58;
      6'd56: tlog = 7'd58;
      6'd57: tlog = 7'd59;
      6'd58: tlog = 7'd60;
      6'd59: tlog = 7'd61;
      6'd60: tlog = 7'd61;
      6'd61: tlog = 7'd62;
      6'd62: tlog = 7'd63;
      default: tlog = 7'd64;
    endcase
  endfunction

  // every carrier takes four cycles, so the whole unit runs on a four-phase count
  logic [1:0] phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // block edge
  logic        valid_edge;
  logic        last_edge;
  logic        ready_edge;
  logic [95:0] data_edge;
  logic        edge_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_edge <= 1'b0;
      last_edge  <= 1'b0;
      ready_edge <= 1'b0;
    end else begin
      valid_edge <= ch_valid;
      last_edge  <= ch_last;
      ready_edge <= ch_ready;
    end
  end

  ble_clock_gate u_gate_edge (
    .clk         (clk),
    .enable      (ch_ready),
    .test_enable (scan_en),
    .gclk        (edge_clk)
  );

  always_ff @(posedge edge_clk) begin
    data_edge <= ch_data;
  end

  // framing
  logic        beat;
  logic        take;
  logic        last_index;
  logic [12:0] beat_count;
  logic        discard;
  logic        hold;
  logic        count_clk;

  // ch_ready is high only in phase 3, so a beat always sits here in phase 0
  assign beat        = valid_edge && ready_edge;
  assign last_index  = (beat_count == cfg_carriers - 13'd1);
  assign est_start   = beat && !discard && (beat_count == 13'd0);
  assign frame_error = beat && !discard && (last_edge != last_index);
  assign take        = beat && !discard && (last_edge == last_index);

  ble_clock_gate u_gate_count (
    .clk         (clk),
    .enable      (beat && !discard),
    .test_enable (scan_en),
    .gclk        (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= 13'd0;
    end else if (last_edge || last_index) begin
      beat_count <= 13'd0;
    end else begin
      beat_count <= beat_count + 13'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard <= 1'b0;
      hold    <= 1'b0;
    end else begin
      if (beat && discard && last_edge) begin
        discard <= 1'b0;
      end else if (beat && !discard && last_index && !last_edge) begin
        discard <= 1'b1;
      end
      if (take && last_edge) begin
        hold <= 1'b1;
      end else if (map_done) begin
        hold <= 1'b0;
      end
    end
  end

  // pipeline occupancy, advanced once a round at phase 0
  logic carrier_in_gram;
  logic gram_valid;
  logic det_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_in_gram <= 1'b0;
      gram_valid      <= 1'b0;
      det_valid       <= 1'b0;
    end else if (frame_error) begin
      carrier_in_gram <= 1'b0;
      gram_valid      <= 1'b0;
      det_valid       <= 1'b0;
    end else if (phase == 2'd0) begin
      carrier_in_gram <= take;
      gram_valid      <= carrier_in_gram;
      det_valid       <= gram_valid;
    end
  end

  // gram operands: one row and one of re/im per phase
  logic signed [11:0] h11r;
  logic signed [11:0] h11i;
  logic signed [11:0] h12r;
  logic signed [11:0] h12i;
  logic signed [11:0] h21r;
  logic signed [11:0] h21i;
  logic signed [11:0] h22r;
  logic signed [11:0] h22i;
  logic signed [11:0] op_x;
  logic signed [11:0] op_y;
  logic signed [11:0] op_z;

  assign h11r = data_edge[11:0];
  assign h11i = data_edge[23:12];
  assign h12r = data_edge[35:24];
  assign h12i = data_edge[47:36];
  assign h21r = data_edge[59:48];
  assign h21i = data_edge[71:60];
  assign h22r = data_edge[83:72];
  assign h22i = data_edge[95:84];

  always_comb begin
    case (phase)
      2'd0: begin
        op_x = h11r;
        op_y = h12r;
        op_z = h12i;
      end
      2'd1: begin
        op_x = h11i;
        op_y = h12i;
        op_z = h12r;
      end
      2'd2: begin
        op_x = h21r;
        op_y = h22r;
        op_z = h22i;
      end
      default: begin
        op_x = h21i;
        op_y = h22i;
        op_z = h22r;
      end
    endcase
  end

  // gram stage 1: products split on the six-bit halves of the second factor
  logic signed [17:0] xx_high;
  logic signed [17:0] xx_low;
  logic signed [17:0] yy_high;
  logic signed [17:0] yy_low;
  logic signed [17:0] xy_high;
  logic signed [17:0] xy_low;
  logic signed [17:0] xz_high;
  logic signed [17:0] xz_low;
  logic               product_clk;

  ble_clock_gate u_gate_product (
    .clk         (clk),
    .enable      ((phase == 2'd0) ? take : carrier_in_gram),
    .test_enable (scan_en),
    .gclk        (product_clk)
  );

  always_ff @(posedge product_clk) begin
    xx_high <= 18'(op_x) * 18'($signed(op_x[11:6]));
    xx_low  <= 18'(op_x) * 18'($signed({1'b0, op_x[5:0]}));
    yy_high <= 18'(op_y) * 18'($signed(op_y[11:6]));
    yy_low  <= 18'(op_y) * 18'($signed({1'b0, op_y[5:0]}));
    xy_high <= 18'(op_x) * 18'($signed(op_y[11:6]));
    xy_low  <= 18'(op_x) * 18'($signed({1'b0, op_y[5:0]}));
    xz_high <= 18'(op_x) * 18'($signed(op_z[11:6]));
    xz_low  <= 18'(op_x) * 18'($signed({1'b0, op_z[5:0]}));
  end

  // gram stage 2: accumulate; the products of phase p land in phase p + 1
  logic signed [23:0] xx_product;
  logic signed [23:0] yy_product;
  logic signed [23:0] xy_product;
  logic signed [23:0] xz_product;
  logic signed [25:0] g11_sum;
  logic signed [25:0] g22_sum;
  logic signed [25:0] g12r_sum;
  logic signed [25:0] g12i_sum;
  logic signed [25:0] g11_acc;
  logic signed [25:0] g22_acc;
  logic signed [25:0] g12r_acc;
  logic signed [25:0] g12i_acc;
  logic               first_product;
  logic               accumulate_clk;

  assign xx_product = (24'(xx_high) <<< 6) + 24'(xx_low);
  assign yy_product = (24'(yy_high) <<< 6) + 24'(yy_low);
  assign xy_product = (24'(xy_high) <<< 6) + 24'(xy_low);
  assign xz_product = (24'(xz_high) <<< 6) + 24'(xz_low);
  assign first_product = (phase == 2'd1);

  // the imaginary cross term enters negated for the products of phases 1 and 3
  assign g11_sum  = (first_product ? 26'sd0 : g11_acc) + 26'(xx_product);
  assign g22_sum  = (first_product ? 26'sd0 : g22_acc) + 26'(yy_product);
  assign g12r_sum = (first_product ? 26'sd0 : g12r_acc) + 26'(xy_product);
  assign g12i_sum = phase[0] ? (first_product ? 26'sd0 : g12i_acc) + 26'(xz_product)
                             : g12i_acc - 26'(xz_product);

  ble_clock_gate u_gate_accumulate (
    .clk         (clk),
    .enable      (carrier_in_gram),
    .test_enable (scan_en),
    .gclk        (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    g11_acc  <= g11_sum;
    g22_acc  <= g22_sum;
    g12r_acc <= g12r_sum;
    g12i_acc <= g12i_sum;
  end

  // scaled gram, held for one round
  logic        [18:0] p11;
  logic        [18:0] p22;
  logic signed [19:0] qr;
  logic signed [19:0] qi;
  logic               gram_clk;

  ble_clock_gate u_gate_gram (
    .clk         (clk),
    .enable      (carrier_in_gram && phase == 2'd0),
    .test_enable (scan_en),
    .gclk        (gram_clk)
  );

  always_ff @(posedge gram_clk) begin
    p11 <= g11_sum[24:6];
    p22 <= g22_sum[24:6];
    qr  <= g12r_sum[25:6];
    qi  <= g12i_sum[25:6];
  end

  // determinant stage 1: one product per phase, split in five-bit slices
  logic signed [19:0] det_x;
  logic signed [19:0] det_y;
  logic signed [25:0] slice0;
  logic signed [25:0] slice1;
  logic signed [25:0] slice2;
  logic signed [25:0] slice3;
  logic signed [39:0] det_product;
  logic signed [39:0] det_acc;
  logic signed [39:0] det_sum;
  logic        [37:0] det_value;
  logic               det_clk;

  always_comb begin
    case (phase)
      2'd1: begin
        det_x = $signed({1'b0, p11});
        det_y = $signed({1'b0, p22});
      end
      2'd2: begin
        det_x = qr;
        det_y = qr;
      end
      default: begin
        det_x = qi;
        det_y = qi;
      end
    endcase
  end

  ble_clock_gate u_gate_det (
    .clk         (clk),
    .enable      (gram_valid || det_valid),
    .test_enable (scan_en),
    .gclk        (det_clk)
  );

  always_ff @(posedge det_clk) begin
    slice0 <= 26'(det_x) * 26'($signed({1'b0, det_y[4:0]}));
    slice1 <= 26'(det_x) * 26'($signed({1'b0, det_y[9:5]}));
    slice2 <= 26'(det_x) * 26'($signed({1'b0, det_y[14:10]}));
    slice3 <= 26'(det_x) * 26'($signed(det_y[19:15]));
  end

  // determinant stage 2: whole product
  always_ff @(posedge det_clk) begin
    det_product <= 40'(slice0) + (40'(slice1) <<< 5) + (40'(slice2) <<< 10) + (40'(slice3) <<< 15);
  end

  // determinant stage 3: (16 + p11)(16 + p22) = p11 p22 + 16 T + 256, less qr^2 and qi^2
  assign det_sum = det_acc - det_product;

  // det_value is right in phase 2 only, where the leading-one stage reads it
  always_ff @(posedge det_clk) begin
    if (phase == 2'd3) begin
      det_acc <= det_product + $signed({17'd0, p11, 4'd0}) + $signed({17'd0, p22, 4'd0}) + 40'sd256;
    end else begin
      det_acc <= det_sum;
    end
    det_value <= (det_sum < 40'sd1) ? 38'd1 : det_sum[37:0];
  end

  // log of the determinant: leading one in phase 2, table in phase 3
  logic [5:0]  det_zeros;
  logic [5:0]  ldet_exp;
  logic [5:0]  ldet_man;
  logic [11:0] ldet;

  always_comb begin
    det_zeros = 6'd37;
    for (int i = 0; i < 38; i++) begin
      if (det_value[i]) begin
        det_zeros = 6'(37 - i);
      end
    end
  end

  always_ff @(posedge det_clk) begin
    ldet_exp <= 6'd37 - det_zeros;
    ldet_man <= 6'(38'(det_value << det_zeros) >> 31);
    ldet     <= {ldet_exp, 6'd0} + 12'(tlog(ldet_man));
  end

  // buffer bookkeeping
  logic [2:0] full;
  logic [1:0] fill_ptr;
  logic [2:0] fill_count;
  logic [1:0] ldet_ptr;
  logic [2:0] ldet_count;
  logic       data_write;
  logic       ldet_write;
  logic [1:0] free_buffers;
  logic [4:0] free_slots;

  assign data_write   = gram_valid && phase == 2'd1;
  assign ldet_write   = det_valid && phase == 2'd0;
  assign free_buffers = 2'(!full[0]) + 2'(!full[1]) + 2'(!full[2]);
  assign free_slots   = {free_buffers, 3'd0} - {2'd0, fill_count};
  assign buffer_full  = full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full       <= 3'd0;
      fill_ptr   <= 2'd0;
      fill_count <= 3'd0;
      ldet_ptr   <= 2'd0;
      ldet_count <= 3'd0;
    end else if (frame_error) begin
      full       <= 3'd0;
      fill_ptr   <= 2'd0;
      fill_count <= 3'd0;
      ldet_ptr   <= 2'd0;
      ldet_count <= 3'd0;
    end else if (est_start) begin
      fill_ptr   <= 2'd0;
      fill_count <= 3'd0;
      ldet_ptr   <= 2'd0;
      ldet_count <= 3'd0;
    end else begin
      if (data_write) begin
        fill_count <= fill_count + 3'd1;
        if (fill_count == 3'd7) begin
          full[fill_ptr] <= 1'b1;
          fill_ptr       <= (fill_ptr == 2'd2) ? 2'd0 : fill_ptr + 2'd1;
        end
      end
      if (ldet_write) begin
        ldet_count <= ldet_count + 3'd1;
        if (ldet_count == 3'd7) begin
          ldet_ptr <= (ldet_ptr == 2'd2) ? 2'd0 : ldet_ptr + 2'd1;
        end
      end
      if (buffer_release) begin
        full[buffer_sel] <= 1'b0;
      end
    end
  end

  // a write never lands in a full buffer, the search reads only full ones, and a ring is re-evaluated only after its last Ldet
  assert property (@(posedge clk) disable iff (!rst_n) data_write |-> !full[fill_ptr]);
  assert property (@(posedge clk) disable iff (!rst_n) buffer_shift |-> full[buffer_sel]);
  assert property (@(posedge clk) disable iff (!rst_n) ldet_shift && buffer_sel == ldet_ptr |-> ldet_count == 3'd0);

  // ready for the next phase 3; a new estimate also waits for the search path to go idle
  logic room;

  assign room = free_slots > {4'd0, carrier_in_gram};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ch_ready <= 1'b0;
    end else begin
      ch_ready <= (phase == 2'd2) && (discard || (!hold && room && (beat_count != 13'd0 || search_idle)));
    end
  end

  // three group buffers, each a ring of eight carriers read at entry 0
  logic [78:0] new_entry;
  logic [78:0] data_head [3];
  logic [11:0] ldet_head [3];
  logic [78:0] selected;

  assign new_entry = {p11, 20'($signed({1'b0, p22}) - $signed({1'b0, p11})), qr, qi};

  for (genvar b = 0; b < 3; b++) begin : g_buffer
    logic [78:0] data_ring [8];
    logic [11:0] ldet_ring [8];
    logic        write_here;
    logic        ldet_here;
    logic        data_clk;
    logic        ring_clk;

    assign write_here = data_write && fill_ptr == 2'(b);
    assign ldet_here  = ldet_write && ldet_ptr == 2'(b);

    ble_clock_gate u_gate_data (
      .clk         (clk),
      .enable      (write_here || (buffer_shift && buffer_sel == 2'(b))),
      .test_enable (scan_en),
      .gclk        (data_clk)
    );

    ble_clock_gate u_gate_ldet (
      .clk         (clk),
      .enable      (ldet_here || (ldet_shift && buffer_sel == 2'(b))),
      .test_enable (scan_en),
      .gclk        (ring_clk)
    );

    always_ff @(posedge data_clk) begin
      for (int k = 0; k < 7; k++) begin
        data_ring[k] <= data_ring[k + 1];
      end
      data_ring[7] <= write_here ? new_entry : data_ring[0];
    end

    always_ff @(posedge ring_clk) begin
      for (int k = 0; k < 7; k++) begin
        ldet_ring[k] <= ldet_ring[k + 1];
      end
      ldet_ring[7] <= ldet_here ? ldet : ldet_ring[0];
    end

    assign data_head[b] = data_ring[0];
    assign ldet_head[b] = ldet_ring[0];
  end

  always_comb begin
    case (buffer_sel)
      2'd0: begin
        selected     = data_head[0];
        carrier_ldet = ldet_head[0];
      end
      2'd1: begin
        selected     = data_head[1];
        carrier_ldet = ldet_head[1];
      end
      default: begin
        selected     = data_head[2];
        carrier_ldet = ldet_head[2];
      end
    endcase
  end

  assign carrier_p11   = selected[78:60];
  assign carrier_delta = selected[59:40];
  assign carrier_qr    = selected[39:20];
  assign carrier_qi    = selected[19:0];

endmodule
