--- a/model/ble_model.py
+++ b/model/ble_model.py
@@ -1,7 +1,8 @@
 import numpy as np
 
 LANES = 2
-ID_VALUE = 0x424CE000 + 16 * LANES
+REVISION = 1
+ID_VALUE = 0x424CE000 + 16 * LANES + REVISION
 
 MAX_CARRIERS = 4096
 MAX_GROUPS = MAX_CARRIERS // 8
@@ -47,6 +48,7 @@
 LONGEST = 0x083
 SEARCH_CYCLES = 0x084
 POWER = 0x085
+MAP_BITS = 0x086
 
 # script opcodes
 OP_END = 0x0
@@ -192,7 +194,7 @@
         self.error_since_map = False
         self.history_valid = False
         self.sequence = 0
-        self.counters = {SEQ: 0, STEPS: 0, LOOP_CYCLES: 0, LONGEST: 0, POWER: 0}
+        self.counters = {SEQ: 0, STEPS: 0, LOOP_CYCLES: 0, LONGEST: 0, POWER: 0, MAP_BITS: 0}
         self.limit_hit = False
         self.removed = False
         self.estimate = []
@@ -507,10 +509,14 @@
                     value |= precoder[group] << (4 * position)
             index_words.append(value)
 
+        # bits per symbol, with the last group cut to N - S x (G - 1) carriers
         entries = []
+        map_bits = 0
         for start in range(0, carriers, size):
             weakest = loads[start:start + size].min(axis=0)
             entries.append(int(weakest[0]) | int(weakest[1]) << 4)
+            map_bits += int(weakest.sum()) * min(size, carriers - start)
+        check_width("MAP_BITS", map_bits, 17, False)
         load_words = []
         for word in range(0, len(entries), 8):
             value = 0
@@ -522,9 +528,11 @@
         status = (int(self.map_history) | int(self.removed) << 1 | int(self.limit_hit) << 2
                   | int(self.error_since_map) << 3)
         header = (self.sequence | count << 16 | size << 32 | status << 40 | carriers << 48)
-        summary.update(sequence=self.sequence, words=count, error_since_map=self.error_since_map)
+        summary.update(sequence=self.sequence, words=count, error_since_map=self.error_since_map,
+                       map_bits=map_bits)
 
         self.counters[SEQ] = self.sequence
+        self.counters[MAP_BITS] = map_bits
         self.sequence = (self.sequence + 1) & 0xFFFF
         self.error_since_map = False
 
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1,4 +1,5 @@
 #!/usr/bin/env python3
+import copy
 import math
 import sys
 from pathlib import Path
@@ -6,8 +7,8 @@
 import numpy as np
 
 from ble_model import (
-    BUDGET, CARRIERS, CTRL, GROUP_SIZE, ID, INC, LONGEST, LOOP_CYCLES, MARGIN, MASK, NO_KEY, POWER,
-    REQ, SEARCH_CYCLES, SEQ, SMOOTH, STATUS, STEP_LIMIT, STEPS, Engine, ModelError, beat_line,
+    BUDGET, CARRIERS, CTRL, GROUP_SIZE, ID, INC, LONGEST, LOOP_CYCLES, MAP_BITS, MARGIN, MASK, NO_KEY,
+    POWER, REQ, SEARCH_CYCLES, SEQ, SMOOTH, STATUS, STEP_LIMIT, STEPS, Engine, ModelError, beat_line,
     check_script, end_line, format_script, pack_channel, read_line, wait_line, wait_map_line,
     word_line, write_line,
 )
@@ -147,6 +148,8 @@
         self.read(LONGEST)
         self.read(POWER)
         self.read(SEARCH_CYCLES, 0)
+        self.read(MAP_BITS)
+        self.read(ID)
 
     def save(self, folder):
         self.lines.append(end_line())
@@ -356,6 +359,7 @@
     case.estimate(other.estimate(64, stride=64), last_at=19)
     case.wait(64)
     case.read(STATUS, 0x3)
+    case.read(MAP_BITS)
     case.estimate(other.estimate(64, stride=64, seed=502), last_at=0)
     case.estimate(other.estimate(64, stride=64, seed=503), last_at=62)
     case.estimate(channel.estimate(64, stride=64, seed=504, noise=0.01))
@@ -369,6 +373,7 @@
                   extra=other.estimate(100, stride=40, seed=506))
     case.wait(64)
     case.read(STATUS, 0x3)
+    case.read(MAP_BITS)
     case.write(STATUS, 1)
     case.read(STATUS, 0x3)
     case.estimate(channel.estimate(64, stride=64, seed=507, noise=0.01))
@@ -462,6 +467,89 @@
     return case
 
 
