Martin-BLE interface
====================

This document gives what is seen at the ports and registers of
``martin_ble``: the ports and their timing, the register map, the
request/acknowledge handshake, the tone-map format, and what each reset does.
Wherever two requests can meet on one register or resource, the outcome is
stated.

Ports
-----

========================= === ===== ========= ====== =================
port                      dir width clock     edge   budget
========================= === ===== ========= ====== =================
``clk_core``              in  1               south  within 40 um of the
                                                      southwest corner
``rst_core_n``            in  1     async     south
``ch_valid``              in  1     clk_core  west   5.0 ns input
``ch_last``               in  1     clk_core  west   5.0 ns input
``ch_data``               in  96    clk_core  west   5.0 ns input
``ch_ready``              out 1     clk_core  west   5.0 ns output
``tm_valid``              out 1     clk_core  east   6.8 ns output
``tm_first``              out 1     clk_core  east   6.8 ns output
``tm_last``               out 1     clk_core  east   6.8 ns output
``tm_data``               out 64    clk_core  east   6.8 ns output
``tm_ready``              in  1     clk_core  east   6.8 ns input
``clk_reg``               in  1               south
``rst_reg_n``             in  1     async     south
``reg_req``               in  1     clk_reg   south  9.0 ns input
``reg_we``                in  1     clk_reg   south  9.0 ns input
``reg_addr``              in  12    clk_reg   south  9.0 ns input
``reg_wdata``             in  32    clk_reg   south  9.0 ns input
``reg_ack``               out 1     clk_reg   south  9.0 ns output
``reg_rdata``             out 32    clk_reg   south  9.0 ns output
``scan_en``               in  1               south  40% of the period in shift
``test_mode``             in  1               south  static
``scan_in``               in  9               south  40% of the period in shift
``scan_out``              out 9               south  40% of the period in shift
========================= === ===== ========= ====== =================

Port delays count from the mean clock arrival at the registers. Every data
input is driven by ``sky130_fd_sc_hd__buf_2`` and each clock by
``sky130_fd_sc_hd__clkbuf_8``. Output loads are 10 fF on ``ch_ready``, 50 fF
on the ``tm_*`` outputs and 20 fF elsewhere. The channel and tone-map ports
are registered at the block edge. In functional mode ``scan_en`` and
``test_mode`` are held at 0.

Channel stream
~~~~~~~~~~~~~~

A beat is transferred on a rising edge of ``clk_core`` with ``ch_valid`` and
``ch_ready`` both high. One beat carries one carrier, in carrier order from
carrier 0. An estimate has N beats, where N is the active carrier count, and
``ch_last`` marks its last beat. The data format is in the specification.

``ch_ready`` is low while ``rst_core_n`` is held, from the acceptance of the
last beat of an estimate until the last tone-map word has been accepted, and
for a few cycles after a framing error while the search is flushed.

Framing errors:

* ``ch_last`` on a beat before beat N - 1 aborts the map. The next beat starts
  a new estimate as carrier 0.
* Beat N - 1 without ``ch_last`` aborts the map. Beats up to and including the
  next beat with ``ch_last`` are accepted and discarded, and the beat after it
  starts a new estimate.

Both set the sticky framing error in ``STATUS`` and clear history-valid. An
aborted map sends no tone map. After a ``clk_core`` reset the first beat
accepted is carrier 0, and any misalignment of the estimator is caught by
``ch_last``.

Tone-map stream
~~~~~~~~~~~~~~~

A word is transferred on a rising edge of ``clk_core`` with ``tm_valid`` and
``tm_ready`` both high. Once ``tm_valid`` is high, it stays high and
``tm_data``, ``tm_first`` and ``tm_last`` stay unchanged until the word is
transferred. Only a ``clk_core`` reset drops ``tm_valid`` earlier. A map is:

1. the header word, with ``tm_first`` high;
2. ceil(N/128) precoder words, 16 group indices of four bits each, group 16w
   in bits [3:0] of word w;
3. ceil(ceil(N/S)/8) load words, eight 8-bit entries each, entry 8w in bits
   [7:0] of word w, with the stream 0 load in the low four bits of an entry
   and the stream 1 load in the high four.

``tm_last`` is high on the final word. Unused entries and indices in the last
word of a section are zero.

