--- a/tb/martin_ble_tb.sv
+++ b/tb/martin_ble_tb.sv
@@ -31,6 +31,12 @@
   localparam logic [11:0] ADDR_LONGEST = 12'h083;
   localparam logic [11:0] ADDR_SEARCH_CYCLES = 12'h084;
   localparam logic [11:0] ADDR_POWER = 12'h085;
+  localparam logic [11:0] ADDR_MAP_BITS = 12'h086;
+
+  localparam string CASE_FOLDER = "build/eco/src/tests/cases/";
+  localparam logic [3:0] REVISION = 4'd1;
+  // edges from the tm_last transfer E to the one at which MAP_BITS takes its new value
+  localparam int MAP_BITS_DELAY = 3;
 
   localparam int OWNER_SCRIPT = 1;
   localparam int OWNER_BACKGROUND = 2;
@@ -117,7 +123,10 @@
   localparam int READY_HIGH = 0;
   localparam int READY_RANDOM = 1;
   localparam int READY_LOW = 2;
+  localparam int READY_HOLD_LAST = 3;
   int ready_mode;
+  longint release_edge;
+  longint last_word_edge;
 
   // register master
   bit          port_busy;
@@ -138,6 +147,9 @@
   bit          rst_core_before;
   logic [31:0] id_value;
   bit          id_known;