+def sizes():
+    case = CaseScript("sizes")
+    channel = PowerlineChannel(seed=901)
+
+    # N not a multiple of S, S above N, S = 1, and a clamped pair (45, 29) that loads as (40, 16)
+    shapes = ((8, 3), (16, 3), (104, 3), (8, 5), (24, 5), (32, 5), (16, 7), (48, 7), (8, 13), (24, 13),
+              (40, 13), (200, 13), (8, 16), (8, 9), (16, 15), (32, 11), (64, 6), (48, 14), (24, 1),
+              (45, 29))
+    for number, (written, size) in enumerate(shapes):
+        carriers = written - written % 8
+        case.write(CARRIERS, written)
+        case.write(GROUP_SIZE, size)
+        case.write(CTRL, 1)
+        case.estimate(channel.estimate(carriers, stride=1024 // carriers, seed=910 + number, noise=0.02))
+        case.map_results()
+        require_loaded_last_group(case)
+    return case
+
+
+def require_loaded_last_group(case):
+    """The last group must carry bits, so that its own carrier count shows in MAP_BITS."""
+    summary = case.engine.maps[-1]
+    carriers, size = summary["carriers"], summary["group_size"]
+    last = size * ((carriers - 1) // size)
+    if not case.engine.bits.read(slice(last, carriers)).min(axis=0).any():
+        raise ModelError(f"{case.name}: map {summary['sequence']} has no bits in its last group")
+
+
+def full_load():
+    case = CaseScript("full")
+    channel = PowerlineChannel(seed=951)
+
+    # REQ at 0 lets any stream carry 15 bits, which gives the largest MAP_BITS
+    for b in range(1, 16):
+        case.write(REQ + b, 0)
+    case.write(BUDGET, 0xFFFFFFFF)
+    case.write(GROUP_SIZE, 13)
+    case.write(CTRL, 1)
+    case.estimate(channel.estimate(4096, seed=952, noise=0.01))
+    case.map_results()
+    if case.engine.maps[-1]["map_bits"] != 4096 * 30:
+        raise ModelError(f"{case.name}: MAP_BITS {case.engine.maps[-1]['map_bits']} is not 122,880")
+    return case
+
+
+def timing():
+    case = CaseScript("timing")
+    channel = PowerlineChannel(seed=971)
+
+    # 24 maps of 8 carriers, each with a MAP_BITS that differs from the one before
+    case.write(CARRIERS, 8)
+    previous = 0
+    seed = 972
+    for number in range(24):
+        size = 1 + (5 * number) % 16
+        while True:
+            fields = channel.estimate(8, stride=128, seed=seed, drift=0.05, noise=0.05)
+            seed += 1
+            trial = copy.deepcopy(case.engine)
+            trial.write(GROUP_SIZE, size)
+            trial.write(CTRL, 1)
+            for position, row in enumerate(fields):
+                trial.beat(pack_channel(row), position == 7)
+            if trial.maps[-1]["map_bits"] != previous:
+                break
+        case.write(GROUP_SIZE, size)
+        case.write(CTRL, 1)
+        case.estimate(fields)
+        case.map_results()
+        previous = case.engine.maps[-1]["map_bits"]
+    require_new_map_bits(case)
+    return case
+
+
+def require_new_map_bits(case):
+    """Each map's MAP_BITS must differ from the one before it, and the first from 0."""
+    previous = 0
+    for summary in case.engine.maps:
+        if summary["map_bits"] == previous:
+            raise ModelError(f"{case.name}: map {summary['sequence']} keeps MAP_BITS {previous}")
+        previous = summary["map_bits"]
+
+
 def describe(name, maps):
     rows = []
     for summary in maps:
@@ -474,11 +562,11 @@
             f"removed {int(summary['removed'])} limit {int(summary['limit_hit'])} "
             f"power {summary['initial_power']} -> {summary['power']} budget {summary['budget']} "
             f"blocks {len({group // 4 for group in summary['step_groups']})} "
-            f"framing {int(summary['error_since_map'])}")
+            f"framing {int(summary['error_since_map'])} bits {summary['map_bits']}")
     return f"{name}: {len(maps)} maps\n" + "\n".join(rows)
 
 
-BUILDERS = (workload, groups, budget, commit, framing, short, random_case, one_group)
+BUILDERS = (workload, groups, budget, commit, framing, short, random_case, one_group, sizes, full_load, timing)
 
 
 def generate(folder):
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -11,7 +11,7 @@
 import gen_cases  # noqa: E402
 
 CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
-CASE_NAMES = ("workload", "groups", "budget", "commit", "framing", "short", "random")
+CASE_NAMES = ("workload", "groups", "budget", "commit", "framing", "short", "random", "sizes", "full", "timing")
 
 
 def round_away(x):
@@ -82,7 +82,7 @@
 def test_reset_tables():
     assert bm.REQ_RESET[1:] == tuple(round_away(16 * math.log2(2 ** b - 1)) + 56 for b in range(1, 16))
     assert bm.INC_RESET[:15] == tuple(16 * b + 56 for b in range(15))
-    assert bm.ID_VALUE == 0x424CE020
+    assert bm.ID_VALUE == 0x424CE021
 
 
 # arithmetic
@@ -197,7 +197,7 @@
 
 def test_register_rules():
     engine = bm.Engine()
-    assert engine.read(bm.ID)[0] == 0x424CE020
+    assert engine.read(bm.ID)[0] == 0x424CE021
     engine.write(bm.CTRL, 1)
     assert engine.read(bm.CTRL)[0] == 1
     engine.write(bm.MARGIN, 0x1FF)
@@ -213,8 +213,10 @@
     engine.write(bm.ID, 0)
     engine.write(bm.POWER, 5)
     engine.write(0x123, 5)
-    assert engine.read(bm.ID)[0] == 0x424CE020
+    engine.write(bm.MAP_BITS, 5)
+    assert engine.read(bm.ID)[0] == 0x424CE021
     assert engine.read(bm.POWER)[0] == 0
+    assert engine.read(bm.MAP_BITS) == (0, 0xFFFFFFFF)
     assert engine.read(0x123)[0] == 0
     engine.write(bm.CTRL, 0)
     assert engine.read(bm.CTRL)[0] == 0
@@ -318,6 +320,56 @@
     assert loads[0] == [3, 2]
 
 
+# bits per symbol
+
+def packed_bits(carriers, size, loads):
+    engine = bm.Engine()
+    engine.write(bm.CARRIERS, carriers)
+    engine.write(bm.GROUP_SIZE, size)
+    engine.write(bm.CTRL, 1)
+    engine.start_estimate()
+    engine.precoder.write(slice(0, carriers // 8), 0)
+    engine.bits.write(slice(0, carriers), np.array(loads, dtype=np.int64))
+    summary = {}
+    engine.pack(engine.active, summary)
+    return summary["map_bits"], engine
+
+
+def test_map_bits_groups():
+    # groups of 5, 5, 5, 5 and 4 carriers; the weakest stream of each group counts
+    loads = [[3, 2]] * 24
+    loads[7] = [1, 2]
+    loads[22] = [3, 0]
+    assert packed_bits(24, 5, loads)[0] == 5 * 5 + 3 * 5 + 5 * 5 + 5 * 5 + 3 * 4
+    # S above N is one group of N carriers
+    assert packed_bits(8, 16, [[4, 5]] * 8)[0] == 9 * 8
+    loads = [[b % 16, (3 * b) % 16] for b in range(16)]
+    assert packed_bits(16, 1, loads)[0] == sum(a + b for a, b in loads)
+    # N = 16 at S = 15 leaves a last group of one carrier
+    loads = [[2, 2]] * 15 + [[15, 15]]
+    assert packed_bits(16, 15, loads)[0] == 4 * 15 + 30
+    assert packed_bits(4096, 13, [[15, 15]] * 4096)[0] == 122880
+
+
+def test_map_bits_rules():
+    engine = bm.Engine()
+    engine.write(bm.CARRIERS, 16)
+    engine.write(bm.GROUP_SIZE, 3)
+    engine.write(bm.CTRL, 1)
+    run_lines(engine, flat_channel(16))
+    assert engine.read(bm.MAP_BITS)[1] == 0
+    engine.wait_map()
+    bits = engine.maps[-1]["map_bits"]
+    assert bits > 0 and engine.read(bm.MAP_BITS) == (bits, 0xFFFFFFFF)
+    # a framing error sends no map and keeps the value
+    assert run_lines(engine, flat_channel(16), last_at=9) == []
+    assert engine.read(bm.MAP_BITS)[0] == bits
+    engine.write(bm.MAP_BITS, 0)
+    assert engine.read(bm.MAP_BITS)[0] == bits
+    engine.reset_core()
+    assert engine.read(bm.MAP_BITS) == (0, 0xFFFFFFFF)
+
+
 # cases
 
 def read_case(name):
@@ -346,6 +398,11 @@
     wrong = list(lines)
     del wrong[words[-1]]
     assert bm.check_script(wrong)
+    map_bits = [n for n, line in enumerate(lines)
+                if line >> 124 == bm.OP_READ and (line >> 32) & 0xFFF == bm.MAP_BITS]
+    wrong = list(lines)
+    wrong[map_bits[-1]] ^= 1 << 4
+    assert len(bm.check_script(wrong)) == 1
 
 
 def test_cases_regenerate():