====== ==========================================================
bits   header field
====== ==========================================================
15:0   map sequence number, 0 for the first map after a
       ``clk_core`` reset, then one more for each map sent
31:16  word count of the whole map, header included
36:32  group size S, 1 to 16
39:37  zero
47:40  status: [40] history used, [41] bits were removed to meet the
       budget, [42] the step limit ended the adding phase, [43] a
       framing error occurred after the transfer of the previous
       map's header and after the last ``clk_core`` reset,
       [47:44] zero
60:48  carrier count N
63:61  zero
====== ==========================================================

With ``tm_ready`` held high, a map takes T cycles of ``clk_core``, counted
from the cycle in which ``tm_valid`` rises with the header to the cycle of
the word with ``tm_last``, both included::

  T = ceil(N/16) + N/4 + 5 + B
  B = 2 x floor(N/24)          at S = 1
  B = 0                        at S = 2 to 16

The packer reads one memory row a cycle, ceil(N/16) rows of precoder indices
and N/4 bit-table rows of four carriers, and keeps at most three words in
flight between the first read of a word and its acceptance. At S = 1 a load
word is two rows, so the load words leave at three every eight cycles instead
of one every two, and B is the difference. When N is over 128 and N mod 128
is 8 to 48, the last precoder word has one to three rows, and a map at S = 1
or 2 can take up to 3 cycles more than T.

While ``tm_ready`` is low the map simply waits, and it goes on when
``tm_ready`` rises. The rate check (``make tonemap-rate``) measures T in
simulation at every S for N = 8, 24, 136, 512, 1,000, 4,088 and 4,096 and
compares it with this section.

A map cut short by a ``clk_core`` reset ends without ``tm_last``. The MAC
discards any unfinished map when it sees ``tm_first``, so the next map is
found even when its word count equals the remainder of the old one.

Register port
-------------

The register port is a four-phase request/acknowledge handshake on
``clk_reg``. The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and,
for a write, ``reg_wdata``, and holds them stable until ``reg_ack`` rises.
The block raises ``reg_ack`` when the access is done, with ``reg_rdata``
valid for a read. The master then drops ``reg_req``, and the block drops
``reg_ack``. ``reg_rdata`` holds its value until the next read completes.
Addresses are word addresses.

The request crosses into ``clk_core`` through a two-flop synchronizer, and
the acknowledge crosses back the same way. The address, write flag, write
data and read data are held in registers that are not reset, so a reset of
one side never changes them while the other side samples them.

The port takes a request at the first ``clk_reg`` edge that sees ``reg_req``
high once the acknowledge of the previous access has been low in the port for
two ``clk_reg`` cycles. That acknowledge falls in the core only after the
falling request has crossed, and it then crosses back. With ``clk_reg`` at
50 MHz and ``clk_core`` at 80 or 100 MHz, the first edge that can take a
request is therefore the fifth, sixth or seventh ``clk_reg`` edge after the
edge at which the previous ``reg_ack`` rose. A request that the port sees
earlier waits for that edge.

An access takes effect at the third or fourth ``clk_core`` edge after the
``clk_reg`` edge at which the port takes the request. A read takes its data
at that edge, and a write lands in its register there. ``reg_ack`` rises at
the third, fourth or fifth ``clk_reg`` edge after the edge that takes the
request, so successive rises of ``reg_ack`` are at least eight ``clk_reg``
cycles apart.

The earliest edge of each count occurs only when a ``clk_reg`` period is
longer than two ``clk_core`` periods, as with ``clk_core`` at 100 MHz and a
``clk_reg`` slightly slower than 50 MHz or with cycle jitter.

Register map
~~~~~~~~~~~~

Configuration registers are written to the pending copy and read back from
it. The active copy is loaded from the pending copy at the ``clk_core`` edge
after the one that transfers the first carrier of an estimate, if ``COMMIT``
is set in the cycle that ends with that edge (the cycle of the load), and
``COMMIT`` clears at the same edge. Any write to a pending configuration
register clears ``COMMIT``, so that a half-written configuration never loads.
A read of an unlisted address returns 0, and a write to it or to a read-only
field has no effect.

