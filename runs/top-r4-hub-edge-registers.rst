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

Second timing pass (R5)
=======================

The hub RTL of commit 689666b decides the queue's swap a cycle ahead into
registers by each row, forms the filler start and length from a lead copy of
the descriptor, and puts ``ldpc_ready`` on 13 flops behind two output
registers (plan 5). Revision A was built on it to its global route with
``make BUILD=build/r5 top_reva-grt`` (same flow and tile views as R4, hub
31,696 cells at synthesis). Revision B was not built.

===========================  ===================  ===================
Figure, revision A           R4                   R5
===========================  ===================  ===================
5_place WNS / TNS            -71.7 / -606 ps      -16.3 / -56 ps
6_cts WNS / TNS              -39.6 / -371 ps      +0.3 / 0 ps
6_cts hold                   -23.5 ps             -21.3 ps
7_grt, routed, WNS / TNS     -44.8 / -2,674 ps    -23.4 / -494 ps
7_grt WNS / TNS              -33.5 / -1,819 ps    -19.6 / -214 ps
7_grt hold                   +0.2 ps              -9.8 ps
7_grt overflow               0                    0
===========================  ===================  ===================

The queue and filler paths are gone. The worst left are the feeder's code
block register into the per-tile read address copies (-19.6 ps), the
arbiter loop into ``rq_pop`` (-13.1 ps) and the k0 arithmetic of the
segment unit (-11.7 ps). Hold misses by 9.8 ps from ``ldpc_ready`` into the
output select copies, whose minimum input delay is 0. R5 was not detailed
routed.

Detailed route and first sign-off of revision A
===============================================

Revision A of R4 was routed in detail (2 h 28 min at eight threads, 29 GB
and a peak of 38.9 GB). The router went from 26,553 violations after its
first pass to 6,372, 5,197, 114 and 59, and then spent 50 iterations on the
last few, ending at iteration 64 with one short on M6 between
``rq_data[268]`` and the obstruction of ``u_tile_1``. Fill, netlist,
extraction and the stream with the tiles' layout of run T5 took 1.5 minutes
(``9_final.gds``, 192 cell layouts merged).

``signoff run signoff/llrc_top.toml -D variant=reva`` was then run on it
from a checkout of commit bd2e82f, whose hub RTL is the one laid out, with
the tile views and layout of T5. The checks that fail are listed below.
Each stands in ``signoff/pending`` with its figure.

=============  ===================================================================
Check          Result
=============  ===================================================================
slack          setup -67.9 ps at the slow corner (``u_xbar.popped[7]`` to
               ``rq_pop[3]``, 227 endpoints), hold -21.4 ps at the fast corner
               (52 endpoints), -1.0 ps and -4.9 ps at the slow and typical
               corners
electrical     706 pins over the slew limit at the slow corner, worst 0.775 ns
               at an INVx1 that drives 59 fF to tile 6, and 8 pins over the
               load limit
parasitics     ``scan_in[16]`` and its port buffer net have no parasitics
structure      ``hrdata[31]`` constant and nine unread AHB inputs not listed
               under ``[[allow]]``
crossings      515 crossings between ``hclk`` and ``clk`` with no
               ``[[crossing]]`` entry (descriptor copies and handshakes)
=============  ===================================================================

LVS, DRC (286 of 1,426 windows), equivalence, the bench (16 items),
coverage, mutants, grid, macros, placement and corners pass. The gate
simulation fails in every run on the tile's ``held_room`` assertion at the
first clock edge, and the RTL compare finds 286 registers of the row-start
queue and its copies whose next states differ. Power and IR drop could not
run, because the parasitics name the port buffer
``scan_in_buffer_scan_in[16]``, which the layout reader does not find. The
routing check repeats the router's one short. The project's own checks on the same database (run K3)
pass for the targets (SLVT 1.04% of hub cell area, channels 9.984 and
10.000 um, pin sides and order), the four-state reset check and the
supply-source list. Flat timing fails: -230.4 ps of setup at the slow
corner, from ``st_llr[298]`` through the same INVx1 into tile 6, whose
0.775 ns slew makes the tile's input hold buffer take 699 ps, and -40.5 ps
of hold. Timed through the tile's Liberty view, as sign-off times it, that
path does not reach the worst setup figure of -67.9 ps. The slew misses appeared
only after detailed routing, so the next top run needs an electrical
repair on extracted parasitics, which the flow's ECO stage cannot yet do.
