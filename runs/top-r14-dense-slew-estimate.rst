=====================================================================
Runs X20 to X22, R14 and S10: the slew estimate at the global route
=====================================================================

Run X20: the global route's estimate against extraction
=======================================================

After run S9 both tops were open on slew alone among the design's own
items: 2 pins on A (worst 0.338 ns at ``u_tile_7/re_data[9]``) and 33 on B.
Neither showed at the global route. R12 A's last global-route report had
no slew line, and the same database after the detailed route and
extraction had 21 pins over 320 ps before the flavour repair. The worst
net, ``re_data[317]``, runs 108 um from an INVx1 in the hub into
``u_tile_7``, 75 um of it on M7.

X20 compared, net by net, the global route's estimate
(``estimate_parasitics -global_routing`` on R12's ``7_grt.odb``, equal to
the stage's own SPEF within 1% on 99.9% of A's nets) with OpenRCX on R12's
detailed route (``8_eco.spef`` before any swap), on one netlist and one set
of wires. Slews are the worst load slew at the slow corner from STA on the
routed database with each SPEF. The tile's Liberty was not read in this
study, so tile pins carried no load and its slews read low:
``re_data[317]`` reads 353 ps here and 386.7 ps in the stage's report.

Extracted over estimated, on the long signal nets (over 50 um; A 7,325
nets, B 7,530):

=====================  =============================  =============================
Quantity               A: p10 / p50 / p90 / p99       B: p10 / p50 / p90 / p99
=====================  =============================  =============================
total capacitance      0.75 / 1.03 / 1.26 / 1.63      0.80 / 1.08 / 1.26 / 1.64
total resistance       0.75 / 0.96 / 1.16 / 1.36      0.81 / 0.97 / 1.15 / 1.35
Elmore delay, worst    0.71 / 1.17 / 1.74 / 2.53      0.82 / 1.21 / 1.74 / 2.53
slew, worst load       0.79 / 1.07 / 1.36 / 1.94      0.85 / 1.11 / 1.35 / 1.95
=====================  =============================  =============================

Coupling is 59% of the extracted capacitance at the median (61% on B).
The layers do not explain it: the platform's layer values applied to the
routed layer lengths give the estimate's capacitance within 1% at the 90th
percentile, and a net moves 1% of its length to another layer at the
median. Over the nets that extraction puts over 256 ps (A 178, B 275), the
mean slew is 219 ps estimated and 275 ps extracted on A; scaling each net's
capacitance to the extracted one gives 260 ps, its resistance 220 ps. About
70% of the difference is wire capacitance, 2 to 3% resistance and the rest
the routed tree's shape and where OpenRCX puts the coupling.

Nets with over 85% of their wire on one layer, extracted capacitance per
micron over the platform's value:

=====  ===============  ============  ============  ==============
Layer  Platform fF/um   Median (A)    p90 (A)       Coupling share
=====  ===============  ============  ============  ==============
M2     0.185            0.84          1.04          0.47
M3     0.154            0.94          1.18          0.42
M4     0.189            1.04          1.22          0.70
M6     0.176            1.22          1.37          0.67
M7     0.147            0.94          1.38          0.49
=====  ===============  ============  ============  ==============

M5 had 11 such nets and was left at the platform's value. On M7, 7% of the
length runs between two parallel neighbours at about 0.26 fF/um.

The misses sit in that dense tail, so average values do not help: layer
values fitted to the extraction left 12 (A) and 31 (B) of the nets over
300 ps unflagged. With each layer's capacitance near its 90th percentile
(M2 0.190, M3 0.180, M4 0.240, M5 0.172, M6 0.250, M7 0.260 fF/um) and the
20% margin kept, the estimate on R12's global routes flags every net that
extraction puts over 300 ps on A, and all but one on B (304 ps):

=======================  ===========================  ===========================
Estimate                 A: flagged / missed / >320   B: flagged / missed / >320
=======================  ===========================  ===========================
platform values, 20%     4 / 15 / 2                   29 / 29 / 11
platform values, 35%     403 / 2 / 0                  557 / 2 / 0
fitted values, 20%       203 / 5 / 0                  212 / 18 / 8
90th percentile, 20%     426 / 0 / 0                  534 / 1 / 0
=======================  ===========================  ===========================

