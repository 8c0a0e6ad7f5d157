module ble_loader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  output logic         done,
  output logic         busy,
  // N is a multiple of 8, so its low three bits are not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [12:0]  cfg_carriers,
  /* verilator lint_on UNUSEDSIGNAL */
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
  output logic         prec_csb,
  output logic         prec_web,
  output logic [3:0]   prec_wmask,
  output logic [7:0]   prec_addr,
  output logic [31:0]  prec_din,
  input  logic [31:0]  prec_dout,
  output logic [31:0]  steps,
  output logic [31:0]  loop_cycles,
  output logic [7:0]   longest,
  output logic [31:0]  power,
  output logic         removed,
  output logic         limit_hit
);

  typedef enum logic [1:0] {
    IDLE,
    PASS,
    SEARCH,
    STEP
  } state_t;

  state_t       state;
  logic         adding;
  logic [2:0]   cycle;
  logic         odd;

  logic         in_pass;
  logic         in_search;
  logic         in_step;
  logic         pass_init;
  logic         pass_add;
  logic         clear_results;
  logic         pass_start;
  logic         step_stop;
  logic         move;
  logic         go;

  logic [9:0]   group_count;
  logic [9:0]   group0;
  logic [8:0]   group1;
  logic [8:0]   group2;
  logic [8:0]   group3;
  logic [3:0]   chain_valid;
  logic         chain_load;
  logic [9:0]   group_next;

  logic [7:0]   winner_key;
  logic [8:0]   winner_group;
  logic [3:0]   winner_stream;
  logic [15:0]  winner_select;
  logic         winner_load;
  logic [7:0]   next_key;
  logic [8:0]   next_group;
  logic [3:0]   next_stream;

  logic [7:0]   limit;
  logic         limit_load;
  logic [5:0]   segment;
  logic         notched;
  logic [9:0]   level_bias;

  logic [9:0]   threshold [1:15];
  logic         load_active;
  logic         load_half;
  logic [63:0]  load_snr;
  logic         init_valid;
  logic [31:0]  init_load;
  logic [63:0]  init_snr;
  logic [31:0]  init_load_next;

  logic         key_active;
  logic         key_half;
  logic [63:0]  unit_key;
  logic [87:0]  unit_level;
  logic [63:0]  key_low;
  logic [63:0]  key_high;

  logic         level_valid;
  logic [63:0]  level_offset;
  logic [7:0]   level_zero;
  logic [63:0]  level_offset_next;
  logic [7:0]   level_zero_next;
  logic         sum_valid;
  logic [10:0]  sum_low;
  logic [10:0]  sum_high;
  logic [10:0]  sum_low_next;
  logic [10:0]  sum_high_next;

  logic [127:0] group_keys;
  logic [7:0]   round1_key [8];
  logic [3:0]   round1_stream [8];
  logic [7:0]   round2_key [4];
  logic [3:0]   round2_stream [4];
  logic [7:0]   round3_key [2];
  logic [3:0]   round3_stream [2];
  logic [7:0]   round4_key;
  logic [3:0]   round4_stream;
  logic         candidate_load;
  logic [7:0]   candidate_key;
  logic [3:0]   candidate_stream;

  logic [31:0]  word_a;
  logic [3:0]   field_index;
  logic [15:0]  field [4];
  logic [3:0]   field_skip;
  logic [7:0]   field_key [4];
  logic [7:0]   pair_key [2];
  logic [1:0]   pair_group [2];
  logic [3:0]   pair_stream [2];
  logic         other_load;
  logic [7:0]   other_key;
  logic [1:0]   other_group;
  logic [3:0]   other_stream;
  logic [7:0]   other_key_next;
  logic [1:0]   other_group_next;
  logic [3:0]   other_stream_next;

  logic [1:0]   block_group;
  logic [7:0]   prior_key;
  logic [1:0]   prior_group;
  logic [3:0]   prior_stream;
  logic         candidate_first;
  logic [13:0]  block_best;
  logic         block_write;
  logic [6:0]   block_index;
  logic         tree_search;
  logic [7:0]   best_key;
  logic [6:0]   best_block;
  logic [5:0]   best_value;
  logic         active_first;

  logic [7:0]   chosen_word;
  logic         word_load;
  logic [7:0]   step_word;
  logic [3:0]   old_load;
  logic [3:0]   new_load;
  logic [3:0]   old_index;
  logic [7:0]   chosen_snr;
  logic [10:0]  difference;
  logic [15:0]  term;
  logic [15:0]  term_next;
  logic         over_budget;
  logic [31:0]  power_next;
  logic [7:0]   step_length;
  logic [15:0]  add_steps;

  logic         snr_read;
  logic [8:0]   snr_row;
  logic [3:0]   bits_bank;
  logic         bits_write;
  logic [9:0]   bits_word;
  logic [31:0]  bits_data;
  logic         prec_access;
  logic         prec_write;
  logic [7:0]   prec_word;
  logic [15:0]  prec_field;

  logic chain_gclk;
  logic winner_gclk;
  logic limit_gclk;
  logic init_gclk;
  logic key_low_gclk;
  logic key_high_gclk;
  logic level_gclk;
  logic sum_gclk;
  logic candidate_gclk;
  logic other_gclk;
  logic word_a_gclk;
  logic word_gclk;
  logic difference_gclk;
  logic term_gclk;
  logic power_gclk;
  logic count_gclk;

  function automatic logic [8:0] exp_base(input logic [3:0] fraction);
    case (fraction)
      4'd0:    exp_base = 9'd256;
      4'd1:    exp_base = 9'd267;
      4'd2:    exp_base = 9'd279;
      4'd3:    exp_base = 9'd292;
      4'd4:    exp_base = 9'd304;
      4'd5:    exp_base = 9'd318;
      4'd6:    exp_base = 9'd332;
      4'd7:    exp_base = 9'd347;
      4'd8:    exp_base = 9'd362;
      4'd9:    exp_base = 9'd378;
      4'd10:   exp_base = 9'd395;
      4'd11:   exp_base = 9'd412;
      4'd12:   exp_base = 9'd431;
      4'd13:   exp_base = 9'd450;
      4'd14:   exp_base = 9'd470;
      default: exp_base = 9'd490;
    endcase
  endfunction

  // E(x) of a step, at most 490 << 7
  function automatic logic [15:0] step_power(input logic [10:0] level);
    logic [9:0] clamped;
    logic [5:0] whole;
    logic [15:0] base;
    if ($signed(level) > 11'sd127) begin
      clamped = 10'd127;
    end else if ($signed(level) < -11'sd512) begin
      clamped = 10'h200;
    end else begin
      clamped = level[9:0];
    end
    whole = clamped[9:4];
    base = {7'd0, exp_base(clamped[3:0])};
    if (!whole[5]) begin
      step_power = base << whole[2:0];
    end else if ($signed(whole) < -6'sd8) begin
      step_power = 16'd0;
    end else begin
      step_power = base >> (6'd0 - whole);
    end
  endfunction

  // E(x) for x = offset - 128 in the initial pass, where x is never above 0
  function automatic logic [8:0] init_power(input logic [7:0] offset);
    init_power = exp_base(offset[3:0]) >> (4'd8 - offset[7:4]);
  endfunction

  assign in_pass = state == PASS;
  assign in_search = state == SEARCH;
  assign in_step = state == STEP;
  assign pass_init = in_pass && !adding;
  assign pass_add = in_pass && adding;
  assign clear_results = state == IDLE && start;
  assign pass_start = clear_results || (in_step && cycle == 3'd0 && step_stop && !adding);
  assign group_count = cfg_carriers[12:3];
  assign busy = state != IDLE;

  // step loop exits, tested in the first cycle of a step
  assign step_stop = adding ? (add_steps >= cfg_step_limit || winner_key == 8'hff) : (power <= cfg_budget || winner_key == 8'hff);
  assign move = in_step && cycle == 3'd5 && (!adding || go);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      adding <= 1'b0;
      cycle <= 3'd0;
      odd <= 1'b0;
      done <= 1'b0;
      limit_hit <= 1'b0;
      removed <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          odd <= 1'b0;
          if (start) begin
            state <= PASS;
            adding <= 1'b0;
            limit_hit <= 1'b0;
            removed <= 1'b0;
          end
        end
        PASS: begin
          odd <= !odd;
          cycle <= 3'd0;
          if (odd && chain_valid[2:0] == 3'd0) begin
            state <= SEARCH;
          end
        end
        SEARCH: begin
          cycle <= cycle + 3'd1;
          if (cycle == 3'd5) begin
            state <= STEP;
            cycle <= 3'd0;
          end
        end
        default: begin
          cycle <= cycle + 3'd1;
          odd <= 1'b0;
          if (cycle == 3'd0 && step_stop) begin
            if (adding) begin
              state <= IDLE;
              done <= 1'b1;
              limit_hit <= add_steps >= cfg_step_limit;
            end else begin
              state <= PASS;
              adding <= 1'b1;
            end
          end else if (cycle == 3'd5) begin
            cycle <= 3'd0;
            if (adding && !go) begin
              state <= IDLE;
              done <= 1'b1;
            end
            if (!adding) begin
              removed <= 1'b1;
            end
          end
        end
      endcase
    end
  end

  // pass groups: group0 reads, group1 to group3 follow two cycles apart
  assign chain_load = pass_start || (in_pass && odd);
  assign group_next = group0 + 10'd1;

  ble_clock_gate u_chain_gate (
    .clk         (clk),
    .enable      (chain_load),
    .test_enable (scan_en),
    .gclk        (chain_gclk)
  );

  always_ff @(posedge chain_gclk) begin
    if (pass_start) begin
      group0 <= 10'd0;
    end else begin
      group0 <= group_next;
      group1 <= group0[8:0];
      group2 <= group1;
      group3 <= group2;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_valid <= 4'd0;
    end else if (pass_start) begin
      chain_valid <= 4'd1;
    end else if (in_pass && odd) begin
      chain_valid <= {chain_valid[2:0], chain_valid[0] && group_next < group_count};
    end
  end

  // mask level of the segment
  assign limit_load = (in_step && cycle == 3'd0) || (pass_init && !odd) || (pass_add && odd);
  assign segment = in_step ? winner_group[8:3] : group1[8:3];

  ble_clock_gate u_limit_gate (
    .clk         (clk),
    .enable      (limit_load),
    .test_enable (scan_en),
    .gclk        (limit_gclk)
  );

  always_ff @(posedge limit_gclk) begin
    limit <= cfg_mask[8*segment +: 8];
  end

  assign notched = limit == 8'h80;
  assign level_bias = adding ? {2'd0, cfg_margin} - {{2{limit[7]}}, limit} : {2'd0, cfg_margin};

  // initial load: the largest b with REQ[b] + m - v <= min(0, lim), as v >= REQ[b] + m - min(0, lim)
  assign load_active = pass_init && (odd ? chain_valid[1] : chain_valid[2]);
  assign load_half = !odd;
  assign load_snr = snr_dout[64*load_half +: 64];

  // REQ need not rise with b, so every load is tested and the largest that reaches wins
  always_comb begin
    for (int load = 1; load < 16; load++) begin
      threshold[load] = {1'b0, cfg_req[9*load +: 9]} + {2'd0, cfg_margin} + {2'd0, limit[7] ? ~limit : 8'd0} + {9'd0, limit[7]};
    end
    for (int stream = 0; stream < 8; stream++) begin
      init_load_next[4*stream +: 4] = 4'd0;
      for (int load = 1; load < 16; load++) begin
        if (!notched && threshold[load][9:8] == 2'd0 && load_snr[8*stream +: 8] >= threshold[load][7:0]) begin
          init_load_next[4*stream +: 4] = 4'(load);
        end
      end
    end
  end

  ble_clock_gate u_init_gate (
    .clk         (clk),
    .enable      (load_active),
    .test_enable (scan_en),
    .gclk        (init_gclk)
  );

  always_ff @(posedge init_gclk) begin
    init_load <= init_load_next;
    init_snr <= load_snr;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_valid <= 1'b0;
      level_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      init_valid <= load_active;
      level_valid <= init_valid;
      sum_valid <= level_valid;
    end
  end

  // candidate keys, eight streams a cycle
  assign key_active = (in_step && (cycle == 3'd2 || cycle == 3'd3)) || (pass_add && chain_valid[2]) || init_valid;
  assign key_half = in_step ? cycle[0] : odd;

  for (genvar stream = 0; stream < 8; stream++) begin : g_key
    logic [3:0] load;
    logic [7:0] snr;
    logic       chosen;

    assign load = pass_init ? init_load[4*stream +: 4] : bits_dout[4*stream +: 4];
    assign snr = pass_init ? init_snr[8*stream +: 8] : snr_dout[64*key_half+8*stream +: 8];
    assign chosen = in_step && (key_half ? winner_select[8 + stream] : winner_select[stream]);

    ble_loader_key u_key (
      .adding      (adding),
      .chosen      (chosen),
      .load        (load),
      .snr         (snr),
      .margin      (cfg_margin),
      .level_bias  (level_bias),
      .notched     (notched),
      .cfg_inc     (cfg_inc),
      .cfg_req     (cfg_req),
      .key         (unit_key[8*stream +: 8]),
      .level       (unit_level[11*stream +: 11])
    );
  end

  ble_clock_gate u_key_low_gate (
    .clk         (clk),
    .enable      (key_active && !key_half),
    .test_enable (scan_en),
    .gclk        (key_low_gclk)
  );

  ble_clock_gate u_key_high_gate (
    .clk         (clk),
    .enable      (key_active && key_half),
    .test_enable (scan_en),
    .gclk        (key_high_gclk)
  );

  always_ff @(posedge key_low_gclk) begin
    key_low <= unit_key;
  end

  always_ff @(posedge key_high_gclk) begin
    key_high <= unit_key;
  end

  // initial power sum
  always_comb begin
    for (int stream = 0; stream < 8; stream++) begin
      level_zero_next[stream] = init_load[4*stream +: 4] == 4'd0 || $signed(unit_level[11*stream +: 11]) < -11'sd128;
      level_offset_next[8*stream +: 8] = unit_level[11*stream +: 8] ^ 8'h80;
    end
  end

  ble_clock_gate u_level_gate (
    .clk         (clk),
    .enable      (init_valid),
    .test_enable (scan_en),
    .gclk        (level_gclk)
  );

  always_ff @(posedge level_gclk) begin
    level_offset <= level_offset_next;
    level_zero <= level_zero_next;
  end

  always_comb begin
    sum_low_next = 11'd0;
    sum_high_next = 11'd0;
    for (int stream = 0; stream < 4; stream++) begin
      if (!level_zero[stream]) begin
        sum_low_next = sum_low_next + {2'd0, init_power(level_offset[8*stream +: 8])};
      end
      if (!level_zero[stream+4]) begin
        sum_high_next = sum_high_next + {2'd0, init_power(level_offset[8*stream+32 +: 8])};
      end
    end
  end

  ble_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (level_valid),
    .test_enable (scan_en),
    .gclk        (sum_gclk)
  );

  always_ff @(posedge sum_gclk) begin
    sum_low <= sum_low_next;
    sum_high <= sum_high_next;
  end

  // group candidate: smallest key, lowest stream on a tie
  assign group_keys = {key_high, key_low};

  always_comb begin
    for (int node = 0; node < 8; node++) begin
      if (group_keys[16*node+8 +: 8] < group_keys[16*node +: 8]) begin
        round1_key[node] = group_keys[16*node+8 +: 8];
        round1_stream[node] = 4'(2*node+1);
      end else begin
        round1_key[node] = group_keys[16*node +: 8];
        round1_stream[node] = 4'(2*node);
      end
    end
    for (int node = 0; node < 4; node++) begin
      if (round1_key[2*node+1] < round1_key[2*node]) begin
        round2_key[node] = round1_key[2*node+1];
        round2_stream[node] = round1_stream[2*node+1];
      end else begin
        round2_key[node] = round1_key[2*node];
        round2_stream[node] = round1_stream[2*node];
      end
    end
    for (int node = 0; node < 2; node++) begin
      if (round2_key[2*node+1] < round2_key[2*node]) begin
        round3_key[node] = round2_key[2*node+1];
        round3_stream[node] = round2_stream[2*node+1];
      end else begin
        round3_key[node] = round2_key[2*node];
        round3_stream[node] = round2_stream[2*node];
      end
    end
    if (round3_key[1] < round3_key[0]) begin
      round4_key = round3_key[1];
      round4_stream = round3_stream[1];
    end else begin
      round4_key = round3_key[0];
      round4_stream = round3_stream[0];
    end
  end

  assign candidate_load = (in_step && cycle == 3'd4) || (in_pass && !odd && chain_valid[3]);

  ble_clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (candidate_load),
    .test_enable (scan_en),
    .gclk        (candidate_gclk)
  );

  always_ff @(posedge candidate_gclk) begin
    candidate_key <= round4_key;
    candidate_stream <= round4_stream;
  end

  // fields of the active block: A from the first read, B on the wrapper output
  ble_clock_gate u_word_a_gate (
    .clk         (clk),
    .enable      (in_step && cycle == 3'd2),
    .test_enable (scan_en),
    .gclk        (word_a_gclk)
  );

  always_ff @(posedge word_a_gclk) begin
    word_a <= prec_dout;
  end

  assign field[0] = word_a[15:0];
  assign field[1] = word_a[31:16];
  assign field[2] = prec_dout[15:0];
  assign field[3] = prec_dout[31:16];

  // groups at or above N/8 hold stale fields and never take part
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      field_skip[slot] = winner_group[1:0] == 2'(slot) || {1'b0, winner_group[8:2], 2'(slot)} >= group_count;
      field_key[slot] = field_skip[slot] ? 8'hff : field[slot][15:8];
    end
    for (int pair = 0; pair < 2; pair++) begin
      if (field_key[2*pair+1] < field_key[2*pair]) begin
        pair_key[pair] = field_key[2*pair+1];
        pair_group[pair] = 2'(2*pair+1);
        pair_stream[pair] = field[2*pair+1][7:4];
      end else begin
        pair_key[pair] = field_key[2*pair];
        pair_group[pair] = 2'(2*pair);
        pair_stream[pair] = field[2*pair][7:4];
      end
    end
    if (in_pass) begin
      other_key_next = block_best[13:6];
      other_group_next = block_best[5:4];
      other_stream_next = block_best[3:0];
    end else if (pair_key[1] < pair_key[0]) begin
      other_key_next = pair_key[1];
      other_group_next = pair_group[1];
      other_stream_next = pair_stream[1];
    end else begin
      other_key_next = pair_key[0];
      other_group_next = pair_group[0];
      other_stream_next = pair_stream[0];
    end
  end

  assign other_load = (in_step && cycle == 3'd3) || (in_pass && odd && chain_valid[3]);

  ble_clock_gate u_other_gate (
    .clk         (clk),
    .enable      (other_load),
    .test_enable (scan_en),
    .gclk        (other_gclk)
  );

  always_ff @(posedge other_gclk) begin
    other_key <= other_key_next;
    other_group <= other_group_next;
    other_stream <= other_stream_next;
  end

  // precoder index of the group, kept when its field is rewritten
  always_ff @(posedge clk) begin
    if (in_step && cycle == 3'd3) begin
      field_index <= field[winner_group[1:0]][3:0];
    end else if (in_pass && !odd && chain_valid[3]) begin
      field_index <= group3[0] ? prec_dout[19:16] : prec_dout[3:0];
    end
  end

  // new block minimum; a pass starts each block afresh
  always_comb begin
    block_group = in_step ? winner_group[1:0] : group3[1:0];
    if (in_pass && group3[1:0] == 2'd0) begin
      prior_key = 8'hff;
      prior_group = 2'd3;
      prior_stream = 4'd0;
    end else begin
      prior_key = other_key;
      prior_group = other_group;
      prior_stream = other_stream;
    end
    candidate_first = candidate_key < prior_key || (candidate_key == prior_key && block_group < prior_group);
    block_best = candidate_first ? {candidate_key, block_group, candidate_stream} : {prior_key, prior_group, prior_stream};
  end

  assign block_write = move || (in_pass && odd && chain_valid[3] && (group3[1:0] == 2'd3 || {1'b0, group3} == group_count - 10'd1));
  assign block_index = in_step ? winner_group[8:2] : group3[8:2];
  assign tree_search = (in_step || in_search) && !cycle[2];

  ble_loader_tree u_tree (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .clear       (pass_start),
    .write       (block_write),
    .write_block (block_index),
    .write_value (block_best),
    .search      (tree_search),
    .quarter     (cycle[1:0]),
    .mask        (in_step),
    .mask_block  (winner_group[8:2]),
    .read_block  (best_block),
    .read_value  (best_value),
    .best_key    (best_key),
    .best_block  (best_block)
  );

  // next winner: the active block against the other 127
  assign active_first = in_step && (block_best[13:6] < best_key || (block_best[13:6] == best_key && winner_group[8:2] < best_block));

  always_comb begin
    if (active_first) begin
      next_key = block_best[13:6];
      next_group = {winner_group[8:2], block_best[5:4]};
      next_stream = block_best[3:0];
    end else begin
      next_key = best_key;
      next_group = {best_block, best_value[5:4]};
      next_stream = best_value[3:0];
    end
  end

  assign winner_load = move || (in_search && cycle == 3'd5);

  ble_clock_gate u_winner_gate (
    .clk         (clk),
    .enable      (winner_load),
    .test_enable (scan_en),
    .gclk        (winner_gclk)
  );

  // winner_select is a decoded copy of winner_stream, kept to shorten the key path
  always_ff @(posedge winner_gclk) begin
    winner_key <= next_key;
    winner_group <= next_group;
    winner_stream <= next_stream;
    winner_select <= 16'd1 << next_stream;
  end

  // chosen stream: its bit-table word, its power term and the budget test
  assign step_word = winner_stream[3] ? bits_dout[8*winner_stream[2:1] +: 8] : chosen_word;
  assign old_load = winner_stream[0] ? step_word[7:4] : step_word[3:0];
  assign chosen_snr = snr_dout[8*winner_stream +: 8];
  assign new_load = adding ? chosen_word[4*winner_stream[0] +: 4] + 4'd1 : chosen_word[4*winner_stream[0] +: 4] - 4'd1;
  assign word_load = in_step && ((cycle == 3'd2 && !winner_stream[3]) || cycle == 3'd3 || cycle == 3'd4);

  ble_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (scan_en),
    .gclk        (word_gclk)
  );

  always_ff @(posedge word_gclk) begin
    if (cycle == 3'd2) begin
      chosen_word <= bits_dout[8*winner_stream[2:1] +: 8];
    end else if (cycle == 3'd3) begin
      chosen_word <= step_word;
    end else if (winner_stream[0]) begin
      chosen_word <= {new_load, chosen_word[3:0]};
    end else begin
      chosen_word <= {chosen_word[7:4], new_load};
    end
  end

  ble_clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (in_step && cycle == 3'd3),
    .test_enable (scan_en),
    .gclk        (difference_gclk)
  );

  assign old_index = adding ? old_load : old_load - 4'd1;

  always_ff @(posedge difference_gclk) begin
    difference <= {2'd0, cfg_inc[9*old_index +: 9]} + {3'd0, cfg_margin} - {3'd0, chosen_snr};
  end

  // an adding step moves only while P + E(c) stays within the budget
  assign term_next = step_power(difference);
  assign over_budget = {1'b0, power} + {17'd0, term_next} > {1'b0, cfg_budget};

  ble_clock_gate u_term_gate (
    .clk         (clk),
    .enable      (in_step && cycle == 3'd4),
    .test_enable (scan_en),
    .gclk        (term_gclk)
  );

  always_ff @(posedge term_gclk) begin
    term <= term_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      go <= 1'b0;
    end else if (in_step && cycle == 3'd4) begin
      go <= !over_budget;
    end
  end

  // power sum P and the step counts
  always_comb begin
    if (clear_results) begin
      power_next = 32'd0;
    end else if (sum_valid) begin
      power_next = power + {21'd0, sum_low} + {21'd0, sum_high};
    end else if (adding) begin
      power_next = power + {16'd0, term};
    end else if (power > {16'd0, term}) begin
      power_next = power - {16'd0, term};
    end else begin
      power_next = 32'd0;
    end
  end

  ble_clock_gate u_power_gate (
    .clk         (clk),
    .enable      (clear_results || sum_valid || move),
    .test_enable (scan_en),
    .gclk        (power_gclk)
  );

  always_ff @(posedge power_gclk or negedge rst_n) begin
    if (!rst_n) begin
      power <= 32'd0;
    end else begin
      power <= power_next;
    end
  end

  assign step_length = {5'd0, cycle} + 8'd1;

  ble_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (clear_results || move),
    .test_enable (scan_en),
    .gclk        (count_gclk)
  );

  always_ff @(posedge count_gclk or negedge rst_n) begin
    if (!rst_n) begin
      steps <= 32'd0;
      loop_cycles <= 32'd0;
      longest <= 8'd0;
      add_steps <= 16'd0;
    end else if (clear_results) begin
      steps <= 32'd0;
      loop_cycles <= 32'd0;
      longest <= 8'd0;
      add_steps <= 16'd0;
    end else begin
      steps <= steps + 32'd1;
      loop_cycles <= loop_cycles + {24'd0, step_length};
      longest <= step_length > longest ? step_length : longest;
      add_steps <= add_steps + {15'd0, adding};
    end
  end

  // smoothed SNR: read only
  assign snr_read = (in_step && cycle == 3'd0) || (pass_init && odd && chain_valid[0]) || (pass_add && !odd && chain_valid[1]);
  assign snr_row = in_step ? winner_group : (adding ? group1 : group0[8:0]);
  assign snr_csb = {4{!snr_read}};
  assign snr_web = 4'hf;
  assign snr_wmask = 16'd0;
  assign snr_addr = {4{snr_read ? snr_row : 9'd0}};
  assign snr_din = 128'd0;

  // bit tables; a step writes its word in its last cycle, after the budget test, because the
  // loads of carriers 4 to 7 arrive only in its fourth cycle
  always_comb begin
    bits_bank = 4'd0;
    bits_write = 1'b0;
    bits_word = 10'd0;
    bits_data = 32'd0;
    if (in_step && cycle < 3'd2) begin
      bits_bank = 4'hf;
      bits_word = {winner_group, cycle[0]};
    end else if (move) begin
      bits_bank = 4'd1 << winner_stream[2:1];
      bits_write = 1'b1;
      bits_word = {winner_group, winner_stream[3]};
      bits_data = {4{chosen_word}};
    end else if (pass_init && init_valid) begin
      bits_bank = 4'hf;
      bits_write = 1'b1;
      bits_word = {group2, odd};
      bits_data = init_load;
    end else if (pass_add && chain_valid[1]) begin
      bits_bank = 4'hf;
      bits_word = {group1, odd};
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bits
    assign bits_csb[bank] = !bits_bank[bank];
    assign bits_web[bank] = !(bits_bank[bank] && bits_write);
    assign bits_addr[10*bank +: 10] = bits_bank[bank] ? bits_word : 10'd0;
    assign bits_din[8*bank +: 8] = bits_bank[bank] && bits_write ? bits_data[8*bank +: 8] : 8'd0;
  end

  // precoder words: reads of A and B, field writes with the index kept
  always_comb begin
    prec_access = 1'b0;
    prec_write = 1'b0;
    prec_word = 8'd0;
    if (in_step && cycle < 3'd2) begin
      prec_access = 1'b1;
      prec_word = {winner_group[8:2], cycle[0]};
    end else if (move) begin
      prec_access = 1'b1;
      prec_write = 1'b1;
      prec_word = winner_group[8:1];
    end else if (in_pass && !odd && chain_valid[2]) begin
      prec_access = 1'b1;
      prec_word = group2[8:1];
    end else if (in_pass && odd && chain_valid[3]) begin
      prec_access = 1'b1;
      prec_write = 1'b1;
      prec_word = group3[8:1];
    end
  end

  assign prec_field = {candidate_key, candidate_stream, field_index};
  assign prec_csb = !prec_access;
  assign prec_web = !prec_write;
  assign prec_addr = prec_word;
  assign prec_din = prec_write ? {prec_field, prec_field} : 32'd0;
  assign prec_wmask = !prec_write ? 4'd0 : (block_group[0] ? 4'b1100 : 4'b0011);

endmodule
