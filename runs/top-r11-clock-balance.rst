=====================================================
Runs S5 and R11: recorded sign-off, hub clock balance
=====================================================

Run S5: ``make signoff`` at commit cd458fe
==========================================

``make signoff`` ran on a clean working tree of commit cd458fe, with the
build folder of runs T7 (tile) and R10 (both tops). The content stamp of
every stage matched its inputs, so make rebuilt nothing but revision B's
fill and GDS (its R10 detailed route had ended after the last commit's
session, 0 violations at iteration 7, 1 h 33 min on eight threads, peak
23.5 GB). It then ran the sign-off command with ``--record`` on the tile
and both tops, and the project's checks, in about 95 minutes (10:25 to 11:58).
``runs/signoff.csv`` holds its figures.

Verdicts, from ``build/signoff/logs``:

==================  ========================================================
Run                 Result
==================  ========================================================
llrc_tile           SIGNOFF OPEN: 26 passed; open: mutants
llrc_top-reva       SIGNOFF FAIL: 24 passed; failed: record (the pending
                    row for the record, which this run made obsolete);
                    open: ir, slack, clocks, electrical, levels
llrc_top-revb       SIGNOFF OPEN: 24 passed; open: ir, slack, clocks,
                    electrical, levels
scan checks         SCAN PASS at the tile and both tops (17 chains a top)
check-targets       TARGETS PASS
xcheck-netlists     XCHECK PASS
supply sources      225 and 180 bump points a rail (A, B)
flat-timing         FAIL at both tops
ir-spread           FAIL at both tops
==================  ========================================================

Revision A's figures equal those of its R10 sign-off run (same layout):
setup -49.1 ps, hold +1.0 ps, 19 slew pins, clock slew 120.2 ps, port
skew 60.1 ps. Revision B (R10 B), from its report:

* setup -116.6 ps at the slow corner (38 endpoints, -1,255 ps in all),
  ``u_xbar.grant_source[29]_reg`` to ``bk_data[171]_reg``; hold -5.2 ps at
  the fast corner (2 endpoints, ``st_llr[348]_reg`` to the scan input of
  ``tile_length[50]_reg``);
* 96 pins over the 0.32 ns slew limit at the slow corner (worst 0.644 ns
  at ``_27607_/A``), and ``hold26175/Y`` at 26.1 fF against 23.04 fF;
* clock slew 202.3 ps at 135 clock pins (typical corner), port skew
  51.6 ps (slow) and 47.7 ps (typical), one port register over at each;
* drop 3.08% (VDD) and 4.06% (VSS) by sign-off, which draws each tile at
  one node (the 'tool:' row, tried again with signoff 1.6d); 1.52% and
  1.56% by ``make ir-spread``;
* routing, LVS, DRC, equivalence, the RTL compare, gate simulation, bench,
  coverage, power (332.2 mW) and the mutants pass; wire 1,036,729 um.

Flat timing (``make flat-timing``): top A -123.9 ps setup, -17.8 ps hold
(slow) and -2.6 ps (fast); top B -116.6 ps setup, -7.6 ps hold (slow) and
-5.2 ps (fast). The tile passes (+17.1 / +6.9 ps).

The run's build folder was not empty: the record stands for the layouts
that T7 and R10 built from the same inputs, which the stamps compare by
content. S4 is the last run that built every level from an empty folder.

Run X13: gate and leaf balance on R10 A's placement
===================================================

Run R10's sign-off showed the hub's registers clocked from about 440 to
615 ps (slow corner, routed parasitics; a session on ``9_final.odb`` and
``9_final.spef`` that listed each leaf buffer's sink arrivals). The
registers behind one clock gate arrived within a few picoseconds of each
other, but the gates' groups spread from 481 ps (``u_sym_in.input_clk``)
to 613 ps (``u_xbar.g_source[2]``), and the free leaves of the register
tree from 518 to 603 ps. The tree builder gives each gate's output a tree
of its own and balances those trees against the free registers coarsely.
R10 A's worst setup path launched from a free leaf at 602 ps and was
captured behind a group at 485 ps; the port registers behind
``u_sym_in.input_clk`` were the early end of the port skew.

``flow/top/balance.tcl``, sourced by the clock-tree stage after the tile
trunk and before the hub delay ahead of the root:

1. each clock leaf net whose worst sink slew at the slow corner exceeds
   55 ps on placement parasitics is split in two (the far half of its
   sinks to a copy of the leaf buffer);
2. every clock gate, and every leaf buffer of the free tree, is a balance
   point; the target is the 95th percentile of all hub registers' arrival;
   each round reads every point's mean arrival first, then puts BUFx2
   buffers ahead of each point more than 6 ps early (never more than its
   deficit, and none where a point above it is delayed in the same round);
3. the hub delay ahead of the root is then set against the tiles' register
   arrival as before.

On R10 A's placement (experiment folder, four and six threads; the flow's
run on eight threads in R11 gave the same figures):

=========================================  ==================  ==================
Figure, slow corner, placement estimate    before              after
=========================================  ==================  ==================
Leaf nets split                            \-                  38
Balance points; buffers added              \-                  190; 525
Hub registers' arrival p1 / p5             367.4 / 393.8 ps    446.7 / 481.3 ps
p50 / p95 / p99 / max                      438.3 / 490.8 /     492.6 / 506.0 /
                                           499.2 / 501.0 ps    522.3 / 552.7 ps