+  realtime     core_rise_last;
+  realtime     reg_rise_next;
+  realtime     reg_period_after;
 
   // expected register and stream state
   typedef struct packed {
@@ -174,6 +186,14 @@
   bit          counters_zero;
   realtime     first_beat_time;
   realtime     first_map_time;
+  int          map_bits_derived;
+  logic [31:0] map_bits_expected;
+  longint      case_map_bits [$];
+
+  // MAP_BITS sweep
+  realtime     sweep_rise_time;
+  longint      sweep_rise_cycles;
+  int          sweep_seen [6];
 
   // workload figures
   int  figures_map;
@@ -195,8 +215,8 @@
     join_none
     case (test_name)
       "workload": test_workload();
-      "groups": test_case_only("groups");
-      "budget": test_case_only("budget");
+      "groups": test_cases("groups", "sizes");
+      "budget": test_cases("full", "budget");
       "commit": test_case_only("commit");
       "framing": test_case_only("framing");
       "random": test_case_only("random");
@@ -284,6 +304,11 @@
     longest_ack = 0;
     id_value = '0;
     id_known = 1'b0;
+    release_edge = -1;
+    last_word_edge = -1;
+    core_rise_last = 0.0;
+    reg_rise_next = 0.0;
+    reg_period_after = 0.0;
     maps_done = 0;
     first_beat_time = -1.0;
     first_map_time = -1.0;
@@ -318,6 +343,9 @@
     #(3.371);
     forever begin
       clk_reg = 1'b1;
+      // next two rising edges, for the MAP_BITS sweep
+      reg_rise_next = $realtime + 20.050 + 0.001 * real'(cycle % 64);
+      reg_period_after = 20.050 + 0.001 * real'((cycle + 1) % 64);
       #(10.0);
       clk_reg = 1'b0;
       #(10.050 + 0.001 * real'(cycle % 64));
@@ -325,7 +353,10 @@
     end
   endtask
 
-  always @(posedge clk_core) core_cycles++;
+  always @(posedge clk_core) begin
+    core_cycles++;
+    core_rise_last = $realtime;
+  end
   always @(posedge clk_reg) reg_cycles++;
 
   // inputs change and outputs are read shortly after the rising edge
@@ -454,6 +485,7 @@
       ADDR_LONGEST: return 32'h0000_00FF;
       ADDR_SEARCH_CYCLES: return 32'hFFFF_FFFF;
       ADDR_POWER: return 32'hFFFF_FFFF;
+      ADDR_MAP_BITS: return 32'h0001_FFFF;
       default: ;
     endcase
     if (address == 12'h020 || address == 12'h03F) return 32'd0;
@@ -474,7 +506,7 @@
     if (address <= ADDR_STATUS) return 1'b1;
     if (address >= ADDR_CARRIERS && address <= ADDR_SMOOTH) return 1'b1;
     if (address >= 12'h020 && address <= 12'h04F) return 1'b1;
-    return address >= ADDR_SEQ && address <= ADDR_POWER;
+    return address >= ADDR_SEQ && address <= ADDR_MAP_BITS;
   endfunction
 
   function automatic int clamp_carriers(int value);
@@ -511,6 +543,7 @@
     last_removed = 1'b0;
     last_limit = 1'b0;
     counters_zero = 1'b1;
+    map_bits_expected = '0;
   endfunction
 
   function automatic void register_written(logic [11:0] address, logic [31:0] data);
@@ -540,6 +573,8 @@
       value = 32'(last_seq);
     end else if (address > ADDR_SEQ && address <= ADDR_POWER) begin
       if (!counters_zero) known = ~field_mask(address);
+    end else if (address == ADDR_MAP_BITS) begin
+      value = map_bits_expected;
     end
   endfunction
 
@@ -650,6 +685,7 @@
     forever begin
       case (ready_mode)
         READY_LOW: ready = 1'b0;
+        READY_HOLD_LAST: ready = !(tm_valid && tm_last) || core_cycles + 1 == release_edge;
         READY_RANDOM: ready = $urandom_range(2) != 0;
         default: ready = 1'b1;
       endcase
@@ -667,6 +703,7 @@
             fail($sformatf("tone-map word changed while tm_ready was low: %h -> %h", data, tm_data));
         end
         if (valid && ready) word_accepted(data, first, last);
+        if (valid && ready && last) last_word_edge = core_cycles;
       end
     end
   endtask
@@ -687,6 +724,15 @@
       fail($sformatf("%s line %0d: tone-map word %h first %0d last %0d, expected %h first %0d last %0d",
                      case_name, expect_line + 2, data, first, last, script[expect_line][63:0],
                      script[expect_line][65], script[expect_line][64]));
+    if (last && case_map_bits.size() != 0) begin
+      if (case_map_bits[0] >= 0) begin
+        if (map_bits_derived != int'(case_map_bits[0]))
+          fail($sformatf("%s line %0d: the tone map gives MAP_BITS %0d, the model %0d", case_name,
+                         expect_line + 2, map_bits_derived, case_map_bits[0]));
+        map_bits_expected = 32'(case_map_bits[0]);
+      end
+      void'(case_map_bits.pop_front());
+    end
     words_matched++;
     expect_line++;
   endfunction
@@ -704,6 +750,7 @@
       map_carriers = int'(data[60:48]);
       map_precoder_words = (map_carriers + 127) / 128;
       map_load_words = ((map_carriers + map_group_size - 1) / map_group_size + 7) / 8;
+      map_bits_derived = 0;
       if (data[39:37] != 0 || data[47:44] != 0 || data[63:61] != 0)
         fail($sformatf("header %h has reserved bits set", data));
       if (map_carriers < 8 || map_carriers > 4096 || map_carriers % 8 != 0)
@@ -751,10 +798,19 @@
       if (used < 8 && (data >> (8 * used)) != 0)
         fail($sformatf("unused load entries not zero in %h", data));
     end
+    if (map_word > map_precoder_words) begin
+      for (int entry = 0; entry < 8; entry++) begin
+        used = map_carriers - map_group_size * (8 * (map_word - map_precoder_words - 1) + entry);
+        if (used > 0)
+          map_bits_derived += (int'(data[8*entry+:4]) + int'(data[8*entry+4+:4]))
+                              * (used < map_group_size ? used : map_group_size);
+      end
+    end
     if (last != (map_word == map_count - 1))
       fail($sformatf("tm_last %0d on word %0d of a %0d-word map", last, map_word, map_count));
     map_word++;
     if (last || map_word >= map_count) begin
+      map_bits_expected = 32'(map_bits_derived);
       in_map = 1'b0;
       map_pending = 1'b0;
       maps_done++;
@@ -942,8 +998,9 @@
   endtask
 
   function automatic void learn_id(logic [31:0] value);
-    if (value != 32'h424C_E010 && value != 32'h424C_E020 && value != 32'h424C_E030)
-      fail($sformatf("ID reads %h, not 0x424CE000 + 16 x LANES for LANES 1 to 3", value));
+    if (value != 32'h424C_E010 + 32'(REVISION) && value != 32'h424C_E020 + 32'(REVISION)
+        && value != 32'h424C_E030 + 32'(REVISION))
+      fail($sformatf("ID reads %h, not 0x424CE000 + 16 x LANES + %0d for LANES 1 to 3", value, REVISION));
     id_value = value;
     id_known = 1'b1;
   endfunction
@@ -954,7 +1011,7 @@
     int handle;
     int line;
     logic [3:0] opcode;
-    path = {"tests/cases/", name, ".hex"};
+    path = {CASE_FOLDER, name, ".hex"};
     handle = $fopen(path, "r");
     if (handle == 0) begin
       fail($sformatf("cannot open %s", path));
@@ -977,6 +1034,17 @@
       end
       if (opcode == OP_WORD) case_words++;
     end
+    case_map_bits.delete();
+    for (int word = 0; word < line; word++) begin
+      if (script[word][127:124] != OP_WORD || !script[word][64]) continue;
+      case_map_bits.push_back(-1);
+      for (int read = word + 1; read < line && script[read][127:124] != OP_WORD; read++) begin
+        if (script[read][127:124] == OP_READ && script[read][43:32] == ADDR_MAP_BITS) begin
+          case_map_bits[$] = longint'(script[read][31:0]);
+          break;
+        end
+      end
+    end
     if (line >= SCRIPT_SIZE || line == 0) begin
       fail($sformatf("%s has no END line or no content", name));
       finish_run();
@@ -1113,6 +1181,26 @@
     run_case(name);
   endtask
 
+  task automatic test_cases(input string first, input string second);
+    initial_reset();
+    run_case(first);
+    reset_core_between(second);
+    run_case(second);
+  endtask
+
+  // rst_core_n after a complete map clears MAP_BITS, and the next case starts from reset
+  task automatic reset_core_between(input string next);
+    realtime start;
+    $display("MAP_BITS %0d ahead of the reset before %s", map_bits_expected, next);
+    core_reset_point();
+    start = $realtime;
+    core_reset_on();
+    wait_until(start + RESET_NS);
+    rst_core_n = 1'b1;
+    repeat (4) core_tick();
+    expect_model(ADDR_MAP_BITS, $sformatf("after rst_core_n ahead of %s", next));
+  endtask
+
   task automatic test_workload();
     initial_reset();
     run_case("workload");
@@ -1162,11 +1250,13 @@
     wait (hold_read_done);
     expect_model(ADDR_STATUS, "after rst_core_n");
     expect_model(ADDR_SEQ, "after rst_core_n");
+    expect_model(ADDR_MAP_BITS, "after rst_core_n");
 
     start_case("short");
     threshold = 64 + 20 + $urandom_range(20);
     wait (case_beats >= threshold);
     if (maps_done == 0) fail("no map before the second core reset");
+    if (map_bits_expected == 0) fail("MAP_BITS is 0 before the second core reset");
     core_reset_point();
     start = $realtime;
     core_reset_on();
@@ -1178,6 +1268,7 @@
     release_port();
     if (!done || rdata != 32'd4096)
       fail($sformatf("first access after rst_core_n: done %0d CARRIERS %0d", done, rdata));
+    expect_model(ADDR_MAP_BITS, "after rst_core_n in the second estimate");
 
     start_case("short");
     stop_after_words = 3;
@@ -1196,6 +1287,7 @@
     release_port();
     if (!done || rdata != 32'd0)
       fail($sformatf("first access after rst_core_n: done %0d SEQ %0d", done, rdata));
+    expect_model(ADDR_MAP_BITS, "after rst_core_n in the first tone map");
 
     run_case("short");
   endtask
@@ -1239,6 +1331,19 @@
       fail($sformatf("first access after rst_reg_n: done %0d ID %h", done, rdata));
   endtask
 
+  task automatic map_bits_kept();
+    logic [31:0] rdata;
+    logic [31:0] held;
+    int maps_before;
+    held = map_bits_expected;
+    maps_before = maps_done;
+    read_reg(ADDR_MAP_BITS, rdata);
+    if (held == 0) fail("MAP_BITS is 0 at the register reset");
+    if (maps_done != maps_before || map_pending)
+      fail("a map ended during the MAP_BITS read after rst_reg_n");
+    else if (rdata != held) fail($sformatf("MAP_BITS %0d after rst_reg_n, %0d before", rdata, held));
+  endtask
+
   task automatic test_reset_reg();
     logic [31:0] rdata;
     initial_reset();
@@ -1256,6 +1361,7 @@
         reg_reset_in_traffic(OWNER_BACKGROUND);
         wait (maps_done >= 1);
         reg_reset_in_traffic(OWNER_SCRIPT);
+        map_bits_kept();
       end
     join
   endtask
@@ -1312,6 +1418,7 @@
       wait_until(start + RESET_NS);
       rst_core_n = 1'b1;
       rst_reg_n = 1'b1;
+      expect_model(ADDR_MAP_BITS, "after both resets");
       run_case("short");
     end
   endtask
@@ -1431,6 +1538,8 @@
     expect_model(ADDR_SEQ, what);
     expect_model(ADDR_STATUS, what);
     expect_model(ADDR_CTRL, what);
+    expect_model(ADDR_MAP_BITS, what);
+    expect_model(ADDR_ID, what);
   endtask
 
   task automatic check_all_registers(input string what);
@@ -1510,6 +1619,10 @@
     send_beats(7, 6);
     wait_maps(1);
     check_counters("first map");
+    write_reg(ADDR_MAP_BITS, 32'h0);
+    expect_model(ADDR_MAP_BITS, "after writing 0 to MAP_BITS");
+    write_reg(ADDR_MAP_BITS, ~map_bits_expected);
+    expect_model(ADDR_MAP_BITS, "after writing the complement to MAP_BITS");
 
     // a pending write without COMMIT does not load
     write_reg(ADDR_GROUP_SIZE, 31);
@@ -1563,6 +1676,108 @@
     wait_maps(7);
     expect_reg(ADDR_STATUS, 32'h0, 32'h4, "busy after the map");
     $display("longest register access %0d clk_reg cycles", longest_ack);
+
+    reset_core_between("timing");
+    sweep_map_bits();
+  endtask
+
+  // MAP_BITS read around the edge E that transfers tm_last. The read data is taken at the third
+  // clk_core edge after the clk_reg edge R that samples reg_req, and E is placed from R so that
+  // this is E + k for k from -1 to 4, three maps each. R is kept at least 1 ns from every
+  // clk_core edge, since edges that coincide are a race in simulation. The last six maps read
+  // STATUS instead, whose busy bit clears at E + 1.
+  task automatic sweep_map_bits();
+    longint values [$];
+    load_case("timing");
+    values = case_map_bits;
+    for (int offset = 0; offset < 6; offset++) sweep_seen[offset] = 0;
+    ready_mode = READY_HOLD_LAST;
+    fork
+      run_sender();
+      for (int map = 0; map < values.size(); map++)
+        map_bits_trial(map % 6 - 1, map >= 18 ? ADDR_STATUS : ADDR_MAP_BITS, 32'(values[map]));
+    join
+    script_receiving = 1'b0;
+    ready_mode = READY_HIGH;
+    for (int offset = 0; offset < 6; offset++)
+      if (sweep_seen[offset] < 3)
+        fail($sformatf("MAP_BITS sweep: %0d reads with data at %s", sweep_seen[offset],
+                       edge_name(offset - 1)));
+  endtask
+
+  function automatic string edge_name(int offset);
+    return offset < 0 ? $sformatf("E%0d", offset) : $sformatf("E+%0d", offset);
+  endfunction
+
+  task automatic map_bits_trial(input int offset, input logic [11:0] address,
+                                input logic [31:0] model_value);
+    logic [31:0] old_value;
+    logic [31:0] new_value;
+    logic [31:0] rdata;
+    logic [31:0] expected;
+    realtime rise;
+    realtime elapsed;
+    realtime phase;
+    int edges;
+    int waited;
+    int actual;
+    bit done;
+    waited = 0;
+    do begin
+      core_tick();
+      waited++;
+    end while (!(tm_valid && tm_last) && waited < STALL_LIMIT);
+    old_value = address == ADDR_STATUS ? 32'h4 : map_bits_expected;
+    new_value = address == ADDR_STATUS ? 32'h0 : model_value;
+    acquire_port();
+
+    // R is the second clk_reg edge ahead, off the clk_core edges
+    forever begin
+      reg_tick();
+      rise = reg_rise_next + reg_period_after;
+      elapsed = rise - core_rise_last;
+      edges = int'($floor(elapsed / core_period));
+      phase = elapsed - real'(edges) * core_period;
+      if (phase > 1.0 && phase < core_period - 1.0) break;
+    end
+    last_word_edge = -1;
+    release_edge = core_cycles + longint'(edges) + 3 - longint'(offset);
+
+    reg_tick();
+    fork
+      begin
+        @(posedge clk_reg);
+        sweep_rise_time = $realtime;
+        sweep_rise_cycles = core_cycles;
+      end
+    join_none
+    port_cycle(1'b0, address, '0, 1'b1, OWNER_TEST, rdata, done);
+    release_port();
+    if (address == ADDR_STATUS) rdata &= 32'h4;
+    waited = 0;
+    while (last_word_edge < 0 && waited < STALL_LIMIT) begin
+      core_tick();
+      waited++;
+    end
+
+    actual = int'(sweep_rise_cycles + 3 - last_word_edge);
+    expected = actual <= (address == ADDR_STATUS ? 1 : MAP_BITS_DELAY) ? old_value : new_value;
+    $display("0x%03h read with data at %s, R %0.3f ns into a clk_core cycle: %0d (old %0d, new %0d)",
+             address, edge_name(actual), phase, rdata, old_value, new_value);
+    if (last_word_edge != release_edge)
+      fail($sformatf("MAP_BITS sweep: tm_last taken at edge %0d, not %0d", last_word_edge,
+                     release_edge));
+    if (sweep_rise_time - rise > 0.0005 || rise - sweep_rise_time > 0.0005)
+      fail($sformatf("MAP_BITS sweep: clk_reg rose at %0.3f ns, not at %0.3f ns", sweep_rise_time,
+                     rise));
+    if (!done) fail("MAP_BITS sweep: read not acknowledged");
+    else if (rdata != expected)
+      fail($sformatf("0x%03h read with data at %s gives %0d, expected %0d", address, edge_name(actual),
+                     rdata, expected));
+    if (actual != offset)
+      fail($sformatf("MAP_BITS sweep: data at %s, aimed at %s", edge_name(actual), edge_name(offset)));
+    else if (old_value != new_value && address == ADDR_MAP_BITS) sweep_seen[offset + 1]++;
+    release_edge = -1;
   endtask
 
 endmodule
