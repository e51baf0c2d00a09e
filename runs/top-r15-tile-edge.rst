=======================================================================
Runs X24 to X27, R15 and S11: the tile edge in the repair and the route
=======================================================================

Run X24: setup into the tiles against the model
===============================================

S10's only failing check of the project's own was flat timing on A: setup
-0.4 ps at the slow corner on the rising path from the hub's
``re_valid[3]_reg`` through three BUFx3 to ``u_tile_3/re_valid``, and inside
the tile through the input's hold buffer (``hold4180``, HB4xp67) and
``input176`` to the enable of the clock gate ``u_demap/u_in_gate.u_cell``.
The top's timing on the tile model read the same path at +60.5 ps, with
129.7 ps of slew at the pin.

X24 timed the tile alone (``9_final.odb`` with its slow-corner SPEF and the
views' SDC, OpenROAD's STA) with ``set_input_transition`` on the data
inputs, and took each input's worst path on each edge apart:

==========================================  ===============  ===============
``re_valid``, rising, slow corner           0 ps of slew     129.7 ps
==========================================  ===============  ===============
pin to ``hold4180/Y``                       94.2 ps          144.5 ps
pin to the gate's enable                    144.9 ps         195.5 ps
the gate's setup                            65.4 ps          65.4 ps
the gate's clock latency from the pin       139.6 ps         139.6 ps
constraint (delay + setup - latency)        70.7 ps          121.3 ps
the model's constraint                      56.4 ps          56.4 ps
==========================================  ===============  ===============

The flat path has the same 195.5 ps from the pin to the enable, so the
model's single value leaves out 64.9 ps: 14.3 ps at any slew, and 50.6 ps
from the slew. Over all 271 timed inputs at the slow corner, the model's
constraint is 13.0 to 28.1 ps under the tile's own at 0 ps, and the hold
buffers add about 0.35 ps of delay per ps of input slew (the falling edge's
slack at the slow corner: -11.6 ps at 40 ps of slew, -41.7 ps at 120 ps and
-107.5 ps at 320 ps from the slack at 0 ps, much the same on every input).
The rest of the flat figure, 3.9 ps the other way, is the tile's clock
latency at the top's clock slew: 143.5 ps flat against 139.6 ps alone. The
first reading of a port's slack after ``read_sdc`` gave an input with no
timed path -733 ps, before the required times were propagated, so the
edge-arcs step reads the slack at 0 ps last.

The tile's edge-arcs step now writes ``llrc_tile_CORNER.inslew`` at the slow
and fast corners, one a session: for each input and edge, the model's
constraint (read from the view that ``views.tcl`` wrote) less the tile's own
at 0 to 320 ps of slew. The top's flavour repair counts a path into a tile
with that difference at the pin's edge and slew, after the setup rounds and
again after hold, and takes the cells of those still under its 10 ps margin
one flavour faster. Its first version kept the path ends across searches and
stopped with signal 11 at the first round, since the next search frees
them; the cells are now read at once.

On R14 A's detailed route (a copy of ``8_route.odb``), the repair found one
input under the margin, at -4.4 ps counted so, and took 5 cells faster; the
model's figures stayed at +14.1 / +5.1 ps. Flat timing of that database
(``8_eco.odb`` written as Verilog, with the stage's own ``8_eco.spef``
rather than the final SPEF) read setup +16.0 ps and hold +0.8 ps at the
slow corner in the functional mode.

Run X25: guides along the straps over the tiles
===============================================

Each of the faults that R14 B's detailed route left was a jog on M6 inside a
tile's obstruction, where M7 is the only layer open to the top. Its guides
show why:

- ``bk_data[213]``'s M7 guide over ``u_tile_0`` runs in the gcell column at
  x 111.150-111.720 um, on the VDD strap at 111.104-111.648 um, and the
  route left that column for the next ones with a jog at each end;
  ``net17613``'s runs at 513.570-514.140 um on the VDD strap at
  513.664-514.208 um;
- ``net26800``'s guide turns from M7 to M6 in the gcell column at
  148.200-148.770 um, which ``u_tile_0``'s obstruction edge at 148.408 um
  cuts, and the route jogged on M6 at 148.341-148.408 um, inside it.

