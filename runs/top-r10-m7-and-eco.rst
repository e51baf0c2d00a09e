===============================================================
R10: M7 over the tiles, and a repair round on the routed top
===============================================================

The slew misses of R9 lay on the nets from the south row to the hub, whose
global routes crossed the north row in the 10 um channels between its
tiles on M2 and M3 rather than on M7 over the tiles (run R9). This record
gives the cause, the change to the global route that removes it (commit
075beb5, run R10), and the repair stage on the routed database that
follows the detailed route (``flow/top/eco.tcl``, runs X10 and R10).

M7 capacity over the tiles (X11)
================================

The global router stores each cell's capacity and blockage per layer in
the database's cell grid. Read back from R9 A's global route, and from
global routes of R9 A's clock-tree stage in sessions of their own (three
threads, no timing), M7 had a capacity of 9 tracks per 0.57 um cell
everywhere, of which 3 were blocked over the hub and the channels (the
stage's 0.25 adjustment and the supply straps) and 6 over the tiles,
over the south row too, where no net was routed on M7. Deleting the top's
M7 and M8 straps and every via of the supply nets in such a session left
those 6 as they were, so the tiles themselves took the tracks, though
their abstract has no M7 shape.

The router's source names the cause: a "transition layer", one whose
default via is wider than 0.8 of its track pitch, keeps half of its
capacity over every macro obstruction on the layer below, so that the
detailed router has room for fat vias there. VIA78's M7 enclosure makes
M7 one, and the tiles' abstract closes M6. Three tracks of nine, after the
adjustment, is what that halving leaves (9 x 0.5 = 4, then x 0.75 = 3).
Over a tile no via goes down from M7 but at the tile's own supply straps,
which the grid joins by itself, so the halving has no cause there.

The router takes its default vias from those with the property
OR_DEFAULT where any via has one. ``flow/top/router.tcl`` gives VIA12 to
VIA67 the property for the global-route stage, so that M7 has no default
via and is no transition layer, while every layer below keeps the via it
had; the property is removed before the database is written. With it, the
same session read M7 over the south row at 3 blocked tracks of 9, as over
the hub, and the guides that cross the north row at y = 110 um on M2 to
M6 fell from 1,027 to 198 (879 to 1,701 on M7).

Global route (R10)
==================

R10 is the flow of commit 075beb5 from R9's clock-tree stage (unchanged
stages 1 to 6), eight threads a revision, both side by side. The figures
are the flow's stage reports; slew lines count the lines marked VIOLATED
in the stage's electrical report.

==========================  ==============  ==============  ==============  ==============
Figure                      R9 A            R10 A           R9 B            R10 B
==========================  ==============  ==============  ==============  ==============
7_grt.routed WNS / hold     -29.6 / \-      -3.0 / -14.9    -41.9 / \-      -24.6 / -5.4
7_grt.routed slew lines     \-              56              \-              122
7_grt.rerouted WNS          -53.3           -53.8           -214.5          -247.6
7_grt WNS / TNS             -4.6 / -4.6     -67.8 / -136.5  -123.3 / -328   -70.3 / -327.0
7_grt hold                  +18.9           +12.7           -90.8           +14.4
7_grt slew lines            79              3               150             56
Wire length (um)            1,234,441       1,109,968       \-              1,137,324
M7 use                      8.77%           11.37%          \-              12.60%
Cross-row guides, M2 to M6  1,027 (X11)     171             \-              \-
Overflow                    0               0               0               0
==========================  ==============  ==============  ==============  ==============

Both revisions lose their slew misses but for a few, and revision B its
hold misses. The setup misses that remain are not routing: R10 A's worst
path (-67.8 ps, two endpoints) runs from ``datapath_rst_n_reg`` at a clock
arrival of 593.3 ps to ``st_first[7]_reg`` at 491.9 ps, and R10 B's
(-70.3 ps) from ``u_xbar.grant_source[29]_reg`` at 545.0 ps to
``bk_data[171]_reg`` at 448.5 ps: the hub's tree clocks its registers at
the tile edges about 100 ps before those in its core.

