==========================================================
T4 and T5 Tile, straps over the macros and the RTL compare
==========================================================

Run T4 rebuilt the tile from a clean build folder with ``make tile-final
tile-views`` at eight threads, on the tile RTL of commit c495597 with the
grid's M5 straps at a pitch of eight rows (2.16 um) instead of the stock
pitch. Detailed routing took 60 minutes and ended with no violation. The
whole ``signoff run signoff/llrc_tile.toml -j 4`` on its final database then
passed 24 checks and failed three, listed below.

================  =======  ===========================================================
Check             Result   Figure
================  =======  ===========================================================
slack, corners    pass     setup +10.7 ps (slow), hold +4.0 ps (fast), func mode
ir                pass     0.406% (2.84 mV); fails only on the stale pending row
coverage          pass     lines 99.1%, branches 97.2%
rtl               fail     114 of 4,139 registers' next states differ
mutants           fail     23 of 30 caught (26 needed)
record            open     no row in ``runs/signoff.csv`` yet
================  =======  ===========================================================

IR drop
=======

Run S1 dropped 0.93% on VDD at the macro of bank 2, which the stock straps
reached only at its edges. With straps every eight rows over the macro
columns the same check reads 0.41%, inside the 0.5% of the specification.

RTL comparison
==============

The check's folder listed 2 registers that differ, 112 without a partner and
95 undecided. Synthesis reads the RTL with ``--no-implicit-memories``, so each
unpacked register array of the demapper becomes one flat vector, element 0 in
the top bits, and its flops are named by bit (``part_sign[0]_reg``). The
comparison reads the same arrays as memories named by element, so
``part_sign[0]`` of the netlist is element 1 of the RTL. One beat with
``re_data[15]`` high and ``re_data[31]`` low shows the two names apart two
edges later, while ``dm_llr`` stays equal. The ``metric`` flops took the name
of the alias ``g_llr[j].value``, which matched nothing. No functional
difference was found: ``equiv`` passes, and an Icarus run of the old against
the new demapper over 400,000 cycles gave identical outputs (a broken copy
gave 8,431 mismatches).

The demapper's register arrays are now packed and the alias is gone, so both
readers name the same bits alike. On a synthesized and floorplanned copy the
``rtl`` check then proved 4,150 of 4,154 registers, with four bit-19 points of
``part_y`` left to 64 random runs, which found no difference. The change
moves the mutant draw. Run T5 rebuilds the tile on this RTL.

Run T5
======

Run T5 rebuilt the tile with ``make tile-final tile-views BUILD=build/t5`` on
the RTL of commit cdd25cf. Detailed routing again ended with no violation,
and ``signoff run signoff/llrc_tile.toml -D build=build/t5 -j 8`` passed 24
checks, the RTL compare among them (it fails only on its stale pending row),
with setup +3.3 ps at the slow corner, hold +4.3 ps at the fast corner,
0.44% of static drop and 38.5 mW. It failed the slew limit at eight pins,
which the extracted parasitics take past the limit that the flow's repair
met on its estimates:

.. code-block:: text

   fail slew/func/SS: 8 pins over; worst u_fifo/g_entry[16].value[28]_reg/SI 0.3356 ns (at most 0.32),
        u_demap/place3669/A 0.331 ns (at most 0.32)

The mutants caught 23 of 30, one fewer than before, since the new draw holds
a mutant on bit 14 of the filler start, which no legal K reaches. The
project's own checks on T5 (``check-targets-tile``, ``flat-timing-tile``,
``xcheck-netlist-tile`` and ``scan-check-tile``) all pass.
