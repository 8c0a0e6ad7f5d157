Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and saw only the requirements and the plan. Each finding below was shown with
a concrete failing case. A second round of cases, found by reading the plan
and the requirements, follows as S1 to S4. The last column names the test or
run that covers each case, and says where that is not in place yet.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Two bit-table reads per bank and an eight-level tree over 256 word
       minima close the greedy loop in seven to nine cycles, against six.
     - high
     - 128 block minima in registers, a pipelined tree over the other 127
       blocks with the active block masked, addresses straight from the
       winner register to the macros, and the six-cycle step table of the
       specification.
     - workload run, ``FIGURE step_cycles`` with LOOP_CYCLES = 6 x STEPS;
       placed timing of the loader at ss
   * - R2
     - The far SRAM clock pin and the tone-map registers lie about 4 mm from
       the southwest clock entry, so a stock tree with two gate levels
       reaches 3.8 to 4.2 ns of insertion delay.
     - high
     - One clock gate per flop with the unit enable folded in, and a trunk
       budgeted at 2.0 ns with 1.5 ns below it.
     - trial clock tree report at ss; the clock report script on every
       routed run. Run 007 missed (3.666 ns at ss); the designed trees of
       release 1.1 meet it, 3.296 ns and 0.610 ns of skew at ss in runs 009
       and 010 (see C1 and D1 to D8)
   * - R3
     - A core reset in mid-estimate shifts every later map, and a reset in a
       tone map leaves the MAC with a map that has no end.
     - high
     - An early or missing ``ch_last`` aborts the map and realigns, the first
       beat after a core reset is carrier 0, and the header carries the
       sequence number and word count.
     - bench runs ``framing`` and ``reset_core``
   * - R4
     - Smoothing across a precoder change stores a stream SNR three bits too
       high, and a larger carrier count smooths against memory never written.
     - medium-high
     - A group whose precoder index changed is stored unsmoothed, and
       history-valid clears on a change of the carrier count and on a
       framing error.
     - bench run ``workload`` (maps 2 and 3)
   * - R5
     - Low cell estimates push the total near 44,000 at two lanes, so the
       sizing rule picks one lane, whose search takes 69,632 cycles.
     - medium
     - The determinant moves to the front end, estimates are re-derived, and
       ``LANES`` is 2 or 3 by the first synthesis.
     - first synthesis per-unit count in runs/; ``FIGURE search_cycles``
   * - R6
     - At two lanes the first re-evaluation slot of a group comes before its
       winner leaves the lane pipeline, which costs a stall per group.
     - medium
     - Each period searches group g + 1 first and re-evaluates group g
       after it, and the lane and winner latency is bounded.
     - ``FIGURE search_cycles`` at most 36,999
   * - R7
     - A 16-word table written through the slow port is half old and half
       new when the next estimate starts.
     - medium
     - A commit bit, and the active copy loads only at the first carrier
       after a commit.
     - bench run ``commit``
   * - R8
     - A step limit below the number of removals needed leaves the map over
       its power budget.
     - medium
     - Removal runs until the budget holds, and the step limit bounds only
       the adding phase.
     - bench run ``budget`` (limits 0 and 1, over-budget start)
   * - R9
     - Port-1 tie-off pins on the macros' outer edges cannot be reached with
       the macros flush to the core edge.
     - medium
     - Both macro rows stand 20 um inside the core edge, in a strip that
       holds no cells.
     - floorplan check; sign-off routing check, which found no open in
       run 003
   * - R10
     - About 100 ``clk_reg`` flops cannot form a chain balanced with the
       core chains without crossing domains.
     - low
     - The eight ``clk_core`` chains are balanced within 5%, and the
       ``clk_reg`` chain is short.
     - floorplan and scan check; the scan shift simulation through all nine
       chains

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A map with N = 4,072 after one with N = 4,096 leaves stale candidates
       of groups 509 to 511 in the precoder memory. A step in the last block
       can pick one, remove a bit outside the map and subtract power that
       the sum never held, so the map leaves over budget.
     - high
     - Groups at or above N/8 have no candidate (key 255), including the
       unused groups of a partly filled last block, and unused blocks'
       minima are 255.
     - bench run ``workload`` (map 3 with N = 4,072 and a budget that forces
       removal)
   * - S2
     - Configuration A is committed and, before the next estimate, half of
       configuration B is written. The estimate then loads a mix of A and B.
     - medium
     - Any write to the pending copy clears the commit bit.
     - bench runs ``commit`` and ``registers``
   * - S3
     - After a core reset in a map with group size 1, the next map with group
       size 2 has exactly the remaining word count, so the MAC joins two maps.
     - medium
     - A ``tm_first`` output marks the header word.
     - bench run ``reset_core``
   * - S4
     - A reset of one domain clears the held address and data while the other
       domain samples them, so a wrong register is written or a read returns
       false data.
     - medium
     - The held address, write flag, write data and read data registers have
       no reset. Only the handshake control is reset.
     - bench run ``reset_transfer``; sign-off crossing check, passed in run
       003

