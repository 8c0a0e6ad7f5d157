--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -146,7 +146,10 @@
                                                     to clear; [1] history valid, RO;
                                                     [2] busy, RO; [3] step limit ended
                                                     the last map's adding, RO; [4] bits
-                                                    were removed in the last map, RO
+                                                    were removed in the last map, RO;
+                                                    [5] step limit ended the adding of
+                                                    a map since the last clear, sticky,
+                                                    write 1 to clear (from release 2.1)
 0x010         ``CARRIERS``      RW     4096         [12:0] carrier count N
 0x011         ``GROUP_SIZE``    RW     1            [4:0] tone-map group size S
 0x012         ``MARGIN``        RW     0            [7:0] target margin m, 1/16 log2
@@ -172,8 +175,8 @@
 ============= ================= ====== ============ =====================================
 
 The ``ID`` value is 0x424C_E000 + 16 x LANES + the revision in bits [3:0],
-which is 0 in release 1.2 and 1 in releases 1.3 and 2.0 (0x424C_E021 at
-``LANES`` = 2). From release 2.0 the revision bits come from tie cells that a
+which is 0 in release 1.2, 1 in releases 1.3 and 2.0, and 2 in release 2.1
+(0x424C_E022 at ``LANES`` = 2). From release 2.0 the revision bits come from tie cells that a
 change of metal alone can set (specification, Revision in metal). A segment of the mask covers 64
 carriers, so segment s applies to carriers 64s to 64s + 63. The reset values
 of ``REQ[1..15]`` are 56, 81, 101, 119, 135, 152, 168, 184, 200, 216, 232,
@@ -188,6 +191,15 @@
 of each loading phase, ``SEARCH_CYCLES`` at the end of each search, and
 ``SEQ`` when a header is sent.
 
+``STATUS`` bits 3 and 4 are also written at the end of each loading phase, so
+they describe the last map only. Maps can follow each other before the MAC
+reads ``STATUS``, and bit 5 keeps the step-limit result for it. The end of a
+loading phase that loads bit 3 with 1 sets bit 5 in the same cycle, and bit 5
+then stays set until a write to ``STATUS`` with bit 5 set. A write clears bit
+0 only if its bit 0 is set and bit 5 only if its bit 5 is set, so the two
+flags are cleared independently. A ``clk_core`` reset clears both. Bits
+[31:6] read 0.
+
 ``MAP_BITS`` holds the bits that one symbol carries under the last map whose
 final word was transferred since the last ``clk_core`` reset: the sum over the map's groups of the stream 0
 and stream 1 loads times the group's carrier count. With N and S as the
@@ -220,6 +232,8 @@
                                             is written again
 framing-error clear in the cycle of a new   the error stays set
 framing error
+step-limit flag clear in the cycle of a     the flag stays set
+loading end that sets it
 access while ``rst_core_n`` is held         waits unacknowledged, and completes
                                             after release against the reset values
 access while ``rst_reg_n`` is held          ``reg_ack`` is low; a request already in
