==================================================
R8 Top on the frozen hub, routed repair rerouted
==================================================

Run R8 built both revisions of the top on the views of the tile of run T6
from a worktree of commit ea9f85d (``make top-synth``, then
``make top_reva-grt`` at eight threads and ``make top_revb-grt
top_THREADS=7`` side by side, ``BUILD`` a folder of its own). Its hub RTL
is that of commit 1666860, frozen since (plan 7), with 31,815 cells at
synthesis. The flow is R7's with each round of routed repair routed again
incrementally (commit f991335, run X7). Placement and clock tree are the
same as R7's to the tenth of a picosecond, since nothing ahead of the
global route changed.

Global route
============

The figures are from the flow's stage reports (slow-corner setup, fast-
corner hold). ``7_grt.routed`` and ``7_grt.rerouted`` are the first and
second routes before the repair on their parasitics, and ``7_grt`` the
third route after the second repair. Both revisions took 25 minutes from
synthesis to the end of the global route.

======================  ===============  ===============
Figure                  R8 A             R8 B
======================  ===============  ===============
5_place WNS / TNS       +26.3 / 0        +26.9 / 0
6_cts WNS / TNS         +24.2 / 0        +7.1 / 0
6_cts hold              -12.1            +17.0
7_grt.routed WNS        -18.6            -33.7
7_grt.rerouted WNS      -21.9            -8.8
7_grt.rerouted hold     -0.7             +19.2
7_grt WNS / TNS         -24.7 / -99      +8.4 / 0
7_grt hold              +5.3             +19.2
7_grt slew lines        47               81
7_grt overflow          0                0
7_grt cell area (um2)   7,768            7,754
7_grt utilization       63.15%           69.00%
7_grt SLVT share        0.65%            1.00%
======================  ===============  ===============

Revision A's worst path runs from ``u_segment.row_value[6]`` to
``head_starts[51]`` (-24.7 ps), a row value that fans out to the row-start
registers of every tile; revision B meets setup. The slew lines after the
third route fell from R7's 103 and 81 lines to 47 and 81, all on the long
nets from the tiles' outputs to the corner's row registers and their wire
buffers (worst 623 ps at ``wire25511/A`` in A, against 320 ps).

Detailed route of revision A
============================

The detailed route ran three times on the same ``7_grt.odb``:

=====  =======  ==================  =========================================================
Try    Commit   Settings            Outcome
=====  =======  ==================  =========================================================
1      ea9f85d  64 iterations,      26,221 violations after iteration 0, 50 from iteration 7
                eight threads       on; killed by the kernel for want of memory 10 minutes into
                                    iteration 9, the first stubborn-tile iteration (49 GB)
2      7b58c14  end at 9, fourteen  same violations to iteration 8; iteration 9 ran as well and
                threads             grew to 47 GB in 5.5 minutes, killed again
3      44ae5a6  end at 8, fourteen  see below
                threads
=====  =======  ==================  =========================================================

The report of iteration 6 (try 2) lists 52 violations: 47 on M3, nearly
all spacing and shorts between a hub signal net and VDD or VSS, in 20 by
40 nm boxes over the hub (y from 146 to 196 um), and five on M6, among
them ``bk_data[261]`` against the obstruction of ``u_tile_1``. The top's
grid joins the M1 and M2 rails to the M7 straps by stacked vias wherever a
strap crosses a rail (plan 7.4). Four of the M3 boxes were looked up in
R8 A's ``7_grt.odb`` (``openroad -python``): each lies on such a stack
under a VDD strap on M7, whose M3 landing is a 0.5 um wide array of seven
cuts (``VIA23_1_7_78_78`` and ``VIA34_1_7_78_78``). The other 43 were not
looked up, and no run has yet changed the grid or kept pins away from the
stacks to test the reading.
