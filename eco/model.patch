--- a/model/ble_model.py
+++ b/model/ble_model.py
@@ -1,7 +1,7 @@
 import numpy as np
 
 LANES = 2
-REVISION = 1
+REVISION = 2
 ID_VALUE = 0x424CE000 + 16 * LANES + REVISION
 
 MAX_CARRIERS = 4096
@@ -196,6 +196,7 @@
         self.sequence = 0
         self.counters = {SEQ: 0, STEPS: 0, LOOP_CYCLES: 0, LONGEST: 0, POWER: 0, MAP_BITS: 0}
         self.limit_hit = False
+        self.limit_sticky = False
         self.removed = False
         self.estimate = []
         self.discarding = False
@@ -213,6 +214,8 @@
         elif address == STATUS:
             if data & 1:
                 self.framing_error = False
+            if data & 0x20:
+                self.limit_sticky = False
         elif address in PENDING_FIELDS and PENDING_FIELDS[address][0]:
             self.pending[address] = data & PENDING_FIELDS[address][0]
             self.commit = False
@@ -225,10 +228,10 @@
             return int(self.commit), 0xFFFFFFFF
         if address == STATUS:
             value = (int(self.framing_error) | int(self.history_valid) << 1
-                     | int(self.limit_hit) << 3 | int(self.removed) << 4)
+                     | int(self.limit_hit) << 3 | int(self.removed) << 4 | int(self.limit_sticky) << 5)
             known = 0xFFFFFFFF & ~0x4
             if self.in_flight:
-                known &= ~0x1E
+                known &= ~0x3E
             if self.settling:
                 known &= ~0x3
             return value, known
@@ -487,9 +490,10 @@
         self.counters[POWER] = power
         self.removed = removal_steps > 0
         self.limit_hit = limit_hit
+        self.limit_sticky = self.limit_sticky or limit_hit
         summary.update(removal_steps=removal_steps, adding_steps=adding_steps, steps=steps,
                        power=power, budget=config.budget, removed=self.removed,
-                       limit_hit=limit_hit)
+                       limit_hit=limit_hit, limit_sticky=self.limit_sticky)
 
     # tone map
 
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -141,7 +141,7 @@
 
     def map_results(self):
         self.wait_map()
-        self.read(STATUS, 0x1B)
+        self.read(STATUS, 0x3B)
         self.read(SEQ)
         self.read(STEPS)
         self.read(LOOP_CYCLES)
@@ -550,6 +550,79 @@
         previous = summary["map_bits"]
 
 
+def sticky():
+    case = CaseScript("sticky")
+    channel = PowerlineChannel(seed=1101)
+    other = PowerlineChannel(seed=1109)
+
+    # a raised mask on segment 0 leaves adding steps for the limit to cut
+    case.write(CARRIERS, 64)
+    case.write(MASK, mask_word([16, 0, 0, 0]))
+    case.write(STEP_LIMIT, 2)
+    case.write(CTRL, 1)
+    case.read(STATUS)
+    case.estimate(channel.estimate(64, stride=64))
+    case.map_results()
+
+    # bit 5 clears the flag and leaves STATUS[3]
+    case.write(STATUS, 0x20)
+    case.read(STATUS)
+
+    # maps 1 and 2 back to back, both cut short
+    case.estimate(channel.estimate(64, stride=64, seed=1102, noise=0.01))
+    case.estimate(channel.estimate(64, stride=64, seed=1103, noise=0.01))
+    case.map_results()
+    case.write(STATUS, 0x20)
+    case.read(STATUS)
+
+    # Map 3 is cut short and map 4 is not. The new step limit is committed after map 3's first beat, so map 4
+    # loads it and no register access falls between the two maps.
+    fields = channel.estimate(64, stride=64, seed=1104, noise=0.01)
+    case.beat(fields[0], False)
+    case.write(STEP_LIMIT, 0xFFFF)
+    case.write(CTRL, 1)
+    for position, row in enumerate(fields[1:], start=1):
+        case.beat(row, position == len(fields) - 1)
+    case.estimate(channel.estimate(64, stride=64, seed=1105, noise=0.01))
+    case.map_results()
+
+    # cleared, and not set again by a map that ends its adding early
+    case.write(STATUS, 0x20)
+    case.read(STATUS)
+    case.estimate(channel.estimate(64, stride=64, seed=1106, noise=0.01))
+    case.map_results()
+
+    # bits 0 and 5 clear alone
+    case.write(STEP_LIMIT, 2)
+    case.write(CTRL, 1)
+    case.estimate(channel.estimate(64, stride=64, seed=1107, noise=0.01))
+    case.map_results()
+    case.estimate(other.estimate(64, stride=64), last_at=19)
+    case.wait(64)
+    case.read(STATUS)
+    case.write(STATUS, 0x01)
+    case.read(STATUS)
+    case.estimate(other.estimate(64, stride=64, seed=1110), last_at=5)
+    case.wait(64)
+    case.write(STATUS, 0x20)
+    case.read(STATUS)
+    case.write(STATUS, 0xFFFFFFDE)
+    case.read(STATUS)
+    case.estimate(channel.estimate(64, stride=64, seed=1108, noise=0.01))
+    case.map_results()
+    case.write(STATUS, 0x21)
+    case.read(STATUS)
+    require_limits(case, (1, 1, 1, 1, 0, 0, 1, 1))
+    return case
+
+
+def require_limits(case, pattern):
+    """The step limit must end the adding of exactly the maps that the pattern marks."""
+    found = tuple(int(summary["limit_hit"]) for summary in case.engine.maps)
+    if found != pattern:
+        raise ModelError(f"{case.name}: step limit ends maps {found}, not {pattern}")
+
+
 def describe(name, maps):
     rows = []
     for summary in maps:
