===============================================================================
Runs X29 to X33, R16, R17 and S12: clock leaves on the route, hold by the clock
===============================================================================

Run X29: the leaf that the placement estimate missed
=====================================================

S11's and X28's clock misses on B were all on one leaf net,
``clknet_leaf_88_clk_regs``: a BUFx8 at (374.0, 150.7) um driving 16
registers 4 to 11 um east of it, ``tile_clear[2]`` and ``tile_clear[6]`` at
x = 349 um, ``tile_rst_n[2]`` and ``tile_rst_n[6]`` at x = 334 um, and a
dummy load. X29 read every clock leaf of both tops (every clock net that
drives a register) at the slow corner three ways: on R15's clock-tree
database with placement parasitics, which the clock-tree stage's split
reads; on R15's global-route database with each of its two rounds' SPEFs
(platform values); and on the final database with its extracted SPEF.
OpenROAD's STA, slew at the worst sink:

=========================================  ==============  ==============
Estimate                                   A               B
=========================================  ==============  ==============
placement, slowest leaf                    53.5 ps         54.7 ps
global route, slowest leaf                 50.8 ps         63.8 ps
  leaves over the split's bound, 55 ps     0               1
extracted, slowest leaf                    60.1 ps         71.4 ps
=========================================  ==============  ==============

On placement ``clknet_leaf_88_clk_regs`` read 52.1 ps at its far sinks,
under the clock-tree stage's bound of 55 ps, and was not split. Its route
runs east from the buffer, north on M7 to the hub's M6 at y = 163 um,
west along it for 27 um and back south on M7 to the far sinks at y = 146
to 154 um: 102 um of wire for sinks 51 um apart. The global route's
estimate saw that detour (63.8 ps) and extraction read 71.4 ps at the
slow corner and 60.3 ps at the typical one with the buffer in SL.
Over the leaves that read over 45 ps on the route (25 on A, 29 on B),
extraction read at most 1.22 times the route's figure, and 1.12 times on
this leaf; the placement estimate read this leaf 1.37 times low. No other
leaf of either top read over 53.4 ps on the route.

The global-route stage now reads the clock leaves after each round's
route, with the routed parasitics on the platform's values, and splits
each leaf over 55 ps with the clock-tree stage's own procedure
(``balance_split_leaves``): the far group, cut at the widest gap over 20
um, goes to a copy of the leaf buffer at its centre. The split's nets are
then routed and the estimate written again before the round's setup and
hold repair. On A no leaf is over the bound, and its global route came out
byte for byte the same as R15's, so nothing after it was rebuilt.

Run R16: revision B from the global route
=========================================

R16 rebuilt revision B from R12's clock tree (``6_cts.odb``) with the
leaf split on the route, its global route on eight threads and its
detailed route on 14. The stages ran on the files that commit df2d2c8
then took in, and their stamps match it. The first try stopped in the
split's round with ``inconsistent parasitics state`` (EST-0104): the split
changed nets whose parasitics had just been read from the SPEF, so the
split's nets are now routed and the estimate written again.
A's global route ran beside it and came out byte for byte the same as
R15's, so A's detailed route was not rebuilt; its flavour repair and final
stage were, with the repair's new hold step.

======================================  ====================  ====================
Figure                                  A                     B
======================================  ====================  ====================
global route, wall time                 11 min                15 min
global route, setup / hold              +4.1 / +19.0 ps       +13.4 / +17.7 ps
  (R15)                                                       (+13.4 / +18.2 ps)
overflow                                0                     0
clock leaves split on the route         0                     1
detailed route                          R15's                 0 at iteration 7
  wall time, peak memory                                      64 min, 26.4 GB
flavour repair, before                  -3.7 / -4.5 ps        -71.2 / -11.0 ps
flavour repair, after                   +11.8 / +5.1 ps       +9.2 / +5.1 ps
  cells swapped                         100                   137
======================================  ====================  ====================