Clock structure
---------------

The clock structure changed after the RTL freeze (gate copies in banks of at
most 24 flops, separate gate and flop trees), so it was reviewed again by one
reviewer who saw only the requirements and the specification.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The budget table counted four distribution levels where the builder
       makes nine to eleven, added a bank stage that the gate figure already
       held, and gave 0.3 ns per mm where the stated stage delays give about
       0.22. Recomputed, the gate tree comes to about 3.75 ns at ss.
     - high
     - The budget now compares the latest path stage by stage with the
       measured tree. The builder's tree of run 007 missed it. The designed
       gate and flop trees of release 1.1 give every sink eight inverter
       stages from the pin and meet it.
     - the clock report at every corner on sign-off's parasitics: run 007
       missed (3.666 ns at ss); runs 009 and 010 meet it (3.296 ns and
       0.610 ns at ss)
   * - C2
     - A gate copy does not invert, the tree holds inverters only, and the
       bank tree was given as one or two inverters, so a bank could clock
       its flops on the falling edge.
     - high
     - Every sink sees an even number of inversions from the pin, and each
       bank tree has two inverters. The specification says so.
     - sign-off equiv check, which compares each register's clock and edge
       with the synthesized netlist, and the rtl check, both passed in
       run 007; the scan shift simulation of the routed netlist
   * - C3
     - The requirements allow only clock buffers and clock inverters in the
       tree, and the gate copies are tool-inserted cells that are not.
     - medium
     - None in this release. The copies are the netlist's own clock gate
       cell, which the approved list keeps for the clock gates, and each
       gated flop still sees exactly one gate. Splitting the banks in the
       RTL would give the same cells at the same places.
     - approved-list check of the final DEF, which allows clock gates on the
       clock network, passed in run 007
   * - C4
     - The clock pins of ``u_bits_2`` and ``u_bits_3`` lie about 2.9 mm from
       the pin, beyond the 2.6 mm of the distance table.
     - low
     - The table now gives the distances measured on the routed layout.
     - specification, clock tree budget
   * - C5
     - The floorplan text says that every flop sees exactly one gate, while
       5,000 flops have none.
     - low
     - Reworded: each gated flop sees one gate, and the ungated flops none.
     - specification
   * - C6
     - Shift-mode port budgets were not stated, so a hold case of
       ``scan_en`` at the west gate copies could not be checked.
     - low
     - The specification states the 40% budgets from the mean clock arrival,
       with ``scan_en`` timed against ``clk_core``.
     - sign-off slack check, shift mode, hold at ff, passed in run 007

Designed trees
--------------

The gate and flop trees were then designed rather than left to the tree
builder (run 009), and the changed structure was reviewed again by one
reviewer who saw only the requirements and the specification. Its stage
figures were its own estimates, not read from the kit's Liberty.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - With about 0.47 ns for each inverter of the pin pair over 2.5 mm,
       0.33 to 0.38 ns for the first level and 0.25 to 0.35 ns for each of
       the other five, a gate copy and its bank tree, the gated path comes to
       3.28 to 3.83 ns at ss.
     - high
     - None needed. The budget table now gives the routed path stage by stage
       (pin pair 0.76 ns over about 2 mm, tree 1.86 ns), well inside the
       estimate's range. Dropping the bank trees was tried on the placed
       database and left the flops at up to 0.38 ns of slew.
     - the clock report at every corner on sign-off's parasitics, run 009
   * - D2
     - No layer or width is given for the 1 mm nets of the pin pair, so a
       route on met2 would add about 0.1 ns of delay and 0.25 ns of slew to
       each.
     - medium
     - None in this release. The routed tree measured within 0.02 ns of the
       placed estimate on met4 wire, so the router keeps these nets high.
       A non-default rule would be the next step if a later floorplan moved
       them.
     - the clock report, run 009
   * - D3
     - The gate and flop trees share only the pin, so a short path from an
       early ungated flop to a late gated one gets no common-path credit and
       can fail hold by 0.2 to 0.35 ns.
     - medium
     - The flow repairs hold in both modes at every corner after the tree
       and after routing, and the leaf balance holds the spread to about
       0.5 ns on the placed database.
     - sign-off slack check, hold in both modes at every corner, run 009
   * - D4
     - In the shift mode both clocks come from the tester on one time base,
       so paths from ``clk_reg`` flops (about 1.8 ns of insertion) to
       ``clk_core`` flops (about 3.3 ns) are timed and could fail hold.
     - medium
     - The shift constraints time these paths for hold like any other
       path, and the flow's hold repair covers them at every corner, ss
       included, where the two trees differ most.
     - sign-off slack check, shift hold at every corner, and
       ``make crossing-hold`` (895 endpoints), run 021
   * - D5
     - The gate copies are tool-inserted cells on the clock network that are
       neither clock buffers nor clock inverters.
     - medium
     - As C3. The designed trees add clock inverters only.
     - approved-list check of the final DEF, run 009
   * - D6
     - A builder tree of 24 flops or fewer may hold zero, one or two stages
       and buffers, which would clock a bank early or on the falling edge.
     - low
     - The builder is given clock inverters only, and each bank tree has two
       of them.
     - approved-list check of the final DEF (clock network cells), sign-off
       equiv check of each register's clock, run 009
   * - D7
     - The leaf box did not say whether 150 um is a side or width plus
       height, the leaf inverters were said to stand where their parents'
       children stand, and the distance table hid that every sink is reached
       through the top of its tree.
     - low
     - Reworded in the specification.
     - specification, clock tree
   * - D8
     - The SRAM clock pins are the farthest sinks, and their load and the
       delay to them rest on the typical-only SRAM model.
     - low
     - Figures that involve the SRAM clock pins are marked as estimates.
     - specification, clock tree budget

