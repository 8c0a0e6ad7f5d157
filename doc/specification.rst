Martin-BLE specification
========================

Martin-BLE is the bit-loading and precoder-selection engine of a G.hn MIMO
powerline modem. It takes one noise-whitened 2x2 channel estimate per carrier
from the channel estimator, chooses a unitary precoder for each group of eight
carriers, smooths the per-stream SNR over successive estimates, loads bits by
Levin-Campello tightening and sends the grouped tone map to the MAC. The block
is one flat level, ``martin_ble``, in sky130hd with nine kit SRAMs. It runs at
80 MHz on ``clk_core``, and its register port runs on ``clk_reg`` at 50 MHz.

Ports, registers, the tone-map format and reset behaviour are specified in the
interface document (doc/interface.rst). This document specifies the function
bit by bit, the schedule, the memories, clocking and the floorplan. The
reference model in ``model/`` implements exactly the arithmetic below, and the
testbench compares the RTL with it word for word.

Operation
---------

Processing is one map at a time, in three phases.

1. Search. Carriers arrive on the channel stream. The front end forms the
   Gram matrix and the determinant term of each carrier and fills one of three
   group buffers. The search lanes try all 16 codebook entries on every
   carrier of a group, the search control picks the entry with the best group
   sum rate, and the winner is evaluated once more on each carrier of the
   group to give both streams' SNR. The history unit smooths these against
   the stored values and writes the smoothed SNR memory. The precoder index
   of each group goes to the precoder memory.
2. Loading. Once the last group is written, the bit loader runs an initial
   allocation pass over all groups, then greedy steps that remove bits until
   the power budget holds, a second candidate pass, and greedy steps that add
   bits while the budget, the target margin and the PSD mask allow.
3. Packing. The packer reads the precoder indices and the bit tables and sends
   the tone map on the tone-map stream.

``ch_ready`` is low from the acceptance of the last carrier of an estimate
until the last tone-map word has been accepted. The configuration in use is
the active copy, which is loaded from the pending copy when the first carrier
of an estimate is accepted and the commit bit is set (see the interface
document).

Number formats
--------------

All arithmetic is on integers. ``>>>`` is an arithmetic shift right (a floor
division by a power of two), ``clamp(x, lo, hi)`` limits x to the closed
range, and ``round`` rounds half away from zero. Log values are in units of
1/64 of a binary logarithm inside the search and 1/16 in the SNR memory and
the loader.

Channel estimate
~~~~~~~~~~~~~~~~

``ch_data`` holds h11, h12, h21 and h22, each as a 12-bit two's complement
real part followed by a 12-bit imaginary part, with h11 real in bits [11:0]:

====== ========== ====== ==========
bits   field      bits   field
====== ========== ====== ==========
11:0   h11 real   59:48  h21 real
23:12  h11 imag   71:60  h21 imag
35:24  h12 real   83:72  h22 real
47:36  h12 imag   95:84  h22 imag
====== ========== ====== ==========

The estimate is noise-whitened and scaled so that a Gram entry of 1024 stands
for an SNR of 1 (0 dB).

Gram matrix and determinant
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The front end forms G = H^H H exactly::

  g11 = h11r^2 + h11i^2 + h21r^2 + h21i^2
  g22 = h12r^2 + h12i^2 + h22r^2 + h22i^2
  g12r = h11r*h12r + h11i*h12i + h21r*h22r + h21i*h22i
  g12i = h11r*h12i - h11i*h12r + h21r*h22i - h21i*h22r

and scales it by 1/64, so that the unit SNR is s = 16::

  p11 = g11 >> 6            19 bits, unsigned
  p22 = g22 >> 6            19 bits, unsigned
  qr  = g12r >>> 6          20 bits, signed
  qi  = g12i >>> 6          20 bits, signed
  T   = p11 + p22           20 bits, unsigned
  D   = max((16 + p11) * (16 + p22) - qr^2 - qi^2, 1)     38 bits, unsigned
  Ldet = L(D)

D is 256 det(I + G/1024). It is never below 1 for a real channel. The
clamp only defines the result for every input.

Logarithm
~~~~~~~~~

L(x) is the binary logarithm of a positive integer in 1/64 units, from a
leading-one detector and a 64-entry table::

  e    = position of the most significant 1 of x (0 for x = 1)
  m    = ((x << 6) >> e) & 63          the six bits below the leading one
  L(x) = 64*e + TLOG[m]
  TLOG[m] = round(64 * log2(1 + (2*m + 1)/128))

L(0) is 0. TLOG is:

  1, 2, 4, 5, 6, 8, 9, 10, 12, 13, 14, 15, 16, 18, 19, 20,
  21, 22, 23, 25, 26, 27, 28, 29, 30, 31, 32, 33, 34, 35, 36, 37,
  38, 39, 40, 41, 42, 43, 43, 44, 45, 46, 47, 48, 49, 50, 50, 51,
  52, 53, 54, 55, 55, 56, 57, 58, 58, 59, 60, 61, 61, 62, 63, 64

For x below 64 the shift fills the low bits with zeros. L of a 38-bit value is
at most 2,560, so every log value fits 12 bits.

Codebook
~~~~~~~~

Entry i = 4t + p (t, p = 0 to 3) is the Givens rotation
V = [[cos q, -sin q e^(-jf)], [sin q e^(jf), cos q]] with q = t pi/8 and
f = p pi/4. For the first column of V the lane needs
a = cos^2 q g11 + sin^2 q g22 + sin 2q Re(g12 e^(jf)), held as four
coefficients in 1/1024 units:

===== ==== ==== ===== ===== ===== ==== ==== ===== =====
entry cc   ss   kr    ki    entry cc   ss   kr    ki
===== ==== ==== ===== ===== ===== ==== ==== ===== =====
0     1024 0    0     0     8     512  512  1024  0
1     1024 0    0     0     9     512  512  724   724
2     1024 0    0     0     10    512  512  0     1024
3     1024 0    0     0     11    512  512  -724  724
4     874  150  724   0     12    150  874  724   0
5     874  150  512   512   13    150  874  512   512
6     874  150  0     724   14    150  874  0     724
7     874  150  -512  512   15    150  874  -512  512
===== ==== ==== ===== ===== ===== ==== ==== ===== =====

Entries 0 to 3 are all the identity, since the phase has no effect at q = 0.
They tie, and a tie goes to the lowest index, so entry 0 stands for the
identity.

Lane
~~~~

For one carrier and one entry i::

  A  = cc_i*p11 + ss_i*p22 + kr_i*qr - ki_i*qi        32 bits, signed
  a  = clamp(A >>> 10, 0, T)
  d  = T - a
  la = L(16 + a)
  ld = L(16 + d)
  metric = la + ld                                   13 bits

a and d are the diagonal of V^H G V. Since det(I + V^H G V) = det(I + G),
the sum rate of the entry is 2 log2 det(I + G) - log2(1 + a) - log2(1 + d)
in scaled units, so the best entry has the smallest metric.

Group search
~~~~~~~~~~~~

The group sum of entry i is the sum of its metric over the eight carriers of
the group (16 bits). The winner w of the group is the entry with the smallest
sum, the lowest index on a tie.

Re-evaluation
~~~~~~~~~~~~~

The winner is evaluated again on each carrier of the group. The stream SNRs
are kept as 16 log2(1 + SINR), with the MMSE SINR of each stream::

  r0 = Ldet - ld - 256          stream 0, the first column of V
  r1 = Ldet - la - 256          stream 1
  snr_k = clamp(r_k >>> 2, 0, 255)

Here 256 is 64 log2(16), the scale of D against the two log terms. An SNR
value v stands for 1 + SINR = 2^(v/16), so one step is about 0.19 dB and the
range ends near 48 dB.

History
~~~~~~~

Let old be the SNR memory's value for the same carrier and stream, and
old_index the precoder index stored for the group by the previous map. The
stored value is::

  smooth = history_valid and old_index == w
  new    = smooth ? old + ((snr - old) >>> k) : snr        k = SMOOTH_SHIFT

with the difference taken as a 9-bit signed value. k = 0 stores the new
value unchanged. The flag ``history_valid`` is set when a map's last group
has been written without a framing error, and cleared by a ``clk_core``
reset, by a framing error, and by a load of the active configuration that
changes the carrier count. Its value for an estimate is taken after any load
at the estimate's first carrier, so a load that changes the carrier count
clears it first and that estimate is stored unsmoothed. A group whose
precoder changed is stored unsmoothed, because the stream SNRs of two
precoders are not comparable.

Bit loading
~~~~~~~~~~~

The loader reads the smoothed SNR v of each carrier c and stream k. With the
active configuration (margin m, tables REQ and INC, mask levels, budget and
step limit)::

  x(b)    = REQ[b] + m - v                 b = 1 to 15, 11 bits signed
  lim     = MASK[c >> 6]                   8 bits signed; -128 notches the carrier
  b_init  = 0                              if the carrier is notched
          = largest b in 1..15 with x(b) <= min(0, lim), else 0

x(b) is the log2 of the power that b bits need on the stream, relative to the
nominal power, in 1/16 units. The initial load is the largest that fits at
the nominal power and under the PSD mask.

Power is a linear sum in units of 1/256 of one stream's nominal power::

  E(x)    = x' = clamp(x, -512, 127);  i = x' >>> 4;  f = x' & 15
            i >= 0 ? EXP[f] << i : EXP[f] >> -i
  EXP[f]  = round(256 * 2^(f/16))
          = 256, 267, 279, 292, 304, 318, 332, 347,
            362, 378, 395, 412, 431, 450, 470, 490
  P       = sum of E(x(b_init)) over every stream with b_init >= 1     32 bits

