First synthesis and the lane count
==================================

The first synthesis of the whole RTL at the slow corner (ss_100C_1v60, 12.5 ns,
approved cell list, register names kept) was run at ``LANES`` = 2 and 3 from
commit 1a0b59d (``make lanes``). Standard cells per unit, without the nine
SRAMs:

=================== ========== ========== ===============
unit                LANES = 2  LANES = 3  plan's estimate
=================== ========== ========== ===============
front end           7,758      7,791      7,000
search lanes (all)  2,856      4,227      4,500 each
search control      2,936      3,118      2,000
history             565        579        1,500
bit loader          17,848     17,868     9,000
packer              2,967      2,949      1,500
registers           3,571      3,570      3,000
wrappers            1,313      1,307      1,000
top level           380        382
total               40,194     41,791
=================== ========== ========== ===============

40,194 is 3,194 cells from the 37,000 of the requirements and 41,791 is 4,791,
so ``LANES`` stays at 2. At two lanes the search of a 4,096-carrier map takes
36,919 cycles in the workload run, under the 36,999 goal.

The lanes are a third of the plan's estimate because they need no multiplier.
The codebook has only five coefficients, so the search control forms their
multiples once per carrier and each lane selects and adds them. The loader is
twice its estimate. Its 128 block minima, their gates and readout take about
5,900 cells, and the eight key units, each with two 16-entry table lookups,
about 4,300.

The approved-list check found 0 removed cells in the netlist, and only
``clkbuf`` cells and the 231 ``sdlclkp_4`` gates on the clock network. The
netlist was proved equal to the RTL. The early sign-off run on it gave
SIGNOFF PARTIAL with lock, sdc, constrained and exceptions passing.

Not run here: placement, which follows in run 002.
