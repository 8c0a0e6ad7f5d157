--- a/tb/martin_ble_tb.sv
+++ b/tb/martin_ble_tb.sv
@@ -33,11 +33,19 @@
   localparam logic [11:0] ADDR_POWER = 12'h085;
   localparam logic [11:0] ADDR_MAP_BITS = 12'h086;
 
-  localparam string CASE_FOLDER = "tests/cases/";
-  localparam logic [3:0] REVISION = 4'd1;
+  localparam string CASE_FOLDER = "build/eco/src/tests/cases/";
+  localparam logic [3:0] REVISION = 4'd2;
   // edges from the tm_last transfer E to the one at which MAP_BITS takes its new value
   localparam int MAP_BITS_DELAY = 3;
 
+  localparam int SWEEP_PLAIN = 0;
+  localparam int SWEEP_COMMIT_READ = 1;
+  localparam int SWEEP_LOAD_WRITE = 2;
+  localparam int SWEEP_UNLIMITED = 3;
+  localparam int SWEEP_LIMITED = 4;
+  localparam int SWEEP_FLAG_READ = 5;
+  localparam int SWEEP_FLAG_WRITE = 6;
+
   localparam int OWNER_SCRIPT = 1;
   localparam int OWNER_BACKGROUND = 2;
   localparam int OWNER_TEST = 3;
@@ -150,6 +158,8 @@
   realtime     core_rise_last;
   realtime     reg_rise_next;
   realtime     reg_period_after;
