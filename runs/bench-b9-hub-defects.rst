===============================================================
B9 Hub defects at a release, a core reset and an early sym_last
===============================================================

Five defects of the hub RTL were found in simulation at the ports of
``llrc_top``: the second half of a split beat lost after an early
``sym_last``, beats and a request taken after a release had reached the
core, STATUS.RECEIVED kept after a release, and DONE together with
ABORTED when a core reset met the end of a block. The bench had no test
for any of them. ``release_block`` polled STATUS.ACTIVE alone and never read
RECEIVED after a release, and the monitors judged ``sym_ready`` and
``ldpc_req_ready`` only once RELEASED had been read, so the cycles between
a release reaching the core and its acknowledge went unwatched.

Repair
======

The hub RTL was changed at commit 4827cb3. The causes and their repair are
listed below.

==========================  ================================================  ==================================================
Defect                      Cause                                             Repair
==========================  ================================================  ==================================================
Split beat after an early   ``sym_ready`` after a beat with ``sym_last``      ``ready_last`` carries ``!will_split``, as
``sym_last``                came from ``ready_last``, which had no            ``ready_continue`` does
                            ``!will_split`` term, so a beat was taken in
                            the cycle of the split beat's second half
Beats after a release       ``sym_ready`` followed the RECEIVE state, which   ``sym_ready`` is low while a release is pending
                            the block leaves only once the feeder is idle     in the core; the block state and slot position
                                                                              are kept, so a withdrawn release loses nothing
Request at the end of a     ``ldpc_req_ready`` followed ``readout_open``,     ``ldpc_req_ready`` is low while a release is
readout                     which falls a cycle after the release is seen,    pending in the core
                            so a request was taken as the release reset the
                            tiles
RECEIVED after a release    nothing cleared it before the next start          cleared with the release acknowledge
DONE with ABORTED           RECEIVED could rise at the edge at which the      RECEIVED is held off in the cycle before a core
                            core reset falls, and the fabric set DONE and     reset, and DONE needs the core out of reset, so
                            ABORTED at one ``hclk`` edge                      ABORTED alone is reported
==========================  ================================================  ==================================================

Tests
=====

The run ``+test=hub_defects`` holds one test a defect (``tb/README.rst``).
To stay within the twelve bench runs that sign-off allows, the second run of
``readout_phases`` on case ``workload`` became the second half of the first.
Each test was run alone (``+cases=NAME``) on the RTL of commit b58b12a and on
that of 4827cb3, with the testbench of commit 7c79c02. The first lines of
each failure are listed below. On the mended RTL each test passes, and the
whole run passes with simulator seeds 1 to 7.

==================  ======================================================================
Test                First error on the RTL of b58b12a
==================  ======================================================================
early_split         ``readout 1 not finished in 1040 cycles (beat 0)``
early_split_256     ``case early_split_256: beat 395 of 411 not taken in 20000 cycles``
                    (seed 1), ``no outcome (EVENTS 0x0)`` (seed 3)
release_bound       ``beat taken at clk edge 4 after the RELEASE write, at most 3 allowed``
readout_end         ``case readout_end cb 0 beat 0 LLR 0 (position 0) is 0, expected
                    -31..-31``
status_release      ``STATUS once RELEASED is set: 0x008 reads 0x00000008, expected
                    0x00000000``
reset_outcome       ``rst_n falls 22 cycles after the last beat: a start ended in more
                    than one outcome (EVENTS 0x5)``
==================  ======================================================================

On the old RTL, beats were still taken up to ``clk`` edge 15 after the
``hclk`` edge that completes the RELEASE write (13 with a request waiting).
On the mended RTL the last beat is taken at edge 3 and the last request at
edge 2, at write phases of 0.15, 0.50 and 0.85 of a ``clk`` period, with a
readout in progress, with no request out and with a request waiting for its
code block. The run prints this as ``FIGURE release_last_take_edge`` and
fails above 3. In ``reset_outcome``, 42 of the 81 blocks end in DONE and 39
in ABORTED on the mended RTL.

Sign-off groups
===============

Run B9 is ``signoff run signoff/llrc_top.toml --only
lock,design,bench,coverage,mutants -D tile_model=rtl/tile/llrc_tile.sv`` at
commit 7c79c02, on four threads beside the tile's detailed route.

==========================  ===================================
Figure                      B9
==========================  ===================================
Bench runs                  12 pass (16 of 16 items)
``llrs_per_100_cycles``     4,478
``readout_cycles``          6
``release_last_take_edge``  3
Line and branch coverage    99.47% and 98.38%
Mutants, overall draw       28 of 30 (26 needed)
Mutants, control            19 of 20
==========================  ===================================

Gate-level simulation of the new run was not part of B9. It runs in the
sign-off run of each top.