Flagged counts the nets estimated over 256 ps, missed the nets over 300 ps
extracted (the flavour repair's bound) that were not flagged, and the last
column those of them over 320 ps. Not measured: the tile pins' load, the
fast corner, and a real repair and route on the new values (run X21 and
R14 below).

Run X21: repair on the dense estimate
=====================================

``flow/top/route_global.tcl`` (commit f9ab4d4) now repairs slew and load in
each of its two rounds on an estimate with those capacitances (the
platform's resistance kept), routes the repaired nets incrementally, and
then repairs setup and hold on the platform's values, so that timing
repair is not made pessimistic. X21 ran the stage in a separate build
folder on R12's clock trees (which the build's stamps found unchanged),
beside the first, stopped build of R14:

==========================  ===============  ===============
Global route                A (X21)          B (X21)
==========================  ===============  ===============
setup / hold (ps)           +4.1 / +19.3     +6.0 / +18.6
same, platform values only  +4.1 / +19.4     +6.0 / +17.2
cells                       51,249 (+588)    51,079 (+669)
cell area (um2)             8,028 (+96)      7,999 (+114)
slew lines (platform est.)  0                2
wire length (um)            1,112,024        1,138,933
overflow                    0                0
==========================  ===============  ===============

The second row is the stage with the resistance-aware rounds alone (commit
22dfe04), whose figures equal R13's to the last digit. The first round's
slew repair on the dense estimate found 777 slew misses on A (673 buffers
and 241 cells resized) and the second 19 (13 buffers); on B 972 (843
buffers, 300 resized) and 67 (33 buffers). X21's
databases became R14's global routes; their stamps are the ones the
committed flow computes.

Run X22: repairing a route's last violations
============================================

R13's routes ended with one violation (A) and six recheck markers (B), and
a fresh session that destroyed the named nets' wires and called
``detailed_route`` again seemed to route every net over (run R13). X22
tried the router's modes on the platform's small example design (441
nets, two threads), comparing each net's wires in DEF before and after:

- A fresh session's route on a routed database runs its first three
  iterations in an incremental mode that routes only the nets without
  wires; the log reads as a full route, and each pass still visits every
  tile. Reading back a clean route in a fresh session found 4 spacing
  markers on the clock net with its non-default rule, which the first
  session had not seen.
- ``-single_step_dr -no_pin_access`` with one incremental step and then
  search-and-repair steps in the DRC rip-up mode repaired an added short
  in 10.9 s (5 nets changed) and passed ``check_drc``.
- A net left with no guide is left open with no report: the route must be
  followed by ``design_is_routed``.

Nothing of it ran on the top; its cost there is not known. The detailed
route now runs up to 24 iterations instead (commit 22dfe04).

Run R14: both tops from the global route
========================================

R14 first started at commit 22dfe04, with the resistance-aware rounds and
the longer detailed route alone. Its global routes equalled R13's to the
last digit (A +4.1 / +19.4 ps, B +6.0 / +17.2 ps), and A's detailed route
matched R13's over its first iterations (22,117 and 4,376 violations). It
was stopped in A's third iteration once X21 had shown the dense slew
estimate at the global route, and restarted from X21's global routes at
commit f9ab4d4. The detailed routes ran one after the other on 14 threads:

============================  ======================  ======================
Figure                        A                       B
============================  ======================  ======================
violations, iterations 0-4    21,979 / 4,139 /        26,391 / 4,653 /
                              2,951 / 130 / 50        3,837 / 215 / 69
violations left               0 (iteration 13)        10 (iteration 24)
time, peak memory             58 min, 36.0 GB         1 h 16 min, 35.1 GB
before repair: setup / hold   -3.2 / +0.1 ps          -79.2 / -5.7 ps
before repair: slew pins      0                       2
after repair: setup / hold    +14.1 / +5.1 ps         +1.9 / +3.3 ps
after repair: slew pins       0                       2
flavour swaps, SLVT share     123, 0.78%              293, 1.42%
============================  ======================  ======================

Slew pins are the flavour repair's extraction at the slow corner over
320 ps; S9's repair had left 5 on R12 A and 33 on B. The router's memory
stayed at 21.6 GB (A) and 20.4 GB (B) between iterations, but each
stubborn-tile iteration rose above it for a moment: on A to 30.0, 35.8
and 36.0 GB in iterations 7, 9 and 11.

A's route was down to 4 violations by iteration 5 and cleared the last two
in iteration 13, its fourth stubborn-tile iteration. B's last 10 lie over the tiles, where a
signal on M7 drops to M6 inside a tile's obstruction: M6 shorts with
u_tile_0, u_tile_1 and u_tile_3 and with their VDD straps (nets
``net26800``, ``rd_data[258]``, ``net17613`` and ``bk_data[213]``), two M7
spacing faults against VDD straps and one V6 cut spacing fault. They stood
from iteration 8 to 24. Over a tile M6 is closed and the signal layers end
at M7, so a signal there has no layer to jog on; R12 B routed clean and
R13 B left 6 recheck markers.

B's two slew pins are ``place12501/A`` at 432 ps, on ``net27126``, which a
BUFx16f drives over 218 um of wire to loads 106 um apart in the hub's
bottom rows (the same rows as B's faults), and ``clktile_half_0/A`` at
325 ps, the first buffer of the tiles' clock trunk, at the end of 371 um
of wire from one BUFx16f, which the clock-tree stage builds (270 ps on
R12 A, under the limit). The flavour repair took B's setup from -79.2 to
+1.9 ps with 283 swaps on setup paths and one on a capture clock buffer,
and its hold from -5.7 to +3.3 ps with 7.

On A the tile-edge hold step found 29 endpoints under 5 ps (worst
-16.3 ps), all behind the clock gate of ``u_xbar.g_source[2]``, and its
five clock swaps left 7 under 5 ps with the worst at +2.8 ps; three more
trials were undone.

Run X23: the markers' repair on R14 B
=====================================

X22's recipe, as a stage script, read R14 B's routed database in a fresh
session on 14 threads. Its incremental pass had found 194 markers by 30%
of the die and 283 by 40%, against the 10 that the route had left, at
24.5 GB, so it was stopped after 5.5 minutes to leave the memory to run
S10. On the small design such extra markers lay on the clock net with a
non-default rule (X22); on the top they were not read. The stage is not in
the flow.

Run S10: make signoff
=====================

``make signoff --record`` ran at commit fcfd245 (the pending rows for
R14) from 08:27 to 09:37. The stamps found every stage unchanged, so it
ran the tile's sign-off run beside the project's checks, then both tops'
runs, then ``make ir-spread``. It said **SIGNOFF RUN FAIL:
llrc_top-revb flat-timing**, and ``runs/signoff.csv`` holds its figures.

========================  ==========================  ==========================
Item                      Top A (R14)                 Top B (R14)
========================  ==========================  ==========================
verdict                   OPEN, 27 passed             FAIL, 23 passed
open                      ir, levels                  routing, ir, lvs,
                                                      electrical, levels
failed                    \-                          drc (pending row stale)
setup / hold              +14.1 / +5.1 ps             +1.9 / +3.3 ps
slew pins over 0.32 ns    0                           2 (worst 0.432 ns)
clock pin slew (typical)  44.3 ps                     47.5 ps
port skew, worst          40.2 ps                     37.6 ps
power                     332.7 mW                    333.5 mW
drop, sign-off            2.67% / 3.83%               2.99% / 3.97%
drop, make ir-spread      1.20% / 1.22%               1.44% / 1.45%
SLVT share of cell area   0.74%                       1.33%
flat timing               FAIL: setup -0.4 ps (slow)  PASS
========================  ==========================  ==========================

Revision A passes every check but the two that no change to the top can
close: ir, where sign-off draws each tile at one node (the 'tool:' row),
and levels, which follows the tile's open mutants. Its routing, LVS and
DRC pass, and for the first time its electrical check: no pin over the
slew limit at any corner (2 in S9).

Revision B's routing check found 12 M6 short markers and 5 shorts, and its
LVS one short joining VDD and VSS through ``bk_data[213]`` and
``net17613``, all from the 10 faults that its detailed route left. Its DRC
check ran the deck on 261 of the die's 1,302 windows and found nothing
over the stock blocks' rules there, so the pending row written for it
before the run had nothing under it, and the check failed on that row; the
row is removed. Its slew check read ``place12501/A`` at 0.432 ns and
``clktile_half_0/A`` at 0.325 ns, as the flavour repair had.

Flat timing failed on A alone: setup -0.4 ps at the slow corner in func
mode, from ``re_valid[3]_reg`` in the hub through three BUFx3 and the
tile's input hold buffer ``u_tile_3/hold4180`` to the enable of the clock
gate ``u_tile_3/u_demap/u_in_gate.u_cell``. The top's timing on the tile
model puts no path under +14.1 ps. Hold passed at +0.8 ps (slow, from
``u_tile_2``) and +5.1 ps (fast). On B flat setup read +17.1 ps and hold
+12.5 ps (slow) and +3.3 ps (fast). The scan shift through 17 chains, the
targets, the reset check, the supply sources and ``make ir-spread`` passed
on both, and the tile's run was OPEN on its mutants alone, as in S9.
