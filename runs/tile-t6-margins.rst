==================================================
T6 Tile, repair margins
==================================================

Run T5 signed the tile off but for slew: eight pins on two nets were at up
to 0.336 ns against the 0.32 ns limit at the slow corner on extracted
parasitics, and setup and hold passed by only 3.3 ps and 4.3 ps.

An ECO round on T5's routed database came first. It extracted the database
with the kit's rules (its slack equalled sign-off's, +3.3 ps and +4.3 ps),
repaired slew and load with 15% and 10% margin (one cell resized and four
buffers on three nets) and hold with 10 ps margin (33 buffers), then
destroyed the wires of the 76 nets it touched and ran the incremental global
and detailed router. The detailed router took every net of the tile as
new: its first pass assigned tracks to all 209,018 guides and had reached
459,496 violations at 60%, so the round was stopped. A post-route ECO
therefore needs the router's incremental mode to work on this database
first, and the repair was put into the flow instead:

==================  ========  ========
Setting             T5        T6
==================  ========  ========
setup margin        0 ps      10 ps
hold margin         10 ps     15 ps
slew margin         0         10%
load margin         0         10%
==================  ========  ========

The margins enter ``flow/tile/setup.tcl``, and the slew and load margins
the ``repair_design`` of global placement and of the global-route stage.
The tile was built again with ``make tile-final tile-views`` from commit
6dbd146, at six threads.
