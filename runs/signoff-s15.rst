===================================================
S15 make signoff on R18, the mended hub, from empty
===================================================

Run S15 is ``make signoff`` at commit 1ec39ea, from 14:03 to 15:20, in a
build folder that was empty at the start of its session. Every stage was
built there from committed files: the tile at commit b58b12a, the tops up
to the detailed route by a ``make signoff`` at commit 7d5721d (run R18),
and A's route fix, flavour repair and final stage by S15 itself, after two
attempts had stopped (``top-r18-mended-hub.rst``). The stamps of commit
1ec39ea found every other stage current.

It said ``SIGNOFF RUN FAIL: llrc_top-reva llrc_top-revb flat-timing``.
The three sign-off runs ended as below.

.. code-block:: text

   SIGNOFF PASS llrc_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF FAIL llrc_top-reva (not signed off): 25 passed; failed: routing, lvs, electrical; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL llrc_top-revb (not signed off): 24 passed; failed: routing, drc, lvs, slack; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The tile's figures equal S14's: +17.1 ps setup and +6.9 ps hold, 38.6 mW,
0.33% and 0.41% of drop, the same tile layout rebuilt.

Tops
====

==========================  ==========================  ==========================
Check                       Top A                       Top B
==========================  ==========================  ==========================
setup / hold, every corner  +20.4 / +2.8 ps             -43.5 / +5.3 ps
clock pin slew, typical     57.1 ps                     43.0 ps
port skew                   31.0 ps                     32.8 ps
power                       332.7 mW                    333.3 mW
routing                     2 M6 shorts                 4 M6 shorts
DRC, sign-off's windows     pass (286 of 1,426)         4 (261 of 1,302)
LVS                         VSS to _06476_              VDD to net27743, net27748
electrical                  0.390 ns at clktile_half_0  pass
drop, sign-off              2.67% / 3.83%               2.99% / 3.97%
drop, make ir-spread        1.34% / 1.40%               1.44% / 1.45%
flat setup, slow            +17.1 ps                    -20.9 ps
flat hold, slow / fast      +21.1 / +0.4 ps             +5.8 / +6.9 ps
SLVT share of cell area     1.05%                       1.38%
==========================  ==========================  ==========================

The lines of the failed checks are listed below.

.. code-block:: text

   llrc_top-reva
   fail slew/func/SS: 1 pins over; worst clktile_half_0/A 0.3901 ns (at most 0.32)
   fail shorts: 1 shorts: VSS to _06476_
   fail rules/Short/M6: 2 in .../routing/violations.txt: VSS and _06476_ at 301.178 120.912 um, _06476_ and inst:u_tile_1 at 301.183 120.912 um
   llrc_top-revb
   fail setup/func/SS: -0.04348 ns (at least 0), u_tile_4/rq_tile[5] to rq_pop[4]_reg/D; 20 of 21585 endpoints miss, by 0.5316 ns in all
   fail shorts: 1 shorts: VDD to net27743 to net27748
   fail rules/Short/M6: 4 in .../routing/violations.txt: VDD and net27743 at 301.183 110.672 um, VDD and net27748 at 301.311 116.112 um, ...
   fail rule/M6.AUX.3: 4 of 'M6 may not bend' at (301.38, 110.66) in llrc_top, (301.38, 110.69) in llrc_top, (301.38, 116.10) in llrc_top and 1 more; stock blocks have none

All of them follow from R18's routes. The shorts and B's M6 bends lie where
the nets drop from M7 into the gcell column inside ``u_tile_1``'s east
edge. A's slew is on the tile clock net from ``clktile_root`` to
``clktile_half_0``, which read 0.395 ns before the flavour repair and which
the global route's repair did not see. B's setup and flat setup misses
start at ``u_tile_4``, whose clock arrives 38 ps later on the extracted
route than on the global route. The causes are read in
``top-r18-mended-hub.rst``.

Passed
======

Scan shift through all 17 chains, gate-level simulation of all twelve bench
runs (``hub_defects`` included) on the synthesized and the final netlists,
equivalence, the RTL compare, clock-domain crossings, the targets, the
four-state reset check and the supply sources pass on both tops. The bench
gives 4,478 LLRs per 100 cycles, a readout of 6 edges and a last take 3
``clk`` edges after a RELEASE write. The 'tool:' rows of the drop were tried
again: signoff 1.6d reads as in S11 to S14.

Not run
=======

``make signoff`` does not pass ``--release``. DRC ran on the windows that
sign-off draws, not on the whole die. No pending row covered the new
misses, so both tops' runs FAIL rather than stand OPEN; rows with S15's
figures were added to ``signoff/pending`` after the run.