============= ================= ====== ============ =====================================
address       name              access reset        fields
============= ================= ====== ============ =====================================
0x000         ``ID``            RO     see below    [31:0] block identifier
0x001         ``CTRL``          RW     0            [0] COMMIT: write 1 to set; a write
                                                    of 0 leaves it unchanged; reads 1
                                                    while a commit is pending
0x002         ``STATUS``        RW     0            [0] framing error, sticky, write 1
                                                    to clear; [1] history valid, RO;
                                                    [2] busy, RO; [3] step limit ended
                                                    the last map's adding, RO; [4] bits
                                                    were removed in the last map, RO;
                                                    [5] step limit ended the adding of
                                                    a map since the last clear, sticky,
                                                    write 1 to clear (from release 2.1)
0x010         ``CARRIERS``      RW     4096         [12:0] carrier count N
0x011         ``GROUP_SIZE``    RW     1            [4:0] tone-map group size S
0x012         ``MARGIN``        RW     0            [7:0] target margin m, unsigned,
                                                    1/16 log2
0x013         ``BUDGET``        RW     2,097,152    [31:0] power budget, 1/256 of one
                                                    stream's nominal power
0x014         ``STEP_LIMIT``    RW     0xFFFF       [15:0] adding steps at most
0x015         ``SMOOTH``        RW     3            [2:0] smoothing shift k
0x020 - 0x02F ``REQ[b]``        RW     see below    [8:0] REQ[b]; ``REQ[0]`` reads 0,
                                                    and a write to it changes
                                                    nothing, ``COMMIT`` included
0x030 - 0x03F ``INC[b]``        RW     16b + 56     [8:0] INC[b]; ``INC[15]`` reads 0,
                                                    and a write to it changes
                                                    nothing, ``COMMIT`` included
0x040 - 0x04F ``MASK[4w..]``    RW     0            four 8-bit signed mask levels, segment
                                                    4w in [7:0]; -128 notches a segment
0x080         ``SEQ``           RO     0            [15:0] sequence number of the last map
0x081         ``STEPS``         RO     0            [31:0] loader steps of the last map
                                                    that moved a bit
0x082         ``LOOP_CYCLES``   RO     0            [31:0] cycles spent in those steps
0x083         ``LONGEST``       RO     0            [7:0] longest of those steps in
                                                    cycles, 0 if there was none
0x084         ``SEARCH_CYCLES`` RO     0            [31:0] first carrier accepted to the
                                                    last group written
0x085         ``POWER``         RO     0            [31:0] final power sum P
0x086         ``MAP_BITS``      RO     0            [16:0] bits per symbol of the last
                                                    map sent (from release 1.3)
============= ================= ====== ============ =====================================

The ``ID`` value is 0x424C_E000 + 16 x LANES + the revision in bits [3:0],
which is 0 in release 1.2, 1 in releases 1.3 and 2.0, and 2 in releases 2.1 and 3.0
(0x424C_E022 at ``LANES`` = 2). From release 2.0 the revision bits come from tie cells that a
change of metal alone can set (specification, Revision in metal). A segment of the mask covers 64
carriers, so segment s applies to carriers 64s to 64s + 63. The reset values
of ``REQ[1..15]`` are 56, 81, 101, 119, 135, 152, 168, 184, 200, 216, 232,
248, 264, 280, 296, that is round(16 log2(2^b - 1)) + 56, and those of
``INC[0..14]`` are 16b + 56. Together they describe a gap of 3.5 bits (10.5
dB) on every constellation.

The active copy clamps the values it loads: N is taken as
min(max(N - N mod 8, 8), 4,096), and S as min(max(S, 1), 16).

``STEPS``, ``LOOP_CYCLES``, ``LONGEST`` and ``POWER`` are written at the end
of each loading phase, ``SEARCH_CYCLES`` at the end of each search, and
``SEQ`` at the ``clk_core`` edge after the transfer of each header. The check
that ends the removal or the adding phase moves no bit, so ``STEPS`` does not
count it. ``LOOP_CYCLES`` equals 6 x ``STEPS`` when every step takes six
cycles.

``STATUS`` bit 2 (busy) is set at the ``clk_core`` edge after the transfer of
an estimate's first carrier, the edge at which the active copy loads when
``COMMIT`` is set. It clears at the edge after the transfer of the word with
``tm_last``, and at the edge after a beat that raises a framing error, even
when that beat is a first carrier.

