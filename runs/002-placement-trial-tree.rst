Placement and trial clock tree
==============================

The synthesized netlist of run 001 was taken through the floorplan, scan swap,
global placement, chain stitching, detailed placement and a trial clock tree
(``make cts``, flow of commit 3eb70a4, 4 threads).

The outline was derived from the netlist: 444,171 um2 of cells with their scan
twins plus 2,141,959 um2 of macros at 45% give a core of 3,039.22 x
1,890.40 um and a die of 3,059.46 x 1,912.16 um (1.600:1). The floorplan
measured 45.01% and the placed design 45.36% after repair buffers.

Scan: 9,343 flops were swapped (7,083 ``sdfxtp``, 2,011 ``sdfrtp``, 249
``sdfstp``). Chains 0 to 7 hold 1,157 or 1,158 flops (0.09% spread) and chain
8 the 85 ``clk_reg`` flops.

=============================== ============ ============
figure (ss_100C_1v60)           placed       trial tree
=============================== ============ ============
worst setup slack (ns)          +0.522       -0.167
TNS (ns)                        0.000        -2.085
clk_core insertion delay (ns)                3.148
clk_core skew (ns)                           0.310
clk_reg insertion delay (ns)                 1.384
clk_reg skew (ns)                            0.016
=============================== ============ ============

The tree was built with three settings of the builder, and the one with the
least insertion within the skew limit was kept (clusters of 40 sinks, 0.35 ns
slew; the default gave 3.444 ns). The figures use placement parasitics and the
SRAMs' typical-only Liberty, so they are estimates. The margin to 3.5 ns is
0.35 ns, and the designed trunk of the plan stays the fallback.

After the tree every failing endpoint was a ``scan_en`` path into ``clk_core``
flops. No timing repair had run after the tree. A global route after the tree
left one overflowing edge.

The units did not settle in full data-flow order. The front end, the search
path and the loader follow the plan, but the packer sits beside the loader at
x = 1,730 um instead of at the east pins, and the east third of the band is
nearly empty. Timing did not need region guides, since the tone-map outputs
kept 2.99 ns of slack.