@@ -562,11 +635,13 @@
             f"removed {int(summary['removed'])} limit {int(summary['limit_hit'])} "
             f"power {summary['initial_power']} -> {summary['power']} budget {summary['budget']} "
             f"blocks {len({group // 4 for group in summary['step_groups']})} "
-            f"framing {int(summary['error_since_map'])} bits {summary['map_bits']}")
+            f"framing {int(summary['error_since_map'])} bits {summary['map_bits']} "
+            f"sticky {int(summary['limit_sticky'])}")
     return f"{name}: {len(maps)} maps\n" + "\n".join(rows)
 
 
-BUILDERS = (workload, groups, budget, commit, framing, short, random_case, one_group, sizes, full_load, timing)
+BUILDERS = (workload, groups, budget, commit, framing, short, random_case, one_group, sizes, full_load, timing,
+            sticky)
 
 
 def generate(folder):
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -11,7 +11,8 @@
 import gen_cases  # noqa: E402
 
 CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
-CASE_NAMES = ("workload", "groups", "budget", "commit", "framing", "short", "random", "sizes", "full", "timing")
+CASE_NAMES = ("workload", "groups", "budget", "commit", "framing", "short", "random", "sizes", "full", "timing",
+              "sticky")
 
 
 def round_away(x):
@@ -82,7 +83,7 @@
 def test_reset_tables():
     assert bm.REQ_RESET[1:] == tuple(round_away(16 * math.log2(2 ** b - 1)) + 56 for b in range(1, 16))
     assert bm.INC_RESET[:15] == tuple(16 * b + 56 for b in range(15))
-    assert bm.ID_VALUE == 0x424CE021
+    assert bm.ID_VALUE == 0x424CE022
 
 
 # arithmetic
@@ -197,7 +198,7 @@
 
 def test_register_rules():
     engine = bm.Engine()
-    assert engine.read(bm.ID)[0] == 0x424CE021
+    assert engine.read(bm.ID)[0] == 0x424CE022
     engine.write(bm.CTRL, 1)
     assert engine.read(bm.CTRL)[0] == 1
     engine.write(bm.MARGIN, 0x1FF)
@@ -214,7 +215,7 @@
     engine.write(bm.POWER, 5)
     engine.write(0x123, 5)
     engine.write(bm.MAP_BITS, 5)
-    assert engine.read(bm.ID)[0] == 0x424CE021
+    assert engine.read(bm.ID)[0] == 0x424CE022
     assert engine.read(bm.POWER)[0] == 0
     assert engine.read(bm.MAP_BITS) == (0, 0xFFFFFFFF)
     assert engine.read(0x123)[0] == 0
@@ -320,6 +321,41 @@
     assert loads[0] == [3, 2]
 
 
+def test_limit_sticky():
+    engine = small_engine(levels=[16], step_limit=1)
+    load_snr(engine, [[100, 100]] * 16)
+    assert engine.read(bm.STATUS)[0] & 0x38 == 0x28
+    engine.write(bm.STEP_LIMIT, 0xFFFF)
+    engine.write(bm.CTRL, 1)
+    engine.start_estimate()
+    summary, _ = load_snr(engine, [[100, 100]] * 16)
+    assert summary["adding_steps"] > 1 and not summary["limit_hit"]
+    assert engine.read(bm.STATUS)[0] & 0x38 == 0x20
+
+    # bits 0 and 5 clear alone, and the other bits of a write do nothing
+    engine.abort()
+    engine.write(bm.STATUS, 0xFFFFFFDE)
+    assert engine.read(bm.STATUS)[0] & 0x21 == 0x21
+    engine.write(bm.STATUS, 0x01)
+    assert engine.read(bm.STATUS)[0] & 0x21 == 0x20
+    engine.abort()
+    engine.write(bm.STATUS, 0x20)
+    assert engine.read(bm.STATUS)[0] & 0x21 == 0x01
+    engine.write(bm.STATUS, 0x21)
+    assert engine.read(bm.STATUS)[0] & 0x21 == 0
+
+    # open while a map is in flight, and cleared by a core reset
+    engine.in_flight = True
+    assert not engine.read(bm.STATUS)[1] & 0x20
+    engine.write(bm.STEP_LIMIT, 0)
+    engine.write(bm.CTRL, 1)
+    engine.start_estimate()
+    summary, _ = load_snr(engine, [[100, 100]] * 16)
+    assert summary["steps"] == 0 and engine.limit_sticky
+    engine.reset_core()
+    assert engine.read(bm.STATUS) == (0, 0xFFFFFFFB)
+
+
 # bits per symbol
 
 def packed_bits(carriers, size, loads):
@@ -403,6 +439,13 @@
     wrong = list(lines)
     wrong[map_bits[-1]] ^= 1 << 4
     assert len(bm.check_script(wrong)) == 1
+    lines = read_case("sticky")
+    status = [n for n, line in enumerate(lines)
+              if line >> 124 == bm.OP_READ and (line >> 32) & 0xFFF == bm.STATUS]
+    for position in (3, 5):
+        wrong = list(lines)
+        wrong[status[position]] ^= 1 << 5
+        assert len(bm.check_script(wrong)) == 1
 
 
 def test_cases_regenerate():