Detailed route and sign-off of R10 A
====================================

The detailed route of R10 A (eight threads, 1 hour 44 minutes, peak
25.4 GB) went 21,456 -> 3,993 -> 2,887 -> 88 -> 20 -> 12 -> 12 -> 0
violations and ended clean, where R9 A's kept 4 on one M6 wire. Fill and
stream followed on the detailed route's database (``make top_reva-final``
at commit c4c0e6d, the repair stage left out), and the sign-off command ran
on it (``signoff run signoff/llrc_top.toml -D variant=reva -j 6``, 45
minutes):

======================  =======================================  =======================================
Check                   R9 A (S4)                                R10 A
======================  =======================================  =======================================
setup (slow)            -22.1 ps, 8 endpoints                    -49.1 ps, 7 endpoints
hold (fast)             -0.2 ps, 1 endpoint                      +1.0 ps, passes
slew (slow)             159 pins, worst 0.58 ns                  19 pins, worst 0.363 ns
clock slew (typical)    114.0 ps at 70 pins                      120.2 ps at 66 pins
port skew (slow)        62.7 ps, 712 of 1,197 registers          60.1 ps, 376 of 1,197 registers
routing                 4 violations on one net                  passes
LVS                     one short                                passes
DRC, equiv, rtl         pass                                     pass
gatesim, bench, power   pass (332 mW)                            pass (331.4 mW)
IR drop                 2.72% (VDD), 3.93% (VSS)                 2.72% (VDD), 3.92% (VSS)
signal wire             1,122,600 um                             1,014,300 um
record                  \-                                       fails: setup and wire moved from S4
======================  =======================================  =======================================

Routing, LVS and hold now pass, and the slew misses fall from 159 pins to
19. The setup misses are the clock skew of the global route's table above:
the worst path, ``datapath_rst_n_reg`` to ``st_mask[27]_reg``, is a reset
fan-out to the corner turn's output registers, captured about 100 ps
early. The project's checks on R10 A (three threads each): the scan shift
through all 17 chains, the targets and the reset check pass; flat timing
fails at -123.9 ps setup and -17.8 ps hold at the slow corner and -2.6 ps
hold at the fast corner (S4 on R9 A: -184.7, -6.6 and -0.2 ps); and
``make ir-spread`` reads 1.19% (VDD) and 1.58% (VSS), worst at a clock
buffer on the hub's south edge (S4: 1.64% and 1.60%).

Repair stage on the routed database (X10, X12)
==============================================

``flow/top/eco.tcl`` extracts the routed database, splits clock leaf nets
whose slow-corner sink slew is over 62 ps, repairs slew, setup and hold
with small margins, legalizes with every unchanged cell locked, and routes
only what changed: every other routed net is copied to special wires and
made special, so that the global and detailed routers take it as fixed
metal, and is released after the route with its own wires.

On R9 A (X10), with 512 nets routed again, the detailed router stopped
first at DRT-0218 (the held nets kept their old guides; they are now
cleared), then went 2,358 -> 343 -> 103 -> 60 -> 56 -> 51 -> 51 and was
stopped in its first stubborn-tile iteration, which grew it from 16 to
21 GB beside R10 A's route. On R10 A (X12) the stage split 10 clock leaf
nets, added 121 cells, and, with the nets whose wires cross a changed cell
released as well, routed 4,403 nets: its first global route overflowed
under the 0.25 adjustment and stopped with GRT-0183, and with the whole
capacity the detailed route went 21,444 -> 11,254 -> 10,894 -> 6,877 over
four iterations, against 0 for the whole route, and was stopped. The held
wires leave the changed nets too little room on M2 to M4 at the new
cells. The stage is therefore out of the default build (``TOP_ECO=1``
puts it between the detailed route and fill), and no repair follows the
detailed route.

Revision B's detailed route on R10 was started twice. The first ran
beside R10 A's route and repair under a memory guard outside the
repository, and was stopped in its second iteration so that the repair
stage had room; the second started after the repair stage was stopped
and had reached 4,729 violations after its second iteration when this
record was written. Revision B's routed figures are still R9's.
