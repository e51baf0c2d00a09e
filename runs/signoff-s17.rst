===========================================================
S17 make signoff on R20, from a clean clone at one commit
===========================================================

Run S17 is ``make signoff`` at commit 93351da, from 01:04 to 02:24, in a
clean clone of the repository whose ``build`` links to the build folder.
It ran on the layout of run R20 (``top-r20-setup-estimate.rst``).

* The tile was built at commit b58b12a, and no later commit changed its
  inputs.
* The tops' stages were built at commit 7e71c43 from the global route on,
  on R19's clock-tree databases. The stamps of commit 93351da found every
  stage current, so the run rebuilt nothing.
* The two top runs ran one after the other, on 14 threads each: A from
  01:28 to 01:48 and B from 01:48 to 02:13. Neither was stopped.

It said ``SIGNOFF RUN FAIL: flat-timing``. The three sign-off runs ended as
below.

.. code-block:: text

   SIGNOFF PASS llrc_tile: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN llrc_top-reva (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN llrc_top-revb (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

``lock`` was not applicable in the clone, since no locked copy lies beside
it. ``signoff lock`` in the working checkout at the same commit said
LOCK PASS (0 of 2 locked files missing or changed).

The tile's figures equal S16's: +17.1 ps setup and +6.9 ps hold, 38.6 mW,
and 0.41% drop. Mutants were 29 of 30 and 18 of 20 in control, with the
tile testbench.

Tops
====

==========================  ==========================  ==========================
Check                       Top A                       Top B
==========================  ==========================  ==========================
setup / hold, every corner  +13.3 / +5.6 ps             +12.0 / +6.5 ps
clock pin slew, typical     50.9 ps                     44.3 ps
port skew                   28.3 ps                     32.9 ps
power                       333.2 mW                    333.9 mW
routing                     0 violations                0 violations
DRC and LVS                 pass                        pass
electrical                  pass (0.297 ns worst)       pass (0.316 ns worst)
drop, sign-off              2.68% / 3.83%               2.99% / 3.97%
drop, make ir-spread        1.16% / 1.41%               1.44% / 1.45%
flat setup, slow            +14.4 ps                    **-1.3 ps**
flat hold, slow / fast      +21.1 / +5.6 ps             +20.5 / +6.5 ps
flat, across the tile edge  +37.0 ps setup (slow)       +36.2 ps setup (slow)
mutants, all / control      28 of 30, 19 of 20          28 of 30, 19 of 20
==========================  ==========================  ==========================

The open lines are listed below.

.. code-block:: text

   llrc_top-reva
   fail drop/VDD: 2.676 % (at most 1.5), 18.7 mV at u_tile_0 (77.474, 113.324) [open: tool: ...]
   fail drop/VSS: 3.8303 % (at most 1.5), 26.8 mV at u_tile_3 (536.397, 112.94) [open: tool: ...]
   llrc_top-revb
   fail drop/VDD: 2.9919 % (at most 1.5), 20.9 mV at u_tile_4 (77.474, 39.324) [open: tool: ...]
   fail drop/VSS: 3.9746 % (at most 1.5), 27.8 mV at u_tile_7 (536.397, 38.94) [open: tool: ...]

B's setup item passes, at +12.0 ps from ``u_tile_4/rq_tile[5]`` to
``rq_pop[1]_reg/D``. Nothing failed under the removed row. signoff 1.6d
still draws each tile at one node for the drop, so the ``tool:`` rows stand.
``make ir-spread`` passed on both.

Flat timing
===========

``make flat-timing`` failed on B alone, at the slow corner in the
functional mode:

.. code-block:: text

   [top_revb] flat timing, func at slow
   FAIL setup func slow                          WNS -1.3 ps, TNS -2.0 ps
   REPORTED setup across the tile edge           36.2 ps, u_tile_6 -> hub

The two failing endpoints are ``u_sym_in.cb_left[2]_reg`` and another
``cb_left`` bit, from the input ``sym_valid``. The path runs through the
hold buffer ``hold27635`` (HB4xp67 in RVT, 168.8 ps). Its input delay
counts from ``clock network delay 524.0`` ps. The SDC sets port budgets at
the register nearest the mean clock arrival (``at_mean_arrival``). Read
flat, that mean counts every register of the tiles as well, and the tiles'
registers arrive later (mean 529.9 ps against 504.8 ps for the hub's).
Sign-off reads the tiles as blocks and leaves them out, and its mean is
472.4 ps. So the flat check gives every port path about 52 ps less than
sign-off does. Sign-off's worst setup at that corner is +12.0 ps
elsewhere, and at the typical and fast corners this path is sign-off's
worst (+165.4 and +246.5 ps).

No path across the tile edge fails flat: setup across it reads +36.2 ps
on B and +37.0 ps on A at the slow corner. Neither the flat check's port
budgets nor the path was changed in this run. The miss is listed in
``signoff/pending`` under the key ``flat-timing``.

The project's other checks passed: the scan shift of the tile and of both
tops (17 chains), the targets, the four-state reset check, and the supply
sources.
