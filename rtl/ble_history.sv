module ble_history (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          est_start,
  input  logic          frame_error,
  input  logic [12:0]   cfg_carriers,
  input  logic [2:0]    cfg_smooth,
  input  logic          group_start,
  input  logic [8:0]    group_index,
  input  logic [3:0]    group_winner,
  input  logic          group_final,
  input  logic          snr_valid,
  input  logic [2:0]    snr_carrier,
  input  logic [7:0]    snr_stream0,
  input  logic [7:0]    snr_stream1,
  output logic          final_written,
  output logic          history_busy,
  output logic          hist_valid,
  output logic          hist_used,
  output logic [3:0]    snr_csb,
  output logic [3:0]    snr_web,
  output logic [15:0]   snr_wmask,
  output logic [35:0]   snr_addr,
  output logic [127:0]  snr_din,
  input  logic [127:0]  snr_dout,
  output logic          prec_csb,
  output logic          prec_web,
  output logic [3:0]    prec_wmask,
  output logic [7:0]    prec_addr,
  output logic [31:0]   prec_din,
  // only the two index nibbles of the precoder word are read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]   prec_dout
  /* verilator lint_on UNUSEDSIGNAL */
);

  // history flag
  logic        load_check;
  logic [12:0] last_carriers;
  logic        carriers_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_check <= 1'b0;
      hist_valid <= 1'b0;
      hist_used  <= 1'b0;
    end else begin
      load_check <= est_start;
      if (frame_error) begin
        hist_valid <= 1'b0;
      end else if (final_written) begin
        hist_valid <= 1'b1;
      end else if (load_check && cfg_carriers != last_carriers) begin
        hist_valid <= 1'b0;
      end
      if (load_check) begin
        hist_used <= hist_valid && cfg_carriers == last_carriers;
      end
    end
  end

  // the active copy is loaded with est_start, so the new count is compared one cycle later
  ble_clock_gate u_gate_carriers (
    .clk         (clk),
    .enable      (load_check),
    .test_enable (scan_en),
    .gclk        (carriers_clk)
  );

  always_ff @(posedge carriers_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_carriers <= 13'd0;
    end else begin
      last_carriers <= cfg_carriers;
    end
  end

  // group context
  logic [8:0] group;
  logic [3:0] winner;
  logic       final_group;
  logic       context_clk;

  ble_clock_gate u_gate_context (
    .clk         (clk),
    .enable      (group_start),
    .test_enable (scan_en),
    .gclk        (context_clk)
  );

  always_ff @(posedge context_clk) begin
    group       <= group_index;
    winner      <= group_winner;
    final_group <= group_final;
  end

  // old precoder index and SNR row, read together one cycle after group_start
  logic       read_request;
  logic [1:0] read_wait;
  logic       smooth;
  logic [3:0] old_index;

  assign old_index = group[0] ? prec_dout[19:16] : prec_dout[3:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_request <= 1'b0;
      read_wait    <= 2'd0;
      smooth       <= 1'b0;
    end else if (frame_error) begin
      read_request <= 1'b0;
      read_wait    <= 2'd0;
      smooth       <= 1'b0;
    end else begin
      read_request <= group_start;
      read_wait    <= {read_wait[0], read_request};
      if (read_wait[1]) begin
        smooth <= hist_used && old_index == winner;
      end
    end
  end

  // smoothing of both streams of one carrier
  logic [31:0] old_word;
  logic [7:0]  old0;
  logic [7:0]  old1;
  logic [7:0]  new0;
  logic [7:0]  new1;

  always_comb begin
    case (snr_carrier[2:1])
      2'd0:    old_word = snr_dout[31:0];
      2'd1:    old_word = snr_dout[63:32];
      2'd2:    old_word = snr_dout[95:64];
      default: old_word = snr_dout[127:96];
    endcase
  end

  assign old0 = snr_carrier[0] ? old_word[23:16] : old_word[7:0];
  assign old1 = snr_carrier[0] ? old_word[31:24] : old_word[15:8];

  function automatic logic [7:0] blend(input logic [7:0] fresh, input logic [7:0] stored, input logic [2:0] shift);
    logic signed [8:0] difference;
    difference = $signed({1'b0, fresh}) - $signed({1'b0, stored});
    blend = 8'($signed({1'b0, stored}) + (difference >>> shift));
  endfunction

  assign new0 = smooth ? blend(snr_stream0, old0, cfg_smooth) : snr_stream0;
  assign new1 = smooth ? blend(snr_stream1, old1, cfg_smooth) : snr_stream1;

  // one write per bank when the odd carrier of its pair is done
  logic [15:0] even_pair;
  logic [31:0] write_word;
  logic [3:0]  write_bank;
  logic        prec_write;
  logic        final_pending;
  logic        even_clk;
  logic        word_clk;

  ble_clock_gate u_gate_even (
    .clk         (clk),
    .enable      (snr_valid && !snr_carrier[0]),
    .test_enable (scan_en),
    .gclk        (even_clk)
  );

  ble_clock_gate u_gate_word (
    .clk         (clk),
    .enable      (snr_valid && snr_carrier[0]),
    .test_enable (scan_en),
    .gclk        (word_clk)
  );

  always_ff @(posedge even_clk) begin
    even_pair <= {new1, new0};
  end

  always_ff @(posedge word_clk) begin
    write_word <= {new1, new0, even_pair};
  end

  // the context and the read data serve one group at a time, so busy holds off the next group_start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bank    <= 4'd0;
      prec_write    <= 1'b0;
      final_pending <= 1'b0;
      final_written <= 1'b0;
      history_busy  <= 1'b0;
    end else if (frame_error) begin
      write_bank    <= 4'd0;
      prec_write    <= 1'b0;
      final_pending <= 1'b0;
      final_written <= 1'b0;
      history_busy  <= 1'b0;
    end else begin
      write_bank    <= (snr_valid && snr_carrier[0]) ? 4'(1 << snr_carrier[2:1]) : 4'd0;
      prec_write    <= snr_valid && snr_carrier == 3'd7;
      final_pending <= snr_valid && snr_carrier == 3'd7 && final_group;
      final_written <= final_pending;
      if (group_start) begin
        history_busy <= 1'b1;
      end else if (snr_valid && snr_carrier == 3'd7) begin
        history_busy <= 1'b0;
      end
    end
  end

  // memory requests, idle at csb = web = 1 and all else 0
  logic [3:0] snr_access;
  logic       prec_access;

  assign snr_access  = write_bank | {4{read_request}};
  assign prec_access = prec_write || read_request;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign snr_csb[b]              = !snr_access[b];
    assign snr_web[b]              = !write_bank[b];
    assign snr_wmask[4 * b +: 4]   = {4{write_bank[b]}};
    assign snr_addr[9 * b +: 9]    = snr_access[b] ? group : 9'd0;
    assign snr_din[32 * b +: 32]   = write_bank[b] ? write_word : 32'd0;
  end

  // the index byte of the group is written alone: [3:0] index, [7:4] zero
  assign prec_csb   = !prec_access;
  assign prec_web   = !prec_write;
  assign prec_wmask = prec_write ? (group[0] ? 4'b0100 : 4'b0001) : 4'b0000;
  assign prec_addr  = prec_access ? group[8:1] : 8'd0;
  assign prec_din   = !prec_write ? 32'd0
                    : group[0]    ? {12'd0, winner, 16'd0}
                    :               {28'd0, winner};

  // a read and a write never share a cycle: the writes come at least eight cycles after the read
  assert property (@(posedge clk) disable iff (!rst_n) read_request |-> !prec_write && write_bank == 4'd0);

endmodule