Bank-buffer tree
----------------

Release 1.2 replaced the two trees with one tree over gate copies and
free-running bank buffers (run 011), to cut the clock network's power. The
changed structure was reviewed by one reviewer who saw only the requirements
and the specification. The budget figures in its cases were its own
estimates.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The budget still gave the stages of the two trees (ten inverters to a
       gated flop) and the insertion and skew of run 009, while the new path
       has six inverters, a gate and a bank buffer. The reviewer's own
       estimate of the new path was about 3.0 ns at ss.
     - high
     - The budget table now gives the routed latest path of run 011 stage by
       stage (3.27 ns at ss) with the skew at every corner.
     - the clock report at every corner on sign-off's parasitics, run 011
       and the release run
   * - E2
     - The opening sentence named ``clkinv_2`` to ``clkinv_8`` and
       ``sdlclkp_4`` only, while the parts and the balance use ``clkbuf``,
       ``sdlclkp_2`` and ``clkinv_1``. A bank buffer built as a single
       inverter from that sentence would clock its flops on the falling edge.
     - medium
     - The specification lists every cell of each clock network once, and
       says that the bank buffers are non-inverting ``clkbuf`` cells. The
       flow takes its sizes from those lists only.
     - approved-list check of the final DEF; sign-off equiv check of each
       register's clock and edge
   * - E3
     - The gate copies are clock gates added by the layout, not clock buffers
       or inverters.
     - medium
     - None in this release, as in C3 and D5: each copy is the netlist's own
       gate cell with the original's clock, enable and test enable, so each
       gated flop sees one gate. The new tree has 552 gates against 1,073.
     - approved-list check of the final DEF; sign-off equiv and rtl checks
   * - E4
     - A free-running bank beside the latest gated flop is early by about
       the gate delay, under the 0.5 ns pair threshold, so it gets no pair.
       At ff that offset could break hold on scan hops from a free-running to
       a gated flop that have only clock-to-output delay.
     - medium
     - None needed. Sizing already slows such banks (smaller leaf inverters
       and bank buffers) before any pair, and the flow repairs hold on both
       modes at every corner after the tree. Hold is met with +0.096 ns at
       ff in both modes on sign-off's parasitics.
     - sign-off slack check, both modes at every corner, run 011; scan shift
       simulation of the routed netlist
   * - E5
     - The slew target of 0.19 ns was given without its corner. Against
       0.15 ns it holds only if the limit is judged at tt.
     - low
     - The specification states that sign-off judges clock-pin slew at tt,
       and gives the measured relation (0.144 ns placed at ss read 95 ps).
     - sign-off clocks check, 118 ps at tt in run 011
   * - E6
     - Skew counts the SRAM clock pins, the farthest sinks, and balancing can
       only slow branches, so an SRAM pin later than every flop could not be
       pulled in.
     - low
     - The balance target is the latest sink, SRAM clock pins included; the
       specification says so. Figures that involve those pins are marked as
       estimates.
     - the clock report, which counts the SRAM clock pins, run 011
   * - E7
     - Without a cell list the builder or a later repair could put plain
       buffers on the ``clk_reg`` nets.
     - low
     - None needed: the builder is given ``clkinv_4`` and ``clkinv_8`` only,
       with every non-clock driver barred while it runs.
     - approved-list check of the final DEF, which checks every clock net's
       cells after the ECO

Bits per symbol and the functional ECO
--------------------------------------