Each stream has two candidate keys, eight bits, where a smaller key is
better and 255 means none:

* removal, for a stream with b >= 1: the saving is
  r = INC[b - 1] + m - v, and the key is clamp(128 - r, 0, 254);
* adding, for a stream with b < 15 that is not notched and has
  x(b + 1) <= lim: the cost is c = INC[b] + m - v, and the key is
  clamp(c + 128, 0, 254).

A group's candidate is its smallest key over its 16 streams, the lowest
2 x carrier + stream on a tie. The winner of a step is the group with the
smallest candidate key, the lowest group on a tie. Groups at or above N/8 have
no candidate (key 255), including the unused groups of a partly filled last
block.

The loading phase runs:

1. Initial pass: b_init for every stream, written to the bit tables, P, and
   the removal candidate of every group.
2. Removal: while P > BUDGET, take the winner. If its key is 255, stop.
   Otherwise lower its load by one and set P = max(P - E(r), 0), where r is
   computed from the stream's values and not from the clamped key.
3. Add pass: the adding candidate of every group.
4. Adding: while fewer than STEP_LIMIT adding steps have been taken, take the
   winner. If its key is 255, stop. With c computed from the stream's values,
   if P + E(c) > BUDGET, stop. Otherwise raise its load by one and add E(c)
   to P.

The removal phase is bounded by the number of loaded bits, and the step
limit bounds only the adding phase, so the map never leaves over the budget
unless every load is already zero. INC[b] is the log2 of the power that takes
a stream from b to b + 1 bits, and REQ the log2 of the total power for b
bits. The block does not check that the two tables agree.

A removal step and an adding step both count as a step. The status registers
record the steps, the cycles spent in steps and the longest step of the last
map, whether bits were removed, and whether the step limit ended the adding.

Tone-map grouping
~~~~~~~~~~~~~~~~~

With group size S (1 to 16) the map has ceil(N/S) entries. Entry j holds, for
each stream, the smallest load over carriers jS to min(N, (j+1)S) - 1, so
each group is loaded to its weakest carrier. The word format is in the
interface document.

Units
-----

===================== ====================================================
module                function
===================== ====================================================
``martin_ble``        top level: units, memory port merge, scan ports
``ble_frontend``      channel input, framing, Gram matrix and Ldet, three
                      group buffers
``ble_lane``          one codebook entry on one carrier per cycle
``ble_search``        slot schedule, codebook, group sums, winner,
                      re-evaluation of the winner
``ble_history``       smoothing, SNR memory and precoder index writes
``ble_loader``        initial pass, block minima, greedy step loop
``ble_packer``        tone map from the precoder and bit-table memories
``ble_regs``          pending and active configuration, status, counters
``ble_regport``       request/acknowledge port on ``clk_reg``
``ble_sram_snr``      wrapper of one smoothed-SNR macro
``ble_sram_bits``     wrapper of one bit-table macro
``ble_sram_prec``     wrapper of the precoder macro
``ble_clock_gate``    wrapper of the clock gate cell
``ble_sync``          two-flop synchronizer
``ble_reset_sync``    reset synchronizer with test bypass
===================== ====================================================

Size
~~~~

``LANES`` is 2. The planned sizes are those of the first synthesis at the slow
corner on the approved cell list, with register names kept and scan flops not
yet swapped in. The SRAMs are not counted.

=================== ===========
unit                cells
=================== ===========
front end           7,758
search lanes (two)  2,856
search control      2,936
history             565
bit loader          17,848
packer              2,967
registers           3,571
wrappers            1,313
top level           380
total               40,194
=================== ===========

The lanes need no multiplier (see the search schedule below), so two lanes
are smaller than one general lane would be. The loader is the largest unit.
Its 128 block minima with their gates and readout take about 5,900 cells, and
the eight key units, each with two 16-entry table lookups, about 4,300.

The sign-off limit on the cell count is a ceiling at twice the requirements'
37,000 cells, because synthesis settings alone move a count by about half. It
is not a planned size.

Search schedule
~~~~~~~~~~~~~~~

With L lanes (the parameter ``LANES``, 1 to 3) a carrier takes
S = ceil(16/L) search cycles, and in search slot j lane l evaluates entry
jL + l where that is below 16. A group period is 8S search cycles for group
g + 1 followed by the eight re-evaluation cycles of group g, one carrier each
on lane 0. At two lanes this is 72 cycles, and a 4,096-carrier map needs 512
periods. The first period has no re-evaluation and the last has no search, so
the search of a map takes about 511 x 72 + 64 cycles plus the lane and winner
latency of the last group and the fill of the first. The lane and winner
latency must stay below 8S - 4 cycles, so that group g's winner is ready when
its re-evaluation starts. The search waits at a period boundary when the next
group is not yet complete in the front end.

The front end holds three group buffers, used in turn for filling, searching
and re-evaluating. It takes one carrier every four cycles while a buffer is
free, which is faster than the search needs (one carrier every S + 1 cycles),
and shares its multipliers over those four cycles. The Gram entries take four
12 x 12 products a cycle, and D takes one 20 x 20 product a cycle in slices.
The lanes need no general multiplier. The codebook has only the coefficients
150, 512, 724, 874 and 1,024, so the search control forms their multiples of
p22 - p11, qr and qi once per carrier and every lane selects and adds them.

Greedy step
~~~~~~~~~~~

A loader step takes six cycles from the edge that latches its first read to
the edge that latches the next step's first read. The addresses of the first
reads go straight from the winner register to the macros, whose own input
registers latch them.

===== ==================================================================
cycle work
===== ==================================================================
1     the macros latch SNR row g, bit-table word 2g and precoder word A;
      the exit test of the phase; the mask level of the group; first
      quarter of the masked tree
2     bit-table word 2g + 1 and precoder word B; second quarter of the tree
3     the first data is at the wrappers; keys of carriers 0 to 3, with the
      chosen stream at its new load; third quarter of the tree
4     the second data; keys of carriers 4 to 7; the exact r or c of the
      chosen stream; the best of the block's other three groups; last
      quarter of the tree
5     the smallest of the 16 keys gives the group's new candidate; E() of
      the chosen stream and the budget test of the adding phase
6     the bit-table word and the group's precoder field are written when
      the bit moves; block minimum; one compare with the tree result; next
      winner and P registered
===== ==================================================================

The bit-table write waits for cycle 6 because the adding phase may still
refuse the step on its budget test in cycle 5, and nothing may be written
before that test.

A block is four groups, the two precoder words A = 2(g >> 2) and B = A + 1.
The loader keeps 128 block minima in registers. While a step runs, a
pipelined tree finds the minimum over the other 127 blocks with the active
block masked, since none of them can change during the step, and one compare
at the end of the step gives the next winner. The tree is one 32-input
minimum used in four successive cycles with a running minimum, which has the
same result and tie rule as a 128-input tree at a quarter of its area. A
step that picks the group just written reads it after the write, so no
bypass is needed. No other unit
uses the memories during loading, so the loop has no contention. The initial
and add passes take two cycles a group, since each bit-table bank holds two
carriers of a group and reads one word a cycle.

Memories
--------

Every macro uses port 0 only. Port 1 is tied off (``csb1`` high, ``clk1`` and
``addr1`` low) and its outputs are left open. A unit that drives a port
request in a cycle sees the read data on the wrapper's output two cycles
later, because the macro latches its inputs at the end of the request cycle,
reads after the falling edge, and the wrapper registers ``dout0`` at the end
of the next cycle. A unit that does not use a macro drives ``csb`` and ``web``
high and every other request bit low, so the top level merges the requests of
all units with AND and OR gates.

============= ======================================== ===== ==================================
memory        macro                                    count word
============= ======================================== ===== ==================================
smoothed SNR  ``sky130_sram_2kbyte_1rw1r_32x512_8``    4     bank b, address g: carrier 8g+2b
                                                             stream 0 [7:0], stream 1 [15:8];
                                                             carrier 8g+2b+1 [23:16], [31:24]
bit tables    ``sky130_sram_1kbyte_1rw1r_8x1024_8``    4     bank c mod 4, address c >> 2:
                                                             stream 0 load [3:0], stream 1 [7:4]
precoder      ``sky130_sram_1kbyte_1rw1r_32x256_8``    1     address g >> 1, group g even in
                                                             [15:0], odd in [31:16]
============= ======================================== ===== ==================================

A group's 16-bit precoder field holds the precoder index in [3:0], the
candidate stream in [4], the candidate carrier in [7:5] and the candidate key
in [15:8]. The search writes the index with a byte mask, and the loader
rewrites the whole field. Memory contents are not reset.

Clocks, resets and test
-----------------------

``clk_core`` runs every unit except the ``clk_reg`` half of the register port,
which runs on ``clk_reg``. The two clocks are asynchronous. The only crossing
is the register handshake. The request level crosses into ``clk_core``
through a two-flop synchronizer, and the acknowledge level crosses back the
same way. The address, write flag, write data and read data are held
registers, sampled only while the synchronized handshake says they are
stable, and they have no reset, so a reset of one side never changes them
while the other side samples them.

