==============================================================
S16 make signoff on R19, tile edges closed and trunk shortened
==============================================================

Run S16 is ``make signoff`` at commit 8b8a6fa, from 19:31 to 20:42, on the
layout of run R19 (``top-r19-tile-edges.rst``). The tile was built in the
same build folder at commit b58b12a, and no later commit changed its
inputs. The tops' stages were built from the clock tree on: at commit
9d0788b (clock tree), commit cf20ce8 (global and detailed route) and
commit 72f2353 (flavour repair and final stage). The stamps of commit
8b8a6fa found every stage current.

It said ``SIGNOFF RUN FAIL: llrc_top-reva ir-spread``. A's sign-off run had
ended with status 137 after its ``macros`` check, 4 minutes in, when the
kernel's out-of-memory killer stopped a Python process of 10 GB beside B's
run. ``make ir-spread`` then failed on A for want of A's instance powers.
A's run was repeated alone from 20:43 to 21:09, at commit 025efa1 in the
same build folder (``signoff run signoff/llrc_top.toml -D variant=reva
--record -j 14``). The commits between 8b8a6fa and 025efa1 changed only
run records and layout pictures. ``make ir-spread`` followed it and
passed. The three sign-off runs ended as below.

.. code-block:: text

   SIGNOFF PASS llrc_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN llrc_top-reva (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN llrc_top-revb (not signed off): 27 passed; open: ir, slack; not applicable: frozen, antenna, rebuilt, faults, record

The tile's figures equal S15's: +17.1 ps setup and +6.9 ps hold, 38.6 mW,
0.33% and 0.41% of drop, the same tile layout.

Tops
====

==========================  ==========================  ==========================
Check                       Top A                       Top B
==========================  ==========================  ==========================
setup / hold, every corner  +11.9 / +5.9 ps             -20.1 / +5.3 ps
clock pin slew, typical     58.9 ps                     47.1 ps
port skew                   28.1 ps                     34.6 ps
power                       332.7 mW                    333.4 mW
routing                     0 violations                0 violations
DRC, sign-off's windows     pass (286 of 1,426)         pass (261 of 1,302)
LVS                         pass                        pass
electrical                  pass (0.284 ns worst)       pass (0.299 ns worst)
drop, sign-off              2.67% / 3.83%               2.99% / 3.97%
drop, make ir-spread        1.11% / 1.22%               1.44% / 1.45%
flat setup, slow            +17.1 ps                    +2.5 ps
flat hold, slow / fast      +14.3 / +4.9 ps             +8.9 / +5.3 ps
SLVT share of cell area     0.91%                       1.48%
mutants, all / control      28 of 30, 19 of 20          28 of 30, 19 of 20
==========================  ==========================  ==========================

The open lines are listed below.

.. code-block:: text

   llrc_top-reva
   fail drop/VDD: 2.6741 % (at most 1.5), 18.7 mV at u_tile_0 (77.474, 113.324) [open: tool: ...]
   fail drop/VSS: 3.8286 % (at most 1.5), 26.8 mV at u_tile_3 (536.397, 112.94) [open: tool: ...]
   llrc_top-revb
   fail setup/func/SS: -0.020128 ns (at least 0), u_tile_4/rq_tile[5] to u_xbar.popped[7]_reg/D; 8 of 21585 endpoints miss, by 0.1157 ns in all [open: ...]
   fail drop/VDD: 2.9904 % (at most 1.5), 20.9 mV at u_tile_4 (77.474, 39.324) [open: tool: ...]
   fail drop/VSS: 3.9743 % (at most 1.5), 27.8 mV at u_tile_7 (536.397, 38.94) [open: tool: ...]

B's setup is read through the tile's timing model. Flat timing
(``make flat-timing``, both netlists with their own parasitics) puts the
worst path from ``u_tile_4`` into the hub at +2.5 ps. Whether it ends at
the same register was not read. On B's final route the tile trunk's worst slew is
119.3 ps, at ``clktile_leg_0/A``, and the tiles' clock pins arrive at
224.7 to 261.4 ps at the slow corner. On R18 B they were 293 ps at
``clktile_half_0/A`` and 246 to 299 ps. These were read by an STA
session outside the build folder on sign-off's SPEF.

The pending rows of every check that R19 passes were removed before the
run (commit 8b8a6fa). Sign-off found nothing failing under a removed row,
and the remaining rows match what stays open.

Passed
======

The following pass on both tops:

* scan shift through all 17 chains;
* gate-level simulation of all twelve bench runs on the synthesized and
  final netlists;
* equivalence, the RTL compare and clock-domain crossings;
* the targets, the four-state reset check and the supply sources.

The bench gives 4,478 LLRs per 100 cycles, a readout of 6 edges and a last
take 3 ``clk`` edges after a RELEASE write. The ``tool:`` rows of the drop
were tried again: signoff 1.6d reads as in S11 to S15.

Not run
=======

``make signoff`` does not pass ``--release``. DRC ran on the windows that
sign-off draws, not on the whole die.
