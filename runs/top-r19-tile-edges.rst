=======================================================================
R19 Both tops with the tile edges closed and a shorter tile clock trunk
=======================================================================

R19 lays out both revisions again from the clock tree stage, on the
signed-off tile databases and the hub RTL of R18, to mend the three faults
that R18 left (``top-r18-mended-hub.rst``): the M6 shorts at ``u_tile_1``'s
east edge on both, the slew into ``clktile_half_0`` on A, and B's setup
from ``u_tile_4``. The tile and the tops' stages up to placement were not
rebuilt; their inputs did not change.

Changes
=======

Commit 9d0788b changed three stages:

* **Clock tree** (``flow/top/cts.tcl``): the tile trunk gets a leg buffer
  on the trunk's row halfway between the clock pin and each half's buffer.
  The root had driven both halves over one net, which spans 377.7 um on
  R18 A's ``6_cts.odb``. The stage now fails (FLW-0094) where a trunk net
  spans more than 240 um. That check was run on R18 A's ``6_cts.odb`` and
  failed there on ``clktile_root_net``. R19's root nets span 225.9 um (A)
  and 208.1 um (B), and its legs 96 and 58 um on both.
* **Global route** (``flow/top/router.tcl``, ``flow/top/route_global.tcl``):
  M2 to M6 are closed in the gcells along each tile's east, west and south
  obstruction edges, and the stage fails (FLW-0097) if any guide below M7
  lies in a gcell under a tile's obstruction, outside the row that its
  north edge cuts, where the tile's pins are. Run on R18's guides, the
  check found 247 such guides on A and 210 on B, among them ``_06476_``'s
  drop at (300.96, 121.98) um.
* **Flavour repair** (``flow/top/eco.tcl``): a net above the clock leaves
  is held to the data nets' 300 ps in the slew rounds. New trials take a
  tile's clock earlier, buffer by buffer, where paths from that tile miss
  the setup margin. Run on R18 B's routed database, outside the build
  folder, they took B from -43.5 to -13.0 ps.

R18's record gave the obstruction's east edge as 301.968 um. That is the
tile's cell edge. The M6 obstruction ends at 301.384 um, so the gcell
column of x = 300.96 to 301.53 um, where the nets dropped, is the one that
the edge cuts.

First global route
==================

The first global routes at 9d0788b had no overflow. Their setup and hold
were +14.1 / +20.1 ps (A) and -29.3 / +20.2 ps (B) at the start of their
second repair round. Both stopped at the guide check: 177 guides on A and
127 on B. All were M7-to-M5 drops in the gcell row that the south edge of
``u_tile_0`` to ``u_tile_3`` cuts (y = 79.80 to 80.37 um), which the
closing had shut. The M5 edge south out of that row belongs to the row
below, which stayed open. None lay at an east or west edge.

Commit cf20ce8 also closes the column west of the west edge and the row
south of the south edge. The second global routes passed the check with no
guide under a tile.

Stages
======

Slow-corner setup and fast-corner hold are in ps. The route's figures are
its violations left.

==========================  ==================  ==================
Stage                       A                   B
==========================  ==================  ==================
placement (R18's)           +28.8 / -2.3        +26.0 / -1.9
clock tree                  -21.5 / +11.0       -58.9 / +17.0
global route, overflow 0    +14.0 / +20.1       +12.7 / +19.9
detailed route              0 (iteration 7)     0 (iteration 7)
extracted, before repair    -37.4 / +1.4        -77.0 / -4.0
flavour repair              +11.9 / +5.9        -20.1 / +5.3
==========================  ==================  ==================

At the clock tree stage, the trunk with its legs brought the tile
registers' mean arrival to 525.3 ps on A (553.3 ps in R18) and 510.7 ps on
B (532.0 ps). The hub needed three delay buffers ahead of its root on A
and one on B, against four and two in R18.

A's detailed route took 60 minutes, with a peak of 27.4 GB. B's took 61
minutes, with a peak of 26.2 GB. Both ended clean in iteration 7 (the 8th),
against 24 iterations and 2 and 4 violations in R18. The route fix stage
had nothing to do, so commit 72f2353 took it out of the build.
``flow/top/route_fix.tcl`` stays in the tree, and its header names the
commits at which it ran.

Flavour repair
==============

**A.** The capture clock trial kept ``clkbuf_leaf_98_clk_regs``, and two
hold rounds followed. No hub register, tile input or tile output was left
under the hold margin. The new launch trial kept ``clktile_pin_4`` and
ended at +11.9 ps setup and +5.9 ps hold. 65 cells were swapped, and SLVT
is 1.07% of the cells.

**B.** B started at -77.0 ps, as R18 B did (-78.8 ps). The launch trials
kept eight trunk buffers, ``clktile_pin_4`` to ``clktile_root`` and
``clktile_pin_7`` to ``clktile_half_1``, which took B from -58.7 to
-20.1 ps. The trial of ``clktile_leg_1`` was undone, since the hold from
the tiles fell to 4.7 ps against the 5 ps margin.

The worst path runs from ``u_tile_4/rq_tile[5]`` into
``u_xbar.popped[7]_reg``. Every cell on it is in SLVT, so no faster flavour
is left. It was compared on the global route's estimate
(``7_grt.odb``) and on the extracted route (``9_final.odb``):

* After the launch trials, the tile's clock arrives 8 ps earlier than on
  the estimate (244.2 against 252.5 ps).
* The data path from the tile's clock pin is 69 ps slower: 1,044 ps on
  the estimate against 1,113.6 ps extracted.
* The long nets on the path carry 22 to 36% more capacitance than
  estimated: 17.7 against 21.6 fF at ``rq_tile[5]``, 20.3 against
  27.7 fF at ``_37982_/Y``, and 19.1 against 25.0 fF at ``place11706/Y``.
  Their wire delays rise from 13.5, 16.5 and 14.1 ps to 23.4, 28.4 and
  21.9 ps.

The global route's setup repair times on the platform's layer values, and
its dense estimate serves slew and load only (``route_global.tcl``). So it
left B 12.7 ps where extraction reads 77 ps of miss, as it had in R18.

A second pass of the capture clock trials after the launch trials gained
nothing on B's database (six trials, all undone) and was not kept. A
trial script ran on a copy of B's routed database, outside the build
folder. It repaired setup by sizing alone, with every other cell locked,
for an incremental route of the changed nets. Its repair went from -20.1
to -14.1 ps before any routing. Buffering in that repair stopped with
RSZ-0074 ("failed to build tree from global routes"), with the
parasitics read before or after the router was opened. With the repair
moved ahead of the router, it stopped with signal 11 before its first
move. The script was not kept and its route was not run.

Not run
=======

* No change of the global route's setup repair. Timing it on the dense
  estimate, or with a larger margin, would rebuild both revisions' routes.
* No reroute or sizing ECO of B.