+  realtime     reg_rise_last;
+  int unsigned reg_rise_cycle;
 
   // expected register and stream state
   typedef struct packed {
@@ -183,6 +193,7 @@
   logic [15:0] last_seq;
   bit          last_removed;
   bit          last_limit;
+  bit          limit_sticky;
   bit          counters_zero;
   realtime     first_beat_time;
   realtime     first_map_time;
@@ -195,6 +206,15 @@
   longint      sweep_rise_cycles;
   int          sweep_seen [6];
 
+  // STATUS sweeps
+  logic [95:0] sweep_beats [8];
+  longint      last_beat_edge;
+  longint      header_edge;
+  bit          header_size_free;
+  int          header_size_seen;
+  int          sweep_size_before;
+  int          sweep_size_new;
+
   // workload figures
   int  figures_map;
   bit  search_figure_done;
@@ -216,7 +236,7 @@
     case (test_name)
       "workload": test_workload();
       "groups": test_cases("groups", "sizes");
-      "budget": test_cases("full", "budget");
+      "budget": test_budget();
       "commit": test_case_only("commit");
       "framing": test_case_only("framing");
       "random": test_case_only("random");
@@ -309,6 +329,12 @@
     core_rise_last = 0.0;
     reg_rise_next = 0.0;
     reg_period_after = 0.0;
+    reg_rise_last = 0.0;
+    reg_rise_cycle = 0;
+    last_beat_edge = -1;
+    header_edge = -1;
+    header_size_free = 1'b0;
+    header_size_seen = 0;
     maps_done = 0;
     first_beat_time = -1.0;
     first_map_time = -1.0;
@@ -343,6 +369,8 @@
     #(3.371);
     forever begin
       clk_reg = 1'b1;
+      reg_rise_last = $realtime;
+      reg_rise_cycle = cycle;
       // next two rising edges, for the MAP_BITS sweep
       reg_rise_next = $realtime + 20.050 + 0.001 * real'(cycle % 64);
       reg_period_after = 20.050 + 0.001 * real'((cycle + 1) % 64);
@@ -472,7 +500,7 @@
     case (address)
       ADDR_ID: return 32'hFFFF_FFFF;
       ADDR_CTRL: return 32'h0000_0001;
-      ADDR_STATUS: return 32'h0000_001F;
+      ADDR_STATUS: return 32'h0000_003F;
       ADDR_CARRIERS: return 32'h0000_1FFF;
       ADDR_GROUP_SIZE: return 32'h0000_001F;
       ADDR_MARGIN: return 32'h0000_00FF;
@@ -542,6 +570,7 @@
     last_seq = '0;
     last_removed = 1'b0;
     last_limit = 1'b0;
+    limit_sticky = 1'b0;
     counters_zero = 1'b1;
     map_bits_expected = '0;
   endfunction
@@ -553,6 +582,7 @@
     end
     if (address == ADDR_CTRL && data[0]) commit_pending = 1'b1;
     if (address == ADDR_STATUS && data[0]) framing_status = 1'b0;
+    if (address == ADDR_STATUS && data[5]) limit_sticky = 1'b0;
   endfunction
 
   // expected read value and the bits that are known
@@ -566,7 +596,7 @@
     end else if (address == ADDR_CTRL) begin
       value = 32'(commit_pending);
     end else if (address == ADDR_STATUS) begin
-      value = {27'd0, last_removed, last_limit, 1'b0, history_valid, framing_status};
+      value = {26'd0, limit_sticky, last_removed, last_limit, 1'b0, history_valid, framing_status};
     end else if (is_listed(address) && address < ADDR_SEQ) begin
       value = pending_model[address[6:0]];
     end else if (address == ADDR_SEQ) begin
@@ -608,6 +638,7 @@
     if (beat_index == active_carriers - 1) begin
       beat_index = 0;
       if (last) begin
+        last_beat_edge = core_cycles;
         entry.carriers = 13'(active_carriers);
         entry.group_size = 5'(active_group_size);
         entry.history = estimate_history;
@@ -704,6 +735,7 @@
         end
         if (valid && ready) word_accepted(data, first, last);
         if (valid && ready && last) last_word_edge = core_cycles;
+        if (valid && ready && first) header_edge = core_cycles;
       end
     end
   endtask
@@ -768,7 +800,7 @@
         fail($sformatf("header %h with no completed estimate", data));
       end else begin
         entry = estimates.pop_front();
-        if (data[60:48] != entry.carriers || data[36:32] != entry.group_size)
+        if (data[60:48] != entry.carriers || (data[36:32] != entry.group_size && !header_size_free))
           fail($sformatf("header %h: N %0d S %0d, the active configuration has N %0d S %0d",
                          data, data[60:48], data[36:32], entry.carriers, entry.group_size));
         if (data[40] != entry.history)
@@ -780,6 +812,8 @@
       last_seq = data[15:0];
       last_removed = data[41];
       last_limit = data[42];
+      if (data[42]) limit_sticky = 1'b1;
+      header_size_seen = int'(data[36:32]);
       counters_zero = 1'b0;
       expected_seq++;
       return;
@@ -1188,6 +1222,15 @@
     run_case(second);
   endtask
 
+  task automatic test_budget();
+    test_cases("full", "budget");
+    if (!limit_sticky) fail("the step-limit flag is not expected set after the budget case");
+    reset_core_between("sticky");
+    run_case("sticky");
+    reset_core_between("the STATUS sweeps");
+    sweep_limit_flag();
+  endtask
+
   // rst_core_n after a complete map clears MAP_BITS, and the next case starts from reset
   task automatic reset_core_between(input string next);
     realtime start;
@@ -1199,6 +1242,7 @@
     rst_core_n = 1'b1;
     repeat (4) core_tick();
     expect_model(ADDR_MAP_BITS, $sformatf("after rst_core_n ahead of %s", next));
+    expect_model(ADDR_STATUS, $sformatf("after rst_core_n ahead of %s", next));
   endtask
 
   task automatic test_workload();
@@ -1289,6 +1333,25 @@
       fail($sformatf("first access after rst_core_n: done %0d SEQ %0d", done, rdata));
     expect_model(ADDR_MAP_BITS, "after rst_core_n in the first tone map");
 
+    // Maps 3 and 4 of the sticky case go back to back, so the flag is set from map 3 while map 4's beats arrive.
+    start_case("sticky");
+    threshold = 4 * 64 + 10 + $urandom_range(40);
+    wait (case_beats >= threshold);
+    if (!limit_sticky) fail("the step-limit flag is not expected set before the fourth core reset");
+    core_reset_point();
+    start = $realtime;
+    core_reset_on();
+    stop_case();
+    claim_port();
+    wait_until(start + RESET_NS);
+    rst_core_n = 1'b1;
+    port_cycle(1'b0, ADDR_STATUS, '0, 1'b1, OWNER_TEST, rdata, done);
+    release_port();
+    $display("STATUS %h in the first access after rst_core_n, with the step-limit flag set before it", rdata);
+    if (!done || rdata != 32'd0)
+      fail($sformatf("first access after rst_core_n: done %0d STATUS %h", done, rdata));
+    expect_model(ADDR_STATUS, "after rst_core_n with the step-limit flag set");
+
     run_case("short");
   endtask
 
@@ -1419,6 +1482,7 @@
       rst_core_n = 1'b1;
       rst_reg_n = 1'b1;
       expect_model(ADDR_MAP_BITS, "after both resets");
+      expect_model(ADDR_STATUS, "after both resets");
       run_case("short");
     end
   endtask
@@ -1548,6 +1612,10 @@
 
   task automatic test_registers();
     logic [31:0] rdata;
+    longint status_write;
+    string what;
+    int beats;
+    int maps_before;
     logic [11:0] address;
     logic [11:0] listed [$];
     logic [11:0] unlisted [$];
@@ -1675,6 +1743,49 @@
     ready_mode = READY_HIGH;
     wait_maps(7);
     expect_reg(ADDR_STATUS, 32'h0, 32'h4, "busy after the map");
+
+    // Step-limit flag beside the framing error: maps with STEP_LIMIT = 0, early ch_last and writes of bit 0 or
+    // bit 5 alone. One loop makes the accesses, so that each task body is copied only once.
+    write_reg(ADDR_STEP_LIMIT, 0);
+    write_reg(ADDR_CTRL, 1);
+    for (int step = 0; step < 7; step++) begin
+      case (step)
+        0, 3: begin
+          beats = 8;
+          status_write = -1;
+        end
+        1: begin
+          beats = 3;
+          status_write = -1;
+        end
+        2: begin
+          beats = 0;
+          status_write = 32'h20;
+        end
+        4: begin
+          beats = 0;
+          status_write = 32'h1;
+        end
+        5: begin
+          beats = 2;
+          status_write = 32'hFFFF_FFDE;
+        end
+        default: begin
+          beats = 0;
+          status_write = 32'h21;
+        end
+      endcase
+      if (beats != 0) begin
+        maps_before = maps_done;
+        send_beats(beats, beats - 1);
+        if (beats == 8) wait_maps(maps_before + 1);
+        else repeat (40) core_tick();
+      end
+      if (status_write >= 0) write_reg(ADDR_STATUS, 32'(status_write));
+      if (status_write >= 0) what = $sformatf("step-limit flag, step %0d, write %h", step, 32'(status_write));
+      else what = $sformatf("step-limit flag, step %0d, %0d beats", step, beats);
+      expect_model(ADDR_STATUS, what);
+    end
     $display("longest register access %0d clk_reg cycles", longest_ack);
 
     reset_core_between("timing");
@@ -1780,4 +1891,350 @@
     release_edge = -1;
   endtask
 
+  // STATUS[5] against the end of loading. The bench cannot see the loader, so it places events by their
+  // effects. A register access takes its data at the third clk_core edge after the clk_reg edge R that samples
+  // reg_req, with R kept 1 ns from every clk_core edge, and the bench aims that edge at an offset from a beat
+  // that it holds back. First COMMIT reads find the load at the first beat F, and pending writes around it show
+  // that a write acts at the edge at which a read takes its data. Then STATUS reads find the edge L that loads
+  // bits 3 and 5 after the last beat E, and writes of bit 5 are placed from L - 2 to L + 2.
+  // Every trial runs through one call of sweep_trial, because the simulator copies a task's body at each call.
+  task automatic sweep_limit_flag();
+    int stage;
+    int step;
+    int kind;
+    int lead;
+    int trial;
+    int offset;
+    int load_lead;
+    int limit_lead;
+    int span;
+    int low;
+    int high;
+    int same_cycle;
+    bit before_map;
+    bit landed;
+    bit new_value;
+    bit loaded;
+    string outcome;
+    logic [31:0] rdata;
+    logic [31:0] value;
+    logic [31:0] known;
+
+    for (int beat = 0; beat < 8; beat++) sweep_beats[beat] = random_channel();
+    stage = 0;
+    step = 0;
+    trial = 0;
+    load_lead = 0;
+    limit_lead = 0;
+    span = 0;
+    low = 0;
+    high = 0;
+    same_cycle = 0;
+    before_map = 1'b1;
+    while (stage >= 0) begin
+      offset = 0;
+      case (stage)
+        0: begin
+          kind = SWEEP_PLAIN;
+          lead = 0;
+        end
+        1: begin
+          kind = SWEEP_COMMIT_READ;
+          lead = step;
+        end
+        2: begin
+          kind = SWEEP_LOAD_WRITE;
+          offset = trial % 3 - 1;
+          lead = load_lead + offset;
+        end
+        3: begin
+          kind = SWEEP_LIMITED;
+          lead = 0;
+        end
+        4: begin
+          kind = SWEEP_FLAG_READ;
+          case (step)
+            0: lead = low;
+            1: lead = high;
+            2: lead = (low + high) / 2;
+            3: lead = limit_lead;
+            default: lead = limit_lead + 1;
+          endcase
+        end
+        default: begin
+          kind = SWEEP_FLAG_WRITE;
+          offset = trial % 5 - 2;
+          lead = limit_lead + offset;
+        end
+      endcase
+
+      // each map that the limit ends follows one that it does not, so that STATUS[3] changes
+      if (stage >= 3 && before_map) kind = SWEEP_UNLIMITED;
+      sweep_trial(kind, lead, rdata, landed);
+      if (kind == SWEEP_UNLIMITED) begin
+        if (last_limit) fail("STATUS sweep: the step limit ended a map with STEP_LIMIT = 0xFFFF");
+        before_map = 1'b0;
+        continue;
+      end
+      before_map = 1'b1;
+      if (stage >= 3 && !last_limit) fail("STATUS sweep: the step limit did not end a map with STEP_LIMIT = 0");
+
+      case (stage)
+        0: begin
+          stage = 1;
+          step = 0;
+        end
+        1: begin
+          $display("CTRL read with data at F+%0d (F accepts the first beat): COMMIT %0d", lead, rdata[0]);
+          if (!rdata[0]) begin
+            load_lead = lead - 1;
+            if (load_lead < 0) begin
+              fail("COMMIT sweep: COMMIT already clear at the edge that accepts the first beat");
+              stage = -1;
+            end else begin
+              $display("the configuration loads at F+%0d", load_lead);
+              stage = 2;
+              trial = 0;
+            end
+          end else if (step == 16) begin
+            fail("COMMIT sweep: no load within 16 edges of the first beat");
+            stage = -1;
+          end else begin
+            step++;
+          end
+        end
+        2: begin
+          loaded = header_size_seen == sweep_size_new;
+          outcome = loaded ? "loaded" : "not loaded";
+          $display("GROUP_SIZE write with data at %s: S = %0d, %s", place_name("F", lead), header_size_seen,
+                   outcome);
+          if (header_size_seen != sweep_size_new && header_size_seen != sweep_size_before)
+            fail($sformatf("COMMIT sweep: S = %0d, neither %0d nor %0d", header_size_seen, sweep_size_before,
+                           sweep_size_new));
+          else if (loaded != (offset >= 0))
+            fail($sformatf("GROUP_SIZE write with data at %s: the map was %s", place_name("F", lead), outcome));
+          active_group_size = header_size_seen;
+          trial++;
+          if (trial == 6) stage = 3;
+        end
+        3: begin
+          span = int'(header_edge - last_beat_edge);
+          $display("header %0d clk_core edges after the last beat", span);
+          stage = 4;
+          step = 0;
+          low = 0;
+          high = span + 1;
+        end
+        4: begin
+          new_value = rdata[3];
+          $display("STATUS read with data at E+%0d (E accepts the last beat): bit 3 %0d, bit 5 %0d", lead,
+                   rdata[3], rdata[5]);
+          if (rdata[3] != rdata[5])
+            fail($sformatf("STATUS read with data at E+%0d: bit 3 %0d and bit 5 %0d", lead, rdata[3], rdata[5]));
+          case (step)
+            0: begin
+              if (new_value) fail("STATUS sweep: bits 3 and 5 already new at the last beat");
+              step = 1;
+            end
+            1: begin
+              if (!new_value) fail("STATUS sweep: bits 3 and 5 still old after the header");
+              step = 2;
+            end
+            2: begin
+              if (new_value) high = lead;
+              else low = lead;
+            end
+            3: begin
+              if (new_value) fail($sformatf("STATUS sweep: new value read at L = E+%0d", limit_lead));
+              step = 4;
+            end
+            default: begin
+              if (!new_value) fail($sformatf("STATUS sweep: old value read at L + 1 = E+%0d", limit_lead + 1));
+              stage = 5;
+              trial = 0;
+            end
+          endcase
+          if (step == 2 && high - low <= 1) begin
+            limit_lead = low;
+            $display("bits 3 and 5 load at L = E+%0d", limit_lead);
+            step = 3;
+          end
+        end
+        default: begin
+          limit_sticky = offset <= 0;
+          read_reg(ADDR_STATUS, rdata);
+          model_read(ADDR_STATUS, value, known);
+          $display("STATUS write of bit 5 with data at %s: STATUS %h, flag %0d, expected %0d",
+                   place_name("L", offset), rdata, rdata[5], value[5]);
+          if (((rdata ^ value) & known) != 0)
+            fail($sformatf("STATUS write of bit 5 with data at %s: STATUS reads %h, expected %h",
+                           place_name("L", offset), rdata, value));
+          if (offset == 0 && landed) begin
+            same_cycle++;
+            outcome = rdata[5] ? "stayed set" : "was cleared";
+            $display("the write and the set met in one clk_core cycle, and the flag %s", outcome);
+          end
+          trial++;
+          if (trial == 10) stage = -1;
+        end
+      endcase
+    end
+    if (same_cycle == 0) fail("STATUS sweep: no write of bit 5 landed in the cycle that sets the flag");
+  endtask
+
+  function automatic string place_name(input string name, input int offset);
+    return offset < 0 ? $sformatf("%s%0d", name, offset) : $sformatf("%s+%0d", name, offset);
+  endfunction
+
+  // one map of the sweep, with its register writes and at most one aimed access
+  task automatic sweep_trial(input int kind, input int lead, output logic [31:0] rdata, output bit landed);
+    logic [11:0] addresses [$];
+    logic [31:0] values [$];
+    int aimed;
+    int target;
+    bit write;
+    bit done;
+    logic [11:0] address;
+    logic [31:0] data;
+    target = maps_done + 1;
+    aimed = -1;
+    write = 1'b0;
+    address = ADDR_STATUS;
+    data = '0;
+    rdata = '0;
+    landed = 1'b0;
+    case (kind)
+      SWEEP_PLAIN: begin
+        addresses = '{ADDR_CARRIERS, ADDR_CTRL};
+        values = '{32'd8, 32'd1};
+      end
+      SWEEP_COMMIT_READ: begin
+        addresses = '{ADDR_CTRL};
+        values = '{32'd1};
+        aimed = 0;
+        address = ADDR_CTRL;
+      end
+      SWEEP_LOAD_WRITE: begin
+        sweep_size_before = active_group_size;
+        sweep_size_new = sweep_size_before == 2 ? 3 : 2;
+        addresses = '{ADDR_GROUP_SIZE, ADDR_CTRL};
+        values = '{32'(sweep_size_new), 32'd1};
+        aimed = 0;
+        write = 1'b1;
+        address = ADDR_GROUP_SIZE;
+        data = 32'(sweep_size_new);
+        header_size_free = 1'b1;
+      end
+      SWEEP_UNLIMITED: begin
+        addresses = '{ADDR_STEP_LIMIT, ADDR_CTRL};
+        values = '{32'hFFFF, 32'd1};
+      end
+      default: begin
+        addresses = '{ADDR_STATUS, ADDR_STEP_LIMIT, ADDR_CTRL};
+        values = '{32'h20, 32'd0, 32'd1};
+        if (kind != SWEEP_LIMITED) aimed = 7;
+        write = kind == SWEEP_FLAG_WRITE;
+        data = 32'h20;
+      end
+    endcase
+    foreach (addresses[index]) write_reg(addresses[index], values[index]);
+
+    for (int beat = 0; beat < 8; beat++) begin
+      if (beat == aimed) aimed_access(write, address, data, lead, beat, rdata, landed);
+      else send_beat(sweep_beats[beat], beat == 7, done);
+    end
+    channel_idle();
+    wait_maps(target);
+    header_size_free = 1'b0;
+  endtask
+
+  // One access on a held port whose data edge is X + lead, where X is the edge that accepts the given beat.
+  // ch_ready rises in one cycle of four, so X is taken from the edges that can accept a beat.
+  task automatic aimed_access(input bit write, input logic [11:0] address, input logic [31:0] data, input int lead,
+                              input int beat, output logic [31:0] rdata, output bit landed);
+    longint action_edge;
+    realtime request_time;
+    realtime rise;
+    int waited;
+    bit done;
+    bit ready;
+    channel_idle();
+    acquire_port();
+    repeat (4) reg_tick();
+    waited = 0;
+    do begin
+      core_tick();
+      waited++;
+    end while (!ch_ready && waited < 64);
+    if (!ch_ready) fail("sweep: ch_ready stays low");
+    plan_access(lead, core_cycles + 1, action_edge, request_time, rise);
+    fork
+      begin
+        wait_until(request_time);
+        fork
+          begin
+            @(posedge clk_reg);
+            sweep_rise_time = $realtime;
+            sweep_rise_cycles = core_cycles;
+          end
+        join_none
+        port_cycle(write, address, data, 1'b1, OWNER_TEST, rdata, done);
+      end
+      begin
+        while (core_cycles < action_edge - 1) core_tick();
+        ch_valid = 1'b1;
+        ch_data = sweep_beats[beat];
+        ch_last = beat == 7;
+        ready = ch_ready;
+        core_tick();
+        if (ready) beat_accepted(beat == 7);
+        channel_idle();
+        if (!ready || core_cycles != action_edge)
+          fail($sformatf("sweep beat %0d aimed at edge %0d: ch_ready %0d at edge %0d", beat, action_edge, ready,
+                         core_cycles));
+      end
+    join
+    release_port();
+    landed = done && sweep_rise_time - rise < 0.0005 && rise - sweep_rise_time < 0.0005
+             && sweep_rise_cycles + 3 == action_edge + longint'(lead);
+    if (!done) fail($sformatf("sweep access to 0x%03h not acknowledged", address));
+    else if (!landed)
+      fail($sformatf("sweep access to 0x%03h: clk_reg rose at %0.3f ns after edge %0d, planned %0.3f ns after %0d",
+                     address, sweep_rise_time, sweep_rise_cycles, rise, action_edge + longint'(lead) - 3));
+  endtask
+
+  // the first clk_reg edge R, after a free clk_reg edge, whose data edge puts X on an edge that accepts a beat
+  function automatic void plan_access(input int lead, input longint accept_edge, output longint action_edge,
+                                      output realtime request_time, output realtime rise);
+    realtime previous;
+    realtime elapsed;
+    realtime phase;
+    longint data_edge;
+    int edges;
+    for (int count = 1; count < 100000; count++) begin
+      previous = reg_rise_ahead(count - 1);
+      rise = reg_rise_ahead(count);
+      if (previous + reg_skew <= $realtime) continue;
+      elapsed = rise - core_rise_last;
+      edges = int'($floor(elapsed / core_period));
+      phase = elapsed - real'(edges) * core_period;
+      if (phase <= 1.0 || phase >= core_period - 1.0) continue;
+      data_edge = core_cycles + longint'(edges) + 3;
+      action_edge = data_edge - longint'(lead);
+      if (action_edge < accept_edge || (action_edge - accept_edge) % 4 != 0) continue;
+      request_time = previous + reg_skew;
+      return;
+    end
+    action_edge = accept_edge;
+    request_time = $realtime;
+    fail("no clk_reg edge found for an aimed access");
+  endfunction
+
+  function automatic realtime reg_rise_ahead(input int count);
+    realtime moment;
+    moment = reg_rise_last;
+    for (int step = 0; step < count; step++) moment += 20.050 + 0.001 * real'((reg_rise_cycle + step) % 64);
+    return moment;
+  endfunction
+
 endmodule
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -246,6 +246,9 @@
   ``tm_ready`` (high) and just after a map (low).
 * The register master is reset with its port, so ``reg_req`` falls when
   ``rst_reg_n`` is asserted.
+* A register write acts at the ``clk_core`` edge at which a read raised at the
+  same moment would take its data. The ``STATUS`` sweep checks this against
+  the rule for a pending write in the cycle of the load before it relies on it.
 * A write cut by a core reset may end with the new value or the reset value.
   The acknowledge can come from the access before the reset, which the
   reset then clears.
@@ -555,6 +558,75 @@
 swept on purpose. Bit 16 and the largest value are set by one map only, and
 only ``LANES`` = 2 is run.
 
+Step-limit flag
+---------------
+
+Release 2.1 adds ``STATUS`` bit 5, the sticky step-limit flag, and revision 2
+in ``ID`` as an ECO, with the bench as a patch of the locked one. The patched
+bench reads its cases from ``build/eco/src/tests/cases``, which the patched
+generator writes. The cases that release 2.0 also has differ from release
+2.0's only in the reads of ``ID`` and ``STATUS``, and every map of every case
+now ends with a read of ``STATUS`` bits 0, 1, 3, 4 and 5 and of ``ID``
+(0x424C_E022). The runs stay twelve:
+
+- ``budget`` runs, after ``full`` and ``budget``, the new case ``sticky``
+  (eight maps of 64 carriers under a raised mask) and then the ``STATUS``
+  sweeps, each after a core reset, after which ``STATUS`` must read 0. In
+  ``sticky`` the step limit ends two maps in a row with no ``STATUS`` read
+  between them, and then a map that it ends followed at once by one that it
+  does not, after which bit 3 reads 0 and bit 5 reads 1. A write of 0x20 clears
+  bit 5 and keeps bit 3, a map that the limit does not end leaves the flag
+  clear, and with a framing error pending, writes of bit 0 alone, bit 5 alone,
+  every bit but 0 and 5, and both bits each clear exactly their own flags.
+- The ``STATUS`` sweeps use maps of 8 carriers with the same channel data. A
+  ``CTRL`` read is aimed at each edge after the one that accepts the first
+  beat (F) until ``COMMIT`` reads 0, which gives the load edge. Pending
+  writes of ``GROUP_SIZE`` with data one edge before, at and one edge after
+  the load (twice each) must miss, catch and catch the load, so a write acts
+  at the edge at which a read takes its data. ``STATUS`` reads aimed at edges
+  after the one that accepts the last beat (E), on maps that the step limit
+  ends after maps that it does not, find by a binary search the edge L at
+  which bits 3 and 5 change. The two bits must change together, and L is read
+  once more on each side. Writes of bit 5 with data at L - 2 to L + 2 (twice
+  each) must leave the flag set up to L and clear it after, and the log
+  names each write that met the set in one ``clk_core`` cycle.
+- ``reset_core`` cuts ``sticky`` a fourth time with ``rst_core_n`` alone,
+  during the beats of the map that follows a map with the flag set. A read of
+  ``STATUS`` raised at release must return 0.
+- ``registers`` sets the flag with ``STEP_LIMIT`` = 0 and checks against the
+  bench's own register model the same writes of bit 0 alone, bit 5 alone,
+  every bit but 0 and 5, and both, with a framing error pending.
+  ``reset_both`` reads ``STATUS`` after both resets.
+
+The bench drives only ports. It places its accesses from the ``clk_reg`` edge
+that it computes from its own clock, with the data edge three ``clk_core``
+edges later, and it checks the time of that ``clk_reg`` edge and the
+``clk_core`` count at it for every aimed access. Because ``ch_ready`` rises
+only in one cycle of four, an aimed beat is placed on an edge that can take
+it.
+
+On the release 2.1 RTL the configuration loads at F+1, bits 3 and 5 change
+at L = E+132 with the header at E+144, and both writes with data at L met the
+set in one cycle and left the flag set. Six variants of the register file
+written by hand were each caught: the clear of bit 5 taking priority over the
+set (``budget``, at L+0 only), a write of bit 5 also clearing bit 0
+(``budget`` and ``registers``), the flag set one cycle after bit 3
+(``budget``, bits 3 and 5 differ at L+1), a write of bit 0 also clearing bit 5
+(``budget`` and ``registers``), the flag kept through a core reset
+(``budget`` and ``reset_core``), and revision 1 in ``ID`` (every run that reads
+``ID``).
+
+Known gaps: the flag is not read between the two maps of a back-to-back pair,
+since the read would be the firmware read that the pair leaves out, so it is
+only known that one of the two set it. The sweeps use one channel, 8 carriers
+and a step limit of 0, and the same-cycle case is run with ``tm_ready`` high
+only. The flag is set by a map with a step limit above 0 only in the cases
+(``workload``, ``budget`` and ``sticky``), not in the sweeps. In ``registers``
+and ``reset_core`` the bench takes the flag's expected value from header bit
+42, which only the case scripts compare with the model. Every aimed access
+takes its data at the third edge after R, so the fourth-edge timing that the
+interface allows is not run. Only ``LANES`` = 2 is run.
+
 Running
 -------
 
