==============================================
M9 Tile testbench at the tile's own ports
==============================================

The tile's sign-off run was OPEN on its mutants since run M5: the top-level
bench caught 24 of the 30 mutants of the overall draw, two short of the bar
of 26, and run M7 found that no input at the top's ports reaches the six
survivors, because the hub's descriptor checks and its input pipeline keep
the tile inside a narrow range. The tile is a hardened partition with ports
of its own, and those ports take more than the hub sends: FS on 15 bits,
any L, and beats at the rate that the almost-full flag allows. The new
testbench ``llrc_tile_tb`` (``tb/tile/``, section 3 of ``tb/README.rst``)
instantiates one tile and judges it at those ports. It is an extra bench of
``signoff/llrc_tile.toml``, so it counts for coverage and mutants in a
sign-off run, but not at a release.

Survivors
=========

Each survivor of M7 was worked through against the tile's ports. The
outcome is listed below.

========  ==========================================  ==============================================
Survivor  Change                                      Outcome
========  ==========================================  ==============================================
4         QPSK takes the 256QAM unit amplitude        Not reachable at any input. The amplitude
                                                      feeds the metrics m1 to m3 alone, which QPSK
                                                      never outputs, and it is loaded with the
                                                      modulation from ``cfg_qm`` at the same edge.
6         Clock of FIFO entry 19 inverted             Caught by ``depth``: the head is popped in
                                                      the cycle in which the last pair of a fill
                                                      is written, with 32 entries.
11        Almost-full count without word 2 of the     Caught by ``reserve`` and ``depth``: the count
          word register                               reaches the threshold in the cycle in which
                                                      the word behind the filler is written, so
                                                      the flag rises a cycle late and a 33rd word
                                                      is taken.
19        Bit 1 of the sum cleared in the wrap test   Caught by ``wrap``: FS = 2, a beat that wraps
                                                      at L = 109 and ends exactly at FS.
23        Bit 0 of the filler shift after a wrap      Caught by ``wrap``: F - L odd and FE = 8.
          stuck at 0
29        Bit 14 of FS cleared                        Caught by ``high_filler``: FS = 16,389.
========  ==========================================  ==============================================

Control mutant 99 (``write1_valid`` stuck at 1 in entry 27's second-write
select) is caught by ``reserve`` as well, whose second fill is held with
entry 27 at the head.

The ``depth`` run sends 22 words in one window of 14 cycles, one more
than the reserve rule of the plan (section 5.1) allows with no entry
leaving. It pops the head in the same cycle, so the unchanged tile holds
exactly 32 entries and loses nothing. The hub's descriptor checks never put
22 words into that window, so this run tests the FIFO at its depth rather
than at the reserve that the hub relies on.

Results
=======

The figures below are from ``signoff run signoff/llrc_tile.toml --only
bench,coverage,mutants -j 3`` outside the build folder, on the bench before
its fill targets were checked (see below). The mutants check took 208 s.

===========================  ===========  ==============  ==========================
Draw                         Before (M7)  With the bench  Top-level bench alone
===========================  ===========  ==============  ==========================
Overall (26 of 30 needed)    24 of 30     29 of 30        24 of 30
Control (14 of 20 needed)    17 of 20     18 of 20        17 of 20
===========================  ===========  ==============  ==========================

Coverage stayed at 99.1% of lines and 97.2% of branches. Each of the
survivors 6, 11, 19, 23 and 29 was also made by hand in a copy of the RTL
outside the repository and built with the bench alone in Verilator, and
each run failed at the word or count that the table gives, for example
survivor 29::

   ERROR: word 0: mask ff address 256, expected mask 1f address 256

Every run passes on the unchanged RTL from a start of zeros and of ones.
The four runs simulate 69 to 263 ns each.

The fills of ``reserve`` and ``depth`` are arranged for the current
pipeline latencies. After M9 the bench was given a check that each fill
stops at its target (32 and 31 words in ``reserve``, 32 in ``depth``), so
that a change of those latencies fails the run instead of passing a fill
that no longer reaches the corner. The sign-off run of S14 ran the bench
with that check.

Open
====

- Survivor 4 stays. It is the one survivor of the overall draw, within the
  four that the bar allows.
- Control survivors 105 and 106 are in the bank's read port, which the tile
  bench holds idle. Catching 106 needs ``rd_data`` to hold between
  readouts, which the interface document does not require.
- At a release only the top-level bench counts, and it catches 80% of the
  overall draw against the bar of 85%. ``make signoff`` does not run with
  ``--release``.
- Compiled with assertions on and started from all ones, the RTL's
  ``held_room`` assertion fires in the first cycle, before the tile's
  registered reset has acted. Sign-off starts only netlists from all ones
  (gate-level runs), and its mutant runs read the RTL without assertions,
  so no check is affected.
