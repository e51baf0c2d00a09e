===============================================================================
R20 Both tops with setup repaired on a setup estimate and tile outputs buffered
===============================================================================

R20 lays out both revisions again from the global route on, on the
signed-off tile databases and R19's clock-tree databases. It mends the
fault that R19 left (``top-r19-tile-edges.rst``): B's setup from
``u_tile_4``, which met at the global route (+12.7 ps) and missed by
77.0 ps once extracted. The tile and the tops' stages up to the clock tree
were not rebuilt, since their inputs did not change. Runs X35 to X37 led
to it. All figures are slow-corner setup and fast-corner hold, in ps.

Run X35: where extraction puts the long nets
============================================

``scripts/spef_cap_share.py`` compared three SPEF files net by net:

* R19's estimate of the second repair round on the platform's values
  (``7_grt.rerouted_slow.spef``);
* the same estimate on the dense values that the slew repair uses
  (``7_grt.rerouted.dense_slow.spef``);
* the extracted SPEF of the flavour repair (``8_eco.spef``).

The script takes each signal net whose dense figure exceeds the
platform's. Its share is how far extraction went from the platform's
figure towards the dense one.

===========  ============================  ============================
Nets above   A: share median / p75 / p90   B: share median / p75 / p90
===========  ============================  ============================
5 fF         0.08 / 0.63 / 1.03            0.30 / 0.72 / 1.04
10 fF        0.16 / 0.61 / 0.99            0.34 / 0.70 / 0.99
20 fF        0.24 / 0.67 / 0.91            0.44 / 0.73 / 0.93
===========  ============================  ============================

Above 20 fF, extraction over the platform's figure was 1.064 (A) and 1.117
(B) at the median, 1.187 and 1.216 at the 75th percentile, and 1.281 and
1.291 at the 90th.

A scratch session outside the build folder timed R19's final global
routes on the dense values. It read -102.2 ps on A and -111.4 ps on B,
against -37.4 and -77.0 ps extracted. The dense estimate serves slew, but
it reads setup far too low.

So ``route_global.tcl`` now repairs setup on a setup estimate. It sets
each layer's capacitance three quarters of the way from the platform's
value to the dense one. It also scales the signal wire value of placement
estimates, which the nets that repair changes get, by the same layers'
mean capacitance over the platform's (1.20). Hold is repaired on the
platform's values, after the setup repair's nets are routed. The stage
also reports its final route on the setup estimate, in
``reports/7_grt.setup.metrics`` and ``7_grt.setup.setup.rpt``.

Run X36: the setup estimate alone
=================================

The first global routes of commit 7e71c43's setup estimate had no tile
output buffers. That text of ``route_global.tcl`` was never committed.

======================================  ==================  ==================
Final global route                      A                   B
======================================  ==================  ==================
platform's values, setup / hold         +23.7 / +20.1       +0.7 / +19.9
setup estimate, setup                   -19.1               -78.7
======================================  ==================  ==================

B's worst path on the setup estimate ran from ``u_tile_4/rq_tile[5]``. The
tile's own output cell drove 26.8 fF over about 150 um to the hub's first
buffer, at 514.3 ps from the tile's clock pin. The tile model's table for
that pin gives about 405 ps at 2 fF and rises by 3.2 ps a fF. The repair
cannot size or buffer a tile's driver. On A, the two setup rounds ended
at -47.2 and -43.2 ps on the estimate, at ``rq_pop[0]_reg`` from a tile,
with "Unable to repair all setup violations" (RSZ-0062). B's rounds were
not read before the next run replaced the log.

On that route of B, 636 of the 1,440 connected tile outputs reach a load
over 50 um from their pin. So the stage now puts a ``BUFx6f_ASAP7_75t_R``
beside each tile output whose farthest load lies over 25 um from the pin,
one row outside the tile's edge, before any repair. The buffer drives the
net, and the tile drives only a short stub. This buffered 951 outputs on
A and 964 on B. After legalization, each buffer is within 2.7 um (A) and
4.1 um (B) of its pin. X36's routes were replaced by R20's. Between the
two, a comment in the stage changed and a second start of A's stage was
stopped within a minute.