Release 1.3 adds ``MAP_BITS`` and a revision in ``ID`` as a functional ECO on
release 1.2's routed database. The change and its ECO plan were reviewed by
one reviewer who saw only the requirements, the specification and the
interface document, and who worked the listed cases through them.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E8
     - An 8-carrier map at S = 1 with ``tm_ready`` high: the last word is
       transferred one edge after it completes (T), and its weighted sum
       reaches the accumulator only at T+3. A ``MAP_BITS`` that copied the
       accumulator at T+3 would load 0 instead of 240. The specification
       also said that the accumulator was complete two cycles after the
       transfer.
     - high
     - ``MAP_BITS`` loads the accumulator's next value, which holds the last
       word's result at T+3. The specification gives the stage timing edge
       by edge.
     - the bench's ``registers`` sweep (reads with data at T-1 to T+4) and
       its 24-map ``timing`` case with ``tm_ready`` high
   * - E9
     - A map at S = 3 whose last word goes out unstalled, with GROUP_SIZE 16
       committed for the next estimate: its first carrier can load the
       active copy before the last word's product stage runs, which would
       then weight the word by 16 and give 1,410 for 240.
     - high
     - The group size is registered with stage 1, beside the word it
       belongs to (108 flops in all).
     - no test: with ``ch_ready`` released by the map-done pulse, the next
       estimate's first carrier loads the active copy at T+2 at the
       earliest, the edge at which the product stage registers, so the
       bench passes 16 of 16 on the RTL without the fix as well; the fix
       takes away the one-edge margin that this rested on
   * - E10
     - The specification asks for a clock gate on every register bank with
       an enable, and the ECO adds no gate, so either the rule or the
       equivalence of the clocks breaks.
     - medium
     - The specification states that the new registers load through hold
       multiplexers on the free-running clock because the ECO adds no gate
       copy to the frozen tree, and gives their cost (about 0.1 mW).
     - sign-off's equiv check of each register's clock; the power goal
   * - E11
     - The cell table summed to about 1,070 cells while the net count took
       970 new nets.
     - low
     - The derivation counts one net for each new cell (about 1,100) and
       the 290 start nets whose pins change, with the router's share.
     - the ECO sign-off's ``nets_rerouted`` goal
   * - E12
     - The claim that each stage holds one short carry chain fails on the
       specification's own full-adder delay: the 17-bit accumulation alone
       is a chain of twelve adders.
     - low
     - The specification gives the trials' misses and the 8 ns that
       synthesis builds the new registers for, instead of a ripple count.
     - sign-off slack on the ECO layout
   * - E13
     - A ``clk_core`` reset after the ``tm_last`` transfer but before the
       ``MAP_BITS`` write leaves 0, while the definition asked for the last
       map sent.
     - low
     - ``MAP_BITS`` is defined over the maps sent since the last
       ``clk_core`` reset, with a row for this case.
     - the bench's ``reset_core`` run (reads 0 after each cut)
   * - E14
     - Across the two clocks the read data is taken at the third or the
       fourth ``clk_core`` edge, not always the third.
     - low
     - The interface says "third or fourth".
     - the bench's ``registers`` sweep, which calibrates the edge with
       ``STATUS`` reads

