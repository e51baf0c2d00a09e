==================================================
R1 Top, first clock tree and global route
==================================================

Revision A was taken from its placed database through the clock tree and the
global route with the stage scripts of commit c495597, on the timing views of
the routed tile of run T2, with ``NUM_THREADS=4``. The hub had 28,627 cells at
synthesis. Placement gave 16 core-clock scan chains of 2,045 tile and 493 hub
flops each, and one fabric-clock chain of 407 flops, and ended at -9.3 ps. The
tree was built by one ``clock_tree_synthesis`` over the hub's registers and the
eight tiles' clock pins together.

Clock tree
==========

The tree builder treated each tile's clock pin as a macro sink and balanced the
hub's registers against the insertion delay that the tile's view gives. It put
14 delay buffers (about 340 ps) ahead of the hub's register tree, but not ahead
of the hub's clock gates. The arrivals at the slow corner are listed below.

=========================================  ==================
Sinks                                      Arrival (ps)
=========================================  ==================
Tile clock pins                            310 to 375
Tile registers (pin plus the view's path)  about 540 to 610
Hub registers                              650 to 790
Hub clock gates                            about 240 ahead of their registers
=========================================  ==================

The hub's registers thus came about 150 ps after the tiles' registers, and
each clock gate's enable had 240 ps less than a cycle. The worst path after
the tree ran from ``ldpc_ready`` to a feeder clock gate's enable, at -85 ps.

Global route
============

Global routing left no overflow (M2 28.5%, M4 27.5%, M7 9.4% at the worst
layer cuts). Repair on its parasitics took TNS from -17.3 ns to -2.1 ns but
stopped at a WNS of -96.7 ps, on the crossbar's word registers (``bk_data``),
on the tiles' ``rd_addr`` and ``cfg_len`` inputs and on clock-gate enables:
every one a path between a tile and a hub register, or a gate ahead of its
registers. The incremental router then stopped with GRT-0229 (an edge use of
65,535 on the ceiling layer).

Fix
===

``flow/top/cts.tcl`` now detaches the tiles' clock pins and builds the hub's
tree alone, then gives the tiles a buffered H of their own (root, one buffer
for each half, one for each column, one beside each clock pin). Delay buffers
go in ahead of the hub's root until the hub's mean register arrival reaches
the tiles' mean pin arrival plus the mean of the view's minimum and maximum
clock-tree paths, less 12 ps, so that the clock gates move with their
registers and neither direction between tile and hub is favoured. The
balance is written to ``reports/6_cts.balance.txt``. After repair the design
is routed globally again from the start rather than incrementally. Run R2
gives the figures.
