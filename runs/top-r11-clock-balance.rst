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
and both tops, and the project's checks, in about 80 minutes.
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