The reviewer also worked these cases through and found them holding: N = 8
with S = 3, 5, 7, 9 and 16; N = 4,096 with S = 3 (the largest value,
122,880, with the subtraction in the last word's product stage); S = 1; the
widths of every stage; the frozen read multiplexer's 0 at 0x086 and in bit
0 of ``ID``; the approved cells of the read-data terms; a read in the write
cycle and one edge later; reads after a read that saw busy clear; a long
stall on the last word; back-to-back maps; a reset during the load words;
the chain balance and where the new flops enter the chains.

Spare cells and the revision in metal
-------------------------------------

Release 2.0's spare cells and its revision in metal were reviewed by a
reviewer who saw only the requirements, the specification's sections on
spare cells and the revision in metal, and the interface document. The
first plan had nine islands beside the units, kits of 26 cells with their
flops' clock pins on the tie, and a rule to hang a used flop on the nearest
bank by metal. The rows give the failing case against that plan and the
plan as it stands.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - Nine islands with a reach of 300 um cover at most 1.6 of the band's
       3.0 mm2, and the front end, the packer and the configuration
       registers spread farther than 300 um from one island. History and
       the memory wrappers had no island of their own.
     - high
     - Fifteen grid islands fill the band (rows 300 um apart, islands 600
       um apart, every other row shifted), so every point of the band lies
       within 300 um of a kit. They hold the kit without flops, since a fix
       that needs a flop extends a unit or the register file and takes it
       from that unit's island. History is served by the search island.
     - the floorplan and scan check, which counts all 24 islands on the
       placed and routed layouts
   * - F2
     - A configuration bit has a pending and an active copy, so it takes two
       flops and two ``mux2``. A bit that resets to 1 needs two ``sdfstp``,
       and the kit had one, and no ``mux2`` was left for a second fix.
     - high
     - The kit has two of each flop kind, three ``mux2`` and three
       ``buf_4``, enough for a bit that resets to either value and one small
       fix. A bit for a distant unit is repeated by the islands' ``buf_4``
       on the way.
     - the kit table of the specification, counted by the floorplan and
       scan check
   * - F3
     - The nearest bank with room is usually gated, so a spare flop hung on
       it clocks only when an unrelated enable is on.
     - high
     - Spare flops are clocked in the base layers: their clock pins are on
       ``clk_core`` (``clk_reg`` in the register-port island) before the
       tree is built, so the designed tree puts them into free-running
       banks. A fix changes no clock wire, and its enable is a ``mux2``.
     - the clock report, which counts the spare flops among the sinks at
       every corner; the floorplan and scan check (an unused spare flop
       without a clock is a miss)
   * - F4
     - A spare ``clkbuf_4`` tapped at a leaf inverter skips the delay pairs
       ahead of a free-running bank and arrives up to 0.4 ns early, 0.93 ns
       of skew against 0.7, and early enough at ff to threaten hold on the
       scan link.
     - high
     - No spare flop reaches its clock through the spare buffer; see F3.
       The ``clkbuf_4`` only re-drives part of a bank net that a fix has
       slowed, fed from that bank buffer's input, and is timed again.
     - the clock report at every corner on the release layout
   * - F5
     - One flop with its wire adds 5 to 9 fF to a bank, which moves a
       ``clkbuf_2`` bank by 28 ps of edge and 41 ps of slew at ss, more
       than the under 15 and 10 ps claimed.
     - medium
     - The claim is gone with F3, since a fix adds no clock load. The
       release keeps insertion and skew 0.1 ns inside their limits.
     - the clock report (insertion and skew margins of the release)
   * - F6
     - The 0.2 ns for 300 um out and back holds only for a ``buf_4``. An
       ``a21oi_1`` or ``nand4_1`` takes 0.8 to 1.4 ns over that wire at ss.
     - medium
     - Legs over 100 um are driven by a ``buf_4``. The weak gates drive only
       within their island or into a ``buf_4`` there.
     - release 2.1's ECO (run 016): the weak spare gates drive at most
       25 um, every longer leg is a ``buf_4``, and the electrical check
       passes
   * - F7
     - Near the register port the nearest bank and chain can be on
       ``clk_core``, which puts a ``clk_reg`` fix in the wrong domain and a
       chain across domains.
     - medium
     - A fix stays in one domain. The register-port island's flops are on
       ``clk_reg``, and a used flop joins a chain of its own domain.
     - the floorplan and scan check (a chain that holds flops of two
       domains is a miss)
   * - F8
     - A used ``sdfrtp`` stays in reset with its reset pin on the tie, and
       the check's rule that every input sits on the tie fails every used
       spare. The registers island holds five tie cells against one.
     - medium
     - A used flop's reset pin moves to its domain's synchronized reset
       net. The check applies the tie rule to unused spares only, and the
       revision ties are not counted as spares.
     - the floorplan and scan check on the release layouts
   * - F9
     - Into a ``nand4_1`` input an unprotected wire may run about 140 um on
       met2 and 60 um on met3, so most ECO wires within the reach break
       the antenna rule, and two diodes an island are too few.
     - medium
     - Six ``diode_2`` an island, and long wires broken by a ``buf_4`` or
       jumped up a layer next to the gate.
     - release 2.1's ECO (run 016): seven diodes at the legs over 230 um,
       and sign-off's antenna check finds no net
   * - F10
     - Releases 1.3 and 2.0 both read ``ID`` 0x424C_E021, so software cannot
       tell the base with spares from release 1.3.
     - low
     - None. The revision counts the function that software sees, and
       release 2.0 keeps release 1.3's function exactly. A metal-only
       release that changes function takes the next revision.
     - the bench's ``registers`` run (reads ``ID``)

The reviewer also worked these through and found them holding: the kit's
cells are all on the approved list; every revision value can be set by
metal, since both outputs of each tie cell are li1 pins of the same cell; a
used flop lengthens a chain of about 1,170 by one, inside the 5% balance;
the 62 tied inputs of the first kit are within the tie cell's capacitance limit; and
the area shares of the first plan.

Release 2.1
-----------

Release 2.1's metal-only fix (the sticky step-limit flag and revision 2) was
reviewed by a reviewer who saw the requirements, the interface document's
``STATUS`` rows and the specification's spare section with the release 2.1
part, and who worked each case through the routed ECO netlist with proofs on
its logic cones, a gate-level simulation with the loader's done and limit
nets forced, and timing queries on the ECO database.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - A set and a clear of ``STATUS[5]`` in one ``clk_core`` cycle, and
       writes of bit 0 or bit 5 alone. The netlist cone gives next = set
       or (flag and not (write to 0x002 and ``wdata[5]``)), so the set
       wins and each bit clears alone.
     - none
     - No fault.
     - ``equiv`` and ``rtl`` against the patched RTL; the ECO bench's
       sticky run
   * - G2
     - The release of the core reset against the new flop. Its reset is
       ``net5163``, a copy of the register file's synchronized core reset,
       with +7.32 ns recovery at ss and +1.19 ns removal at ff.
     - none
     - No fault.
     - sign-off slack (run 016); the ECO bench's core reset run
   * - G3
     - A read whose capture edge is the edge that sets the flag returns
       0x08 and the next read 0x28, as in the RTL and as bit 3 does.
     - none
     - No fault.
     - ``equiv`` against the patched RTL
   * - G4
     - The three legs of about 600 um between grid islands break the rule
       of one ``buf_4`` every 300 um. Their slew is 0.649 ns at ss and the
       set path keeps +4.18 ns.
     - low
     - The specification restates the rule for a leg between islands: a
       ``buf_4`` in each island on the way, a diode at the far gate, and
       at most 0.65 ns of slew at ss.
     - sign-off electrical and slack (run 016)
   * - G5
     - The tapped release 2.0 nets gain slew: ``_1800_`` from 0.538 to
       0.706 ns at ss, 44 ps inside the limit, and ``u_regs._0264_`` from
       0.228 to 0.590 ns. The specification's first text understated both.
     - low
     - The specification lists each tapped net's slew before and after,
       and names ``_1800_`` as a net that a later fix must not load.
     - sign-off electrical (run 016)
   * - G6
     - Antennas on the new long wires and on the revision nets, which now
       run 801 and 934 um from ``conb_1`` outputs without diffusion.
     - none
     - No fault.
     - sign-off antenna (run 016)
   * - G7
     - The flag's scan link and hold. It sits in chain 2 between
       ``cross_rdata[26]`` and ``cross_rdata[23]``, with +0.25 ns of hold
       into it and +0.21 ns out of it in the shift mode at ff.
     - none
     - No fault.
     - the routed scan shift simulation and the floorplan and scan check
       on the ECO layout (run 016)
   * - G8
     - The moved revision bits' loads are about 800 um from their tie
       cells, so the whole nets are routed again on met1 to met4, not only
       the metal near the cell as the specification said.
     - low
     - The specification's revision section is corrected. The masks below
       ``mcon`` are unchanged.
     - the mask comparison (run 016); the bench's ``ID`` read
   * - G9
     - The polarity of every tapped net against its source register.
       ``net1273`` is the inverted write strobe, ``net1354`` the nibble
       decode, ``_0264_`` the inverted page decode and ``net615`` the true
       ``wdata[5]``.
     - none
     - No fault.
     - ``equiv`` against the patched RTL
   * - G10
     - The register port's data crosses into the flag only while the
       synchronized write strobe is high, and the bounded path into
       ``cross_rdata[5]`` keeps +0.643 ns at ss in sign-off.
     - none
     - No fault.
     - sign-off crossings and slack (run 016)
   * - G11
     - The first ECO layout and sign-off run had the RTL patch alone, so
       the workload's ``ID`` read failed and power and IR did not run.
     - medium
     - The bench, model, case generator and interface patches are in
       ``eco/``, and the full ECO sign-off runs on them.
     - the ECO bench and the release run (run 016)
   * - G12
     - The specification's breakdown of the 34 touched nets named 16 new
       and 9 release 2.0 nets against 15, the flop's output and 10.
     - low
     - Corrected.
     - the touched-net list of the ECO stage

Release 2.2
-----------

The derivative ``martin_ble_compact`` was reviewed before its layout was
kept, by a reviewer who saw the requirements and the specification's
floorplan, clock tree, spare and derivative sections, and who worked each
case through the settings, the memories' LEF views and the first placed
database. Cases that passed were the clock's distances and estimate, the
outline arithmetic (sites, rows, die area, aspect ratio, starting
utilization), the chains traced from ``scan_in`` to ``scan_out``, the pin
places against the memories and keep-out strips, the supply strap count and
feed points, and the pin counts of the channels.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The routing section counted only the interface nets (215 to 355)
       at a cut west of the lanes. On the placed database 1,064 nets cross
       a vertical cut in the loader against 810 met3 tracks there, and the
       strap via stacks leave a long met3 wire about half of those tracks.
     - high
     - The section now counts the placed nets and takes the demand from
       the global route (1,825 tracks of overflow on the first attempt,
       0.9% of the die, worst at the loader). Detailed routing ends with no
       violation. Spreading the loader was tried at 50% and 45% density and
       lengthened the clock tree over its 3.5 ns limit, so the units stay
       packed.
     - run 017 (global route of each attempt, sign-off routing and DRC)
   * - H2
     - The notch above the precoder lies outside the band, and its
       farthest point is 329 um from a kit. The west gap's west part is
       more than 300 um from every kit.
     - medium
     - Grid islands ``grid2_0`` in the notch and ``grid2_1`` in the west
       gap. The band is within 298 um of a kit, the notch within 285 um and
       the west gap within 307 um, the last at its south edge beside the
       scan pins.
     - the floorplan and scan check (spares by island and kind), run 017
   * - H3
     - Chains stitched by place start over 1 mm from their ``scan_in``
       pins, and some scan port nets and constant nets run along the south
       strip and through channels, which the channel budget left out.
     - low
     - None needed: the nets are few against the channels' tracks, and the
       shift mode times them at 20 MHz.
     - sign-off slack in shift mode; the routed scan shift simulation
   * - H4
     - The south port-0 channels came out at 49.78 um after the macros
       snapped to sites, below the 50 um that the specification gives
       those pins.
     - low
     - The settings are 50.25 um, so every port-0 channel is at least
       50.14 um.
     - the floorplan log of run 017
   * - H5
     - The drop estimate spread the whole current over all 25 met5 straps,
       but the met4 straps stop at the memories, so the logic's current
       reaches only the 8 straps of each net over the band.
     - low
     - The estimate is redone on those straps (18 mV by the strap formula,
       about 5 mV scaled from release 2.1), and the integration notes give
       the chip's share of the 3% limit.
     - sign-off IR drop, run 017
   * - H6
     - Figures disagreed with the placed database: 212 straps for 213, a
       notch of 480 um for 562 um, the block's west gap as 400 um for
       438 um.
     - low
     - Corrected.
     - none beyond the database

Release 3.0
-----------

The speed grade ``martin_ble_fast`` was reviewed after the first run at
10 ns (run 018) and before the layout was kept, by a reviewer who saw the
requirements, the specification's pipeline, memory, floorplan, clocking and
reset sections and its speed-grade section, and who worked each case through
them, the changed packer and run 018's routed database. Cases that passed
were the greedy step's other five cycles (worst +0.024 ns into
``difference`` in cycle 4), the search of a 4,096-carrier map (511 x 72 + 64
+ 63 = 36,919 cycles, 80 under the limit), the packer's word stream under
``tm_ready`` toggling every cycle and falling with ``tm_last`` (616 maps and
37,741 words against the old packer with no difference), a reset in each
cycle of the new registers, the 160 ns reset minimum, the register crossing
at the 10 ns bound (the held words are sampled at least 20 ns after launch),
power (493.8 pJ a cycle against 500 pJ at 100 MHz, about 39.5 mW at 80 MHz),
insertion and skew at ss and the inside budgets of the ports.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - I1
     - The decoded winner stream takes the compare out of the key path of
       the greedy step, but ``adding``, ``state`` (through ``in_step``) and
       ``cycle`` (through ``key_half``) reach the same key registers
       without it: -0.156, -0.259 and -0.120 ns in the flow's extraction of
       run 018's layout, and ``state[1]`` still -0.013 ns in sign-off's.
     - high
     - The layout of release 3.0, synthesized with the decoded winner and
       the packer's changes, meets the path: the loader's worst path at
       ss in sign-off's extraction is +0.229 ns, in the initial pass, and
       the key path is not among the worst (run 019).
       No seventh cycle is needed. Registering the decodes a cycle early
       was written and proved cycle-equivalent by a miter with invariants
       (k-induction undecided), but synthesis of the loader alone at 10 ns
       read its key path no better (-0.85 against -0.74 ns), so it is not
       taken.
     - sign-off setup at ss in the functional mode (run 019)
   * - I2
     - ``tm_ready`` still reached clock-gate enables: the sequence
       counter's gate (``accepted_last``), the output register's gate and
       the buffer's two gates. A gate's clock pin sees the clock about
       0.9 ns before the mean arrival from which the port delay counts, so
       the enable has about 1.9 ns after the 6.8 ns input delay, not
       2.825 ns. Sign-off read -0.021 ns at the sequence gate and -0.078 ns
       at ``words_open[1]``.
     - high
     - No clock gate reads ``tm_ready``. The sequence number counts on the
       registered ``done``, a cycle after the last word is taken, which no
       port or register read can see. The output register's gate opens
       while a word is pending and ``out_free`` selects behind it. A new
       word is written at the buffer's tail whenever one arrives, and the
       tail moves on only if it stays. ``words_open`` counts an accepted
       word a cycle late, and the packer leaves DRAIN on ``done``.
       ``tm_ready`` then reaches only flops, worst +0.196 ns at
       ``buffer_tail`` in sign-off (run 019).
     - sign-off setup at ss on every ``tm_ready`` endpoint, gate pins
       included; the bench at both clocks; a side-by-side simulation of the
       old and new packer (1.4 million cycles, no word different)
   * - I3
     - Moving the crossing bounds into the clock files dropped the case
       analysis of ``test_mode`` from the functional mode at both clocks, so
       the test bypass of the reset synchronizers was timed and the 5 ns
       bound from the reset pins held the whole core reset tree.
     - medium
     - The case analysis is back in both functional clock files with its
       reason.
     - sign-off ``sdc`` and ``constrained``; ``flow/path_classes.tcl``
       shows only the synchronizer clears behind the reset pins
   * - I4
     - The sign-off drop uses each SRAM's Liberty power (1.05 to 1.55 mA
       at 100 MHz), not the specification's 5 mA at 100 MHz, and the
       block's configuration does not use its 4 mA at 80 MHz either, though
       the integration notes said so.
     - low
     - Two configurations add each macro's share of the assumed current
       (``signoff/martin_ble_ir.toml`` and
       ``signoff/martin_ble_fast_ir.toml``), run with the ir check alone by
       ``make signoff``, since the added power would stand in the power
       goal as well.
     - ``make ir-specified`` (run 019)
   * - I5
     - The specification's table of paths at 10 ns did not mark the SRAM
       classes as estimates, though their margin rests on the macros'
       typical-only timing.
     - low
     - Marked.
     - none; the note stands until a slow SRAM view exists
   * - I6
     - The power paragraph gave 9.39 pJ a clock edge for every macro. That
       is the bit tables' figure; the SNR banks take 13.81 pJ and the
       precoder memory 9.59 pJ.
     - low
     - Corrected.
     - sign-off power, ``power/instances.tsv``