Stages
======

==========================================  ===========================  ===========================
Stage                                       A                            B
==========================================  ===========================  ===========================
clock tree (R19's)                          -21.5 / +11.0                -58.9 / +17.0
global route, platform's values             +25.1 / +20.1                -12.7 / +20.0
global route, setup estimate                +14.8                        -41.9
global route overflow                       0                            0
detailed route                              0 (iteration 7), 64 min,     0 (iteration 8), 63 min,
                                            27.5 GB peak                 26.4 GB peak
extracted, before repair                    +5.6 / -1.8                  -48.1 / -1.9
flavour repair                              +13.3 / +5.6                 +12.0 / +6.5
==========================================  ===========================  ===========================

The global routes had no overflow and no guide under a tile. After the
last route, B had four nets with a load over 320 ps, and the far-load
buffers left none.

The setup rounds on the estimate ended at -12.2 and -12.7 ps on A and at
-55.1 and -23.7 ps on B, each with RSZ-0062, all at ``rq_pop[0]_reg``.

**B's global route.** On the platform's values, B's worst path at the
end of the stage was hub-internal: ``filler_start[2]_reg`` to
``u_segment.k0_value[9]_reg``, at -12.7 ps. It runs through a hold
buffer (``hold27633``, HB4xp67, 146.9 ps) and cells in LVT and RVT. On
the setup estimate, that path read -41.9 ps, and ``u_tile_4``'s paths
read -30.1 ps. At ``u_tile_4/rq_tile[5]`` the tile drove 2.3 fF at
464.1 ps into ``tile_out_474`` (BUFx10 in SLVT after the repair). That
buffer drove the 27.2 fF net to the hub.

**Extraction.** Extracted, A's worst path was +5.6 ps, from ``u_tile_7``
into ``rq_pop[0]_reg``. In R19 it had been -37.4 ps. B's worst was
-48.1 ps, from ``u_tile_4`` into ``rq_pop[0]_reg``, against -30.1 ps on
the setup estimate and -77.0 ps in R19. The hub-internal path read
better than -28.9 ps.

Flavour repair
==============

**A.** One setup round swapped six cells and reached +13.3 ps. One hold
round followed, with 12 cells swapped in all. No trial of a clock was
needed. A ends at +13.3 / +5.6 ps, with SLVT on 1.12% of the cells.

**B.**

* The setup rounds took B from -48.1 to -42.2 ps.
* Six capture clock trials were kept, from ``clkbuf_leaf_105_clk_regs``
  to ``clkbuf_4_14__f_clk_regs``, which reached -21.0 ps; six more were
  undone.
* Two hold rounds brought hold from -1.9 to +5.0 ps.
* The tile launch trials then took ``u_tile_4``'s clock earlier at four
  trunk buffers, in turn ``clktile_pin_4``, ``clktile_column_0``,
  ``clktile_half_0`` and ``clktile_leg_0``: -15.6, -8.8, +0.5 and then
  +12.0 ps, with hold at +6.5 ps.

B ends at +12.0 / +6.5 ps, with 95 cells swapped and SLVT on 1.87% of the
cells. Its worst paths are still ``u_tile_4``'s into ``rq_pop[1]_reg``
and ``u_xbar.popped[1]_reg``.

Run X37
=======

``signoff run signoff/llrc_top.toml -D variant=reva --only
slack,clocks,electrical -j 4`` was run on A's final database, beside B's
detailed route. Slack read +13.3 / +5.6 ps (0.013265 / 0.005552 ns),
which equals the flavour repair's figure. The clock pin slew was
50.9 ps at the typical corner, at ``tile_filler_start[92]_reg/CLK``;
R19's was 58.9 ps. Port skew was 28.3 ps, and electrical passed.

Not run
=======

* The dense and setup estimates were not compared with extraction on
  R20's own routes.
* The tile output buffers were not tried at the clock-tree stage, where
  the tree's repair would have seen them.
