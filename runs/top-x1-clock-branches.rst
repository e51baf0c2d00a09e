==================================================
X1 to X5 Top clock tree settings on one placement
==================================================

Runs X1 to X5 rebuilt only the top's clock tree of revision A, five times,
on the placed database of run R5 (hub of 689666b, views of the tile of run
T5), each with ``flow/top/cts.tcl`` of commit c5d7c62 changed by one
setting and stopped after the hub's delay buffers, before timing repair.
They ran at two to four threads, side by side. Arrivals are at the slow
corner on placement parasitics.

R5's tree had spread the hub's registers from 408 to 695 ps (286 ps of
skew, ``6_cts.latency_slow.rpt``), and run R4's sign-off had found 325 of
822 registers on port paths outside 47 ps of the mean arrival. Most such
registers sit behind three clock gates (the symbol input and the two
feeder output banks, 1,120 registers); the 77 others hang on the root
tree, and the latest of them (``u_feeder.departed_reg``) came last.

The port registers below are those that a combinational path joins to a
port other than a clock, reset or scan port, found by tracing the netlist
(1,197 on ``clk``, more than sign-off's 822, which leaves out the ones it
does not time against the port).

===  ==================================  =========  =============  ================
Run  Setting                             Hub mean   Hub p1 to p99  Port registers
                                                                   over 47 ps
===  ==================================  =========  =============  ================
X1   ``-balance_levels``                 565.0 ps   509 to 633     46
X2   as in R5                            565.0 ps   509 to 633     46
X3   clusters of 10 within 20 um         558.5 ps   492 to 623     352
X4   ``-distance_between_buffers 60``    555.9 ps   508 to 629     8
X5   ``-obstruction_aware``              565.0 ps   509 to 633     46
===  ==================================  =========  =============  ================

``-balance_levels`` and ``-obstruction_aware`` left the tree unchanged.
Smaller clusters pulled the symbol input's gate earlier than the mean.
Buffers every 60 um along the long branches kept the spread of the hub's
registers and moved the port registers nearer the mean, so the flow takes
that setting from commit 2b1aabf on. The tree still spreads the hub's
registers by about 120 ps between its first and last percent, which
neither setting addressed.