Hub delay buffers ahead of the root        6                   3
Hold buffers at the clock-tree stage       6,892 (R10 A)       3,990
6_cts setup / hold                         +9.4 / +17.8 ps     +4.6 / +16.7 ps
7_grt setup / hold                         -67.8 / +12.7 ps    -9.8 / +19.6 ps
7_grt slew lines                           3                   3
=========================================  ==================  ==================

The figures before are from placement arrivals before the balance (the
hub delay buffers not yet in). A first version edited points while it read
them, and read leaves behind an edited net early (an edit drops the
estimate of the net it changes): it put buffers on points already at the
target, up to 556 ps. The version above reads all points before it edits.

Run R11: both revisions on the balanced tree (commit 949862d)
=============================================================

``make -j2 top_reva-final top_revb-final`` from R10's placement (stamps
matched up to ``5_place``). The detailed routes ran one after the other on
fourteen threads (``top_ROUTE_THREADS``):

==========  ==========================  ==========================
Stage       A                           B
==========  ==========================  ==========================
6_cts       +4.6 / +16.7 ps, 38 split   -15.3 / +15.6 ps, 34 split,
            leaves, 525 balance         302 balance buffers, 493
            buffers, 3,990 hold         hold buffers
            buffers
7_grt       -9.8 ps (TNS -25), hold     -103.9 ps (TNS -349), hold
            +19.6 ps, 3 slew lines,     +19.8 ps, 131 slew lines,
            0 overflow, 1,113,976 um    0 overflow, 1,137,671 um
8_route     0 violations at iteration   0 violations at iteration
            6, 50 min 54 s, peak        4, 48 min 15 s, peak
            27.7 GB, 1,017,972 um       26.3 GB, 1,036,069 um
==========  ==========================  ==========================

The hub's clock leaf buffers' sink arrival (slow corner, the flow's
extracted ``9_final.spef``, weighted by sinks, core clock; the same
session as for R10 above): R10 A p1 475, p5 483, p50 541, p95 599, p99
613 ps; R11 A 490, 503, 524, 544, 561 ps; R11 B 496, 512, 532, 547,
568 ps.

Revision B's global-route stage got worse in its repair rounds: the route
before repair read -47.3 ps, the first round's incremental route of 1,205
nets -90.9 ps with 181 slew lines, and the second round's -103.9 ps. The
worst slew nets lie in the hub's bottom rows, next to the north tiles'
pin edge; the guides of one of them (``net13243``, a BUFx5 driving eight
gates 70 to 90 um away on the same row) climb from y = 142.5 um to 173.9 um
on M5 and come back on M3, with 0 overflow reported. The cause of those
detours in the incremental route is not found.

Run S6: ``make signoff`` at commit 949862d
==========================================

``make signoff`` on a clean working tree of commit 949862d, with the build
folder of T7 and R11 (every stamp matched; nothing was built). Sign-off
runs with ``--record``; ``runs/signoff.csv`` holds their figures. The
run took 84 minutes.

===================  ==========================  ==========================
Item                 R11 A                       R11 B
===================  ==========================  ==========================
Verdict              SIGNOFF OPEN (24 passed)    SIGNOFF FAIL (23 passed;
                                                 routing failed)
Setup, slow corner   -22.0 ps, 4 endpoints,      -126.7 ps, 49 endpoints,
                     -34.2 ps in all             -1,379 ps in all
Hold, fast corner    +3.6 ps                     -2.7 ps, 5 endpoints
Slew, signal pins    21 pins (slow), worst       159 pins (slow), worst
                     0.378 ns                    0.561 ns
Clock pin slew (TT)  88.3 ps at 22 pins          103.0 ps at 35 pins
Port skew (slow)     31.1 ps, passes             20.5 ps, passes
Drop (sign-off)      2.72% / 3.93%               3.08% / 4.06%
Drop (ir-spread)     1.13% / 1.47% (passes)       1.52% / 1.56%
Power (TT)           332.3 mW                    332.7 mW
Signal wire          1,017,972 um                1,036,069 um
Flat timing          setup -89.1 ps (slow);      setup -126.7 ps (slow);
                     hold passes (+3.1, +2.2)    hold passes (+10.4, +1.7)
===================  ==========================  ==========================

Routing, LVS, DRC, equivalence, the RTL compare, gate simulation, bench,
coverage, power and the mutants pass on A; the same on B but for routing.
B's routing check failed because its router session (openroad, 9.7 GB)
was killed by the kernel for memory, with both top runs, their DRC decks
and flat timing side by side (``rules error openroad exited with -9``).
Run Q3 ran that check alone on the same layout: 0 router violations, no open and no short (459 s).

The worst setup path of A starts at a crossbar grant register
(``u_xbar.grant_source[35]``) and ends at the enable of a crossbar clock
gate (``u_xbar.g_switch[4]``); the worst of B is of the same kind
(``u_xbar.grant_source[28]`` to ``u_xbar.g_switch[3]``). Their clock
arrivals were not read in this session. Flat timing of A fails on a path
from the hub (``st_llr[213]``) into the south tile ``u_tile_4``.