The split gave ``clknet_leaf_88_clk_regs``'s four far sinks
(``tile_clear[2]``, ``tile_clear[6]``, ``tile_rst_n[2]``,
``tile_rst_n[6]``) a copy of its BUFx8 at their centre. After extraction
the two halves read 37.9 ps and 24.4 ps at the slow corner (71.4 ps in
R15), and B's slowest leaf is ``clknet_leaf_4_u_feeder.beat_clk`` at
59.0 ps.

B's first flavour repair (the one of commit b312298) left hold at -2.1 ps
at the fast corner on one endpoint: the scan path from
``u_corner.g_row[3].row_llr[44]_reg`` through ``hold18609`` (HB4xp67) to
``tile_filler[110]_reg/SI``. Both cells were in R already, and the capture
clock arrived 91.2 ps after the launch clock. The repair's capture-clock
trials, which had served only the paths from the tiles, now run for
every hub register still under the 5 ps hold margin after the hold
rounds (commit df2d2c8). On B two trials were kept: the leaf buffer
``clkbuf_leaf_20_u_block_ctrl.copy_clk`` and the one above it, each one
flavour faster. On A one was kept (``clkbuf_leaf_1_u_sym_in.stage_clk``),
which took A's hold from +3.9 to +5.1 ps. The repair's databases were the
same byte for byte as those of a trial run of the new repair on copies of
the routes.

Run X30: sign-off's clock, slack and electrical checks on R16
=============================================================

``signoff run signoff/llrc_top.toml -D variant=VARIANT --only
clocks,slack,electrical`` on both final databases at commit df2d2c8, and
``make flat-timing``:

================================  ====================  ====================
Check                             A                     B
================================  ====================  ====================
clock pin slew, typical corner    44.2 ps               44.7 ps (R15: 63.4)
port skew                         40.6 ps               39.2 ps
setup / hold, every corner        +11.8 / +5.1 ps       +9.2 / +5.1 ps
electrical                        pass                  1 pin over 0.32 ns
flat setup, slow                  +11.8 ps              +12.7 ps
flat hold, slow / fast            +5.0 / +3.9 ps        +1.8 / +5.0 ps
================================  ====================  ====================

B's clock check failed only on its pending row, under which nothing
failed, and the row was removed. B's electrical check found one pin:
``u_corner.g_row[2].u_row_gate.u_cell/SE`` at 0.410 ns at the slow and
fast corners and 0.408 ns at the typical one, in both modes. It is the
scan enable of a clock gate at the far end of ``net28105``: ``wire28105``
(BUFx16f, SL after the repair) drives seven scan-enable pins and two buffers
within 17 um, and this pin 93 um east, over about 226 um of wire, 92 um of
it on M2 and 130 um on M3. Its global route gave it 114 M2 and 43 M3
guides and nothing higher. On R15 B the same net (``net28102``, the same
loads) had guides up to M6 and read 297 ps extracted. It stands in a new
pending row, ``llrc_top-revb:electrical``.

Run X31: a slew check after the last global route
=================================================