Release 3.1
-----------

The derivative ``martin_ble_consolidated`` was reviewed after its first
trial layouts and before its layout was kept, by a reviewer who saw the
requirements, the specification's greedy-step, memory, floorplan, clocking
and spare sections and its new derivative section, and who worked each case
through them, the wrapper's RTL and the placed database. Cases that passed
were the outline (5,211,407 um2 of core at 45%, 662 rows by 6,295 sites, a
die of 5,314,009 um2 at 1.6001), a step whose cycle-6 write and the next
step's first read fall on one macro (the write is latched an edge before
the read, so the read returns the new byte and no bypass is needed), a
byte-masked write beside a read of the same word (only in neighbouring
cycles), the packer's two rows a word at group size 1 (alternate macros,
1,625 cycles for 4,096 carriers as in release 3.0), the write masks of every
writer, the read data through the new byte multiplexer (+2.74 ns at ss, an
estimate), the narrowest channel (40.02 um, 12 tie-offs against 87 met2 and
about 38 free met4 tracks), the farthest macro clock pin (3.60 mm, 2.67 ns
at ss), the drop with 4 mA a macro (about 7.4 mV, 0.41%) and the chains.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - J1
     - The first spare grid (rows at 610, 910 and 1,210 um, islands 600 um
       apart, the middle row shifted) left the band's northeast corner
       497 um from a kit, 8.4% of the band and 1,509 placed cells beyond
       300 um, and the west gap without an island (``u_reg_reset.meta``
       632 um from one).
     - medium
     - Three rows 310 um apart and 150 um inside the band's edges with
       islands 290 um apart in line, and two islands each in the west gap
       and the free east end: every point of the band is within 299.5 um of
       a kit; the notch above the precoder within 315 um and the outer
       corners of the west gap and the east end within 351 and 355 um. The
       ``regport`` island still starts at the mean place of the register
       port's cells, which the placer splits between the west gap and the
       held words above the west bit-table macro.
     - the floorplan and scan check against the island table; the distances
       on the placed database (specification, Spare islands of the
       derivative). The check does not measure the 300 um reach itself.
   * - J2
     - The settings named two specification sections, the spare islands and
       the scan chains of the derivative, that the draft did not have, so
       the placed check missed every spare cell.
     - medium
     - Both sections written from the placed database.
     - the floorplan and scan check on the placed and the final layout
   * - J3
     - ``make consolidated-level-signoff`` ran a drop configuration at
       4 mA a macro that did not exist, and the plan's drop estimate spread
       the macros' current over every strap (4.0 mV) where the north row's
       16 mA comes through its own seven straps a net (7.4 mV).
     - medium
     - ``signoff/martin_ble_consolidated_ir.toml``; the estimate is made row
       by row.
     - ``make consolidated-ir-specified`` (run 020)
   * - J4
     - The plan's clock budget added up to the 3.5 ns limit with none of the
       releases' 0.1 ns margin, and its distances were wrong (the top of the
       tree is 1.97 mm from the pin, not 1.4 mm; ``u_snr_3``'s clock pin
       3.60 mm, not 4.06 mm).
     - medium
     - The budget is 3.4 ns and the derivative is judged by its measured
       tree; distances corrected.
     - clock report on sign-off's parasitics (run 020)
   * - J5
     - Detailed routing starts with a gcell edge over its adjusted capacity,
       though the plan said it would not, and the relief rounds repeated the
       same padding without progress.
     - low
     - The rounds stop once their reach is spent or the count rises. The
       global route still ends with a few edges over by one track each, all
       with free tracks, and the plan says so; the finding stays open.
     - route log (run 020)
   * - J6
     - The wrapper's assertion cannot see a loader request and a packer
       request in one cycle, since the top level ORs their rows before the
       wrapper.
     - low
     - ``martin_ble`` asserts, in the derivative, that the loader and the
       packer never select the bit tables in the same cycle.
     - every run of the bench on the derivative; ``make compare``;
       ``make assertions-bad`` shows this assertion and the wrapper's firing
       on a packer that reads in every cycle and on a loader request with
       one bank on a row of its own
   * - J7
     - Figures in the draft disagreed with the layout: 1,897,939 um2 of
       macros (1,897,943), 50.25 um pair channels (50.14 once snapped), 70
       band-side pins (72 with two tie-offs), the packer over the east end
       and the register port in the west gap.
     - low
     - Corrected.
     - none beyond the database
