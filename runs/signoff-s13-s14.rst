==========================================================
S13 and S14 make signoff on R17, the tile signed off
==========================================================

Runs S13 and S14 are ``make signoff`` in the build folder, on the layouts
of R16 (revision A, whose wires are R15's) and R17 (revision B, built from
the global route with the far-load buffer of commit e34d5f7). Both found
every layout stage current after A's global route, which the stamps sent
back because commit e34d5f7 changed its script, came out byte for byte the
same as before.

Run S13
=======

S13 ran at commit b8d097a from 22:00 to 23:13. Its tile run read the tile
testbench of run M9 (``runs/bench-m9-tile-bench.rst``) while that bench was
still being written in the working tree, outside any commit. With it the
mutants check found nothing failing under the tile's pending row, and failed
on that row, so S13 said **SIGNOFF RUN FAIL** on ``llrc_tile`` alone. Its
record of the tile is void, and ``runs/signoff.csv`` was restored from the
commit. The tops' runs and the project's checks did not read the bench and
stand as S13's figures of R17 B.

==========================  ==========================  ==========================
Check                       Top A (R16)                 Top B (R17)
==========================  ==========================  ==========================
sign-off verdict            OPEN, 27 passed; open: ir,  OPEN, 27 passed; open: ir,
                            levels                      levels
setup / hold                +11.8 / +5.1 ps             +10.7 / +5.1 ps
clock pin slew, typical     44.2 ps                     46.3 ps
port skew, slow             40.6 ps                     34.8 ps
worst signal pin slew       0.288 ns                    0.301 ns
power                       332.7 mW                    333.5 mW
routing, DRC, LVS           pass                        pass
drop, sign-off              2.67% / 3.83%               2.99% / 3.97%
drop, make ir-spread        1.19% / 1.22%               1.44% / 1.45%
flat setup, slow            +11.8 ps                    +17.1 ps
flat hold, slow / fast      +5.0 / +3.9 ps              +2.7 / +4.8 ps
SLVT share of cell area     0.70%                       1.20%
==========================  ==========================  ==========================

B's electrical check passes, with no pin over the slew limit: the pin that
read 0.410 ns in S12 is gone, so the only open items of both tops are ir
and levels. B's SLVT share is 1.20%, against 1.11% on R16, after R17's
flavour repair. The scan shift through all 17 chains,
the targets, the reset check and the supply sources pass on both tops.

Run S14
=======

S14 ran at commit 0386dff from 23:14 to 00:18, with the tile testbench
committed and the pending rows of the tile's mutants and of both tops'
levels removed. It said **SIGNOFF RUN PASS**, and ``runs/signoff.csv`` holds
its record. The tile's sign-off run said **SIGNOFF PASS**, the first level
signed off:

.. code-block:: text

   SIGNOFF PASS llrc_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN llrc_top-reva (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN llrc_top-revb (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The tile's mutants read 29 of 30 (26 needed) and 18 of 20 in control (14
needed), with survivor 4 and control survivors 105 and 106 left, as in run
M9, and both tops' levels checks pass on the tile's verdict. Every other
figure of the three runs and of the project's checks equals S13's, since
they read the same databases: the tops' table above stands for S14, and
the tile reads +17.1 ps setup and +6.9 ps hold at every corner, clock pin
slew 34.6 ps, port skew 27.5 ps, 38.6 mW and 0.33% (VDD) and 0.41% (VSS)
of drop, as in T7.

The tops' one open item is the drop, which stands in ``signoff/pending``
as a fault of the command (``tool:``): signoff 1.6d draws each tile's
whole current at one node of its M6 pin, and reads 2.67% and 3.83% on A
and 2.99% and 3.97% on B, as in S11 to S13. ``make ir-spread``, which draws
it through the tile's 156 via arrays a net, stands in and reads 1.19% and
1.22% on A and 1.44% and 1.45% on B, within the top's 1.5%.

Not run
=======

``make signoff`` does not pass ``--release``. At a release only the
top-level bench counts for mutants, and it catches 24 of the tile's 30
(80%, against 85%), so a release run of the tile would fail there. DRC ran
on the windows that sign-off draws (36 of the tile's 105, 286 of A's 1,426
and 261 of B's 1,302), not on the whole die.

Worst paths
===========

The worst paths of S14's sign-off runs (func mode, from each run's
``report.json``) are listed below. Shift mode reads the same hold paths.

=====  ======  =========  =========================================================================
Level  Check   Slack      Path
=====  ======  =========  =========================================================================
tile   setup   +17.1 ps   ``u_bank/g_macro[1].u_sram.u_macro/rdata_out[18]`` to
                          ``u_bank/g_macro[0].u_sram.u_macro/wdata_in[22]`` (slow)
tile   hold    +6.9 ps    ``u_stream/held[63]_reg/QN`` to ``u_demap/part_unit[52]_reg/SI`` (fast)
A      setup   +11.8 ps   ``datapath_rst_n_reg/QN`` to ``u_xbar.g_arbiter[4].u_arbiter.last[4]_reg/D``
                          (slow)
A      hold    +5.1 ps    ``u_sym_in.input_data[36]_reg/QN`` to ``symbols[18]_reg/SI`` (fast)
B      setup   +10.7 ps   ``u_tile_6/rq_tile[4]`` to ``rq_pop[0]_reg/D`` (slow)
B      hold    +5.1 ps    ``u_corner.g_row[3].row_llr[46]_reg/QN`` to ``st_llr[190]_reg/D`` (fast)
=====  ======  =========  =========================================================================

The tile's worst setup path runs from one register-file macro's read data
to another's write data in the bank's forwarding, and rests on the macro's
typical-only timing view, so it is an estimate. B's worst setup path starts
at a tile output, whose delay the tile's timing model gives.
