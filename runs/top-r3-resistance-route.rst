==================================================
R3 Top, global route by resistance
==================================================

Run R2 left the top at -186.9 ps after two hours of repair on global-route
parasitics, with every failing path between a tile and the hub. Before the
hub's RTL was changed, the global route alone was tried again on R2's
revision A clock tree (``build/r2_reva/6_cts.odb``, tile views of T4), in a
scratch session that routed, estimated the routed parasitics and reported
slack without any repair. Only the router's options differed.

==============================  ==========  =============  ==========  ============
Router options                  WNS (ps)    TNS (ps)       Hold (ps)   Wire (um)
==============================  ==========  =============  ==========  ============
plain, as in R2                 -315.9      -50,383        -51.6       1,187,348
-critical_nets_percentage 10    -315.9      -50,383        -51.6       1,187,348
-resistance_aware               -38.9       -823           -7.3        1,156,586
==============================  ==========  =============  ==========  ============

Routed by resistance, the long nets between the tiles and the hub go to the
upper layers (M6 and M7 have 0.012 ohm/um against 0.046 on M2), and the
route took 10 minutes 45 s instead of 3 minutes 46 s. The worst path left
was the input ``ldpc_ready`` into a feeder clock gate's enable:

.. code-block:: text

   ldpc_ready (in, 470 ps budget) -> BUFx12f, OR2, AO21, OR2, NOR2
     -> u_feeder.g_entry[3].u_entry_gate.u_cell/ENA (clock 319 ps)   -38.9 ps

``flow/top/route_global.tcl`` now routes by resistance, both before and
after repair.

Revision A was then built again from commit 6dbd146's flow on the tile views
of T5 (hub RTL still as in R2). The clock tree balanced as before (tile
registers 554.6 ps, hub leaves 553.8 ps at the slow corner), and the stage
ended at -65.9 ps and a TNS of -316.6 ps with hold at +7.4 ps. Its global
route stage was stopped after 20 minutes inside the first ``repair_design``:
a stack sample showed every repeater calling the router's
``updateDirtyRoutes``, which counts the overflow of the whole grid again
(``FastRouteCore::getOverflow2Dmaze``), about a second a buffer. The stage
now repairs slew and load on placement parasitics with 20% margin ahead of
the route, so that the repair on routed parasitics meets only the few
misses that the route adds. The hub's RTL changed before this run went
further (run R4).
