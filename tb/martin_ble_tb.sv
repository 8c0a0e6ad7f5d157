`timescale 1ns/1ps

module martin_ble_tb;

  localparam int SCRIPT_SIZE = 65536;
  localparam real RESET_NS = 160.0;
  localparam int ACK_LIMIT = 40;
  localparam int STALL_LIMIT = 400000;
  localparam int ERROR_LIMIT = 20;

  localparam logic [3:0] OP_END = 4'h0;
  localparam logic [3:0] OP_WRITE = 4'h1;
  localparam logic [3:0] OP_READ = 4'h2;
  localparam logic [3:0] OP_BEAT = 4'h3;
  localparam logic [3:0] OP_WORD = 4'h4;
  localparam logic [3:0] OP_WAIT_MAP = 4'h5;
  localparam logic [3:0] OP_WAIT = 4'h6;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h001;
  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [11:0] ADDR_CARRIERS = 12'h010;
  localparam logic [11:0] ADDR_GROUP_SIZE = 12'h011;
  localparam logic [11:0] ADDR_MARGIN = 12'h012;
  localparam logic [11:0] ADDR_BUDGET = 12'h013;
  localparam logic [11:0] ADDR_STEP_LIMIT = 12'h014;
  localparam logic [11:0] ADDR_SMOOTH = 12'h015;
  localparam logic [11:0] ADDR_SEQ = 12'h080;
  localparam logic [11:0] ADDR_STEPS = 12'h081;
  localparam logic [11:0] ADDR_LOOP_CYCLES = 12'h082;
  localparam logic [11:0] ADDR_LONGEST = 12'h083;
  localparam logic [11:0] ADDR_SEARCH_CYCLES = 12'h084;
  localparam logic [11:0] ADDR_POWER = 12'h085;
  localparam logic [11:0] ADDR_MAP_BITS = 12'h086;

  localparam string CASE_FOLDER = "tests/cases/";
  localparam logic [3:0] REVISION = 4'd2;
  // edges from the tm_last transfer E to the one at which MAP_BITS takes its new value
  localparam int MAP_BITS_DELAY = 3;

  localparam int SWEEP_PLAIN = 0;
  localparam int SWEEP_COMMIT_READ = 1;
  localparam int SWEEP_LOAD_WRITE = 2;
  localparam int SWEEP_UNLIMITED = 3;
  localparam int SWEEP_LIMITED = 4;
  localparam int SWEEP_FLAG_READ = 5;
  localparam int SWEEP_FLAG_WRITE = 6;

  localparam int OWNER_SCRIPT = 1;
  localparam int OWNER_BACKGROUND = 2;
  localparam int OWNER_TEST = 3;

  // design ports
  logic        clk_core;
  logic        rst_core_n;
  logic        ch_valid;
  logic        ch_last;
  logic [95:0] ch_data;
  logic        ch_ready;
  logic        tm_valid;
  logic        tm_first;
  logic        tm_last;
  logic [63:0] tm_data;
  logic        tm_ready;
  logic        clk_reg;
  logic        rst_reg_n;
  logic        reg_req;
  logic        reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en;
  logic        test_mode;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;

  martin_ble dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .ch_valid   (ch_valid),
    .ch_last    (ch_last),
    .ch_data    (ch_data),
    .ch_ready   (ch_ready),
    .tm_valid   (tm_valid),
    .tm_first   (tm_first),
    .tm_last    (tm_last),
    .tm_data    (tm_data),
    .tm_ready   (tm_ready),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run settings
  string       test_name;
  int unsigned seed;
  bit          gaps;
  bit          backpressure;
  real         core_period;
  real         core_skew;
  real         reg_skew;
  int          errors;
  bit          checks_on;
  longint      core_cycles;
  longint      reg_cycles;
  longint      last_progress;

  // case script
  logic [127:0] script [0:SCRIPT_SIZE-1];
  string        case_name;
  int           case_words;
  int           case_beats;
  bit           case_abort;
  bit           case_running;
  bit           script_receiving;
  int           expect_line;
  int           words_matched;
  int           stop_after_words;

  // tone-map receiver
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  localparam int READY_HOLD_LAST = 3;
  int ready_mode;
  longint release_edge;
  longint last_word_edge;

  // register master
  bit          port_busy;
  bit          port_claimed;
  bit          access_open;
  int          access_owner;
  bit          read_open;
  bit          rdata_known;
  logic [31:0] rdata_last;
  longint      access_start_core;
  longint      access_start_reg;
  longint      access_end_core;
  longint      access_end_reg;
  int          longest_ack;
  bit          reg_ack_before;
  bit          reg_req_before;
  bit          rst_reg_before;
  bit          rst_core_before;
  logic [31:0] id_value;
  bit          id_known;
  realtime     core_rise_last;
  realtime     reg_rise_next;
  realtime     reg_period_after;
  realtime     reg_rise_last;
  int unsigned reg_rise_cycle;

  // expected register and stream state
  typedef struct packed {
    logic [12:0] carriers;
    logic [4:0]  group_size;
    logic        history;
    logic        framing;
  } estimate_t;

  logic [31:0] pending_model [0:127];
  bit          commit_pending;
  int          active_carriers;
  int          active_group_size;
  bit          history_valid;
  bit          framing_status;
  bit          framing_since_map;
  bit          estimate_history;
  int          beat_index;
  bit          discarding;
  bit          map_pending;
  estimate_t   estimates [$];
  bit          in_map;
  int          map_word;
  int          map_count;
  int          map_carriers;
  int          map_group_size;
  int          map_precoder_words;
  int          map_load_words;
  int          maps_done;
  logic [15:0] expected_seq;
  logic [15:0] last_seq;
  bit          last_removed;
  bit          last_limit;
  bit          limit_sticky;
  bit          counters_zero;
  realtime     first_beat_time;
  realtime     first_map_time;
  int          map_bits_derived;
  logic [31:0] map_bits_expected;
  longint      case_map_bits [$];

  // MAP_BITS sweep
  realtime     sweep_rise_time;
  longint      sweep_rise_cycles;
  int          sweep_seen [6];

  // STATUS sweeps
  logic [95:0] sweep_beats [8];
  longint      last_beat_edge;
  longint      header_edge;
  bit          header_size_free;
  int          header_size_seen;
  int          sweep_size_before;
  int          sweep_size_new;

  // workload figures
  int  figures_map;
  bit  search_figure_done;
  bit  step_figure_done;

  // test control
  bit  hold_read_done;
  bit  background_on;
  bit  random_on;

  initial begin
    setup();
    fork
      run_core_clock();
      run_reg_clock();
      run_receiver();
      run_watchdog();
    join_none
    case (test_name)
      "workload": test_workload();
      "groups": test_cases("groups", "sizes");
      "budget": test_budget();
      "commit": test_case_only("commit");
      "framing": test_case_only("framing");
      "random": test_case_only("random");
      "one_group": test_case_only("one_group");
      "reset_core": test_reset_core();
      "reset_reg": test_reset_reg();
      "reset_both": test_reset_both();
      "reset_transfer": test_reset_transfer();
      "registers": test_registers();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    $display("FIGURE cycles %0d", core_cycles);
    finish_run();
  end

  // reporting
  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= ERROR_LIMIT) begin
      $display("stopped after %0d errors", errors);
      finish_run();
    end
  endfunction

  function automatic void finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors in run %s", errors, test_name);
    end
    $finish;
  endfunction

  function automatic void progress();
    last_progress = core_cycles;
  endfunction

  task automatic setup();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 12.5;
    gaps = $test$plusargs("gaps");
    backpressure = $test$plusargs("backpressure");
    void'($urandom(seed));
    core_skew = core_period * 0.1;
    reg_skew = 2.0;
    clk_core = 1'b0;
    clk_reg = 1'b0;
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    ch_valid = 1'b0;
    ch_last = 1'b0;
    ch_data = '0;
    tm_ready = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    errors = 0;
    checks_on = 1'b0;
    core_cycles = 0;
    reg_cycles = 0;
    last_progress = 0;
    case_words = 0;
    case_beats = 0;
    case_abort = 1'b0;
    case_running = 1'b0;
    script_receiving = 1'b0;
    expect_line = 0;
    words_matched = 0;
    stop_after_words = -1;
    ready_mode = backpressure ? READY_RANDOM : READY_HIGH;
    port_busy = 1'b0;
    port_claimed = 1'b0;
    access_open = 1'b0;
    access_owner = 0;
    read_open = 1'b0;
    rdata_known = 1'b0;
    rdata_last = '0;
    longest_ack = 0;
    id_value = '0;
    id_known = 1'b0;
    release_edge = -1;
    last_word_edge = -1;
    core_rise_last = 0.0;
    reg_rise_next = 0.0;
    reg_period_after = 0.0;
    reg_rise_last = 0.0;
    reg_rise_cycle = 0;
    last_beat_edge = -1;
    header_edge = -1;
    header_size_free = 1'b0;
    header_size_seen = 0;
    maps_done = 0;
    first_beat_time = -1.0;
    first_map_time = -1.0;
    figures_map = 0;
    search_figure_done = 1'b0;
    step_figure_done = 1'b0;
    reg_ack_before = 1'b0;
    reg_req_before = 1'b0;
    rst_reg_before = 1'b0;
    rst_core_before = 1'b0;
    hold_read_done = 1'b0;
    background_on = 1'b0;
    random_on = 1'b0;
    reset_expectations();
    $display("run %s seed %0d clk_core %0.3f ns gaps %0d backpressure %0d",
             test_name, seed, core_period, gaps, backpressure);
  endtask

  // clocks
  task automatic run_core_clock();
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  endtask

  // clk_reg runs 0.25% to 0.57% slow with a sawtooth drift, so its phase
  // against clk_core sweeps a whole clk_core period every few microseconds
  task automatic run_reg_clock();
    int unsigned cycle;
    cycle = 0;
    #(3.371);
    forever begin
      clk_reg = 1'b1;
      reg_rise_last = $realtime;
      reg_rise_cycle = cycle;
      // next two rising edges, for the MAP_BITS sweep
      reg_rise_next = $realtime + 20.050 + 0.001 * real'(cycle % 64);
      reg_period_after = 20.050 + 0.001 * real'((cycle + 1) % 64);
      #(10.0);
      clk_reg = 1'b0;
      #(10.050 + 0.001 * real'(cycle % 64));
      cycle++;
    end
  endtask

  always @(posedge clk_core) begin
    core_cycles++;
    core_rise_last = $realtime;
  end
  always @(posedge clk_reg) reg_cycles++;

  // inputs change and outputs are read shortly after the rising edge
  task automatic core_tick();
    @(posedge clk_core);
    #(core_skew);
  endtask

  task automatic reg_tick();
    @(posedge clk_reg);
    #(reg_skew);
  endtask

  task automatic run_watchdog();
    forever begin
      repeat (1000) @(posedge clk_core);
      if (core_cycles - last_progress > STALL_LIMIT) begin
        fail($sformatf("watchdog: no transfer for %0d clk_core cycles", STALL_LIMIT));
        finish_run();
      end
    end
  endtask

  // resets
  task automatic core_reset_on();
    rst_core_n = 1'b0;
    if (checks_on && rst_reg_n) $display("rst_core_n asserted at %0.3f ns", $realtime);
    reset_expectations();
    checks_on = 1'b1;
    fork
      begin
        #(0.05);
        if (ch_ready) fail("ch_ready high just after rst_core_n fell");
        if (tm_valid) fail("tm_valid high just after rst_core_n fell");
      end
    join_none
  endtask

  task automatic reg_reset_on();
    rst_reg_n = 1'b0;
    if (checks_on && rst_core_n) $display("rst_reg_n asserted at %0.3f ns", $realtime);
    checks_on = 1'b1;
    if (read_open) rdata_known = 1'b0;
    fork
      begin
        #(0.05);
        if (reg_ack) fail("reg_ack high just after rst_reg_n fell");
      end
    join_none
  endtask

  // both reset synchronizers run out of reset before the first assertion, so
  // that it is a falling edge inside the design; a flop on a stopped gated
  // clock sees its reset only through that edge
  task automatic initial_reset();
    #(80.0);
    core_reset_point();
    core_reset_on();
    reg_reset_on();
    rdata_known = 1'b0;
    #(200.0);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (4) core_tick();
  endtask

  // a reset is asserted 35% into a cycle of its own clock, after the bench's
  // inputs have settled, so no transfer is ambiguous
  task automatic core_reset_point();
    @(posedge clk_core);
    #(0.35 * core_period);
  endtask

  task automatic reg_reset_point();
    @(posedge clk_reg);
    #(7.0);
  endtask

  // register model
  function automatic logic [31:0] reset_value(logic [11:0] address);
    int index;
    index = int'(address[3:0]);
    if (address == ADDR_CARRIERS) return 32'd4096;
    if (address == ADDR_GROUP_SIZE) return 32'd1;
    if (address == ADDR_BUDGET) return 32'd2097152;
    if (address == ADDR_STEP_LIMIT) return 32'h0000_FFFF;
    if (address == ADDR_SMOOTH) return 32'd3;
    if (address[11:4] == 8'h02) begin
      case (index)
        0: return 32'd0;
        1: return 32'd56;
        2: return 32'd81;
        3: return 32'd101;
        4: return 32'd119;
        5: return 32'd135;
        6: return 32'd152;
        7: return 32'd168;
        8: return 32'd184;
        9: return 32'd200;
        10: return 32'd216;
        11: return 32'd232;
        12: return 32'd248;
        13: return 32'd264;
        14: return 32'd280;
        default: return 32'd296;
      endcase
    end
    if (address[11:4] == 8'h03) return index == 15 ? 32'd0 : 32'(16 * index + 56);
    return 32'd0;
  endfunction

  function automatic logic [31:0] field_mask(logic [11:0] address);
    case (address)
      ADDR_ID: return 32'hFFFF_FFFF;
      ADDR_CTRL: return 32'h0000_0001;
      ADDR_STATUS: return 32'h0000_003F;
      ADDR_CARRIERS: return 32'h0000_1FFF;
      ADDR_GROUP_SIZE: return 32'h0000_001F;
      ADDR_MARGIN: return 32'h0000_00FF;
      ADDR_BUDGET: return 32'hFFFF_FFFF;
      ADDR_STEP_LIMIT: return 32'h0000_FFFF;
      ADDR_SMOOTH: return 32'h0000_0007;
      ADDR_SEQ: return 32'h0000_FFFF;
      ADDR_STEPS: return 32'hFFFF_FFFF;
      ADDR_LOOP_CYCLES: return 32'hFFFF_FFFF;
      ADDR_LONGEST: return 32'h0000_00FF;
      ADDR_SEARCH_CYCLES: return 32'hFFFF_FFFF;
      ADDR_POWER: return 32'hFFFF_FFFF;
      ADDR_MAP_BITS: return 32'h0001_FFFF;
      default: ;
    endcase
    if (address == 12'h020 || address == 12'h03F) return 32'd0;
    if (address[11:4] == 8'h02 || address[11:4] == 8'h03) return 32'h0000_01FF;
    if (address[11:4] == 8'h04) return 32'hFFFF_FFFF;
    return 32'd0;
  endfunction

  // REQ[0] and INC[15] are unused, so a write to them is not taken as a
  // configuration write
  function automatic bit is_config(logic [11:0] address);
    if (address == 12'h020 || address == 12'h03F) return 1'b0;
    if (address >= ADDR_CARRIERS && address <= ADDR_SMOOTH) return 1'b1;
    return address >= 12'h021 && address <= 12'h04F;
  endfunction

  function automatic bit is_listed(logic [11:0] address);
    if (address <= ADDR_STATUS) return 1'b1;
    if (address >= ADDR_CARRIERS && address <= ADDR_SMOOTH) return 1'b1;
    if (address >= 12'h020 && address <= 12'h04F) return 1'b1;
    return address >= ADDR_SEQ && address <= ADDR_MAP_BITS;
  endfunction

  function automatic int clamp_carriers(int value);
    int carriers;
    carriers = value - value % 8;
    if (carriers < 8) carriers = 8;
    if (carriers > 4096) carriers = 4096;
    return carriers;
  endfunction

  function automatic int clamp_group_size(int value);
    if (value < 1) return 1;
    if (value > 16) return 16;
    return value;
  endfunction

  function automatic void reset_expectations();
    for (int address = 0; address < 128; address++) pending_model[address] = reset_value(12'(address));
    commit_pending = 1'b0;
    active_carriers = 4096;
    active_group_size = 1;
    history_valid = 1'b0;
    framing_status = 1'b0;
    framing_since_map = 1'b0;
    estimate_history = 1'b0;
    beat_index = 0;
    discarding = 1'b0;
    map_pending = 1'b0;
    estimates.delete();
    in_map = 1'b0;
    map_word = 0;
    expected_seq = '0;
    last_seq = '0;
    last_removed = 1'b0;
    last_limit = 1'b0;
    limit_sticky = 1'b0;
    counters_zero = 1'b1;
    map_bits_expected = '0;
  endfunction

  function automatic void register_written(logic [11:0] address, logic [31:0] data);
    if (is_config(address)) begin
      pending_model[address[6:0]] = data & field_mask(address);
      commit_pending = 1'b0;
    end
    if (address == ADDR_CTRL && data[0]) commit_pending = 1'b1;
    if (address == ADDR_STATUS && data[0]) framing_status = 1'b0;
    if (address == ADDR_STATUS && data[5]) limit_sticky = 1'b0;
  endfunction

  // expected read value and the bits that are known
  function automatic void model_read(input logic [11:0] address, output logic [31:0] value,
                                     output logic [31:0] known);
    value = '0;
    known = 32'hFFFF_FFFF;
    if (address == ADDR_ID) begin
      value = id_value;
      if (!id_known) known = '0;
    end else if (address == ADDR_CTRL) begin
      value = 32'(commit_pending);
    end else if (address == ADDR_STATUS) begin
      value = {26'd0, limit_sticky, last_removed, last_limit, 1'b0, history_valid, framing_status};
    end else if (is_listed(address) && address < ADDR_SEQ) begin
      value = pending_model[address[6:0]];
    end else if (address == ADDR_SEQ) begin
      value = 32'(last_seq);
    end else if (address > ADDR_SEQ && address <= ADDR_POWER) begin
      if (!counters_zero) known = ~field_mask(address);
    end else if (address == ADDR_MAP_BITS) begin
      value = map_bits_expected;
    end
  endfunction

  // channel beats and framing
  function automatic void beat_accepted(logic last);
    int carriers;
    estimate_t entry;
    progress();
    case_beats++;
    if (first_beat_time < 0.0) first_beat_time = $realtime;
    if (discarding) begin
      if (last) begin
        discarding = 1'b0;
        beat_index = 0;
      end
      return;
    end
    if (beat_index == 0) begin
      bit changed;
      changed = 1'b0;
      if (commit_pending) begin
        carriers = clamp_carriers(int'(pending_model[ADDR_CARRIERS[6:0]][12:0]));
        changed = carriers != active_carriers;
        active_carriers = carriers;
        active_group_size = clamp_group_size(int'(pending_model[ADDR_GROUP_SIZE[6:0]][4:0]));
        commit_pending = 1'b0;
      end
      if (changed) history_valid = 1'b0;
      estimate_history = history_valid;
    end
    if (beat_index == active_carriers - 1) begin
      beat_index = 0;
      if (last) begin
        last_beat_edge = core_cycles;
        entry.carriers = 13'(active_carriers);
        entry.group_size = 5'(active_group_size);
        entry.history = estimate_history;
        entry.framing = framing_since_map;
        estimates.push_back(entry);
        framing_since_map = 1'b0;
        history_valid = 1'b1;
        map_pending = 1'b1;
      end else begin
        framing_error();
        discarding = 1'b1;
      end
    end else if (last) begin
      framing_error();
      beat_index = 0;
    end else begin
      beat_index++;
    end
  endfunction

  function automatic void framing_error();
    framing_status = 1'b1;
    history_valid = 1'b0;
    framing_since_map = 1'b1;
  endfunction

  function automatic logic [95:0] random_channel();
    return {$urandom, $urandom, $urandom};
  endfunction

  function automatic void channel_idle();
    ch_valid = 1'b0;
    ch_data = random_channel();
    ch_last = 1'($urandom);
  endfunction

  // offers one beat from the current tick and returns once it is taken;
  // ch_valid stays high on return, so the next beat follows with no gap
  task automatic send_beat(input logic [95:0] data, input logic last, output bit accepted);
    bit ready;
    int waited;
    accepted = 1'b0;
    if (gaps && $urandom_range(3) == 0) begin
      channel_idle();
      repeat ($urandom_range(4, 1)) core_tick();
    end
    ch_valid = 1'b1;
    ch_data = data;
    ch_last = last;
    waited = 0;
    forever begin
      ready = ch_ready;
      core_tick();
      if (ready && rst_core_n) begin
        accepted = 1'b1;
        beat_accepted(last);
        return;
      end
      if (case_abort) return;
      waited++;
      if (waited > STALL_LIMIT) begin
        fail("beat not accepted");
        return;
      end
    end
  endtask

  // tone-map receiver
  task automatic run_receiver();
    bit ready;
    bit valid;
    bit first;
    bit last;
    logic [63:0] data;
    forever begin
      case (ready_mode)
        READY_LOW: ready = 1'b0;
        READY_HOLD_LAST: ready = !(tm_valid && tm_last) || core_cycles + 1 == release_edge;
        READY_RANDOM: ready = $urandom_range(2) != 0;
        default: ready = 1'b1;
      endcase
      if (stop_after_words >= 0 && words_matched >= stop_after_words) ready = 1'b0;
      tm_ready = ready;
      valid = tm_valid;
      first = tm_first;
      last = tm_last;
      data = tm_data;
      core_tick();
      if (checks_on && rst_core_n) begin
        if (valid && !ready) begin
          if (!tm_valid) fail("tm_valid fell while tm_ready was low");
          else if (tm_data !== data || tm_first !== first || tm_last !== last)
            fail($sformatf("tone-map word changed while tm_ready was low: %h -> %h", data, tm_data));
        end
        if (valid && ready) word_accepted(data, first, last);
        if (valid && ready && last) last_word_edge = core_cycles;
        if (valid && ready && first) header_edge = core_cycles;
      end
    end
  endtask

  function automatic void word_accepted(logic [63:0] data, logic first, logic last);
    progress();
    check_structure(data, first, last);
    if (!script_receiving) return;
    while (expect_line < SCRIPT_SIZE && script[expect_line][127:124] != OP_WORD
           && script[expect_line][127:124] != OP_END)
      expect_line++;
    if (expect_line >= SCRIPT_SIZE || script[expect_line][127:124] != OP_WORD) begin
      fail($sformatf("%s: tone-map word %h beyond the case", case_name, data));
      return;
    end
    if (data !== script[expect_line][63:0] || first !== script[expect_line][65]
        || last !== script[expect_line][64])
      fail($sformatf("%s line %0d: tone-map word %h first %0d last %0d, expected %h first %0d last %0d",
                     case_name, expect_line + 2, data, first, last, script[expect_line][63:0],
                     script[expect_line][65], script[expect_line][64]));
    if (last && case_map_bits.size() != 0) begin
      if (case_map_bits[0] >= 0) begin
        if (map_bits_derived != int'(case_map_bits[0]))
          fail($sformatf("%s line %0d: the tone map gives MAP_BITS %0d, the model %0d", case_name,
                         expect_line + 2, map_bits_derived, case_map_bits[0]));
        map_bits_expected = 32'(case_map_bits[0]);
      end
      void'(case_map_bits.pop_front());
    end
    words_matched++;
    expect_line++;
  endfunction

  // map format, independent of the case
  function automatic void check_structure(logic [63:0] data, logic first, logic last);
    int used;
    estimate_t entry;
    if (first) begin
      if (in_map) fail("tm_first inside a map");
      in_map = 1'b1;
      map_word = 1;
      map_count = int'(data[31:16]);
      map_group_size = int'(data[36:32]);
      map_carriers = int'(data[60:48]);
      map_precoder_words = (map_carriers + 127) / 128;
      map_load_words = ((map_carriers + map_group_size - 1) / map_group_size + 7) / 8;
      map_bits_derived = 0;
      if (data[39:37] != 0 || data[47:44] != 0 || data[63:61] != 0)
        fail($sformatf("header %h has reserved bits set", data));
      if (map_carriers < 8 || map_carriers > 4096 || map_carriers % 8 != 0)
        fail($sformatf("header %h carries N = %0d", data, map_carriers));
      if (map_group_size < 1 || map_group_size > 16) begin
        fail($sformatf("header %h carries S = %0d", data, map_group_size));
        map_group_size = 1;
      end
      if (map_count != 1 + map_precoder_words + map_load_words)
        fail($sformatf("header %h: word count %0d, expected %0d", data, map_count,
                       1 + map_precoder_words + map_load_words));
      if (data[15:0] != expected_seq)
        fail($sformatf("header %h: sequence number %0d, expected %0d", data, data[15:0], expected_seq));
      if (estimates.size() == 0) begin
        fail($sformatf("header %h with no completed estimate", data));
      end else begin
        entry = estimates.pop_front();
        if (data[60:48] != entry.carriers || (data[36:32] != entry.group_size && !header_size_free))
          fail($sformatf("header %h: N %0d S %0d, the active configuration has N %0d S %0d",
                         data, data[60:48], data[36:32], entry.carriers, entry.group_size));
        if (data[40] != entry.history)
          fail($sformatf("header %h: history-used bit, expected %0d", data, entry.history));
        if (data[43] != entry.framing)
          fail($sformatf("header %h: framing bit, expected %0d", data, entry.framing));
      end
      if (last) fail("tm_last on a header");
      last_seq = data[15:0];
      last_removed = data[41];
      last_limit = data[42];
      if (data[42]) limit_sticky = 1'b1;
      header_size_seen = int'(data[36:32]);
      counters_zero = 1'b0;
      expected_seq++;
      return;
    end
    if (!in_map) begin
      fail($sformatf("tone-map word %h outside a map", data));
      return;
    end
    if (map_word == map_precoder_words) begin
      used = map_carriers / 8 - 16 * (map_precoder_words - 1);
      if (used < 16 && (data >> (4 * used)) != 0)
        fail($sformatf("unused precoder indices not zero in %h", data));
    end
    if (map_word == map_count - 1) begin
      used = (map_carriers + map_group_size - 1) / map_group_size - 8 * (map_load_words - 1);
      if (used < 8 && (data >> (8 * used)) != 0)
        fail($sformatf("unused load entries not zero in %h", data));
    end
    if (map_word > map_precoder_words) begin
      for (int entry = 0; entry < 8; entry++) begin
        used = map_carriers - map_group_size * (8 * (map_word - map_precoder_words - 1) + entry);
        if (used > 0)
          map_bits_derived += (int'(data[8*entry+:4]) + int'(data[8*entry+4+:4]))
                              * (used < map_group_size ? used : map_group_size);
      end
    end
    if (last != (map_word == map_count - 1))
      fail($sformatf("tm_last %0d on word %0d of a %0d-word map", last, map_word, map_count));
    map_word++;
    if (last || map_word >= map_count) begin
      map_bits_expected = 32'(map_bits_derived);
      in_map = 1'b0;
      map_pending = 1'b0;
      maps_done++;
      if (first_map_time < 0.0) first_map_time = $realtime;
    end
  endfunction

  // port rules seen from the outside; a reset is judged from the falling edge
  // after the one at which it was first seen low, so an edge in the same time
  // step as the assertion cannot race it
  always @(negedge clk_core) begin
    if (checks_on) begin
      if (!rst_core_n && !rst_core_before) begin
        if (ch_ready) fail("ch_ready high during rst_core_n");
        if (tm_valid) fail("tm_valid high during rst_core_n");
      end else if (map_pending && ch_ready) begin
        fail("ch_ready high between the last beat of an estimate and the end of its tone map");
      end
    end
    rst_core_before = rst_core_n;
  end

  always @(negedge clk_reg) begin
    if (checks_on) begin
      if (!rst_reg_n) begin
        if (reg_ack && !rst_reg_before) fail("reg_ack high during rst_reg_n");
      end else if (rst_reg_before) begin
        if (reg_ack && !reg_ack_before && !reg_req_before) fail("reg_ack rose with reg_req low");
        if (!reg_ack && reg_ack_before && reg_req_before) fail("reg_ack fell with reg_req high");
      end
      if (rdata_known && !read_open && reg_rdata !== rdata_last)
        fail($sformatf("reg_rdata changed from %h to %h with no read", rdata_last, reg_rdata));
    end
    reg_ack_before = reg_ack;
    reg_req_before = reg_req;
    rst_reg_before = rst_reg_n;
  end

  // register master
  // a reset task claims the port during the hold, ahead of other masters,
  // so that it can raise a request in the first cycle after release
  task automatic acquire_port();
    forever begin
      if (!port_busy && !port_claimed) begin
        port_busy = 1'b1;
        return;
      end
      reg_tick();
    end
  endtask

  task automatic claim_port();
    port_claimed = 1'b1;
    while (port_busy) #(1.0);
    port_busy = 1'b1;
    port_claimed = 1'b0;
  endtask

  task automatic wait_until(input realtime moment);
    if (moment > $realtime) #(moment - $realtime);
  endtask

  task automatic release_port();
    port_busy = 1'b0;
  endtask

  // one handshake on a port already held; with at_once the request rises in
  // the current time step instead of at the next tick
  task automatic port_cycle(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input bit at_once, input int owner, output logic [31:0] rdata,
                            output bit done);
    int cycles;
    bit in_core_reset;
    longint start_reg;
    done = 1'b0;
    rdata = '0;
    if (!at_once) begin
      cycles = 0;
      while (!rst_reg_n || reg_ack) begin
        reg_tick();
        cycles++;
        if (rst_reg_n && cycles > ACK_LIMIT) begin
          fail("reg_ack stuck high before a request");
          return;
        end
      end
    end
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : $urandom;
    reg_req = 1'b1;
    access_open = 1'b1;
    access_owner = owner;
    read_open = !write;
    in_core_reset = !rst_core_n;
    access_start_core = core_cycles;
    access_start_reg = reg_cycles;
    start_reg = reg_cycles;
    cycles = 0;
    forever begin
      reg_tick();
      if (!rst_reg_n) break;
      if (reg_ack) begin
        if (in_core_reset && !rst_core_n) fail("reg_ack for a request raised during rst_core_n");
        done = 1'b1;
        rdata = reg_rdata;
        break;
      end
      if (rst_core_n) cycles++;
      if (cycles > ACK_LIMIT) begin
        fail($sformatf("no reg_ack for %s of 0x%03h", write ? "write" : "read", address));
        break;
      end
    end
    if (done && int'(reg_cycles - start_reg) > longest_ack) longest_ack = int'(reg_cycles - start_reg);
    reg_req = 1'b0;
    reg_we = 1'($urandom);
    reg_addr = 12'($urandom);
    reg_wdata = $urandom;
    if (!write) begin
      if (done) begin
        rdata_last = rdata;
        rdata_known = 1'b1;
      end else begin
        rdata_known = 1'b0;
      end
    end
    read_open = 1'b0;
    if (done && write) register_written(address, data);
    if (done) progress();
    cycles = 0;
    while (rst_reg_n && reg_ack) begin
      reg_tick();
      cycles++;
      if (cycles > ACK_LIMIT) begin
        fail("reg_ack stayed high after reg_req fell");
        break;
      end
    end
    access_end_core = core_cycles;
    access_end_reg = reg_cycles;
    access_open = 1'b0;
  endtask

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input int owner, output logic [31:0] rdata, output bit done);
    acquire_port();
    port_cycle(write, address, data, 1'b0, owner, rdata, done);
    release_port();
  endtask

  // a write or read that is repeated when a rst_reg_n cuts it off
  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit done;
    do reg_access(1'b1, address, data, OWNER_TEST, rdata, done);
    while (!done && !rst_reg_n);
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] rdata);
    bit done;
    do reg_access(1'b0, address, '0, OWNER_TEST, rdata, done);
    while (!done && !rst_reg_n);
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask, input string what);
    logic [31:0] rdata;
    read_reg(address, rdata);
    if (((rdata ^ expected) & mask) != 0)
      fail($sformatf("%s: 0x%03h reads %h, expected %h under mask %h", what, address, rdata,
                     expected, mask));
  endtask

  task automatic expect_model(input logic [11:0] address, input string what);
    logic [31:0] value;
    logic [31:0] known;
    logic [31:0] rdata;
    read_reg(address, rdata);
    if (address == ADDR_ID && !id_known) learn_id(rdata);
    model_read(address, value, known);
    if (((rdata ^ value) & known) != 0)
      fail($sformatf("%s: 0x%03h reads %h, expected %h under mask %h", what, address, rdata, value,
                     known));
  endtask

  function automatic void learn_id(logic [31:0] value);
    if (value != 32'h424C_E010 + 32'(REVISION) && value != 32'h424C_E020 + 32'(REVISION)
        && value != 32'h424C_E030 + 32'(REVISION))
      fail($sformatf("ID reads %h, not 0x424CE000 + 16 x LANES + %0d for LANES 1 to 3", value, REVISION));
    id_value = value;
    id_known = 1'b1;
  endfunction

  // case scripts
  task automatic load_case(input string name);
    string path;
    int handle;
    int line;
    logic [3:0] opcode;
    path = {CASE_FOLDER, name, ".hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      finish_run();
    end
    $fclose(handle);
    for (line = 0; line < SCRIPT_SIZE; line++) script[line] = '1;
    $readmemh(path, script);
    case_words = 0;
    for (line = 0; line < SCRIPT_SIZE; line++) begin
      opcode = script[line][127:124];
      if (opcode == OP_END) break;
      if (script[line] === '1) begin
        fail($sformatf("%s ends without an END line", name));
        finish_run();
      end
      if (opcode > OP_WAIT) begin
        fail($sformatf("%s line %0d: opcode %h", name, line + 2, opcode));
        finish_run();
      end
      if (opcode == OP_WORD) case_words++;
    end
    case_map_bits.delete();
    for (int word = 0; word < line; word++) begin
      if (script[word][127:124] != OP_WORD || !script[word][64]) continue;
      case_map_bits.push_back(-1);
      for (int read = word + 1; read < line && script[read][127:124] != OP_WORD; read++) begin
        if (script[read][127:124] == OP_READ && script[read][43:32] == ADDR_MAP_BITS) begin
          case_map_bits[$] = longint'(script[read][31:0]);
          break;
        end
      end
    end
    if (line >= SCRIPT_SIZE || line == 0) begin
      fail($sformatf("%s has no END line or no content", name));
      finish_run();
    end
    case_name = name;
    case_beats = 0;
    case_abort = 1'b0;
    expect_line = 0;
    words_matched = 0;
    script_receiving = 1'b1;
  endtask

  // sender: every line in file order but WORD, which the receiver takes
  task automatic run_sender();
    int line;
    int words_before;
    int waited;
    logic [127:0] entry;
    logic [31:0] rdata;
    bit done;
    case_running = 1'b1;
    words_before = 0;
    for (line = 0; line < SCRIPT_SIZE && !case_abort; line++) begin
      entry = script[line];
      case (entry[127:124])
        OP_END: break;
        OP_WRITE: begin
          channel_idle();
          do reg_access(1'b1, entry[43:32], entry[31:0], OWNER_SCRIPT, rdata, done);
          while (!done && !case_abort);
        end
        OP_READ: begin
          channel_idle();
          do reg_access(1'b0, entry[43:32], '0, OWNER_SCRIPT, rdata, done);
          while (!done && !case_abort);
          if (done && ((rdata ^ entry[31:0]) & entry[95:64]) != 0)
            fail($sformatf("%s line %0d: 0x%03h reads %h, expected %h under mask %h", case_name,
                           line + 2, entry[43:32], rdata, entry[31:0], entry[95:64]));
        end
        OP_BEAT: begin
          send_beat(entry[95:0], entry[96], done);
          if (done && line + 1 < SCRIPT_SIZE && script[line + 1][127:124] != OP_BEAT) channel_idle();
        end
        OP_WORD: words_before++;
        OP_WAIT_MAP: begin
          channel_idle();
          waited = 0;
          while (words_matched < words_before && !case_abort) begin
            core_tick();
            waited++;
            if (waited > STALL_LIMIT) begin
              fail($sformatf("%s line %0d: tone map not complete", case_name, line + 2));
              case_abort = 1'b1;
            end
          end
          if (!case_abort) after_map_hook();
        end
        OP_WAIT: begin
          channel_idle();
          repeat (entry[31:0]) core_tick();
          progress();
        end
        default: ;
      endcase
    end
    channel_idle();
    if (!case_abort) begin
      waited = 0;
      while (words_matched < case_words && waited <= STALL_LIMIT) begin
        core_tick();
        waited++;
      end
      if (words_matched < case_words)
        fail($sformatf("%s: %0d of %0d tone-map words received", case_name, words_matched, case_words));
      repeat (200) core_tick();
      $display("case %s: %0d beats, %0d tone-map words, %0d maps so far, at %0.1f ns", case_name,
               case_beats, words_matched, maps_done, $realtime);
    end
    case_running = 1'b0;
  endtask

  task automatic run_case(input string name);
    load_case(name);
    run_sender();
    script_receiving = 1'b0;
  endtask

  task automatic start_case(input string name);
    load_case(name);
    case_running = 1'b1;
    fork
      run_sender();
    join_none
  endtask

  task automatic stop_case();
    case_abort = 1'b1;
    wait (!case_running);
    script_receiving = 1'b0;
  endtask

  // figures after each map of the workload
  task automatic after_map_hook();
    logic [31:0] steps;
    logic [31:0] loop_cycles;
    logic [31:0] longest;
    logic [31:0] search_cycles;
    if (test_name != "workload" || maps_done == figures_map) return;
    figures_map = maps_done;
    read_reg(ADDR_STEPS, steps);
    read_reg(ADDR_LOOP_CYCLES, loop_cycles);
    read_reg(ADDR_LONGEST, longest);
    $display("map %0d: STEPS %0d LOOP_CYCLES %0d LONGEST %0d", maps_done, steps, loop_cycles, longest);
    if (loop_cycles != steps * longest)
      fail($sformatf("map %0d: LOOP_CYCLES %0d is not STEPS x LONGEST (%0d x %0d)", maps_done,
                     loop_cycles, steps, longest));
    if (maps_done == 1) begin
      read_reg(ADDR_SEARCH_CYCLES, search_cycles);
      $display("FIGURE search_cycles %0d", search_cycles);
      $display("FIGURE workload_start_ns %0d", longint'(first_beat_time));
      $display("FIGURE workload_end_ns %0d", longint'(first_map_time));
      search_figure_done = 1'b1;
    end
    if (!step_figure_done && steps != 0) begin
      $display("FIGURE step_cycles %0d", longest);
      $display("step figure taken from map %0d", maps_done);
      step_figure_done = 1'b1;
    end
  endtask

  // tests
  task automatic test_case_only(input string name);
    initial_reset();
    run_case(name);
  endtask

  task automatic test_cases(input string first, input string second);
    initial_reset();
    run_case(first);
    reset_core_between(second);
    run_case(second);
  endtask

  task automatic test_budget();
    test_cases("full", "budget");
    if (!limit_sticky) fail("the step-limit flag is not expected set after the budget case");
    reset_core_between("sticky");
    run_case("sticky");
    reset_core_between("the STATUS sweeps");
    sweep_limit_flag();
  endtask

  // rst_core_n after a complete map clears MAP_BITS, and the next case starts from reset
  task automatic reset_core_between(input string next);
    realtime start;
    $display("MAP_BITS %0d ahead of the reset before %s", map_bits_expected, next);
    core_reset_point();
    start = $realtime;
    core_reset_on();
    wait_until(start + RESET_NS);
    rst_core_n = 1'b1;
    repeat (4) core_tick();
    expect_model(ADDR_MAP_BITS, $sformatf("after rst_core_n ahead of %s", next));
    expect_model(ADDR_STATUS, $sformatf("after rst_core_n ahead of %s", next));
  endtask

  task automatic test_workload();
    initial_reset();
    run_case("workload");
    if (!search_figure_done) fail("SEARCH_CYCLES of map 1 not read");
    if (!step_figure_done) fail("no map of the workload had a loader step");
  endtask

  // rst_core_n in mid-estimate with a request waiting, again with an access
  // in the first cycle after release, and in mid tone map with tm_ready low
  task automatic hold_read();
    logic [31:0] rdata;
    bit done;
    repeat (2) reg_tick();
    reg_access(1'b0, ADDR_CARRIERS, '0, OWNER_TEST, rdata, done);
    if (!done || rdata != 32'd4096)
      fail($sformatf("CARRIERS read across rst_core_n: done %0d value %0d", done, rdata));
    hold_read_done = 1'b1;
  endtask

  task automatic test_reset_core();
    logic [31:0] rdata;
    bit done;
    int threshold;
    realtime start;
    initial_reset();

    start_case("short");
    threshold = 20 + $urandom_range(10);
    wait (case_beats >= threshold);
    core_reset_point();
    start = $realtime;
    core_reset_on();
    stop_case();
    hold_read_done = 1'b0;
    fork
      hold_read();
    join_none
    while ($realtime < start + RESET_NS - 2.0 * core_period) begin
      ch_valid = 1'b1;
      ch_data = random_channel();
      ch_last = 1'($urandom);
      core_tick();
    end
    channel_idle();
    wait_until(start + RESET_NS);
    rst_core_n = 1'b1;
    wait (hold_read_done);
    expect_model(ADDR_STATUS, "after rst_core_n");
    expect_model(ADDR_SEQ, "after rst_core_n");
    expect_model(ADDR_MAP_BITS, "after rst_core_n");

    start_case("short");
    threshold = 64 + 20 + $urandom_range(20);
    wait (case_beats >= threshold);
    if (maps_done == 0) fail("no map before the second core reset");
    if (map_bits_expected == 0) fail("MAP_BITS is 0 before the second core reset");
    core_reset_point();
    start = $realtime;
    core_reset_on();
    stop_case();
    claim_port();
    wait_until(start + RESET_NS);
    rst_core_n = 1'b1;
    port_cycle(1'b0, ADDR_CARRIERS, '0, 1'b1, OWNER_TEST, rdata, done);
    release_port();
    if (!done || rdata != 32'd4096)
      fail($sformatf("first access after rst_core_n: done %0d CARRIERS %0d", done, rdata));
    expect_model(ADDR_MAP_BITS, "after rst_core_n in the second estimate");

    start_case("short");
    stop_after_words = 3;
    wait (words_matched >= 3);
    repeat (4) core_tick();
    if (!tm_valid) fail("no tone-map word waiting when rst_core_n is applied");
    core_reset_point();
    start = $realtime;
    core_reset_on();
    stop_case();
    stop_after_words = -1;
    claim_port();
    wait_until(start + RESET_NS);
    rst_core_n = 1'b1;
    port_cycle(1'b0, ADDR_SEQ, '0, 1'b1, OWNER_TEST, rdata, done);
    release_port();
    if (!done || rdata != 32'd0)
      fail($sformatf("first access after rst_core_n: done %0d SEQ %0d", done, rdata));
    expect_model(ADDR_MAP_BITS, "after rst_core_n in the first tone map");

    // Maps 3 and 4 of the sticky case go back to back, so the flag is set from map 3 while map 4's beats arrive.
    start_case("sticky");
    threshold = 4 * 64 + 10 + $urandom_range(40);
    wait (case_beats >= threshold);
    if (!limit_sticky) fail("the step-limit flag is not expected set before the fourth core reset");
    core_reset_point();
    start = $realtime;
    core_reset_on();
    stop_case();
    claim_port();
    wait_until(start + RESET_NS);
    rst_core_n = 1'b1;
    port_cycle(1'b0, ADDR_STATUS, '0, 1'b1, OWNER_TEST, rdata, done);
    release_port();
    $display("STATUS %h in the first access after rst_core_n, with the step-limit flag set before it", rdata);
    if (!done || rdata != 32'd0)
      fail($sformatf("first access after rst_core_n: done %0d STATUS %h", done, rdata));
    expect_model(ADDR_STATUS, "after rst_core_n with the step-limit flag set");

    run_case("short");
  endtask

  // background register traffic that leaves the configuration alone
  task automatic run_background();
    logic [31:0] rdata;
    bit done;
    while (background_on) begin
      case ($urandom_range(2))
        0: begin
          reg_access(1'b0, ADDR_ID, '0, OWNER_BACKGROUND, rdata, done);
          if (done && rdata != id_value) fail($sformatf("background read of ID gives %h", rdata));
        end
        1: reg_access(1'b1, 12'hFFF, $urandom, OWNER_BACKGROUND, rdata, done);
        default: begin
          reg_access(1'b0, 12'h7FF, '0, OWNER_BACKGROUND, rdata, done);
          if (done && rdata != 0) fail($sformatf("background read of 0x7FF gives %h", rdata));
        end
      endcase
      repeat ($urandom_range(3)) reg_tick();
    end
  endtask

  // rst_reg_n with an access in flight, then an access at once on release
  task automatic reg_reset_in_traffic(input int owner);
    logic [31:0] rdata;
    bit done;
    realtime start;
    wait (access_open && access_owner == owner);
    repeat ($urandom_range(4)) @(posedge clk_reg);
    reg_reset_point();
    start = $realtime;
    reg_reset_on();
    claim_port();
    wait_until(start + RESET_NS);
    rst_reg_n = 1'b1;
    port_cycle(1'b0, ADDR_ID, '0, 1'b1, OWNER_TEST, rdata, done);
    release_port();
    if (!done || rdata != id_value)
      fail($sformatf("first access after rst_reg_n: done %0d ID %h", done, rdata));
  endtask

  task automatic map_bits_kept();
    logic [31:0] rdata;
    logic [31:0] held;
    int maps_before;
    held = map_bits_expected;
    maps_before = maps_done;
    read_reg(ADDR_MAP_BITS, rdata);
    if (held == 0) fail("MAP_BITS is 0 at the register reset");
    if (maps_done != maps_before || map_pending)
      fail("a map ended during the MAP_BITS read after rst_reg_n");
    else if (rdata != held) fail($sformatf("MAP_BITS %0d after rst_reg_n, %0d before", rdata, held));
  endtask

  task automatic test_reset_reg();
    logic [31:0] rdata;
    initial_reset();
    read_reg(ADDR_ID, rdata);
    learn_id(rdata);
    background_on = 1'b1;
    fork
      run_background();
      begin
        run_case("short");
        background_on = 1'b0;
      end
      begin
        wait (case_beats >= 16);
        reg_reset_in_traffic(OWNER_BACKGROUND);
        wait (maps_done >= 1);
        reg_reset_in_traffic(OWNER_SCRIPT);
        map_bits_kept();
      end
    join
  endtask

  // random inputs with no reset, then both resets together
  task automatic drive_random_channel();
    while (random_on) begin
      ch_valid = 1'($urandom);
      ch_data = random_channel();
      ch_last = $urandom_range(15) == 0;
      core_tick();
    end
  endtask

  task automatic drive_random_port();
    while (random_on) begin
      reg_req = 1'($urandom);
      reg_we = 1'($urandom);
      reg_addr = 12'($urandom_range(127));
      reg_wdata = $urandom;
      reg_tick();
    end
  endtask

  task automatic test_reset_both();
    realtime start;
    for (int round = 0; round < 2; round++) begin
      checks_on = 1'b0;
      ready_mode = READY_RANDOM;
      random_on = 1'b1;
      fork
        drive_random_channel();
        drive_random_port();
      join_none
      repeat (100 + $urandom_range(300)) core_tick();
      random_on = 1'b0;
      core_reset_point();
      start = $realtime;
      rst_reg_n = 1'b0;
      core_reset_on();
      reg_reset_on();
      $display("both resets asserted at %0.3f ns", $realtime);
      rdata_known = 1'b0;
      reg_req = 1'b0;
      ready_mode = backpressure ? READY_RANDOM : READY_HIGH;
      repeat (4) begin
        core_tick();
        ch_valid = 1'($urandom);
        ch_data = random_channel();
        ch_last = 1'($urandom);
      end
      core_tick();
      channel_idle();
      wait_until(start + RESET_NS);
      rst_core_n = 1'b1;
      rst_reg_n = 1'b1;
      expect_model(ADDR_MAP_BITS, "after both resets");
      expect_model(ADDR_STATUS, "after both resets");
      run_case("short");
    end
  endtask

  // resets across one register transfer, one offset per iteration
  task automatic transfer_under_reset(input bit core_domain, input bit write, input int offset);
    logic [31:0] previous;
    logic [31:0] written;
    logic [31:0] rdata;
    logic [31:0] after;
    bit transferred;
    bit done;
    string where;
    where = $sformatf("%s reset at offset %0d of a %s", core_domain ? "core" : "register", offset,
                      write ? "write" : "read");
    previous = $urandom;
    written = ~previous;
    write_reg(ADDR_BUDGET, previous);
    write_reg(ADDR_MARGIN, 32'(offset + 1));
    acquire_port();
    fork
      port_cycle(write, ADDR_BUDGET, written, 1'b0, OWNER_TEST, rdata, transferred);
      begin
        wait (reg_req);
        if (core_domain) begin
          repeat (offset) @(posedge clk_core);
          #(0.35 * core_period);
          core_reset_on();
          #(RESET_NS);
          rst_core_n = 1'b1;
        end else begin
          repeat (offset) @(posedge clk_reg);
          #(7.0);
          reg_reset_on();
          #(RESET_NS);
          rst_reg_n = 1'b1;
        end
      end
    join
    if (!core_domain) begin
      port_cycle(1'b0, ADDR_BUDGET, '0, 1'b1, OWNER_TEST, after, done);
      if (!done) fail($sformatf("%s: first access after rst_reg_n not acknowledged", where));
    end
    release_port();
    if (core_domain) begin
      if (!transferred) fail($sformatf("%s: the access was never acknowledged", where));
      read_reg(ADDR_BUDGET, after);
    end
    if (write) begin
      if (core_domain ? (after != written && after != reset_value(ADDR_BUDGET))
                      : (after != written && (transferred || after != previous)))
        fail($sformatf("%s: BUDGET %h after writing %h over %h", where, after, written, previous));
    end else begin
      if (transferred && rdata != previous && !(core_domain && rdata == reset_value(ADDR_BUDGET)))
        fail($sformatf("%s: read gives %h, BUDGET held %h", where, rdata, previous));
      if (after != (core_domain ? reset_value(ADDR_BUDGET) : previous))
        fail($sformatf("%s: BUDGET %h afterwards", where, after));
    end
    expect_model(ADDR_MARGIN, where);
    expect_model(ADDR_CARRIERS, where);
    expect_model(ADDR_STEP_LIMIT, where);
    expect_model(ADDR_CTRL, where);
  endtask

  task automatic test_reset_transfer();
    logic [31:0] rdata;
    bit done;
    int core_span;
    int reg_span;
    initial_reset();
    core_span = 0;
    reg_span = 0;
    for (int trial = 0; trial < 8; trial++) begin
      reg_access(trial % 2 == 0, ADDR_BUDGET, $urandom, OWNER_TEST, rdata, done);
      if (int'(access_end_core - access_start_core) > core_span)
        core_span = int'(access_end_core - access_start_core);
      if (int'(access_end_reg - access_start_reg) > reg_span)
        reg_span = int'(access_end_reg - access_start_reg);
    end
    $display("a transfer spans up to %0d clk_core and %0d clk_reg cycles", core_span, reg_span);
    for (int write = 1; write >= 0; write--) begin
      for (int offset = 0; offset <= core_span + 1; offset++) transfer_under_reset(1'b1, write[0], offset);
      for (int offset = 0; offset <= reg_span + 1; offset++) transfer_under_reset(1'b0, write[0], offset);
    end
  endtask

  // register map
  task automatic send_beats(input int count, input int last_at);
    bit done;
    for (int beat = 0; beat < count; beat++) send_beat(random_channel(), beat == last_at, done);
    channel_idle();
  endtask

  task automatic wait_maps(input int count);
    int waited;
    waited = 0;
    while (maps_done < count && waited < STALL_LIMIT) begin
      core_tick();
      waited++;
    end
    if (maps_done < count) fail($sformatf("map %0d not received", count));
    repeat (4) core_tick();
  endtask

  task automatic check_counters(input string what);
    logic [31:0] steps;
    logic [31:0] loop_cycles;
    logic [31:0] longest;
    logic [31:0] search_cycles;
    read_reg(ADDR_STEPS, steps);
    read_reg(ADDR_LOOP_CYCLES, loop_cycles);
    read_reg(ADDR_LONGEST, longest);
    read_reg(ADDR_SEARCH_CYCLES, search_cycles);
    if (loop_cycles != steps * longest || (steps == 0) != (longest == 0))
      fail($sformatf("%s: STEPS %0d LOOP_CYCLES %0d LONGEST %0d", what, steps, loop_cycles, longest));
    if (search_cycles == 0) fail($sformatf("%s: SEARCH_CYCLES is zero", what));
    expect_model(ADDR_SEQ, what);
    expect_model(ADDR_STATUS, what);
    expect_model(ADDR_CTRL, what);
    expect_model(ADDR_MAP_BITS, what);
    expect_model(ADDR_ID, what);
  endtask

  task automatic check_all_registers(input string what);
    for (int address = 0; address < 4096; address++) expect_model(12'(address), what);
  endtask

  task automatic test_registers();
    logic [31:0] rdata;
    longint status_write;
    string what;
    int beats;
    int maps_before;
    logic [11:0] address;
    logic [11:0] listed [$];
    logic [11:0] unlisted [$];
    initial_reset();

    // reset values
    check_all_registers("reset value");
    $display("ID %h, LANES %0d", id_value, id_value[7:4]);

    // read and write
    for (int index = 0; index < 128; index++) begin
      address = 12'(index);
      if (is_listed(address)) listed.push_back(address);
      if (!is_config(address)) continue;
      write_reg(address, 32'hFFFF_FFFF);
      expect_model(address, "all ones");
      write_reg(address, 32'h0);
      expect_model(address, "all zeros");
      write_reg(address, $urandom);
      expect_model(address, "random value");
    end
    foreach (listed[index]) expect_model(listed[index], "after the writes");

    // read-only registers and fields
    foreach (listed[index]) begin
      if (is_config(listed[index]) || listed[index] == ADDR_CTRL) continue;
      write_reg(listed[index], listed[index] == ADDR_STATUS ? 32'hFFFF_FFFE : 32'hFFFF_FFFF);
      expect_model(listed[index], "after a write to a read-only field");
    end

    // unlisted addresses, and each listed one with an upper address bit set
    for (int index = 0; index < 256; index++) begin
      address = 12'(index);
      if (!is_listed(address)) unlisted.push_back(address);
    end
    foreach (listed[index])
      for (int bit_index = 8; bit_index < 12; bit_index++) unlisted.push_back(listed[index] ^ 12'(1 << bit_index));
    unlisted.push_back(12'hFFF);
    foreach (unlisted[index]) write_reg(unlisted[index], $urandom);
    foreach (listed[index]) expect_model(listed[index], "after writes to unlisted addresses");
    foreach (unlisted[index]) expect_model(unlisted[index], "unlisted address after a write");

    // back to the reset configuration
    foreach (listed[index])
      if (is_config(listed[index])) write_reg(listed[index], reset_value(listed[index]));
    foreach (listed[index]) expect_model(listed[index], "reset configuration written back");

    // COMMIT set and clear
    write_reg(ADDR_CTRL, 1);
    expect_model(ADDR_CTRL, "COMMIT written");
    write_reg(12'h003, 32'hFFFF_FFFF);
    write_reg(ADDR_SEQ, 32'hFFFF_FFFF);
    write_reg(ADDR_STATUS, 0);
    expect_reg(ADDR_CTRL, 1, 1, "COMMIT after writes outside the configuration");
    foreach (listed[index]) begin
      if (!is_config(listed[index])) continue;
      write_reg(ADDR_CTRL, 1);
      write_reg(listed[index], pending_model[listed[index][6:0]]);
      expect_reg(ADDR_CTRL, 0, 1, $sformatf("COMMIT after a write to 0x%03h", listed[index]));
    end

    // a committed load clamps N and S; COMMIT clears on the first beat
    write_reg(ADDR_CARRIERS, 13);
    write_reg(ADDR_GROUP_SIZE, 0);
    write_reg(ADDR_CTRL, 1);
    send_beats(1, -1);
    expect_reg(ADDR_CTRL, 0, 1, "COMMIT after the first beat");
    expect_reg(ADDR_CARRIERS, 13, 32'hFFFF_FFFF, "pending CARRIERS after the load");
    send_beats(7, 6);
    wait_maps(1);
    check_counters("first map");
    write_reg(ADDR_MAP_BITS, 32'h0);
    expect_model(ADDR_MAP_BITS, "after writing 0 to MAP_BITS");
    write_reg(ADDR_MAP_BITS, ~map_bits_expected);
    expect_model(ADDR_MAP_BITS, "after writing the complement to MAP_BITS");

    // a pending write without COMMIT does not load
    write_reg(ADDR_GROUP_SIZE, 31);
    send_beats(8, 7);
    wait_maps(2);
    check_counters("map without COMMIT");

    // a carrier-count change through COMMIT, and S clamped to 16
    write_reg(ADDR_CARRIERS, 16);
    write_reg(ADDR_CTRL, 1);
    send_beats(16, 15);
    wait_maps(3);
    check_counters("map with N = 16, S = 16");

    // a configuration write after COMMIT cancels the load
    write_reg(ADDR_CARRIERS, 3);
    write_reg(ADDR_CTRL, 1);
    write_reg(ADDR_MARGIN, 0);
    send_beats(16, 15);
    wait_maps(4);
    check_counters("map after a cancelled commit");

    // early ch_last, sticky framing error and its clear
    send_beats(5, 4);
    repeat (40) core_tick();
    expect_model(ADDR_STATUS, "early ch_last");
    write_reg(ADDR_STATUS, 32'hFFFF_FFFE);
    expect_model(ADDR_STATUS, "framing error after writing 0");
    write_reg(ADDR_STATUS, 1);
    expect_model(ADDR_STATUS, "framing error after writing 1");
    send_beats(16, 15);
    wait_maps(5);
    check_counters("map after an early ch_last");

    // missing ch_last with beats discarded through the next one, at N = 8
    write_reg(ADDR_CTRL, 1);
    send_beats(11, 10);
    repeat (40) core_tick();
    expect_model(ADDR_STATUS, "missing ch_last");
    send_beats(8, 7);
    wait_maps(6);
    check_counters("map after a missing ch_last");

    // busy while a tone map waits
    ready_mode = READY_LOW;
    send_beats(8, 7);
    wait (tm_valid);
    repeat (8) core_tick();
    expect_reg(ADDR_STATUS, 32'h4, 32'h4, "busy while the tone map waits");
    ready_mode = READY_HIGH;
    wait_maps(7);
    expect_reg(ADDR_STATUS, 32'h0, 32'h4, "busy after the map");

    // Step-limit flag beside the framing error: maps with STEP_LIMIT = 0, early ch_last and writes of bit 0 or
    // bit 5 alone. One loop makes the accesses, so that each task body is copied only once.
    write_reg(ADDR_STEP_LIMIT, 0);
    write_reg(ADDR_CTRL, 1);
    for (int step = 0; step < 7; step++) begin
      case (step)
        0, 3: begin
          beats = 8;
          status_write = -1;
        end
        1: begin
          beats = 3;
          status_write = -1;
        end
        2: begin
          beats = 0;
          status_write = 32'h20;
        end
        4: begin
          beats = 0;
          status_write = 32'h1;
        end
        5: begin
          beats = 2;
          status_write = 32'hFFFF_FFDE;
        end
        default: begin
          beats = 0;
          status_write = 32'h21;
        end
      endcase
      if (beats != 0) begin
        maps_before = maps_done;
        send_beats(beats, beats - 1);
        if (beats == 8) wait_maps(maps_before + 1);
        else repeat (40) core_tick();
      end
      if (status_write >= 0) write_reg(ADDR_STATUS, 32'(status_write));
      if (status_write >= 0) what = $sformatf("step-limit flag, step %0d, write %h", step, 32'(status_write));
      else what = $sformatf("step-limit flag, step %0d, %0d beats", step, beats);
      expect_model(ADDR_STATUS, what);
    end
    $display("longest register access %0d clk_reg cycles", longest_ack);

    reset_core_between("timing");
    sweep_map_bits();
  endtask

  // MAP_BITS read around the edge E that transfers tm_last. The read data is taken at the third
  // clk_core edge after the clk_reg edge R that samples reg_req, and E is placed from R so that
  // this is E + k for k from -1 to 4, three maps each. R is kept at least 1 ns from every
  // clk_core edge, since edges that coincide are a race in simulation. The last six maps read
  // STATUS instead, whose busy bit clears at E + 1.
  task automatic sweep_map_bits();
    longint values [$];
    load_case("timing");
    values = case_map_bits;
    for (int offset = 0; offset < 6; offset++) sweep_seen[offset] = 0;
    ready_mode = READY_HOLD_LAST;
    fork
      run_sender();
      for (int map = 0; map < values.size(); map++)
        map_bits_trial(map % 6 - 1, map >= 18 ? ADDR_STATUS : ADDR_MAP_BITS, 32'(values[map]));
    join
    script_receiving = 1'b0;
    ready_mode = READY_HIGH;
    for (int offset = 0; offset < 6; offset++)
      if (sweep_seen[offset] < 3)
        fail($sformatf("MAP_BITS sweep: %0d reads with data at %s", sweep_seen[offset],
                       edge_name(offset - 1)));
  endtask

  function automatic string edge_name(int offset);
    return offset < 0 ? $sformatf("E%0d", offset) : $sformatf("E+%0d", offset);
  endfunction

  task automatic map_bits_trial(input int offset, input logic [11:0] address,
                                input logic [31:0] model_value);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] rdata;
    logic [31:0] expected;
    realtime rise;
    realtime elapsed;
    realtime phase;
    int edges;
    int waited;
    int actual;
    bit done;
    waited = 0;
    do begin
      core_tick();
      waited++;
    end while (!(tm_valid && tm_last) && waited < STALL_LIMIT);
    old_value = address == ADDR_STATUS ? 32'h4 : map_bits_expected;
    new_value = address == ADDR_STATUS ? 32'h0 : model_value;
    acquire_port();

    // R is the second clk_reg edge ahead, off the clk_core edges
    forever begin
      reg_tick();
      rise = reg_rise_next + reg_period_after;
      elapsed = rise - core_rise_last;
      edges = int'($floor(elapsed / core_period));
      phase = elapsed - real'(edges) * core_period;
      if (phase > 1.0 && phase < core_period - 1.0) break;
    end
    last_word_edge = -1;
    release_edge = core_cycles + longint'(edges) + 3 - longint'(offset);

    reg_tick();
    fork
      begin
        @(posedge clk_reg);
        sweep_rise_time = $realtime;
        sweep_rise_cycles = core_cycles;
      end
    join_none
    port_cycle(1'b0, address, '0, 1'b1, OWNER_TEST, rdata, done);
    release_port();
    if (address == ADDR_STATUS) rdata &= 32'h4;
    waited = 0;
    while (last_word_edge < 0 && waited < STALL_LIMIT) begin
      core_tick();
      waited++;
    end

    actual = int'(sweep_rise_cycles + 3 - last_word_edge);
    expected = actual <= (address == ADDR_STATUS ? 1 : MAP_BITS_DELAY) ? old_value : new_value;
    $display("0x%03h read with data at %s, R %0.3f ns into a clk_core cycle: %0d (old %0d, new %0d)",
             address, edge_name(actual), phase, rdata, old_value, new_value);
    if (last_word_edge != release_edge)
      fail($sformatf("MAP_BITS sweep: tm_last taken at edge %0d, not %0d", last_word_edge,
                     release_edge));
    if (sweep_rise_time - rise > 0.0005 || rise - sweep_rise_time > 0.0005)
      fail($sformatf("MAP_BITS sweep: clk_reg rose at %0.3f ns, not at %0.3f ns", sweep_rise_time,
                     rise));
    if (!done) fail("MAP_BITS sweep: read not acknowledged");
    else if (rdata != expected)
      fail($sformatf("0x%03h read with data at %s gives %0d, expected %0d", address, edge_name(actual),
                     rdata, expected));
    if (actual != offset)
      fail($sformatf("MAP_BITS sweep: data at %s, aimed at %s", edge_name(actual), edge_name(offset)));
    else if (old_value != new_value && address == ADDR_MAP_BITS) sweep_seen[offset + 1]++;
    release_edge = -1;
  endtask

  // STATUS[5] against the end of loading. The bench cannot see the loader, so it places events by their
  // effects. A register access takes its data at the third clk_core edge after the clk_reg edge R that samples
  // reg_req, with R kept 1 ns from every clk_core edge, and the bench aims that edge at an offset from a beat
  // that it holds back. First COMMIT reads find the load at the first beat F, and pending writes around it show
  // that a write acts at the edge at which a read takes its data. Then STATUS reads find the edge L that loads
  // bits 3 and 5 after the last beat E, and writes of bit 5 are placed from L - 2 to L + 2.
  // Every trial runs through one call of sweep_trial, because the simulator copies a task's body at each call.
  task automatic sweep_limit_flag();
    int stage;
    int step;
    int kind;
    int lead;
    int trial;
    int offset;
    int load_lead;
    int limit_lead;
    int span;
    int low;
    int high;
    int same_cycle;
    bit before_map;
    bit landed;
    bit new_value;
    bit loaded;
    string outcome;
    logic [31:0] rdata;
    logic [31:0] value;
    logic [31:0] known;

    for (int beat = 0; beat < 8; beat++) sweep_beats[beat] = random_channel();
    stage = 0;
    step = 0;
    trial = 0;
    load_lead = 0;
    limit_lead = 0;
    span = 0;
    low = 0;
    high = 0;
    same_cycle = 0;
    before_map = 1'b1;
    while (stage >= 0) begin
      offset = 0;
      case (stage)
        0: begin
          kind = SWEEP_PLAIN;
          lead = 0;
        end
        1: begin
          kind = SWEEP_COMMIT_READ;
          lead = step;
        end
        2: begin
          kind = SWEEP_LOAD_WRITE;
          offset = trial % 3 - 1;
          lead = load_lead + offset;
        end
        3: begin
          kind = SWEEP_LIMITED;
          lead = 0;
        end
        4: begin
          kind = SWEEP_FLAG_READ;
          case (step)
            0: lead = low;
            1: lead = high;
            2: lead = (low + high) / 2;
            3: lead = limit_lead;
            default: lead = limit_lead + 1;
          endcase
        end
        default: begin
          kind = SWEEP_FLAG_WRITE;
          offset = trial % 5 - 2;
          lead = limit_lead + offset;
        end
      endcase

      // each map that the limit ends follows one that it does not, so that STATUS[3] changes
      if (stage >= 3 && before_map) kind = SWEEP_UNLIMITED;
      sweep_trial(kind, lead, rdata, landed);
      if (kind == SWEEP_UNLIMITED) begin
        if (last_limit) fail("STATUS sweep: the step limit ended a map with STEP_LIMIT = 0xFFFF");
        before_map = 1'b0;
        continue;
      end
      before_map = 1'b1;
      if (stage >= 3 && !last_limit) fail("STATUS sweep: the step limit did not end a map with STEP_LIMIT = 0");

      case (stage)
        0: begin
          stage = 1;
          step = 0;
        end
        1: begin
          $display("CTRL read with data at F+%0d (F accepts the first beat): COMMIT %0d", lead, rdata[0]);
          if (!rdata[0]) begin
            load_lead = lead - 1;
            if (load_lead < 0) begin
              fail("COMMIT sweep: COMMIT already clear at the edge that accepts the first beat");
              stage = -1;
            end else begin
              $display("the configuration loads at F+%0d", load_lead);
              stage = 2;
              trial = 0;
            end
          end else if (step == 16) begin
            fail("COMMIT sweep: no load within 16 edges of the first beat");
            stage = -1;
          end else begin
            step++;
          end
        end
        2: begin
          loaded = header_size_seen == sweep_size_new;
          outcome = loaded ? "loaded" : "not loaded";
          $display("GROUP_SIZE write with data at %s: S = %0d, %s", place_name("F", lead), header_size_seen,
                   outcome);
          if (header_size_seen != sweep_size_new && header_size_seen != sweep_size_before)
            fail($sformatf("COMMIT sweep: S = %0d, neither %0d nor %0d", header_size_seen, sweep_size_before,
                           sweep_size_new));
          else if (loaded != (offset >= 0))
            fail($sformatf("GROUP_SIZE write with data at %s: the map was %s", place_name("F", lead), outcome));
          active_group_size = header_size_seen;
          trial++;
          if (trial == 6) stage = 3;
        end
        3: begin
          span = int'(header_edge - last_beat_edge);
          $display("header %0d clk_core edges after the last beat", span);
          stage = 4;
          step = 0;
          low = 0;
          high = span + 1;
        end
        4: begin
          new_value = rdata[3];
          $display("STATUS read with data at E+%0d (E accepts the last beat): bit 3 %0d, bit 5 %0d", lead,
                   rdata[3], rdata[5]);
          if (rdata[3] != rdata[5])
            fail($sformatf("STATUS read with data at E+%0d: bit 3 %0d and bit 5 %0d", lead, rdata[3], rdata[5]));
          case (step)
            0: begin
              if (new_value) fail("STATUS sweep: bits 3 and 5 already new at the last beat");
              step = 1;
            end
            1: begin
              if (!new_value) fail("STATUS sweep: bits 3 and 5 still old after the header");
              step = 2;
            end
            2: begin
              if (new_value) high = lead;
              else low = lead;
            end
            3: begin
              if (new_value) fail($sformatf("STATUS sweep: new value read at L = E+%0d", limit_lead));
              step = 4;
            end
            default: begin
              if (!new_value) fail($sformatf("STATUS sweep: old value read at L + 1 = E+%0d", limit_lead + 1));
              stage = 5;
              trial = 0;
            end
          endcase
          if (step == 2 && high - low <= 1) begin
            limit_lead = low;
            $display("bits 3 and 5 load at L = E+%0d", limit_lead);
            step = 3;
          end
        end
        default: begin
          limit_sticky = offset <= 0;
          read_reg(ADDR_STATUS, rdata);
          model_read(ADDR_STATUS, value, known);
          $display("STATUS write of bit 5 with data at %s: STATUS %h, flag %0d, expected %0d",
                   place_name("L", offset), rdata, rdata[5], value[5]);
          if (((rdata ^ value) & known) != 0)
            fail($sformatf("STATUS write of bit 5 with data at %s: STATUS reads %h, expected %h",
                           place_name("L", offset), rdata, value));
          if (offset == 0 && landed) begin
            same_cycle++;
            outcome = rdata[5] ? "stayed set" : "was cleared";
            $display("the write and the set met in one clk_core cycle, and the flag %s", outcome);
          end
          trial++;
          if (trial == 10) stage = -1;
        end
      endcase
    end
    if (same_cycle == 0) fail("STATUS sweep: no write of bit 5 landed in the cycle that sets the flag");
  endtask

  function automatic string place_name(input string name, input int offset);
    return offset < 0 ? $sformatf("%s%0d", name, offset) : $sformatf("%s+%0d", name, offset);
  endfunction

  // one map of the sweep, with its register writes and at most one aimed access
  task automatic sweep_trial(input int kind, input int lead, output logic [31:0] rdata, output bit landed);
    logic [11:0] addresses [$];
    logic [31:0] values [$];
    int aimed;
    int target;
    bit write;
    bit done;
    logic [11:0] address;
    logic [31:0] data;
    target = maps_done + 1;
    aimed = -1;
    write = 1'b0;
    address = ADDR_STATUS;
    data = '0;
    rdata = '0;
    landed = 1'b0;
    case (kind)
      SWEEP_PLAIN: begin
        addresses = '{ADDR_CARRIERS, ADDR_CTRL};
        values = '{32'd8, 32'd1};
      end
      SWEEP_COMMIT_READ: begin
        addresses = '{ADDR_CTRL};
        values = '{32'd1};
        aimed = 0;
        address = ADDR_CTRL;
      end
      SWEEP_LOAD_WRITE: begin
        sweep_size_before = active_group_size;
        sweep_size_new = sweep_size_before == 2 ? 3 : 2;
        addresses = '{ADDR_GROUP_SIZE, ADDR_CTRL};
        values = '{32'(sweep_size_new), 32'd1};
        aimed = 0;
        write = 1'b1;
        address = ADDR_GROUP_SIZE;
        data = 32'(sweep_size_new);
        header_size_free = 1'b1;
      end
      SWEEP_UNLIMITED: begin
        addresses = '{ADDR_STEP_LIMIT, ADDR_CTRL};
        values = '{32'hFFFF, 32'd1};
      end
      default: begin
        addresses = '{ADDR_STATUS, ADDR_STEP_LIMIT, ADDR_CTRL};
        values = '{32'h20, 32'd0, 32'd1};
        if (kind != SWEEP_LIMITED) aimed = 7;
        write = kind == SWEEP_FLAG_WRITE;
        data = 32'h20;
      end
    endcase
    foreach (addresses[index]) write_reg(addresses[index], values[index]);

    for (int beat = 0; beat < 8; beat++) begin
      if (beat == aimed) aimed_access(write, address, data, lead, beat, rdata, landed);
      else send_beat(sweep_beats[beat], beat == 7, done);
    end
    channel_idle();
    wait_maps(target);
    header_size_free = 1'b0;
  endtask

  // One access on a held port whose data edge is X + lead, where X is the edge that accepts the given beat.
  // ch_ready rises in one cycle of four, so X is taken from the edges that can accept a beat.
  task automatic aimed_access(input bit write, input logic [11:0] address, input logic [31:0] data, input int lead,
                              input int beat, output logic [31:0] rdata, output bit landed);
    longint action_edge;
    realtime request_time;
    realtime rise;
    int waited;
    bit done;
    bit ready;
    channel_idle();
    acquire_port();
    repeat (4) reg_tick();
    waited = 0;
    do begin
      core_tick();
      waited++;
    end while (!ch_ready && waited < 64);
    if (!ch_ready) fail("sweep: ch_ready stays low");
    plan_access(lead, core_cycles + 1, action_edge, request_time, rise);
    fork
      begin
        wait_until(request_time);
        fork
          begin
            @(posedge clk_reg);
            sweep_rise_time = $realtime;
            sweep_rise_cycles = core_cycles;
          end
        join_none
        port_cycle(write, address, data, 1'b1, OWNER_TEST, rdata, done);
      end
      begin
        while (core_cycles < action_edge - 1) core_tick();
        ch_valid = 1'b1;
        ch_data = sweep_beats[beat];
        ch_last = beat == 7;
        ready = ch_ready;
        core_tick();
        if (ready) beat_accepted(beat == 7);
        channel_idle();
        if (!ready || core_cycles != action_edge)
          fail($sformatf("sweep beat %0d aimed at edge %0d: ch_ready %0d at edge %0d", beat, action_edge, ready,
                         core_cycles));
      end
    join
    release_port();
    landed = done && sweep_rise_time - rise < 0.0005 && rise - sweep_rise_time < 0.0005
             && sweep_rise_cycles + 3 == action_edge + longint'(lead);
    if (!done) fail($sformatf("sweep access to 0x%03h not acknowledged", address));
    else if (!landed)
      fail($sformatf("sweep access to 0x%03h: clk_reg rose at %0.3f ns after edge %0d, planned %0.3f ns after %0d",
                     address, sweep_rise_time, sweep_rise_cycles, rise, action_edge + longint'(lead) - 3));
  endtask

  // the first clk_reg edge R, after a free clk_reg edge, whose data edge puts X on an edge that accepts a beat
  function automatic void plan_access(input int lead, input longint accept_edge, output longint action_edge,
                                      output realtime request_time, output realtime rise);
    realtime previous;
    realtime elapsed;
    realtime phase;
    longint data_edge;
    int edges;
    for (int count = 1; count < 100000; count++) begin
      previous = reg_rise_ahead(count - 1);
      rise = reg_rise_ahead(count);
      if (previous + reg_skew <= $realtime) continue;
      elapsed = rise - core_rise_last;
      edges = int'($floor(elapsed / core_period));
      phase = elapsed - real'(edges) * core_period;
      if (phase <= 1.0 || phase >= core_period - 1.0) continue;
      data_edge = core_cycles + longint'(edges) + 3;
      action_edge = data_edge - longint'(lead);
      if (action_edge < accept_edge || (action_edge - accept_edge) % 4 != 0) continue;
      request_time = previous + reg_skew;
      return;
    end
    action_edge = accept_edge;
    request_time = $realtime;
    fail("no clk_reg edge found for an aimed access");
  endfunction

  function automatic realtime reg_rise_ahead(input int count);
    realtime moment;
    moment = reg_rise_last;
    for (int step = 0; step < count; step++) moment += 20.050 + 0.001 * real'((reg_rise_cycle + step) % 64);
    return moment;
  endfunction

endmodule