``net28105`` does not appear in the SPEF that the second round's slew
repair reads, and does in the one that its setup and hold repair reads:
that slew repair made it, and the route after it put it on M2 and M3.
Read with that SPEF (the platform's values) on R16 B's ``7_grt.odb``, the
pin reads 580.7 ps, and ``u_sym_in.stage_scr[27]_reg/SE`` on the same net
348.4 ps; no pin of A's ``7_grt.odb`` is over 320 ps read the same way.
Nothing in the global-route stage checks slew after that route.

X31 added such a check at the end of the stage: where the last route's
estimate has a pin over the limit, the slew repair runs once more on the
dense estimate with its margins. On B (a trial build of the stage outside
the build folder, on four threads) the check found the 2 pins; the repair
found 18 slew violations on the dense estimate, inserted 1 buffer, and
left the same 2 pins over after the route. The repair sizes and buffers
on its own wire model, in which a BUFx16f drives the net within the limit,
so it does not see the cost of M2 and M3. The check was not committed. A
fix needs the net on higher layers or a buffer near the far pin, and was
not built.

Run S12: make signoff on R16's layouts
======================================

``make signoff`` at commit e3ae614 found every stage's stamp unchanged and
ran the tile's sign-off run beside the project's checks (18:17 to 18:40),
then both tops' runs (to 19:18), and recorded ``runs/signoff.csv``. It
said **SIGNOFF RUN PASS**: every step ran, every check of the project's
own passed, and all three sign-off runs are OPEN, none FAIL. None of them
is signed off.

==========================  ==========================  ==========================
Check                       Top A                       Top B
==========================  ==========================  ==========================
sign-off verdict            OPEN, 27 passed; open: ir,  OPEN, 26 passed; open: ir,
                            levels                      electrical, levels
setup / hold                +11.8 / +5.1 ps             +9.2 / +5.1 ps
clock pin slew, typical     44.2 ps                     44.7 ps (S11: 63.4 ps)
port skew                   40.6 ps                     39.2 ps
power                       332.7 mW                    333.5 mW
slew pins over 0.32 ns      0                           1 (pending row)
routing, DRC, LVS           pass                        pass
drop, sign-off              2.67% / 3.83%               2.99% / 3.97%
drop, make ir-spread        1.19% / 1.22%               1.44% / 1.45%
flat setup, slow            +11.8 ps                    +12.7 ps
flat hold, slow / fast      +5.0 / +3.9 ps              +1.8 / +5.0 ps
SLVT share of cell area     0.70%                       1.11%
==========================  ==========================  ==========================

The tile's run is OPEN on its mutants, as before. The scan shift through
all 17 chains, the targets, the reset check and the supply sources pass on
both tops. DRC ran on 286 of A's 1,426 windows and 261 of B's 1,302.
signoff 1.6d's drop analysis reads the same as in S11 on both tops, and
the ``tool:`` rows stand.

Run X32: a buffer halfway to the far loads
==========================================

Commit e34d5f7 takes X31's check further: after the second round, each
signal net with a load over 320 ps on the last route's estimate (platform
values) moves its loads over 20 um from the driver to a BUFx4 (in R) placed
halfway between the driver and their centre, and the changed nets are
routed and counted again. OpenROAD's ``insert_buffer`` stopped with a
segmentation fault in its naming of the new cell on the first try, so the
buffer and its net are made in the database, as the clock leaf split makes
them. Both global routes were built outside the build folder on eight
threads each:

=====================================  ====================  ====================
Figure                                 A                     B
=====================================  ====================  ====================
nets over the limit, last route        0                     1 (``net28105``)
loads moved                            \-                    1, to (329.5, 148.8)
nets over the limit, after             \-                    0
global route, setup / hold             +4.1 / +19.0 ps       +13.4 / +18.4 ps
=====================================  ====================  ====================

A's global route came out byte for byte the same as R15's. B's came out
byte for byte the same when ``make`` rebuilt it in the build folder
(R17). ``runs/signoff.csv`` and the figures of R16, X30 and S12 above
come from R16's layouts, built by the flow of commit e3ae614.

Run R17 and X33: revision B with the far-load buffer
====================================================

R17 is ``make build/top_revb/9_final.odb`` at commit e34d5f7: B's global
route (15 min), detailed route (14 threads, partly beside CI run C22) and
flavour repair. X33 is sign-off's clock, slack and electrical checks on
its final database and ``make flat-timing-top_revb``.

======================================  ==========================================
Figure                                  B
======================================  ==========================================
global route, setup / hold              +13.4 / +18.4 ps, no overflow
detailed route                          0 at iteration 9, 59 min, 26.0 GB peak
flavour repair, before                  -76.4 / -10.8 ps
flavour repair, after                   +10.7 / +5.1 ps, 185 cells swapped
sign-off electrical                     no pin over the slew limit; failed only
                                        on its pending row
sign-off clocks                         pass, clock pin slew 46.3 ps, port skew
                                        37.9 ps
sign-off slack                          +10.7 / +5.1 ps
flat setup, slow                        +17.1 ps
flat hold, slow / fast                  +2.7 / +4.8 ps
======================================  ==========================================

B's electrical row was removed from ``signoff/pending``. ``make signoff``
has not run on R17, so ``runs/signoff.csv`` keeps S12's figures, and the
layout pictures are R16's.


