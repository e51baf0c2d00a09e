==================================================
R4 Top, hub with registers at the tiles' edge
==================================================

Run R4 built both revisions with ``make top_reva-final`` and ``make
top_revb-grt`` from commit c5deba6 (hub RTL of the merge b0c250a), at eight
threads, on the views of the routed tile of run T5. The hub now drives every
tile input from a register of its own, registers each source tile's popped
word before the crossbar switches it, and enables no clock gate from an
input port (plan 5). It has 31,644 cells at synthesis, against 28,673 in R2.
The global route is by resistance, slew is repaired on placement parasitics
ahead of it, and the repair after it reads the routed parasitics back as
SPEF (runs R3).

The figures at each stage are listed below (slow-corner setup, fast-corner
hold, flow parasitics). The row ``7_grt, routed`` is the first route before
any repair.

===========================  ===================  ===================
Figure                       Revision A           Revision B
===========================  ===================  ===================
5_place WNS / TNS            -71.7 / -606 ps      -76.2 / -1,384 ps
6_cts WNS / TNS              -39.6 / -371 ps      -27.8 / -123 ps
6_cts hold                   -23.5 ps             +7.2 ps
7_grt, routed, WNS / TNS     -44.8 / -2,674 ps    -29.7 / -589 ps
7_grt WNS / TNS              -33.5 / -1,819 ps    -14.6 / -419 ps
7_grt hold                   +0.2 ps              -0.4 ps
7_grt overflow               0                    0
7_grt cell area              7,413 um2            7,445 um2
7_grt utilization            62.87%               68.74%
7_grt SLVT share             1.46%                1.24%
===========================  ===================  ===================

Against R2 (-186.9 ps and -176.9 ps at the same stage) the tile-to-hub
paths are gone, and the global-route stage took 25 minutes a revision
instead of about two hours, 22 of them in the two routes. The clock tree balanced the hub's leaves to the tiles'
registers within 11 ps (A: 565.1 ps against 554.6 ps).

The paths left at ``7_grt`` lie inside the hub. In revision A the worst 18
start at the row-start queue's read pointer, whose swap of head and tail
now loads the 120 head registers that sit by the eight tiles, and whose
capture clock there comes 78 ps before the launch clock in the hub:

.. code-block:: text

   u_segment.read_ptr_reg (clock 576.1) -> NOR2, AO21, AO222, OA21, AOI21,
     XNOR2, three buffers across the die, OR2 (15 loads), OA211, AOI21
     -> head_starts[117]_reg (clock 497.8)                         -33.5 ps

The next kind is ``u_block_ctrl.zc`` into the per-tile copies of the
filler start (-32.3 ps in A, the worst in B at -14.6 ps). Both are hub
paths that fan out to registers by every tile in one cycle, so a pipeline
stage or a local copy of the swap decision per tile is the RTL fix, and
the hub RTL stays unfrozen.

Revision A went on to detailed routing. Revision B stopped at its global
route: the detailed router takes about 20 GB at the top, and two at once
would not fit the machine's 47 GB.
