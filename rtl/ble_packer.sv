module ble_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        hist_used,
  input  logic        removed,
  input  logic        limit_hit,
  input  logic        frame_flag,
  input  logic [12:0] cfg_carriers,
  input  logic [4:0]  cfg_group_size,
  output logic        prec_csb,
  output logic        prec_web,
  output logic [3:0]  prec_wmask,
  output logic [7:0]  prec_addr,
  output logic [31:0] prec_din,
  // only the precoder indices of the two groups are read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] prec_dout,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  bits_csb,
  output logic [3:0]  bits_web,
  output logic [39:0] bits_addr,
  output logic [31:0] bits_din,
  input  logic [31:0] bits_dout,
  output logic        tm_valid,
  output logic        tm_first,
  output logic        tm_last,
  output logic [63:0] tm_data,
  input  logic        tm_ready,
  output logic        header_sent,
  output logic [15:0] seq,
  output logic        done,
  output logic [16:0] map_bits
);

  typedef enum logic [2:0] {
    IDLE,
    DIVIDE,
    HEADER,
    PRECODER,
    LOAD,
    DRAIN
  } state_t;

  // a word starts only while fewer than three are open, one for the output
  // register and two for the buffer, so it always has a place to land
  localparam logic [1:0] WORDS_MAX = 2'd3;

  state_t state;

  logic [9:0]  groups;
  // The carrier count and group size are copied when a map starts, so that the
  // header and the size compares begin at registers beside the packer rather
  // than at the register file.
  logic [12:0] map_carriers;
  logic [4:0]  map_size;
  logic [4:0]  size;
  logic [5:0]  size_x2;
  logic [6:0]  size_x3;
  logic [6:0]  size_x4;
  logic [7:0]  last_prec_address;
  logic [9:0]  last_row;
  logic [4:0]  last_word_row;

  logic        divide_gclk;
  logic [9:0]  quotient;
  logic [3:0]  remainder;
  logic [3:0]  divide_step;
  logic [4:0]  trial;
  logic        trial_fits;

  logic [15:0] word_count;
  logic [63:0] header;

  logic        accepted;
  logic        accepted_last;
  logic [1:0]  words_open;
  logic        accepted_word;
  logic        header_push;
  logic        word_begin;
  logic        issue_ok;
  logic        issue_prec;
  logic        issue_load;
  logic        issue_word_last;
  logic        issue_final;

  logic        counter_gclk;
  logic [9:0]  row;
  logic [4:0]  word_row;

  logic        bits_csb_reg;
  logic [9:0]  bits_addr_reg;

  // request pipeline, stage 2 meets the read data
  logic [2:0]  pipe_valid;
  logic [2:0]  pipe_load;
  logic [2:0]  pipe_first;
  logic [2:0]  pipe_word_last;
  logic [2:0]  pipe_final;
  logic [2:0]  pipe_odd_zero;
  logic [2:0]  pipe_slot [3];

  logic [2:0]  entry_base;
  logic [3:0]  entry_offset;
  logic [2:0]  base_now;
  logic [3:0]  offset_now;
  logic [4:0]  position [5];
  logic [2:0]  crossings [5];
  logic [3:0]  entry_of [4];
  logic [3:0]  offset_next;

  logic        assembly_gclk;
  logic [7:0][7:0] assembly;
  logic [7:0]  touched;
  logic [7:0]  touched_now;
  logic [7:0]  touched_next;
  logic [7:0][7:0] merged;
  logic [63:0] assembled;
  logic        word_complete;

  logic        word_valid;
  logic [63:0] word_data;
  logic        word_first;
  logic        word_last;

  logic [63:0] buffer_data [2];
  logic [1:0]  buffer_first;
  logic [1:0]  buffer_last;
  logic        buffer_head;
  logic        buffer_tail;
  logic [1:0]  buffer_count;
  logic        out_free;
  logic        load_buffer;
  logic        out_pending;
  logic        push_free;
  logic [63:0] out_data;
  logic        out_first;
  logic        out_last;
  logic [1:0]  buffer_count_free;
  logic [1:0]  buffer_count_busy;
  logic        out_gclk;
  logic        seq_gclk;

  logic        word_done;
  logic        word_final;
  logic [4:0]  entry_bits [8];
  logic [3:0]  excess;
  logic [5:0]  pair_bits [4];
  logic [4:0]  last_bits;
  logic [3:0]  last_excess;
  logic [4:0]  word_size;
  logic        pairs_valid;
  logic [7:0]  word_bits;
  logic [8:0]  excess_bits;
  logic        sum_valid;
  logic [11:0] word_product;
  logic        product_valid;
  logic [16:0] map_sum;
  logic [16:0] map_sum_next;
  logic [1:0]  done_delayed;
  logic        map_clear;
  logic        pair_gclk;
  logic        word_bits_gclk;
  logic        product_gclk;
  logic        map_sum_gclk;
  logic        map_bits_gclk;

  function automatic logic [3:0] nibble_min(input logic [3:0] a, input logic [3:0] b);
    return (a < b) ? a : b;
  endfunction

  // map geometry
  assign groups            = map_carriers[12:3];
  assign size              = map_size;
  assign size_x2           = {size, 1'b0};
  assign size_x3           = 7'(size) + 7'(size_x2);
  assign size_x4           = {size, 2'b00};
  assign last_prec_address = 8'((groups - 10'd1) >> 1);
  assign last_row          = {groups[8:0], 1'b0} - 10'd1;
  assign last_word_row     = size_x2[4:0] - 5'd1;

  // load word count ceil(groups / size) by restoring division
  assign trial      = {remainder, quotient[9]};
  assign trial_fits = trial >= size;

  ble_clock_gate u_divide_gate (
    .clk         (clk),
    .enable      ((state == IDLE && start) || state == DIVIDE),
    .test_enable (scan_en),
    .gclk        (divide_gclk)
  );

  always_ff @(posedge divide_gclk) begin
    if (state == IDLE) begin
      map_carriers <= cfg_carriers;
      map_size     <= cfg_group_size;
      quotient     <= cfg_carriers[12:3];
      remainder    <= '0;
      divide_step  <= '0;
    end else begin
      quotient     <= {quotient[8:0], trial_fits};
      remainder    <= trial_fits ? 4'(trial - size) : trial[3:0];
      divide_step  <= divide_step + 4'd1;
    end
  end

  // header
  assign word_count = 16'd1 + 16'(groups[9:4]) + 16'(groups[3:0] != '0) + 16'(quotient) + 16'(remainder != '0);

  assign header = {3'b000, map_carriers,
                   4'b0000, frame_flag, limit_hit, removed, hist_used,
                   3'b000, size,
                   word_count,
                   seq};

  // sequencing
  assign accepted      = tm_valid && tm_ready;
  assign accepted_last = accepted && tm_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= DIVIDE;
          end
        end
        DIVIDE: begin
          if (divide_step == 4'd9) begin
            state <= HEADER;
          end
        end
        HEADER: begin
          if (header_push) begin
            state <= PRECODER;
          end
        end
        PRECODER: begin
          if (issue_prec && issue_final) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          if (issue_load && issue_final) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // read issue
  assign issue_ok    = word_row != '0 || words_open != WORDS_MAX;
  assign header_push = state == HEADER && words_open != WORDS_MAX;
  assign issue_prec  = state == PRECODER && issue_ok;
  assign issue_load  = state == LOAD && issue_ok;
  assign word_begin  = header_push || ((issue_prec || issue_load) && word_row == '0);

  always_comb begin
    if (state == PRECODER) begin
      issue_final     = row[7:0] == last_prec_address;
      issue_word_last = issue_final || word_row == 5'd7;
    end else begin
      issue_final     = row == last_row;
      issue_word_last = issue_final || word_row == last_word_row;
    end
  end

  // Open words count an accepted word one cycle late, so that tm_ready stays
  // in the output stage. The count is then high for a cycle, which only holds
  // back the next issue.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_open <= '0;
    end else begin
      words_open <= words_open + 2'(word_begin) - 2'(accepted_word);
    end
  end

  ble_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (issue_prec || issue_load),
    .test_enable (scan_en),
    .gclk        (counter_gclk)
  );

  always_ff @(posedge counter_gclk or negedge rst_n) begin
    if (!rst_n) begin
      row      <= '0;
      word_row <= '0;
    end else begin
      row      <= issue_final ? '0 : row + 10'd1;
      word_row <= issue_word_last ? '0 : word_row + 5'd1;
    end
  end

  // memory requests, read only
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prec_csb      <= 1'b1;
      prec_addr     <= '0;
      bits_csb_reg  <= 1'b1;
      bits_addr_reg <= '0;
    end else begin
      prec_csb      <= !issue_prec;
      prec_addr     <= issue_prec ? row[7:0] : '0;
      bits_csb_reg  <= !issue_load;
      bits_addr_reg <= issue_load ? row : '0;
    end
  end

  assign prec_web   = 1'b1;
  assign prec_wmask = '0;
  assign prec_din   = '0;
  assign bits_csb   = {4{bits_csb_reg}};
  assign bits_web   = 4'hF;
  assign bits_addr  = {4{bits_addr_reg}};
  assign bits_din   = '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[1:0], issue_prec || issue_load};
    end
  end

  always_ff @(posedge clk) begin
    pipe_load      <= {pipe_load[1:0], issue_load};
    pipe_first     <= {pipe_first[1:0], word_row == '0};
    pipe_word_last <= {pipe_word_last[1:0], issue_word_last};
    pipe_final     <= {pipe_final[1:0], issue_final && state == LOAD};
    pipe_odd_zero  <= {pipe_odd_zero[1:0], state == PRECODER && issue_final && groups[0]};
    pipe_slot[0]   <= word_row[2:0];
    pipe_slot[1]   <= pipe_slot[0];
    pipe_slot[2]   <= pipe_slot[1];
  end

  // entry of each carrier in a bit-table row
  assign base_now    = pipe_first[2] ? '0 : entry_base;
  assign offset_now  = pipe_first[2] ? '0 : entry_offset;
  assign touched_now = pipe_first[2] ? '0 : touched;

  for (genvar k = 0; k < 5; k++) begin : g_position
    assign position[k]  = 5'(offset_now) + 5'(k);
    assign crossings[k] = 3'(position[k] >= size) + 3'(7'(position[k]) >= 7'(size_x2))
                        + 3'(7'(position[k]) >= size_x3) + 3'(7'(position[k]) >= size_x4);
  end

  for (genvar k = 0; k < 4; k++) begin : g_entry
    assign entry_of[k] = 4'(base_now) + 4'(crossings[k]);
  end

  // a row moves at most one entry for S >= 4, and four at S = 1
  always_comb begin
    case (crossings[4])
      3'd1: offset_next = 4'(position[4] - size);
      3'd2: offset_next = 4'(7'(position[4]) - 7'(size_x2));
      3'd3: offset_next = 4'(7'(position[4]) - size_x3);
      3'd4: offset_next = 4'(7'(position[4]) - size_x4);
      default: offset_next = position[4][3:0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (pipe_valid[2] && pipe_load[2]) begin
      entry_base   <= base_now + crossings[4];
      entry_offset <= offset_next;
    end
  end

  // word assembly
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      logic       hit;
      logic [3:0] low;
      logic [3:0] high;

      hit  = 1'b0;
      low  = touched_now[e] ? assembly[e][3:0] : 4'hF;
      high = touched_now[e] ? assembly[e][7:4] : 4'hF;
      if (pipe_load[2]) begin
        for (int k = 0; k < 4; k++) begin
          if (entry_of[k] == 4'(e)) begin
            hit  = 1'b1;
            low  = nibble_min(low, bits_dout[8*k+:4]);
            high = nibble_min(high, bits_dout[8*k+4+:4]);
          end
        end
      end else if (pipe_slot[2] == 3'(e)) begin
        hit  = 1'b1;
        low  = prec_dout[3:0];
        high = pipe_odd_zero[2] ? 4'h0 : prec_dout[19:16];
      end
      merged[e]       = hit ? {high, low} : assembly[e];
      touched_next[e] = touched_now[e] || hit;
    end
  end

  ble_clock_gate u_assembly_gate (
    .clk         (clk),
    .enable      (pipe_valid[2]),
    .test_enable (scan_en),
    .gclk        (assembly_gclk)
  );

  always_ff @(posedge assembly_gclk) begin
    assembly <= merged;
    touched  <= touched_next;
  end

  // A completed word is sent from the assembly registers one cycle later,
  // which keeps the read data and the entry compares off the output path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_complete <= 1'b0;
    end else begin
      word_complete <= pipe_valid[2] && pipe_word_last[2];
    end
  end

  always_ff @(posedge clk) begin
    word_final <= pipe_final[2];
  end

  for (genvar e = 0; e < 8; e++) begin : g_assembled
    assign assembled[8*e+:8] = touched[e] ? assembly[e] : 8'h00;
  end

  // header first, then the assembled words
  assign word_valid = header_push || word_complete;
  assign word_data  = header_push ? header : assembled;
  assign word_first = header_push;
  assign word_last  = !header_push && word_final;

  // output register with a two-word buffer behind it
  // tm_ready comes late in the cycle and reaches no clock gate, whose clock
  // arrives early. Every register here gets one next value for a free output
  // and one for a busy one, and out_free picks last.
  assign out_free    = !tm_valid || tm_ready;
  assign load_buffer = buffer_count != '0;
  assign out_pending = load_buffer || word_valid;
  assign push_free   = word_valid && load_buffer;

  assign buffer_count_free = buffer_count + 2'(push_free) - 2'(load_buffer);
  assign buffer_count_busy = buffer_count + 2'(word_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_head  <= 1'b0;
      buffer_tail  <= 1'b0;
      buffer_count <= '0;
    end else begin
      buffer_head  <= out_free ? buffer_head ^ load_buffer : buffer_head;
      buffer_tail  <= out_free ? buffer_tail ^ push_free : buffer_tail ^ word_valid;
      buffer_count <= out_free ? buffer_count_free : buffer_count_busy;
    end
  end

  // A new word is always written at the tail, which is free whenever a word
  // arrives, and the tail moves on only if the word stays in the buffer.
  for (genvar i = 0; i < 2; i++) begin : g_buffer
    logic        gclk;
    logic [63:0] data;
    logic        first;
    logic        last;

    ble_clock_gate u_gate (
      .clk         (clk),
      .enable      (word_valid && buffer_tail == 1'(i)),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      data  <= word_data;
      first <= word_first;
      last  <= word_last;
    end

    assign buffer_data[i]  = data;
    assign buffer_first[i] = first;
    assign buffer_last[i]  = last;
  end

  assign out_data  = load_buffer ? buffer_data[buffer_head] : word_data;
  assign out_first = load_buffer ? buffer_first[buffer_head] : word_first;
  assign out_last  = load_buffer ? buffer_last[buffer_head] : word_last;

  ble_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_pending),
    .test_enable (scan_en),
    .gclk        (out_gclk)
  );

  always_ff @(posedge out_gclk or negedge rst_n) begin
    if (!rst_n) begin
      tm_first <= 1'b0;
      tm_last  <= 1'b0;
    end else if (out_free) begin
      tm_first <= out_first;
      tm_last  <= out_last;
    end
  end

  always_ff @(posedge out_gclk) begin
    if (out_free) begin
      tm_data <= out_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tm_valid      <= 1'b0;
      header_sent   <= 1'b0;
      done          <= 1'b0;
      accepted_word <= 1'b0;
    end else begin
      tm_valid      <= !out_free || out_pending;
      header_sent   <= accepted && tm_first;
      done          <= accepted_last;
      accepted_word <= accepted;
    end
  end

  // bits per symbol
  // A completed load word is added up in two steps, weighted by the group
  // size in a third and added to the map's sum in a fourth, so MAP_BITS
  // follows the map-done pulse by two cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_done     <= 1'b0;
      pairs_valid   <= 1'b0;
      sum_valid     <= 1'b0;
      product_valid <= 1'b0;
      done_delayed  <= '0;
    end else begin
      word_done     <= pipe_valid[2] && pipe_load[2] && pipe_word_last[2];
      pairs_valid   <= word_done;
      sum_valid     <= pairs_valid;
      product_valid <= sum_valid;
      done_delayed  <= {done_delayed[0], done};
    end
  end

  for (genvar e = 0; e < 8; e++) begin : g_entry_bits
    assign entry_bits[e] = touched[e] ? 5'(assembly[e][3:0]) + 5'(assembly[e][7:4]) : 5'd0;
  end

  // the last group of a map holds N mod S carriers when that is not zero, and
  // entry_base then points at it
  assign excess = (word_final && entry_offset != '0) ? 4'(size - 5'(entry_offset)) : 4'd0;

  ble_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (word_done),
    .test_enable (scan_en),
    .gclk        (pair_gclk)
  );

  always_ff @(posedge pair_gclk) begin
    for (int k = 0; k < 4; k++) begin
      pair_bits[k] <= 6'(entry_bits[2 * k]) + 6'(entry_bits[2 * k + 1]);
    end
    last_bits   <= entry_bits[entry_base];
    last_excess <= excess;
    word_size   <= size;
  end

  ble_clock_gate u_word_bits_gate (
    .clk         (clk),
    .enable      (pairs_valid),
    .test_enable (scan_en),
    .gclk        (word_bits_gclk)
  );

  always_ff @(posedge word_bits_gclk) begin
    word_bits   <= 8'(pair_bits[0]) + 8'(pair_bits[1]) + 8'(pair_bits[2]) + 8'(pair_bits[3]);
    excess_bits <= 9'(last_excess) * 9'(last_bits);
  end

  // at most 16 x 240, and never below zero, since the last group's bits are
  // part of the word's sum; the group size is the one taken with the word,
  // since the next estimate can load a new one before this stage runs
  ble_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gclk        (product_gclk)
  );

  always_ff @(posedge product_gclk) begin
    word_product <= 12'(word_size) * 12'(word_bits) - 12'(excess_bits);
  end

  assign map_sum_next = product_valid ? map_sum + 17'(word_product) : map_sum;
  assign map_clear    = state == IDLE && start;

  ble_clock_gate u_map_sum_gate (
    .clk         (clk),
    .enable      (map_clear || product_valid),
    .test_enable (scan_en),
    .gclk        (map_sum_gclk)
  );

  always_ff @(posedge map_sum_gclk) begin
    if (map_clear) begin
      map_sum <= '0;
    end else begin
      map_sum <= map_sum_next;
    end
  end

  ble_clock_gate u_map_bits_gate (
    .clk         (clk),
    .enable      (done_delayed[1]),
    .test_enable (scan_en),
    .gclk        (map_bits_gclk)
  );

  always_ff @(posedge map_bits_gclk or negedge rst_n) begin
    if (!rst_n) begin
      map_bits <= '0;
    end else begin
      map_bits <= map_sum_next;
    end
  end

  // sequence number of the map being sent
  // It counts on the registered done, a cycle after the last word is taken,
  // so that tm_ready stays off its gate. The next header and the SEQ register
  // read it many cycles later.
  ble_clock_gate u_seq_gate (
    .clk         (clk),
    .enable      (done),
    .test_enable (scan_en),
    .gclk        (seq_gclk)
  );

  always_ff @(posedge seq_gclk or negedge rst_n) begin
    if (!rst_n) begin
      seq <= '0;
    end else begin
      seq <= seq + 16'd1;
    end
  end

endmodule
