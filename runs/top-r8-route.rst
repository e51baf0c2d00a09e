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
3      44ae5a6  end at 8, fourteen  50 violations left (47 on M3, 3 on M6; 34 shorts, 16
                threads             spacing), 69 minutes beside a CI run, then fill and GDS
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

Sign-off of revision A
======================

The third try was filled and streamed to GDS, and ``signoff run
signoff/llrc_top.toml -D build=... -D tile_views=... -D tile_gds=... -j 8
--only slack,clocks,electrical,parasitics,routing,power,ir,lvs`` ran on it
from commit 217ecf5's configuration (about 15 minutes). The other checks
(drc, equivalence, rtl, gate simulation, bench and the rest) were not run on
this layout for want of time in the session.

======================  ======================================================
Check                   Result
======================  ======================================================
slack                   setup -70.1 ps (slow, func), ``u_segment.row_value[6]``
                        to ``head_starts[111]``, 59 endpoints; hold -7.7 ps
                        (fast, both modes), ``ldpc_ready`` to
                        ``u_feeder.shown``, 5 endpoints
clocks                  port skew passes (45.3 ps against 47.05 ps, slow);
                        clock slew 131.7 ps against 60 ps at 91 pins (typical)
electrical              137 slew misses at the slow corner, worst 0.54 ns at
                        ``wire25503/A``
parasitics              pass, no net without parasitics at any corner
routing                 49 violations (47 on M3, 2 on M6), 31 shorts
lvs                     two shorts between the supply and signal nets, the
                        route's M3 shorts
power                   332.4 mW at the typical corner on the workload run,
                        100% of pins annotated
ir                      3.17% on VDD and 4.44% on VSS against 1.5%, worst at
                        tiles 0 and 1
======================  ======================================================

The project's own checks on the same layout (worktree of 44ae5a6 and
scripts of main): ``check_targets.py`` passes every target (SLVT share
0.56% of hub cell area, channels 9.984 and 10.000 um, pin sides and
order); the scan shift simulation passes through all 17 chains (2,880
shift cycles, 811 s); the four-state reset check of the final netlist and
the supply sources pass; flat timing fails with setup -168.0 ps at the slow
corner and hold -0.4 ps at the fast corner in both modes.
