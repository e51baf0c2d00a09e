==================================================
R2 Top, balanced clock tree and global route
==================================================

Both revisions were built with ``make top_reva-final top_revb-final`` from
commit 93991c1's flow, at four threads, on the views of the routed tile of run
T4 (hub 28,673 cells at synthesis). Global placement, the scan chains and
detailed placement behaved as in run R1. The clock tree of
``flow/top/cts.tcl`` then built the hub's tree alone, gave the tiles a
buffered H and put delay buffers ahead of the hub's root, which balanced the
two within a few picoseconds, as ``reports/6_cts.balance.txt`` gives at the
slow corner:

.. code-block:: text

   A: tile pins 307.9 ps, tile registers 538.6 ps (view's mean tree path 230.7), hub leaves 542.9 ps
   B: tile pins 286.3 ps, tile registers 517.0 ps (view's mean tree path 230.7), hub leaves 507.1 ps

The figures at each stage are listed below (slow-corner setup, fast-corner
hold, flow parasitics).

===========================  ==================  ==================
Figure                       Revision A          Revision B
===========================  ==================  ==================
5_place WNS / TNS            -9.7 / -9.7 ps      -0.3 / -0.3 ps
6_cts WNS / TNS              -32.8 / -199 ps     -67.2 / -401 ps
6_cts hold                   +6.2 ps             +8.5 ps
7_grt WNS / TNS              -186.9 / -11,108    -176.9 / -16,084
7_grt hold                   -12.6 ps            -41.5 ps
7_grt overflow               0                   0
7_grt cells, utilization     40,688, 62.3%       43,038, 68.3%
7_grt SLVT share             2.02%               1.94%
===========================  ==================  ==================

Diagnosis
=========

After the tree the worst path ran from ``ldpc_ready`` to a feeder clock
gate's enable (-32.8 ps). On global-route parasitics every failing path
crosses between a tile and the hub. The worst two kinds are shown below.

.. code-block:: text

   u_segment.read_ptr_reg (clock 568.7) -> four buffers across the die
     -> NOR2, AO21 -> u_tile_7/st_start[1] (tile pin clock 265.7)   -186.9 ps (A)
   u_tile_4/rq_data[42] (clock 342.0, 400 ps to the pin) -> crossbar
     AO222, OR3 -> bk_data[234]_reg (clock 476.0)                   -146.9 ps (A)

The hub's ``st_start`` is a two-entry queue read through a mux, and the
queue's read pointer selects 120 mux bits that sit by the eight tiles, so one
register drives a net across 600 um. The crossbar takes each tile's request
word through one mux level into a word register by the destination, and the
tile's registered output already spends 400 ps from its clock pin, most of
it the tile's own insertion. With placement parasitics on the same database
(revision B), the misses are smaller (-74 ps, 69 endpoints) and of the same
kinds: request outputs into the arbiters and word registers, read data into
the feeder, ``ldpc_ready`` into the feeder's clock gates, and the tiles'
reset. No setting of the flow closes a path that crosses the die twice in a
cycle, so the next change is in the hub's RTL: every tile input driven from
a register of its own by the tile, and the tiles' outputs registered at the
hub's edge, with the pipeline of plan 5 and the testbench following.

Run time and stops
==================

Global route with repair took about two hours a revision. Each hold buffer
makes the router update its dirty nets over the whole grid
(``GlobalRouter::updateDirtyRoutes`` under ``RepairHold::makeHoldDelay``).
Revision A was run again from its tree with hold repair on placement
parasitics: it took an hour, but gave -272.5 ps of setup and -49.9 ps of hold
after the route, so the stage script keeps hold repair on routed parasitics.

The stage ended both first runs with a Tcl error after the database was
written, because the script was edited while it ran; the revision B database
was kept and revision A's was rebuilt. Detailed routing of revision B (eight
threads) left 26,161 violations after its first iteration and was at 9,927
in the second, 28 minutes in, when it was stopped by the kernel for memory
(22 GB, with the tile's route beside it). Detailed routing of the top was not
run again, because its timing is not near the period.
