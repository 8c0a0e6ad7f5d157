Clock tree study
================

The routed tree of run 004 has 5.111 ns of insertion delay and 0.941 ns of
skew at ss (own clock report on the sign-off parasitics), against 3.5 ns and
0.7 ns. Its worst path has 11 levels: the clock pin drives about 950 um of
wire to the root (0.27 ns), the first two buffers take 0.59 and 0.62 ns on
nets of about 1 mm, and six buffers inside a 150 um box ahead of the gate pad
the branch to match others. The trees behind the largest clock gates (three
front-end gates with 632 flops each, the active mask copy with 512) take 1.5
to 1.7 ns from the gate's clock pin.

Trees were built on the placed database of run 002 and judged at each corner
in its own session, with parasitics from global routes under the kit's
extraction rules (max at ss, nom at tt, min at ff). The method read within
0.06 ns of sign-off's insertion on the run 004 tree.

==================================================== =============== ===============
tree                                                 ss ins / skew   tt ins / skew
==================================================== =============== ===============
run 004 tree (builder, clkbuf_1 to 8)                5.101 / 0.858   2.703 / 0.431
builder with clkbuf_4 and clkbuf_8 only              4.457 / 0.402   2.392 / 0.215
trunk spine to the band centre, builder below        5.37 / 0.25
comb spine with 20 taps                              5.70 / 3.49
H-tree to 4 taps                                     8.05 / 3.06
==================================================== =============== ===============

Designed trunks on a double-width, double-spacing rule with ``clkbuf_8``
repeaters cost 0.45 to 0.53 ns per 600 to 750 um at ss, no faster than the
builder's own top levels, and the builder does not balance the listed tap nets
against each other. Moving the clock gates to their registers' centre, larger
clusters, relaxed sink slew and other settings did not help.

An ideal tree from the southwest pin reaches about 3.5 ns on the far gates at
ss before the gates' own trees, so meeting 3.5 ns needs shallower trees behind
the largest gates, for example one gate per bank of at most about 128 flops.
That is an RTL change and needs the review of the plan that such a change
asks for. The builder with drive-4 and drive-8 clock buffers only (4.46 ns)
was not taken into the flow in this landing, because it still misses the
budget and no run past the tree was made with it.