The gcells are 0.57 um wide and the top's M7 straps 0.544 um; 210 strap
columns stand over the eight tiles. On R14's guides, 56 (B) and 57 (A) M7 guides lay
on a strap's column over a tile, and 28 (B) and 26 (A) M6 guides crossed a
tile's east or west obstruction edge, on 70 and 71 nets.

The first attempt closed those columns and edges with
``set_global_routing_region_adjustment`` at 1.0 on regions one gcell wide,
and the global route came out byte for byte as R14's. The router's region
adjustment takes the fraction off the edges of the gcells inside the
region, but in its first and last gcell column and row it takes only that
fraction of the region's own tracks there, and at 1.0 that is none; below
1.0 it leaves at least one track (OpenROAD's ``computeRegionAdjustments``).
Each region now reaches one gcell past the gcells to be closed on every
side, at 1.0: M7 loses 39,324 of its 2,084,908 derated edge capacity on B
(210 columns) and M6 10,848 (16 edges).

Run R15: both tops from the global route
========================================

R15 rebuilt both tops from R12's clock trees (``6_cts.odb``) with the guide
change of X25 (commit 5fdc05b), in the build folder, each global route on
eight threads beside the other and the detailed routes in turn on 14.

======================================  ====================  ====================
Figure                                  A                     B
======================================  ====================  ====================
global route, wall time                 13 min                16 min
global route, setup / hold              +4.1 / +19.0 ps       +13.4 / +18.2 ps
  (R14)                                 (+4.1 / +19.3 ps)     (+6.0 / +18.6 ps)
overflow                                0                     0
M7 guides on a strap's column           0 (R14: 57)           0 (R14: 56)
M6 guides across an obstruction edge    2 (R14: 26)           2 (R14: 28)
detailed route                          0 at iteration 8      0 at iteration 8
  wall time, peak memory                69 min, 27.4 GB       60 min, 26.5 GB
  (R14)                                 (0 at 13, 36.0 GB)    (10 faults at 24)
======================================  ====================  ====================

The first flavour repair of A (commit 177a452, X24's repair) found one input
under the margin at -33.3 ps counted with the tile's constraint and took 5
cells faster, and read +11.8 / +3.9 ps on the model. Flat timing
(``make flat-timing-top_reva``) then passed setup everywhere (+11.8 ps at
the slow corner) but failed hold: -6.4 ps at the slow corner and -4.0 ps at
the fast one, on five paths from ``u_tile_2/u_fifo/rq_data`` into
``u_xbar.g_source[2].held_data``. Those paths have no hub cell; the tile's
flop is clocked at 435.1 ps and the hub's at 549.6 ps. The repair's hold
step had tried every clock buffer within four levels of those registers and
left 33 endpoints under its 5 ps margin, worst -4.2 ps counted with the
tile's own early delays.

Run X26: a deeper search for hold from the tiles
================================================

The clock path of ``u_xbar.g_source[2].held_data[34]_reg`` runs from four
balance buffers (``delaybuf_16`` to ``delaybuf_13``, BUFx12 in L) through
``clkbal_191`` (SL), the gate ``u_source_gate`` (ICGx1, kept out of every
repair) and two BUFx12 (SL), so a four-level search ends at the gate.
On a copy of R15 A's ``8_route.odb``:

- with the register itself taken one flavour slower where no clock buffer
  is left (SDFHx1's hold constraint at the slow corner is -13.6 ps in R and
  -10.8 ps in L at the first index), the worst went to -2.7 ps counted;
- with the search reaching eight levels up as well, 31 of the trials were
  kept, six of them balance buffers from L to SL (three ahead of
  ``u_xbar.g_source[2]``'s gate) and none a register, and no endpoint was
  left under the margin. The model read +11.8 / +3.9 ps, as before.

Both went into the repair (commit 82667e6), with up to 48 trials.

Run X27: sign-off's electrical and routing checks on R15 B
==========================================================

``signoff run signoff/llrc_top.toml -D variant=revb --only
electrical,routing`` on R15 B's final database (commit 82667e6, with B's
electrical, routing and LVS rows still in place) found nothing
under either row: no pin over the slew limit (S10: ``place12501/A`` at
0.432 ns and ``clktile_half_0/A`` at 0.325 ns) and a clean route. The
project's own STA with the final SPEF read ``clktile_half_0/A`` at 207 ps
on B and 206 ps on A. Flat timing then passed on both tops in both modes
at both corners:

================  ====================  ====================
Flat timing       A                     B
================  ====================  ====================
setup, slow       +11.8 ps              +17.1 ps
hold, slow        +5.0 ps               +5.4 ps
hold, fast        +3.9 ps               +0.9 ps
================  ====================  ====================

The rows were removed (commit 0756fc2), with A's flat-timing row.

Run S11: make signoff on R15's layouts
======================================

``make signoff`` at commit 0756fc2 found every stage's stamp unchanged and
ran the tile's sign-off run beside the project's checks (13:55 to 14:16),
then both tops' runs (to 15:05), and recorded ``runs/signoff.csv``. It
said **SIGNOFF RUN FAIL: llrc_top-revb**: every step ran, every check of
the project's own passed, and revision B's sign-off run failed its clock
check.

==========================  ==========================  ==========================
Check                       Top A                       Top B
==========================  ==========================  ==========================
sign-off verdict            OPEN, 27 passed; open: ir,  FAIL, 26 passed; failed:
                            levels                      clocks; open: ir, levels
setup / hold                +11.8 / +3.9 ps             +10.3 / +0.9 ps
clock pin slew, typical     44.2 ps                     63.4 ps (4 pins over 60)
port skew                   40.6 ps                     38.8 ps
power                       332.7 mW                    333.5 mW
slew pins over 0.32 ns      0                           0 (S10: 2)
routing, DRC, LVS           pass                        pass (S10: routing and
                                                        LVS failed)
drop, sign-off              2.67% / 3.83%               2.99% / 3.97%
drop, make ir-spread        1.19% / 1.22%               1.44% / 1.45%
flat setup, slow            +11.8 ps                    +17.1 ps
flat hold, slow / fast      +5.0 / +3.9 ps              +5.4 / +0.9 ps
SLVT share of cell area     0.70%                       1.18%
==========================  ==========================  ==========================

The tile's run is OPEN on its mutants, as before. The scan shift through
all 17 chains, the targets, the reset check and the supply sources pass on
both tops. DRC ran on 286 of A's 1,426 windows and 261 of B's 1,302.

B's four clock pins are on one leaf net, ``clknet_leaf_88_clk_regs``: a
BUFx8 in L driving 22 sinks over about 50 um, ``tile_rst_n[2]`` and
``tile_rst_n[6]`` at its far end at 78 ps at the slow corner by the
project's STA on the final SPEF. The flavour repair holds clock leaf nets
to 70 ps at the slow corner, but counted a net as a leaf only if every sink
was a clock pin, and this one also drives one of the tree builder's dummy
loads (``clkload73``), so it was passed over. Commit b312298 counts dummy
loads as leaf sinks.

Run X28: the leaf with a dummy load
===================================

At commit b312298 the flavour repair of B took one more driver faster in
its slew round (4 against 3), ``clkbuf_leaf_88_clk_regs`` from BUFx8 in L
to SL, and read +10.3 / +0.9 ps as before; A's repair came out byte for
byte as before, so its final stage was not rerun. ``signoff run
signoff/llrc_top.toml -D variant=revb --only clocks,slack,electrical`` on
B's rebuilt final database passed slack (+10.3 / +0.9 ps) and electrical,
and failed the clock check at 60.333 ps at ``tile_rst_n[6]_reg/CLK``, 2
pins over 60 ps (S11: 63.434 ps, 4 pins). The net's far sinks,
``tile_rst_n[2]`` and ``tile_rst_n[6]``, stand about 40 um west of most of
the leaf's other sinks, and SL is the fastest flavour, so the swap-only
repair has nothing left for them; the clock-tree stage's leaf split is
where they would get a leaf of their own, and that stage was not rerun.
The item stands in ``signoff/pending``.
