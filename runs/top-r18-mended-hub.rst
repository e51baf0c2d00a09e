===============================================================
R18 Both tops on the mended hub, route fix, hold into the tiles
===============================================================

R18 lays out both revisions again on the hub RTL of commit 4827cb3, which
mends five hub defects (run B9, ``bench-b9-hub-defects.rst``). The tile RTL
did not change. The build folder was empty at the start: the tile was built
at commit b58b12a (``make tile-final tile-views``), and no later commit
changed its inputs. The tops were built by a ``make signoff`` started at
commit 7d5721d, which was stopped after A's flavour repair for the faults
below. The stages that it had built stood, since the later commits left
their inputs as they were.

Stages
======

Synthesis gave 31,846 hub cells (31,815 before the repair). Both
revisions built as before up to the global route, with no overflow and no
clock leaf split on the route. B's global route moved one net's far loads
to a buffer halfway to them. The tile's detailed route repeated run X34's
iterations exactly and ended clean.

The stages are listed below (slow-corner setup, fast-corner hold, in ps;
the route's figures are its violations left).

==========================  ==================  ==================
Stage                       A                   B
==========================  ==================  ==================
placement                   +28.8 / -2.3        +26.0 / -1.9
clock tree                  -35.4 / +10.0       -65.1 / +15.4
global route, overflow 0    +14.2 / +19.2       +10.3 / +20.1
detailed route              2 (one net)         4 (two nets)
extracted, before repair    -38.4 / -16.6       -78.8 / +9.2
flavour repair              +20.4 / +2.8        -43.5 / +5.9
==========================  ==================  ==================

A's detailed route took 68 minutes at a peak of 27.4 GB, and B's 72
minutes at 26.5 GB, both to iteration 24. Before this run both revisions' routes had
ended clean by iteration 9.

Route fix on A
==============

A's detailed route ran its 24 iterations and left two violations, both on
one net:

.. code-block:: text

   violation type: Short
       srcs: net:_06476_ inst:u_tile_1
       bbox = (300.9810, 120.8960) - (301.3840, 120.9280) on Layer M6
   violation type: Short
       srcs: net:_06476_ net:VSS
       bbox = (300.9810, 120.8960) - (301.3740, 120.9280) on Layer M6

``_06476_`` runs from ``u_corner.g_row[2].row_llr[28]_reg`` down to a
buffer in the channel east of ``u_tile_1``, at (303.2, 121.0) um. Its
global route came down on M7 in the gcell column at x = 300.96 to 301.53
um, over the tile, and dropped to M4 in the gcell at y = 121.98 um, inside
the tile's M6 obstruction, whose east edge is at 301.968 um. The closing
of the tile edges in the global route (run X25) closes M6 across that
edge, not the gcell just inside it. The router landed the via on M6 at
y = 120.912 um and kept the short there from iteration 6 on.

The new stage ``8_fix`` (``flow/top/route_fix.tcl``) replaces the guides of
each net named in the route's report by guides listed in the script for
that revision and net, and runs the detailed route again. For
``_06476_`` of A the M7 column and the via stack move two gcells east, into
the channel. The detailed route reads no wire of a routed database, as a
trial showed (its region query held no routed shape and its memory grew as
in the first route), so the stage routes the whole top again from the
guides. Where the report is empty, as on B, it copies the database.

The reroute of A on those guides (commit bd70861) read the routed wires
after all: its first iteration left 560 violations, against 23,242 in the
first route's, but it took 22 minutes and 26 GB like a full iteration. In
its third iteration it stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin u_feeder.g_output\[0\].held_value\[128\]_reg/SE does not have access point

The scan enable's net had not been freed, and its wire no longer gave the
pin an access point. The known remedy is to free such nets' wires too and
route again, which would have taken another hour. The reroute is therefore
left off in the committed stage (``set fix_reroute 0``), which copies the
route, and A's two shorts stand. The guides listed for A and the stage
stay in the tree for the next run.

B's route left the same fault on two nets at the same edge of the same
tile, with VDD this time:

.. code-block:: text

   violation type: Short
       srcs: inst:u_tile_1 net:net27743
       bbox = (300.9810, 110.6560) - (301.3840, 110.6880) on Layer M6
   violation type: Short
       srcs: inst:u_tile_1 net:net27748
       bbox = (301.2370, 116.0960) - (301.3840, 116.1280) on Layer M6

Both nets, like A's, end at a buffer that the route repair placed in the
channel at x = 303.156 um, 1.2 um from the tile's edge, and come down on
M7 over the tile. The cause lies in the global route's closing of the tile
edges, which leaves the gcell column just inside the obstruction open to a
via stack. Closing M4 to M6 in that column, or keeping repair buffers off
the tile edge, would rebuild both routes and was not run.

Hold into the tiles
===================

On A's extracted route the flavour repair started at -38.4 ps setup and
-16.6 ps hold, and ended at +6.9 ps and -8.5 ps. The hold misses were all
on paths from the hub's ``st_llr`` and descriptor registers into
``u_tile_4`` and ``u_tile_5``, through an inverter and a buffer, every cell
already in R, against the model's hold constraint of about 94 ps at the
fast corner:

.. code-block:: text

   Startpoint: st_llr[194]_reg (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_tile_4 (rising edge-triggered flip-flop clocked by clk)
                      271.7  271.7   clock network delay (propagated)
                             342.6   data arrival time
                      248.7  248.7   clock network delay (propagated)
                       94.4  351.1   library hold time
                              -8.5   slack (VIOLATED)

The global route's hold repair had read those paths at +19.2 ps or more.
The flavour repair now also takes a tile's clock earlier, as it does a hub
register's: the buffers ahead of the tile's clock pin, one at a time and
one flavour faster, up to eight levels up. A trial stands only if the
tile's inputs gain and the worst setup, the hold of the hub's registers
and the hold from the tiles (counted with the tile's own delays) stay
within their margins or no worse. On A's route of ``8_route`` (outside the
build folder) it kept three of four trials (``clktile_pin_4``,
``clktile_half_0``, ``clktile_root``), and the stage ended at +20.4 ps
setup and +2.8 ps hold.

B's worst setup after the flavour repair is -43.5 ps (TNS -532 ps), on
paths from ``u_tile_4``'s request view into the arbiters and
``rq_pop``. The tile's clock arrives 298.8 ps after the clock pin on the
extracted route, against 260.9 ps on the global route, so every path from
that tile lost about 38 ps:

.. code-block:: text

   Startpoint: u_tile_4 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: rq_pop[4]_reg (rising edge-triggered flip-flop clocked by clk)
                      298.8  298.8   clock network delay (propagated)
        1   21.4  175.3  516.1  814.9 ^ u_tile_4/rq_tile[5] (llrc_tile)
                            1405.1   data arrival time
                      461.9 1402.9   clock network delay (propagated)
                             -43.5   slack (VIOLATED)

The repair's trials took seven hub leaves later, from -72.6 to -43.5 ps,
and had nothing left to try. Taking ``u_tile_4``'s clock earlier, as the
hold trials above do, would gain some of it. It was not tried, since B's
shorts need a new route in any case.

Not run
=======

No reroute of B, and no change of the global route. The route fix's guides
were read against the global route's guides only, and no DRC deck was run
on them.