``STATUS`` bits 3 and 4 are also written at the end of each loading phase, so
they describe the last map only. Maps can follow each other before the MAC
reads ``STATUS``, and bit 5 keeps the step-limit result for it. The end of a
loading phase that loads bit 3 with 1 sets bit 5 in the same cycle, and bit 5
then stays set until a write to ``STATUS`` with bit 5 set. A write clears bit
0 only if its bit 0 is set and bit 5 only if its bit 5 is set, so the two
flags are cleared independently. A ``clk_core`` reset clears both. Bits
[31:6] read 0.

``MAP_BITS`` holds the bits that one symbol carries under the last map whose
final word was transferred since the last ``clk_core`` reset: the sum over the map's groups of the stream 0
and stream 1 loads times the group's carrier count. With N and S as the
map's header gives them and G = ceil(N/S) groups, every group has S
carriers but the last, which has N - S x (G - 1). The largest value is
4,096 x 30 = 122,880. Bits [31:17] read 0. ``MAP_BITS`` takes its new value
at the third rising edge of ``clk_core`` after the edge that transfers the
word with ``tm_last``, two cycles after ``STATUS`` busy clears. A read of
``MAP_BITS`` that follows a read that saw busy clear therefore returns the
new value, since the port takes its request only after the first read's
acknowledge has crossed back and fallen.

Requests that meet
~~~~~~~~~~~~~~~~~~

=========================================== ==========================================
case                                        outcome
=========================================== ==========================================
pending write in the cycle of the load      the active copy takes the value from
                                            before the write; the write lands in the
                                            pending copy and ``COMMIT`` is clear
``COMMIT`` written in the cycle of the load the load happens if ``COMMIT`` was already
                                            set, and ``COMMIT`` is set afterwards
pending write while ``COMMIT`` is set       ``COMMIT`` clears; nothing loads until it
                                            is written again
framing-error clear in the cycle of a new   the error stays set
framing error
step-limit flag clear in the cycle of a     the flag stays set
loading end that sets it
access while ``rst_core_n`` is held         waits unacknowledged, and completes
                                            after release against the reset values
access while ``rst_reg_n`` is held          ``reg_ack`` is low; a request already in
                                            the core completes there, and its
                                            acknowledge is dropped
first access after ``rst_reg_n`` ends       taken by the rule of "Register port",
                                            with the reset counting as a raised
                                            acknowledge
``clk_core`` reset during a tone map        ``tm_valid`` falls at once; the map ends
                                            without ``tm_last``; ``MAP_BITS`` reads 0
                                            until the next map is sent in full, and
                                            that map counts alone
``clk_core`` reset after a ``tm_last``      ``MAP_BITS`` reads 0 until the next map
transfer, before ``MAP_BITS`` is written    is sent in full
``clk_core`` reset during an estimate       no beat is accepted while it is held; the
                                            first beat after it is carrier 0
read of ``MAP_BITS`` in the cycle in which  the read returns the old value; a read
it is written                               that takes its data one edge later returns
                                            the new one
framing error during an estimate            no tone map is sent and ``MAP_BITS``
                                            keeps its value
=========================================== ==========================================

Resets
------

``rst_core_n`` and ``rst_reg_n`` are active low, asserted asynchronously and
released through a two-flop synchronizer in their own domain. In
``test_mode`` the synchronizers are bypassed.

A reset of one domain alone leaves the other running. While ``rst_core_n`` is
held, no channel beat is accepted, ``tm_valid`` is low and register requests
wait unacknowledged. The register file, the history-valid flag, the sequence
number and every unit return to their reset state. Memory contents are kept
but are not trusted, since history-valid is clear. While ``rst_reg_n`` is
held, ``reg_ack`` is low and the core finishes its half of any handshake in
flight.

Each reset must be held for at least 160 ns, eight ``clk_reg`` cycles. This
covers the release synchronizer (two cycles of its own clock), the two-flop
request and acknowledge synchronizers of the other domain (three cycles of
the slower clock with the sampling uncertainty), and the two cycles in which
the ``clk_reg`` side waits for a low acknowledge, with one cycle to spare.