Clock gates (``ble_clock_gate``, the kit's ``sdlclkp``) sit on every wide
register bank with an enable. A unit's busy enable is folded into each bank's
enable, so every flop sees at most one gate and the clock tree has a single
gate level. The test enable of every gate is ``scan_en``. The SRAM clock pins
hang on the same tree as the flops.

Both resets are asserted asynchronously and released through
``ble_reset_sync`` in their own domain. ``test_mode`` bypasses the reset
synchronizers so that scan controls the reset directly. Full scan uses nine
chains, stitched by location after the first global placement, with no chain
crossing a domain and no lockup latch. Chains 0 to 7 are on ``clk_core`` and
balanced within 5%. Chain 8 holds the ``clk_reg`` flops and is short. No chain
ends on a synchronizer's first stage. In the functional mode ``scan_en`` and
``test_mode`` are held at 0. In the shift mode ``test_mode`` is 1 and
``scan_en`` is free and timed, so shift and capture are both timed at 20 MHz.
Every port is then budgeted at 40% of the 50 ns period, counted from the mean
clock arrival like the functional budgets, and ``scan_en`` is timed against
``clk_core`` alone, because the tester drives both clocks and ``scan_en`` from
one timebase.

A four-state simulation starts with every flop and input unknown, holds both
resets for the minimum time of the interface document with the clocks
running, and requires ``ch_ready``, ``tm_valid``, ``tm_first``, ``tm_last``,
``reg_ack`` and the reads of ``ID`` and ``STATUS`` to be known after release.
It runs on the RTL, the synthesized netlist and the routed netlist, and must
fail on a routed netlist whose ``STATUS[5]`` flop ``u_regs.limit_sticky``
has lost its reset.

The block is flat, so there is no timing across a hierarchy to check and the
IR-drop limit is not shared with another level.

Floorplan
---------

The outline is derived from the synthesized netlist. Utilization counts the
standard cells as placed (scan twins in, taps, tree and repair out) plus the
macros, over the core. At 45% with 444,171 um2 of cells and 2,141,959 um2 of
macros the core is 5.745 mm2. The die is a 1.6:1 rectangle and the core is
inset by about 10 um on every side, rounded to whole sites and rows:

============ =================== ==============
item         size (um)           area (mm2)
============ =================== ==============
die          3,059.46 x 1,912.16 5.850
core         3,039.22 x 1,890.40 5.745
band         3,039 x about 1,000
============ =================== ==============

The outline becomes a locked limit at RTL freeze. From then on the floorplan
takes the die size as a setting rather than deriving it, so later netlists
keep the same core and macro places. Release 2.0's netlist fills it to
45.05% at the floorplan.

The macros stand in two rows inside the north and south core edges, which
leaves one band of logic about 1,000 um tall between them. The four SNR
macros form the north row in MY and R0 pairs, with their port-0 pins facing
the band. The south row holds the bit tables with the precoder macro in the
middle, in R180 and MX pairs, with their pins facing north. Each row stands
20 um or a little more inside the core edge. The strip between a row and the
core edge holds no cells and carries the port-1 tie-offs, whose pins are on
the macros' outer edges. The top edge of each macro is moved by up to 6.9 um
so that it sits 0.8 to 1.5 um above a multiple of the 6.9 um routing pitch of
met4, where the macros' pin rows route cleanly. Channels between macros are
60 um wide, above the 50 um that their side pins need, and the channel
mouths carry soft blockages so that the placer does not fill them. The west
438 um of the south row hold no macro and take the clock entry, the register
port and its reset synchronizer.

============ ====== ======== ======== ===========
macro        orient x (um)   y (um)   row offset
============ ====== ======== ======== ===========
u_snr_0      MY     73.60    1,461.41 23.33
u_snr_1      R0     816.50   1,461.41 23.33
u_snr_2      MY     1,559.40 1,461.41 23.33
u_snr_3      R0     2,302.30 1,461.41 23.33
u_bits_0     R180   448.50   37.69    26.81
u_bits_1     MX     963.70   37.69    26.81
u_prec       MX     1,478.90 31.45    20.57
u_bits_2     R180   2,018.48 37.69    26.81
u_bits_3     MX     2,533.68 37.69    26.81
============ ====== ======== ======== ===========

The channel pins (``ch_*``) are on the west edge and the tone-map pins
(``tm_*``) on the east edge, both within the band. The register port, the
resets, the scan ports and ``clk_reg`` are on the south edge under the west
gap, and ``clk_core`` enters on the south edge 20 um from the southwest corner.
The pin placer found these places for release 1.2. Release 2.0 reads them
from a table generated from release 1.3's routed layout (``flow/pins.tcl``),
so that chip integration sees the same abstract, since the placer put most
pins elsewhere on the new netlist. Signals route on met1 to met4.

Power grid
~~~~~~~~~~

The grid has met1 rails, 1.6 um met4 straps at a 27.6 um pitch where there are
rows, 3.2 um met5 straps at a 54.4 um pitch over the whole die, and a macro
grid that joins met5 to each SRAM's met4 ring. The supply pins are the met5
strap ends on the west and east edges, and sign-off feeds the IR analysis
there alone.

The static drop is at most 3% of 1.8 V on each rail (54 mV). A met5 strap fed
at both ends with a uniform load has its largest drop at the middle,
I R / 8 with R = 0.0285 ohm/sq x L / w. With about 80 mA for the whole block
(the logic plus 4 mA for each SRAM), L = 3.06 mm and 35 straps of 3.2 um on
each net, the met5 drop is about 8 mV, or 0.4%. That leaves most of the
budget for the vias, the met4 straps and the rails. The SRAM figure of 4 mA
is the specification's assumption and includes what the macro's Liberty
gives, so drop figures for the macros are estimates.

Clock tree
~~~~~~~~~~

``clk_core`` enters on the south edge 20 um from the southwest corner.
Insertion delay is at most 3.5 ns and skew at most 0.7 ns at every corner,
counted over flops and SRAM clock pins, so the slow corner binds. The clock
network of ``clk_core`` holds clock inverters (``clkinv_1`` in delay pairs,
``clkinv_2`` to ``clkinv_8`` in the tree), non-inverting clock buffers
(``clkbuf_2`` to ``clkbuf_8``, the bank buffers) and the clock gates
(``sdlclkp_2`` and ``sdlclkp_4``) only, and that of ``clk_reg`` ``clkinv_4``
and ``clkinv_8`` from the builder behind its own gates.

The tree switches every cycle down to the clock gates, and the workload
enables a gated flop in only 8% of the cycles (Clock power below), so the
structure keeps as much of the network as it can behind the gates. Every gated
flop hangs in a bank of at most 10 flops within a box of 60 um (width plus
height), clocked by one ``clkbuf`` bank buffer at the bank's centre. At most
five bank buffers within 150 um hang on one copy of their gate, which stands
at their centre. Every copy has the clock, enable and test enable of its
original, so each gated flop still sees one gate with the same enable, and
the ungated flops see none. The copies are the netlist's own clock gate cell,
which the approved list keeps and the approved-list check allows on the clock
network, and the equivalence checks of sign-off compare each register's clock
with the RTL. The flops that no gate clocks and the nine SRAM clock pins hang
in banks of at most 16 within 120 um, whose bank buffers are sinks of the tree
themselves. The network has four parts:

============================= ================================================
part                          content
============================= ================================================
pin pair                      two ``clkinv_8`` from the pin to the top of the
                              tree
tree                          three levels of inverters and the leaf inverters,
                              over the gate copies and the free-running bank
                              buffers
gate copies                   ``sdlclkp_2`` or ``sdlclkp_4``, each with up to
                              five bank buffers
bank buffers                  ``clkbuf_2`` to ``clkbuf_8``, each with up to 10
                              gated or 16 free-running flops
============================= ================================================

The tree is designed, not left to the tree builder. Its sinks are first
grouped into leaves of at most 16 nearby sinks within 150 um, the gate copies
and the free-running bank buffers in leaves of their own. The leaves are then
split at their median along the longer side, in four at each of three
levels. Each inverter of a level stands at its parent's centre and drives the
wire to the centre of its own part, where the inverters of the next level
stand, and the last level drives its leaf inverters. Every gated flop
therefore sees six inverters, a gate and a bank buffer from the pin, and
every free-running flop six inverters and a bank buffer.

The tree is then balanced against its latest sink, a flop or an SRAM clock
pin, on the placed database at ss. The cells of an early branch take the
smallest size that keeps the branch no later than the latest sink and its
clock pins within 0.19 ns of slew at ss on the placed database. Sign-off
judges clock-pin slew at tt, where 0.144 ns placed at ss read 95 ps, so
0.19 ns comes to about 0.13 ns there, against the 0.15 ns limit. Where that is not enough, pairs of ``clkinv_1`` go ahead
of the branch: on the upper levels and the leaves wherever a branch is early
by a pair's delay, and ahead of a bank buffer that is still more than 0.5 ns
ahead of the latest flop. The free-running banks lack the gate's delay and
take most of these pairs. ``clk_reg`` has about 85 flops and two gates, and
keeps trees from the builder.

Budget
^^^^^^

The tree distance from the pin to each group of sinks follows from the
floorplan and the placed clusters. The units are placed as clusters that fill
the band from the west, so the farthest flops stand about 3.1 mm from the pin
and the farthest sinks are the clock pins of ``u_snr_2`` and ``u_snr_3``.
Distances are Manhattan, from the pin to the clock pins of the routed layout.
The tree reaches every sink through the top of its tree in the middle of the
band, so the wire of a path is longer than its distance, about 2 mm from the
pin to the top and up to 2 mm from there:

============================================ ===============
sinks                                        distance (mm)
============================================ ===============
register port and configuration              0.3 to 2.5
front end                                    0.9 to 2.4
search control and lanes                     1.3 to 2.8
bit loader                                   1.8 to 2.8
packer and tone-map registers                2.0 to 2.8
memory wrapper registers                     2.1 to 3.1
bit-table and precoder clock pins            1.3 to 3.0
SNR clock pins                               2.2 to 3.8
============================================ ===============

At ss on the kit's maximum extraction rules, with the 5% late derate, a
``clkinv_8`` driving a net of 1 mm takes about 0.4 ns, and the first level,
which runs from the middle of the band to the middle of its quarter, about
0.6 ns. A gate copy with its bank buffers takes about 0.5 ns and a bank
buffer about 0.4 ns. Every sink sees six inverters from the pin, and the
gates, bank buffers and pairs do not invert, so every flop and memory clocks
on the rising edge of ``clk_core``.

The latest sinks are gated flops far from the top of the tree, and their path
sets the insertion delay. The table compares it with what the budget allows:

================================================ ============ ============
stage                                            budget (ns)  routed (ns)
================================================ ============ ============
pin and ``clkinv_8`` pair, to the top of the     0.85         0.82
tree, about 2 mm
three levels of the tree                         1.45         1.34
leaf inverter                                    0.30         0.22
gate copy                                        0.50         0.49
bank buffer                                      0.40         0.39
total                                            3.50         3.27
================================================ ============ ============

The routed figures are from the latest path of run 011 on sign-off's
parasitics. The free-running banks lack the gate and arrive up to 0.5 ns
early before the pairs ahead of them, and the SNR clock pins, whose load and
delay rest on the typical-only SRAM model, are estimates. The skew of
0.54 ns at ss is the spread between that latest gated flop and the earliest
sinks that the balance left within 0.5 ns, and it falls to 0.28 ns at tt and
0.20 ns at ff.

Clock power
^^^^^^^^^^^

The clock network of release 1.1 draws 17.5 mW of the block's 47.0 mW
(sign-off's power check, typical corner, workload activity, an estimate since
the SRAMs' share rests on their typical-only model). At 1.8 V and 80 MHz a net
that switches every cycle costs 0.26 uW per fF, so 1 mW is about 3.9 pF
switched each cycle. The workload enables a gated flop in 8.0% of the cycles on
average, weighted by flops: only 779 of the 7,910 gated flops sit behind
gates that are enabled in more than a fifth of the cycles. Whatever lies
behind a gate therefore costs about a twelfth of what the same capacitance
costs ahead of it, and the saving must come from the parts that switch every
cycle:

==================================== ======= ========= =========================
part (release 1.1)                   cells   mW        switches
==================================== ======= ========= =========================
gate tree, five levels and leaves    350     6.24      every cycle
flop tree, five levels and leaves    362     4.73      every cycle
``clkinv_2`` pairs ahead of leaves   482     1.81      every cycle
gate copies (clock pin and latch)    1,073   2.96      every cycle
bank trees behind the copies         2,420   1.45      when enabled
pin pairs and ``clk_reg`` trees      45      0.27      every cycle
==================================== ======= ========= =========================

The two trees each carry their own wire over the whole band, and each of
their 716 ``clkinv_8`` loads its parent with 20 fF. A gate copy's clock pin
and latch cost about 2.8 uW whether or not it is enabled, so the 1,073 copies
of 229 gates cost 3 mW before any flop is clocked. The flops' own clock pins
(7.7 mW with their data) change only with the number of flops that no gate
clocks, which is the RTL's. The structure that follows from this has fewer
gate copies, each clocking more flops through small bank buffers behind it,
one tree for the gate copies and for the ungated flops alike, and early
branches slowed by smaller cells rather than by added pairs. That is the
structure of the clock tree section above. In run 011 it draws 9.0 mW of the
block's 38.6 mW.

RTL freeze
----------

The RTL is frozen at commit 5a9ef7f, the first commit that holds every unit.
The testbench passes all eleven runs on it, coverage reaches its bars, and the
synthesized netlist is proved equal to it. From here on an RTL change needs a
reason from a report, a review or a failing test, and is recorded in runs/.

The outline that 45% starting utilization gives on the frozen netlist is the
one in the floorplan section: a die of 3,059.46 x 1,912.16 um (5,850,177
um2) and a core of 3,039.22 x 1,890.40 um (5,745,341 um2) at 1.600:1. The
die area is held as a goal of the sign-off configuration.

Changes after the freeze:

============ ==============================================================
commit       change and reason
============ ==============================================================
96014a9      the RTL assertions are disabled while the core reset is held,
             because a probe from a random start state saw one fire before
             the first reset; the synthesized netlist is unchanged
27d01fb      release 1.3's change (``MAP_BITS`` at 0x086 and revision 1 in
             ``ID``), made there as an ECO, is taken into the RTL for the new
             base layers of release 2.0
see README   ``ID[3:0]`` comes from four tie cells behind ``ble_revision``,
             so that a later release can set its revision by metal alone
see README   the ``MAP_BITS`` registers sit behind five clock gates, because
             they load a few times per map and the requirements ask for
             clock gating throughout
============ ==============================================================

The RTL of release 2.0 is frozen again with these changes.

Bits per symbol
---------------

``MAP_BITS`` holds the bits per symbol of the last tone map sent, and
``ID[3:0]`` the revision (see the interface document). Both came with release
1.3 as a functional ECO on release 1.2's routed database, and are part of the
RTL from release 2.0.

Sum
~~~

The packer already holds every group's loads when it assembles a load word,
so the sum is taken there, one load word at a time. In a map of N carriers
and group size S there are G = ceil(N/S) groups, and every group but the last
has S carriers. A load word holds eight groups, so every word but the last
holds 8S carriers and the last group is the only one that can be short. With
v(e) the sum of the two stream loads of entry e (0 for an entry past the last
group)::

    word(w)   = S x sum_e v(e) - x(w) x v(last)
    MAP_BITS  = sum_w word(w)

x(w) is 0 except in the map's last word, where it is the number of carriers
that the last group lacks, S - (N mod S) when N mod S is not 0. The packer's
offset counter already holds N mod S after the last row of the map, and its
entry counter then points at the last group, so no division is needed.

The largest word sum is 8 x 30 = 240 and the largest weighted word is
16 x 240 = 3,840 (12 bits). The largest map is 4,096 x 30 = 122,880, which
fits the 17-bit accumulator.

The work is split into four stages. In release 1.3's ECO, trials with two
and three stages missed setup after routing by up to 3.2 ns, on the word sum
and on the accumulation, whose carries run through the kit's full adders at
0.8 to 0.9 ns each at the slow corner (run 013):

===== ===================================================== =================
stage work                                                  registers
===== ===================================================== =================
1     v(e) for the eight entries, four sums of two entries, 4 x 6 + 5 + 4 + 5
      v(last), x and the group size S
2     word sum of the four pairs, and x x v(last)           8 + 9
3     S x word sum - x x v(last)                            12
4     accumulation                                          17
===== ===================================================== =================

Stage 3 takes S from stage 1, since the next estimate can load a new active
group size before the last word of a map reaches stage 3. Stage 1 runs in
the cycle after the packer completes a load word, from its assembly
registers. The last word of a map can be transferred in the cycle after it
completes (edge T), so its stage 3 result is registered at T+2 at the
latest. ``MAP_BITS`` is written at T+3 from the accumulator's next value,
which holds that result, two cycles after the map-done pulse. A new map
clears the accumulator when the packer starts it. The change adds 108
flip-flops: the stage registers, the accumulator, ``MAP_BITS``, four valid
flags, the last-word flag and two delayed map-done flags. The 101 stage,
accumulator and result flops sit behind five clock gates, one for each stage
enable, and only the seven flags run on the free-running clock. In release
1.3 all 108 ran free on banks of their own, because the ECO added no gate to
the frozen tree.

The register port's read multiplexer gets the entry at 0x086, and ``ID``
gets revision 1 from the tie cells of the next section but one.

Spare cells
-----------

Release 2.0 is the base layout of every later metal-only release, so its
base layers hold spare cells that a fix after tape-out can wire up. The
fixes that a block like this one is likely to need, and the cells each
takes, are:

======================================== =====================================
fix                                      cells
======================================== =====================================
a configuration bit with read-back       two flops (pending and active copy),
                                         two ``mux2`` (write and commit load),
                                         a ``nand4`` and ``nor2`` decode with
                                         an existing page select, ``a21oi``
                                         or ``o21ai`` into the read data
a decode term                            ``nand2`` to ``nand4``, ``nor2`` or
                                         ``nor3``, ``inv``
a multiplexer select                     ``mux2``
an inverted condition                    ``inv``, or ``nand2`` / ``nor2``
                                         with a tie
a setup fix                              ``buf_4`` to re-drive a long or
                                         loaded net
a hold fix                               ``dlygate4sd3_1``, one or two
a long new wire                          ``buf_4`` every 300 um, ``diode_2``
                                         at its gates
a clock net that a fix has slowed        ``clkbuf_4``
======================================== =====================================

A unit island holds a full kit, enough for a configuration bit that resets
to 0 or to 1 and one small fix at once. A grid island holds the same kit
without flops, since a fix that needs a flop extends a unit or the register
file and takes it from that unit's island. Every cell is on the approved
list, and the flops are the design's three scan kinds:

============ ================================== ========== ==========
kind         cell                               unit       grid
============ ================================== ========== ==========
``sdfrtp``   ``sky130_fd_sc_hd__sdfrtp_1``      2          0
``sdfstp``   ``sky130_fd_sc_hd__sdfstp_1``      2          0
``sdfxtp``   ``sky130_fd_sc_hd__sdfxtp_1``      2          0
``mux2``     ``sky130_fd_sc_hd__mux2_2``        3          3
``nand2``    ``sky130_fd_sc_hd__nand2_2``       2          2
``nor2``     ``sky130_fd_sc_hd__nor2_2``        2          2
``nand3``    ``sky130_fd_sc_hd__nand3_1``       1          1
``nor3``     ``sky130_fd_sc_hd__nor3_1``        1          1
``nand4``    ``sky130_fd_sc_hd__nand4_1``       1          1
``a21oi``    ``sky130_fd_sc_hd__a21oi_1``       1          1
``o21ai``    ``sky130_fd_sc_hd__o21ai_1``       1          1
``inv``      ``sky130_fd_sc_hd__inv_2``         2          2
``buf``      ``sky130_fd_sc_hd__buf_4``         3          3
``dlygate``  ``sky130_fd_sc_hd__dlygate4sd3_1`` 2          2
``clkbuf``   ``sky130_fd_sc_hd__clkbuf_4``      1          1
``diode``    ``sky130_fd_sc_hd__diode_2``       6          6
``tie``      ``sky130_fd_sc_hd__conb_1``        1          1
============ ================================== ========== ==========

A unit kit is 33 cells and 344.1 um2, a grid kit 27 cells and 161.4 um2.
Nine islands stand beside the logic they
serve, found by the names of its cells, and fifteen more fill the band
between the memory rows on a grid, so that every point of the band lies
within 300 um (width plus height) of a kit. The grid has rows at y = 640,
940 and 1,240 um and islands 600 um apart along a row, the middle row
shifted by 300 um:

=============== ================================ ================================
island          cells it serves, or its place    clock of its flops
=============== ================================ ================================
``frontend``    ``u_frontend.*``                 ``clk_core``
``lane0``       ``u_search.g_lane[0].*``         ``clk_core``
``lane1``       ``u_search.g_lane[1].*``         ``clk_core``
``search``      ``u_search.*`` but the lanes     ``clk_core``
                (search control and history)
``loader``      ``u_loader.*`` but the tree      ``clk_core``
``loader_tree`` ``u_loader.u_tree.*``            ``clk_core``
``packer``      ``u_packer.*``                   ``clk_core``
``registers``   ``u_regs.cross_rdata*``, with    ``clk_core``
                the four revision tie cells
``regport``     ``u_regport.*``                  ``clk_reg``
``grid0_0``     band grid, x 300, y 640          ``clk_core``
``grid0_1``     band grid, x 900, y 640          ``clk_core``
``grid0_2``     band grid, x 1500, y 640         ``clk_core``
``grid0_3``     band grid, x 2100, y 640         ``clk_core``
``grid0_4``     band grid, x 2700, y 640         ``clk_core``
``grid1_0``     band grid, x 600, y 940          ``clk_core``
``grid1_1``     band grid, x 1200, y 940         ``clk_core``
``grid1_2``     band grid, x 1800, y 940         ``clk_core``
``grid1_3``     band grid, x 2400, y 940         ``clk_core``
``grid1_4``     band grid, x 3000, y 940         ``clk_core``
``grid2_0``     band grid, x 300, y 1240         ``clk_core``
``grid2_1``     band grid, x 900, y 1240         ``clk_core``
``grid2_2``     band grid, x 1500, y 1240        ``clk_core``
``grid2_3``     band grid, x 2100, y 1240        ``clk_core``
``grid2_4``     band grid, x 2700, y 1240        ``clk_core``
=============== ================================ ================================

The loader, at about 17,800 cells and 600 um across, gets two unit islands.
The 24 kits and the four revision ties are 706 cells and 5,532 um2, which is
1.24% of the standard-cell area and 0.096% of the core.

``flow/spares.tcl`` runs in the placement stage, after the first global
placement and the scan stitching. A unit island starts at the mean place of
the cells that it serves, a grid island at its grid point. The kit is laid
out from there over three to five rows, a site apart and two around a tie
cell, stepping over taps and keeping clear of the memories' halos and of
every blockage, so no island stands in a channel between memories. A start
over a memory moves to the nearest row at its height. The cells are named
``spare_ISLAND_KIND_N`` and placed FIRM, so that no later legalization
moves them. Every input but a flop's clock is on the island's own tie cell
(``spare_ISLAND_tie_0``, net ``spare_ISLAND_low``), every output is open,
and the gates and the tie nets are marked don't-touch, so that repair
neither buffers the ties nor removes a gate. The flops stay free of that
mark, because the tree builder stops on a held flop.

Use
~~~

The spare flops are clocked in the base layers. Each one's clock pin is on
the clock of the logic that its island serves (``clk_reg`` in the
``regport`` island, ``clk_core`` elsewhere), so the designed tree puts it
into a free-running bank with its neighbours and balances it with them, and
the clock report counts it. A fix that uses a spare flop therefore changes
no clock wire, and the flop's arrival is that of the banks beside it, which
release 1.3's ECO flops, on banks of their own, did not have. Its enable is
a ``mux2`` ahead of D. The 9 x 6 = 54 flops add about 0.05 mW of clock
power, and hold is that of any flop of their bank.

The remaining rules of a metal fix:

- Reach. A spare serves logic within 300 um of its island. A leg longer than
  100 um is driven by one of the island's ``buf_4``, which at ss takes about
  0.1 to 0.2 ns more over 300 um of met2 or met3 than beside its load. The
  weaker gates (``nand3_1``, ``nand4_1``, ``a21oi_1``, ``o21ai_1``) would
  take 0.8 to 1.4 ns over the same wire, so they drive only within their
  island or into a ``buf_4`` there. A signal that goes farther, such as a
  new configuration bit on its way from the ``registers`` island to a unit,
  is repeated by a ``buf_4`` of each island on the way.
- Domain. A fix stays in one clock domain. The ``regport`` island's flops
  are the only spares on ``clk_reg``, and a crossing needs the existing
  handshake.
- Reset. A used ``sdfrtp`` or ``sdfstp`` has its reset pin moved from the
  tie to the synchronized reset net of its domain.
- Scan. A used spare flop joins the nearest chain of its own domain: its
  scan input takes the output net of the chain flop before it, its output
  drives that flop's old successor, and its scan enable moves from the tie
  to the nearest net of the ``scan_en`` tree. A chain of about 1,170 flops
  grows by one, well inside the 5% balance.
- Antennas. The kit's pins are gates of small area: into a ``nand4_1``
  input an unprotected wire may run about 140 um on met2 and 60 um on met3
  (side-area ratio 400). A longer new wire is broken by a ``buf_4`` or
  jumps up a layer next to the gate, and a ``diode_2`` of the island
  protects what remains.
- Clocks. A fix that loads a bank net past its slew limit re-drives part of
  the bank with the island's ``clkbuf_4``, fed from the bank buffer's input
  net, and is timed again.

Release 2.0 keeps insertion delay and skew at least 0.1 ns inside their
limits at every corner, so that such loads have room.

The floorplan and scan check counts the spare cells of the placed and routed
layouts by island and kind against the tables above, which it reads from
this section. It misses any spare that is not held in place, an unused
spare with an input other than a flop's clock off its tie, an unused spare
flop without a clock, and a used spare flop that is on no scan chain. The
four revision tie cells are not spares and are not counted.

Release 2.1 fix
~~~~~~~~~~~~~~~

Release 2.1 added the sticky step-limit flag ``STATUS[5]`` and revision 2 in
metal alone, built from spare cells of the ``grid0_2``, ``grid1_1`` and
``registers`` islands on release 2.0's routed database. From release 3.0 both
are in the RTL, so the flag is ordinary logic and the revision ties read 2.
The ECO's scripts, patches and record stay with commit 7ebe4bf, which
rebuilds releases 2.0 and 2.1.

Revision in metal
-----------------

``ID[3:0]`` comes from ``ble_revision``, four ``sky130_fd_sc_hd__conb_1``
tie cells (``u_regs.u_revision.g_bit[b].u_tie``), one for each bit. Each bit
is wired to its cell's HI output when the bit is 1 and to its LO output when
it is 0, so release 2.0 (revision 1) uses HI on bit 0 and LO on bits 1 to 3.
The cells are marked don't-touch in the RTL, which synthesis keeps, and in
the layout, where repair neither splits nor buffers them, and they stand FIRM
in the ``registers`` island beside the read-data registers.

A later release sets any revision by moving a bit's wire from one output of
its tie cell to the other. Both outputs are li1 pins of the same cell, and
signals route on met1 to met4 only, so the change alters contacts
(``mcon``) and metal. The load of a bit can stand far from its tie cell (in
release 2.1 both loads of the moved bits are about 800 um away), so the
whole net is routed again on met1 to met4. Diffusion, poly, li1 and every
layer below stay those of release 2.0.

Speed grade
-----------

``martin_ble_fast`` (release 3.0) is the block for a modem whose AFE samples
at 125 MS/s, with ``clk_core`` at 100 MHz, the same 4/5 of the sample rate. It
is the same netlist and layout as ``martin_ble``, signed off a second time
against the speed grade's limits: ``clk_core`` at 10.0 ns at the slow corner
with the block's uncertainties, and a power goal of 50.0 mW at the typical
corner with the workload's activity at 100 MHz, the energy per cycle of the
block's own 40.0 mW at 80 MHz. ``clk_reg``, the shift mode, the die, the pins
and every other limit are the block's, so a chip can take either part in the
same slot. The die and pins are release 2.0's, and the abstract is compared
with release 2.0's pin table in the integration notes.

The register map is release 2.1's, so ``ID`` reads revision 2 on both parts.
The revision counts register-map changes. The speed grade is a property of
the part and is not readable in ``ID``.

Budgets at 10 ns
~~~~~~~~~~~~~~~~

The port budgets keep their values in ns, because the neighbours' delays do
not shrink with the clock. Inside the block this leaves:

==================== ============== ============= =============
interface            budget (ns)    inside at     inside at
                                    12.5 ns       10 ns
==================== ============== ============= =============
``ch_*`` in and out  5.0            7.125         4.625
``tm_*`` in and out  6.8            5.325         2.825
``reg_*``            9.0 on clk_reg 10.625        10.625
register crossing    one period     12.5          10.0
==================== ============== ============= =============

The inside figures take off the 0.375 ns setup uncertainty. The shift mode
bounds the crossing at 10 ns as well, so one shift constraint serves both
grades.

Paths at 10 ns
~~~~~~~~~~~~~~

The first run at 10 ns (run 018) synthesized release 2.1's folded RTL for a
10 ns clock and laid it out with the block's scripts. The table gives the
worst setup slack of each class at the slow corner, placed (ideal clock,
placement parasitics) and routed (built tree, the kit's extraction, after
the flow's ECO rounds), and release 3.0's sign-off slack (run 019). The SRAM
rows are estimates, because the macros have a typical view only.

======================================= ========= ========= ==============
class                                   run 018   run 018   release 3.0,
                                        placed    routed    sign-off
======================================= ========= ========= ==============
SRAM read data, half a cycle late       +2.34     +1.83     met
SRAM address and data inputs            +2.38     +0.18     met
greedy step and initial pass (loader)   -0.05     -0.44     +0.23
lanes, log-domain SNR and sum rate      +0.47     +0.09     met
search control and history              +0.37     +0.09     met
Gram matrix and its fanout (front end)  +0.10     +0.05     +0.24
``tm_ready`` into the packer            -0.61     -0.03     +0.22
``tm_*`` outputs                        +0.81     +0.10     met
channel input                           +3.31     +2.18     met
core reset release (recovery)           +4.68     +4.30     +1.74
register crossing at 10 ns              +2.62     +0.90     +0.45
======================================= ========= ========= ==============

Release 3.0's worst setup slack at ss is +0.223 ns in the functional mode,
at ``tm_ready`` into the packer's buffer tail, followed within 0.02 ns by
the loader's initial pass (from ``cfg_margin``) and the front end. A
``met`` in the table is a class that sign-off's report of the worst paths
does not reach, so its slack is above +0.24 ns.

The SRAM paths keep their margin because the capture register sits at the
macro. Read data leaves the macro about 0.6 ns after the falling edge, which
leaves about 4 ns for the wire to the wrapper's register. The lanes need no
multiplier, and their two log2 stages fit the period. The core reset fans out
from its synchronizer through a buffer tree that reaches every flop in about
4 ns, well inside the recovery check.

Fixes
~~~~~

Two classes needed the RTL. Neither adds a cycle to the search or the step.

``tm_ready``
  ``tm_ready`` arrives 6.8 ns into the cycle at the east pins and crosses
  about 1.4 mm of wire to the packer, which the tree's budget keeps near the
  centre (Floorplan at 10 ns below). It went through the packer's counters,
  the 66-bit output select and three clock-gate enables. A gate's clock pin
  sees the clock about 0.9 ns before the mean arrival from which the port
  delay counts, so an enable had about 1.9 ns after the input delay. Now
  every register of the output stage gets one next value for a free output
  and one for a busy one, and ``tm_ready`` picks last. No clock gate reads
  ``tm_ready``: the output register's gate opens while a word is pending and
  the free output selects behind it, a new word is written at the buffer's
  tail whenever one arrives and the tail moves on only if it stays, the count
  of open words takes an accepted word a cycle late, and the sequence number
  counts, and DRAIN ends, on the registered ``done``, a cycle after the last
  word is taken. No port or register read can see these changes.

Word assembly
  A completed word went from the SRAM read data through the entry compares,
  the merge and the output select into the output register, with the group
  size from the register file across the die (8.3 ns of logic). A completed
  word now leaves from the assembly registers a cycle later, and the carrier
  count and group size are copied when a map starts. The active
  configuration cannot change during a map, because ``ch_ready`` stays low
  from an estimate's last carrier to the map's last word.

Greedy step key path
  Cycles 3 and 4 of a step key the chosen stream at its new load, and the
  choice compared the 4-bit winner stream with each stream's index before the
  cost lookup, a 16-way select of the gap tables, the three-operand sum and
  the clamp. A decoded copy of the winner stream, 16 flops loaded with it
  through the winner's gate, removes the compare and its fanout. The step
  stays six cycles. The decodes of the step's state and cycle still reach
  the key registers, and the loader's worst path at sign-off, in the
  initial pass, has +0.229 ns.

================== ======== ======= ==============================================
fix                cycles   flops   power
================== ======== ======= ==============================================
``tm_ready``       0        1       under 0.01 mW
word assembly      0        19      under 0.01 mW
decoded winner     0        16      loaded once a step, under 0.01 mW
================== ======== ======= ==============================================

The search keeps its 72-cycle group period at two lanes, so a 4,096-carrier
map still takes 36,919 cycles at either clock (the workload run), and the
greedy step six. No path needs a third lane, and no multicycle path is
added. The word taken a cycle later adds one cycle to each tone map. At a
group size of 1 a load word is two bit-table rows, and with the open-word
count a cycle late a map of 4,096 carriers (512 groups of eight) takes
1,636 cycles from the packer's start against 1,295 before, with
``tm_ready`` held high (1,625 against 1,284 from the header to the last
word, the interface document's count); at sizes 2 to 16 the map takes one
cycle more. The workload run's total rises from 135,291 to 136,310
cycles (0.75%).

Floorplan at 10 ns
~~~~~~~~~~~~~~~~~~

The outline, macro places, pins, grid and spare islands are release 2.0's.
The plan puts the packer at the ``tm_*`` pins. With the packer held in a
region at the east edge (x 2,650 to 3,030 um), the ``tm_*`` budgets gained
0.8 ns at placement, but the clock tree reached those sinks at 3.908 ns at
ss, over the 3.5 ns limit. The packer therefore stays beside the loader,
over the bit tables and the precoder memory it reads, and the ``tm_*``
ports cross the band. Release 3.2 has 3.325 ns of insertion and 0.520 ns of
skew at ss, 0.1 ns inside both limits.

Global routing leaves about 260 tracks over the adjusted capacity, on about
0.1% of the die and with free tracks on every edge, in the loader's west
part where the register file's gap tables (288 bits) fan out to the eight key
units. A density cap of 45% over that area moved the peak 400 um east and
raised the total to 287 tracks, padding the loader and register cells by a
site on each side broke the clock tree's 0.19 ns slew limit, and the
placer's routability mode left the placement unchanged. Detailed routing
ends with no violation.

Power
~~~~~

Sign-off's power check gives 49.19 mW at 100 MHz (an estimate, since the
SRAMs' share rests on their typical-only model) against the goal of
50.0 mW, and 39.40 mW at 80 MHz against 40.0 mW. The macros' model charges
each edge of the clock pin whether the macro is selected or not: 13.81 pJ for
an SNR bank, 9.39 pJ for a bit table and 9.59 pJ for the precoder memory,
20.5 mW in all at 100 MHz. A clock gate at each macro's clock pin would cut
that share to the access rate. It is not built, because the margin holds and
it would add a gate level to the SRAM clock pins, which the designed tree
balances against the flops.

The static drop is checked twice: at the Liberty power of the workload run,
and with each SRAM at the specification's current (4 mA at 80 MHz, 5 mA at
100 MHz) by configurations that add each macro's remaining share and run the
drop check alone.

RTL freeze of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL of release 3.0 is frozen at commit 6da482a, whose changes are the
three fixes above on release 2.1's folded RTL. The testbench passes its
sixteen items at both clocks on it, coverage reaches its bars, and the
synthesized netlist is proved equal to it.

Compact derivative
------------------

``martin_ble_compact`` (release 2.2) is release 2.1's function in a die of
4,087,107 um2, 69.9% of the block's, for a second chip. Its settings, make
rules, limits and this section's derivation stay with commit 7ebe4bf, which
rebuilds it.

Consolidated derivative
-----------------------

``martin_ble_consolidated`` (release 3.1) is the engine for a second chip
that wants two SRAM types instead of three and a smaller die. It keeps the
four bit tables' contents on two ``sky130_sram_2kbyte_1rw1r_32x512_8``
macros, the SNR store's type, with byte write masks, in place of the four
``sky130_sram_1kbyte_1rw1r_8x1024_8``. It has seven macros (four SNR, two
bit-table, one precoder) and 1,897,943 um2 of macro area against 2,141,959.
Its function is release 3.0's cycle for cycle: the same ports, registers,
ID (``0x424C_E022``), lanes, search and step cycles, tone-map words and
timing. It is signed off at 80 MHz only, and release 3.0 stays the block's
hand-off at both grades. The figures of this section come from the
derivative's netlist and layout unless they name the block or a run.

Bit-table memory map
~~~~~~~~~~~~~~~~~~~~

A group of eight carriers fills one 32-bit word of each macro. Carrier c of
group g (c = 0 to 7) sits in macro c >> 2, word g, byte c mod 4, with its
stream 0 load in the byte's low four bits and its stream 1 load in the high
four, as before. Word g of macro 0 therefore holds what rows 2g of the four
old banks held, and word g of macro 1 rows 2g + 1:

=================== ========================== ====================
old place           new place                  carriers
=================== ========================== ====================
bank b, row 2g      macro 0, word g, byte b    8g + b, b = 0 to 3
bank b, row 2g + 1  macro 1, word g, byte b    8g + 4 + b
=================== ========================== ====================

The wrapper ``ble_sram_bits_pair`` takes the four banks' requests exactly as
the four wrappers of the block did (``csb``, ``web``, a 10-bit row and a
byte of data for each bank) and gives the four bytes of read data on the
same 32-bit bus with the same timing. Bank b's row a becomes word a >> 1 of
macro a mod 2 and byte b. A macro is selected when any bank is selected and
the row's low bit names it. Its write mask has bit b set when bank b writes.
The data of all four banks goes to both macros, and the mask keeps the other
bytes. Every writer and reader of the bit tables drives one row to all the
banks that it selects in a cycle:

================================ ============== ============ ====== ================
access                           banks          row          macro  write mask
================================ ============== ============ ====== ================
initial pass, write              all four       2g + h       h      1111
add pass, read                   all four       2g + h       h      none
greedy step cycles 1 and 2, read all four       2g, 2g + 1   0, 1   none
greedy step cycle 6, write       bank c mod 4   2g + h       h      bit c mod 4
packer, read                     all four       2g + h       h      none
================================ ============== ============ ====== ================

Here h is 0 for carriers 0 to 3 and 1 for carriers 4 to 7. A read returns
the whole word, and the wrapper registers byte b of the selected macro's
``dout0`` on the edge after the falling edge only where bank b was read, so
the read data reaches the units two cycles after the request, as from the
block's wrappers. A flag registered with the read names the macro whose data
is taken.

Two requests in one cycle that need different words of one macro cannot
occur. Within a unit every access drives one row to the banks it selects
(the table above), so the banks of one cycle always name one word of one
macro. Between units, only the loader and the packer use the bit tables,
and they never run in the same cycle: the packer starts after the loader has
finished the map, and the next estimate, whose loading would follow, is not
accepted until the last tone-map word has left (``ch_ready`` is low
meanwhile). A step that writes its word in cycle 6 and the next step that
reads it in its cycle 1 fall on different cycles, even where they use one
macro, so there is still no bypass. Each simulation of the wrapper asserts
that the selected banks name one row and one direction in every cycle, and
every run of the testbench passes with those assertions on.

A read and a byte-masked write of the same word never fall in one cycle,
since a macro takes one request a cycle. A masked write leaves the other
three bytes as they were, which matches the block, where a step wrote one
bank and left the others.

Sources
~~~~~~~

The derivative's sources are the block's, with ``rtl/ble_sram_bits_pair.sv``
in place of ``rtl/ble_sram_bits.sv`` and the define ``BIT_TABLES_PAIR``, which
``design_consolidated.json`` gives. In ``martin_ble`` the define selects one
``ble_sram_bits_pair`` (``u_bits``) in place of the four ``ble_sram_bits``
(``u_bits_0`` to ``u_bits_3``). Without it the preprocessed source is
release 3.0's, so release 3.0's netlist, and with it the layout, does not
change. A parameter would have put the four wrappers into a generate block,
whose scope renames every instance and net under them in the flattened
netlist, and with them the layout's names. Synthesis of the block's sources
after the change gave the netlist of release 3.0 byte for byte.

Outline
~~~~~~~

The outline follows the block's rule from the derivative's synthesized
netlist. Counted as in the block (scan twins in, taps, tree and repair out),
its cells take 447,190 um2 and its seven macros 1,897,943 um2, so 45%
starting utilization asks for a core of 5,211,407 um2. With the die at
1.6:1 and the block's margins of 10.12 um in x and 10.88 um in y, the core
height comes to 1,800.2 um, which rounds to 662 rows of 2.72 um (1,800.64
um), and the width to 1.6 times the die height less the margins, 6,295 sites
of 0.46 um (2,895.70 um):

============ =================== ==============
item         size (um)           area (mm2)
============ =================== ==============
die          2,915.94 x 1,822.40 5.314
core         2,895.70 x 1,800.64 5.214
band         2,895.70 x 922.06   2.670
============ =================== ==============

The die is 5,314,009 um2 against the limit of 5,400,000, at an aspect ratio
of 1.6001, and the starting utilization is 44.98%. The outline is fixed
with the derivative's RTL at commit 766e13c.

Memory rows
~~~~~~~~~~~

The north row is the block's: the four SNR macros in MY and R0 pairs, each
pair facing its port-0 side pins into the channel between them. At 1.6:1 the
core is 2,895.70 um wide and the four macros take 2,732.4 um, so the
channels are sized from their pins rather than the block's 60 um. A 2 KB
macro has ten port-0 side pins (seven address bits, ``csb0``, ``web0``,
``clk0``) on its west edge in R0 and six port-1 tie-offs on its east edge.
The two pair channels carry 20 port-0 pins each and are set to 50.25 um,
which comes to 50.14 um once the macros snap to whole sites, and the channel
between the pairs carries 12 tie-offs and is 40.02 um wide. The row is
2,872.9 um long and stands 11.5 um from each core edge.

The south row holds the two bit-table macros with the precoder macro between
them, west to east ``u_bits.u_macro_0`` (R180), ``u_prec`` (MX) and
``u_bits.u_macro_1`` (MX), with the block's west gap of 450 um for the clock
entry, the register port and the reset synchronizers. In R180 and MX the
macros' port-0 data pins (32 ``din0``, 32 ``dout0``, four ``wmask0``, two
address bits) and two port-1 tie-offs, 72 pins, face the band, and the side pins of the bit-table macros face
the precoder, whose own address pins in MX face west. Both channels are
60 um, as in the block, because each holds the side pins of two macros. The
row ends at x 2,425.6 um, and the 480 um east of it are band.

The arrangement follows the data. The loader reads the SNR row of a step
from the north and the bit-table words and precoder words from the south,
so it stands in the middle of the band over the precoder, with a bit-table
macro on either side. The wrapper's selects and capture registers stand
over the precoder too, between the two macros that share its address, data
and mask. The packer, which reads the bit tables and the precoder macro,
stands east of the loader toward the ``tm_*`` pins, over the east bit-table
macro. The front end stands at the ``ch_*`` pins and the search with the
history under the SNR banks that it writes. The register port's handshake
and the reset synchronizers stand in the west gap, and the placer puts its
held words and the register file above the west bit-table macro, between
the gap and the loader.

============================ ====== ======== ======== ===========
macro                        orient x (um)   y (um)   row offset
============================ ====== ======== ======== ===========
``u_snr_0.u_macro``          MY     21.62    1,371.71 23.33
``u_snr_1.u_macro``          R0     754.86   1,371.71 23.33
``u_snr_2.u_macro``          MY     1,477.98 1,371.71 23.33
``u_snr_3.u_macro``          R0     2,211.22 1,371.71 23.33
``u_bits.u_macro_0``         R180   460.00   33.11    22.23
``u_prec.u_macro``           MX     1,202.90 31.45    20.57
``u_bits.u_macro_1``         MX     1,742.48 33.11    22.23
============================ ====== ======== ======== ===========

Places are lower-left corners. Keep-out strips between the rows and the core
edge, the channel-mouth blockages, the halos and the alignment of each
macro's band-side edge to the met4 pitch are the block's.

Routing demand
~~~~~~~~~~~~~~

The block's global route ends with about 230 tracks over the adjusted
capacity where the register file's gap tables (288 bits) fan out to the
eight key units of the loader, each of which selects two 9-bit entries from
16 by the load of its carrier. Every gap-table bit goes to a first-level
multiplexer in each of the eight units, and the placer packs the units into
one spot beside the registers. With the block's settings the derivative's
first global route left 286 tracks over on 265 gcell edges, 188 of them
horizontal, in 0.1% of the die around the loader at (1,300 to 1,450,
900 to 1,100) um.

The placement spreads those units along the fanout instead. The cells that
the gap-table registers (``u_regs.active_inc*``, ``u_regs.active_req*``)
reach through up to three logic levels, 4,392 cells and 26,649 um2, get five
sites of padding on each side during global placement, so that the units
spread over about twice the area and the 288 nets run past them as a bus.
That took the first global route to 24 tracks. The rest stood where wires
run along the band-side edges of the macros to their port-0 pins and in the
register file's flops:

- A strip of 20 um along the band side of the south row carries a soft
  blockage, so that the pins of cells placed against a macro leave the edge
  to the wires into its data pins. A 2 KB macro has 72 pins on that edge,
  and the two bit-table macros share every address, data and mask net from
  one wrapper, so their wires run along both macros' edges. The north row
  has no such strip: with 10 um there, the SNR banks' capture registers
  stood far enough from the read data pins that sign-off read 29.07 fF on
  ``u_snr_3``'s ``dout0[3]`` against the macro's limit of 27.56 fF.
- The register file's 1,969 flops, with six or seven pins each, get two
  sites of padding.
- The met4 straps of the core grid stand at a pitch of 55.2 um instead of
  the block's 27.6 um. Each strap's via stacks down to the rails block the
  met2 and met3 tracks beside them, and the drop of the derivative (below)
  leaves room for half as many straps.
- Placement runs at a density of 0.55 instead of 0.60.

After the route stage's repair, cells within a gcell of any edge still over
its adjusted capacity get a site of padding, two from the second round, and
are legalized again, and their nets are routed again, the reach growing by
a gcell while the count stays, until the count rises or the reach is spent.

Together these took the first global route from 286 tracks over on 265
edges to 6 tracks on 6 edges, and the repair on the global routes left 4 on
3, each edge with free tracks beside it. The relief left 2 edges over by
one track each at the north row's middle, (1,477 to 1,511, 1,325 to 1,346)
um, where the history's and the loader's wires run along the row to the
east pair of SNR banks (run 020). Detailed routing ends with no violation.
The finding that detailed routing starts only with no edge over therefore
stays open for the derivative, as for the block (design review row J5).
Trials that did not reach zero are in run 020: the precoder west of both
bit tables (106 tracks), the bit tables side by side with the precoder east
(19 to 36), routability-driven placement, a lower placement density alone,
and more router rounds, which the router does not take.

Pins
~~~~

The channel and tone-map ports face the band on the west and east edges, and
the rest stand on the south edge under the west gap, with ``clk_core`` 20 um
from the southwest corner. A group's ports are spread evenly from its first
to its last place, in name order and bus bits by index, each on the nearest
free track of its layer. Places run from the south end of the west and east
edges and from the west end of the south edge:

========================================================= ===== ================== =====
ports                                                     edge  place (um)         layer
========================================================= ===== ================== =====
``ch_last``, ``ch_ready``, ``ch_valid``                   west  760 to 766         met3
``ch_data[0]`` to ``ch_data[95]``                         west  780 to 1,020       met3
``tm_first``, ``tm_last``, ``tm_ready``, ``tm_valid``     east  760 to 768         met3
``tm_data[0]`` to ``tm_data[63]``                         east  780 to 980         met3
``clk_core``                                              south 20                 met2
``scan_in[0]`` to ``scan_in[8]``                          south 60 to 92           met2
``scan_en``                                               south 100                met2
``scan_out[0]`` to ``scan_out[8]``                        south 108 to 140         met2
``rst_core_n``, ``clk_reg``, ``test_mode``, ``rst_reg_n`` south 150, 160, 170, 180 met2
``reg_ack``, ``reg_req``, ``reg_we``                      south 190 to 198         met2
``reg_addr[0]`` to ``reg_addr[11]``                       south 206 to 250         met2
``reg_wdata[0]`` to ``reg_wdata[31]``                     south 258 to 320         met2
``reg_rdata[0]`` to ``reg_rdata[31]``                     south 328 to 390         met2
========================================================= ===== ================== =====

The ``ch_*`` and ``tm_*`` groups sit at the middle of the band's height
(449.7 to 1,371.7 um), so that the front end and the packer's output
registers can stand at the band's middle next to them.

Power grid and drop
~~~~~~~~~~~~~~~~~~~

The grid is the block's (met1 rails, met5 straps of 3.2 um at 54.4 um over
the whole die, a macro grid joining met5 to each SRAM's met4 ring), with the
band's met4 straps of 1.6 um at 55.2 um instead of 27.6 um. The die has 33
met5 straps on each net, and their 66 ends on the west and east edges are
the net's supply pins, where sign-off feeds the analysis.

By the block's formula, the drop of a met5 strap fed at both ends peaks at
its middle at I R / 8 with R = 0.0285 ohm/sq x L / w, which is 26.0 ohm for
L = 2.916 mm and w = 3.2 um. The current is not spread evenly over the 33
straps of a net, because each macro takes its current from the straps over
it. At the specification's 4 mA a macro, the north row's 16 mA comes through
the seven straps of each net over it (y 1,411.7 to 1,738.1 um), 2.29 mA a
strap and 7.4 mV (0.41%) at the middle of the width. The south row's 12 mA
over its eight straps a net gives 1.5 mA and 4.9 mV, and the logic's 13 mA
(release 3.0's 22.9 mW less its SRAMs, at 1.8 V) over the band's 17 straps
0.8 mA and 2.5 mV. Between met4 straps 55.2 um apart, a met1 rail of
0.48 um carries a row's current over at most 27.6 um, about 0.1 mV more.
The worst point, at the middle of the north row, thus drops about 7.5 mV
(0.42%) of the 54 mV that 3% allows, which leaves room for half the block's
met4 straps and for the chip's share. ``signoff/martin_ble_consolidated_ir.toml``
runs sign-off's drop analysis at 4 mA a macro (``make consolidated-ir-specified``).
The figures rest on the SRAMs' typical-only model and are estimates.

Clock entry and insertion
~~~~~~~~~~~~~~~~~~~~~~~~~

``clk_core`` enters on met2 at (20, 0) um, and the tree is the block's
design. The farthest macro clock pin, ``clk0`` of ``u_snr_3`` at
(2,211.2, 1,413.4) um, is 3.60 mm from the pin by Manhattan distance,
against 3.78 mm for the block's farthest SNR clock pin. Every path runs
through the top of the tree at the centre of the sinks, about 2.0 mm from
the pin on the placed database (``clock_tree_3`` at (1,114.6, 873.1) um),
as in the block. The limit is 3.5 ns and the releases keep 0.1 ns of it, so
the budget is 3.4 ns. The block's stages (0.85 ns from the pin to the top,
1.45 ns over three levels, 0.3 ns at the leaf inverter, 0.5 ns at a gate
copy and 0.4 ns at a bank buffer) add up to 3.5 ns and leave no margin, so
the derivative is judged by its measured tree: the latest sink of the
placed tree read 3.21 ns at ss with 0.46 ns of skew, and a tree judged on
the placed database read about 0.07 ns more on sign-off's parasitics in
release 2.2. On sign-off's parasitics the derivative's tree has 3.138 ns of
insertion and 0.522 ns of skew at ss, 1.733 and 0.261 ns at tt and 1.157 and
0.171 ns at ff (run 021), inside 3.4 and 0.6 ns at every corner.

Spare islands of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block's kit stands in its nine unit islands, placed by the names of the
cells they serve, and in grid islands that keep every point of the band
within 300 um (width plus height) of a kit, release 2.0's rule. The band is
922 um tall, so the grid has three rows 310 um apart and 150 um inside its
edges (y 600, 910 and 1,220 um) with islands 290 um apart in line, from
145 um inside the core's west edge to 141 um inside its east edge. A point
midway between two rows and two columns is then 155 + 145 = 300 um from a
kit, and a point on a band edge 150 + 145 = 295 um. Two islands stand in the
west gap and two in the free east end of the south row, where the block
had none. On the placed database every point of the band is within 299.5 um
of a kit. The notch of 480 x 21 um above the precoder lies up to 315 um from
one, and the outer corners of the west gap and of the east end, which hold
the pins and the tie cells but no logic, up to 351 and 355 um.

=============== ================================ ================================
island          cells it serves, or its place    clock of its flops
=============== ================================ ================================
``frontend``    ``u_frontend.*``                 ``clk_core``
``lane0``       ``u_search.g_lane[0].*``         ``clk_core``
``lane1``       ``u_search.g_lane[1].*``         ``clk_core``
``search``      ``u_search.*`` but the lanes     ``clk_core``
                (search control and history)
``loader``      ``u_loader.*`` but the tree      ``clk_core``
``loader_tree`` ``u_loader.u_tree.*``            ``clk_core``
``packer``      ``u_packer.*``                   ``clk_core``
``registers``   ``u_regs.cross_rdata*``, with    ``clk_core``
                the four revision tie cells
``regport``     ``u_regport.*``                  ``clk_reg``
``grid0_0``     band grid, x 155, y 600          ``clk_core``
``grid0_1``     band grid, x 445, y 600          ``clk_core``
``grid0_2``     band grid, x 735, y 600          ``clk_core``
``grid0_3``     band grid, x 1025, y 600         ``clk_core``
``grid0_4``     band grid, x 1315, y 600         ``clk_core``
``grid0_5``     band grid, x 1605, y 600         ``clk_core``
``grid0_6``     band grid, x 1895, y 600         ``clk_core``
``grid0_7``     band grid, x 2185, y 600         ``clk_core``
``grid0_8``     band grid, x 2475, y 600         ``clk_core``
``grid0_9``     band grid, x 2765, y 600         ``clk_core``
``grid1_0``     band grid, x 155, y 910          ``clk_core``
``grid1_1``     band grid, x 445, y 910          ``clk_core``
``grid1_2``     band grid, x 735, y 910          ``clk_core``
``grid1_3``     band grid, x 1025, y 910         ``clk_core``
``grid1_4``     band grid, x 1315, y 910         ``clk_core``
``grid1_5``     band grid, x 1605, y 910         ``clk_core``
``grid1_6``     band grid, x 1895, y 910         ``clk_core``
``grid1_7``     band grid, x 2185, y 910         ``clk_core``
``grid1_8``     band grid, x 2475, y 910         ``clk_core``
``grid1_9``     band grid, x 2765, y 910         ``clk_core``
``grid2_0``     band grid, x 155, y 1220         ``clk_core``
``grid2_1``     band grid, x 445, y 1220         ``clk_core``
``grid2_2``     band grid, x 735, y 1220         ``clk_core``
``grid2_3``     band grid, x 1025, y 1220        ``clk_core``
``grid2_4``     band grid, x 1315, y 1220        ``clk_core``
``grid2_5``     band grid, x 1605, y 1220        ``clk_core``
``grid2_6``     band grid, x 1895, y 1220        ``clk_core``
``grid2_7``     band grid, x 2185, y 1220        ``clk_core``
``grid2_8``     band grid, x 2475, y 1220        ``clk_core``
``grid2_9``     band grid, x 2765, y 1220        ``clk_core``
``grid3_0``     band grid, x 120, y 150          ``clk_core``
``grid3_1``     band grid, x 350, y 150          ``clk_core``
``grid3_2``     band grid, x 2545, y 150         ``clk_core``
``grid3_3``     band grid, x 2785, y 150         ``clk_core``
=============== ================================ ================================

The 43 islands hold 1,219 cells and 8,599 um2 with the four revision ties,
1.9% of the standard-cell area.

Scan chains of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Chains 0 to 7 hold 1,175 or 1,176 ``clk_core`` flops, a spread of 0.09%,
and chain 8 the 85 ``clk_reg`` flops. Each chain is stitched by place after
the first global placement, as in the block, and the chains are timed at
20 MHz in the shift mode.

Floorplan and scan check
~~~~~~~~~~~~~~~~~~~~~~~~

The check holds the derivative to the targets of its settings: utilization
at the floorplan 45% +- 0.5 (44.98%), aspect ratio 1.6 +- 0.005, a die area
of at most 5,400,000 um2, channels of at least 40 um, a west gap of at least
400 um, row offsets of 20 to 27 um, four SNR, two bit-table and one
precoder macro with the orientations above and the precoder in the middle of
the south row, the block's pin sides with every south pin under the west gap
and ``clk_core`` within 40 um of the southwest corner, nine chains with the
core chains within 5%, signal routing on met1 to met4, and the spare cells by
island and kind against the tables above.
