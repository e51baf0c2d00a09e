==============================================
B3 Testbench on the pipelined hub
==============================================

The hub of commit b0c250a drives every tile input from a register of its own,
registers each source tile's popped word at its edge and switches it a cycle
later, takes the read data straight into the feeder's beat register and keeps
the row starts of the segment queue as a head and a tail that swap. The
testbench was read against plan 5.1, 5.2 and 5.4 as changed and against the
interface document, and run on copies of the hub with one fault each.

Gaps and checks
===============

The rules that the change touches are listed below with the run that covered
them before and after.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Rule
     - Before
     - After (commit)
   * - First beat at most 7 cycles after a request without contention
       (plan 1.1)
     - printed by the workload run, judged only by a whole sign-off's goals
     - readout monitor in every run (c513632)
   * - First group address by edge 5 under the read-port hold (plan 5.4)
     - not checked
     - readout monitor, 10 cycles, for a code block read out before
       (c513632)
   * - Read-port hold over the last four grant edges
     - ``readout_phases`` and ``backpressure``
     - unchanged, shown below on a hold of three edges
   * - Row write to the queue head while the head and tail swap
     - no run (mutant 102 survived)
     - ``pipeline`` run, slots cut 1 to 12 beats into their last code block
       (a3df6ee)
   * - Slot count above eight slots, early ``sym_last`` in the last slot
     - ``edges`` (64 slots, no cut)
     - ``pipeline`` run, 16 slots, each cut at another beat, beats offered
       after the last slot (a3df6ee)
   * - Words in flight when a release resets the datapath
     - ``requests`` (one release in mid-slot)
     - ``pipeline`` run, releases at eight points of a full-rate stream
       (a3df6ee)

On commit a3df6ee the bench check of the top
(``signoff run signoff/llrc_top.toml --only lock,design,bench --out
build/so_bench_top -j 4``) passes its 12 runs in 58 s, with 4.8 s of
simulation, and that of the tile (``--out build/so_bench_tile``) passes too.
The mutant check (``--only mutants --out build/so_mut_top -j 4``) catches 28
of 30 and 19 of 20 in control, against 28 and 18 before, because the
``pipeline`` run catches mutant 102. Coverage was not run.

Faulty copies
=============

Each copy changes one line of the hub's RTL, which is that of b0c250a at
every commit here, and was built with Verilator from the bench check's file
list and the testbench of a3df6ee. The three-edge copy ran with a draft of it
that differs only in where case tboms8 runs. The mutant rows use the mutated
top of the mutant check with ``+signoff_mutant=N``. The results are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Copy
     - Result
   * - Feeder lookup of a readable code block removed (``check_ready`` tied
       low), first group address two edges later
     - ``workload``, ``requests`` and ``pipeline`` fail on a first beat 8
       cycles after the request (at most 7), ``readout_phases`` on 12 cycles
       (at most 10). The bench before c513632 has no such check.
   * - Read-port hold over three grant edges (``grant_history[1:0]``)
     - ``readout_phases`` (both cases) and ``backpressure`` fail on the tile
       assertion ``read_port_free``, and on the stored sums with
       ``+verilator+noassert``. ``workload`` and ``pipeline`` pass.
   * - Mutant 102 (the swap takes precedence over a write of row 3)
     - ``pipeline`` fails on block ``cuts_qm4`` (code block 1, beat 1, LLR 54
       is -3, expected -2). The other eleven runs pass it.
   * - No datapath reset at a release (``block_reset`` never set)
     - ``pipeline`` and ``requests`` fail, as the next block's first beat is
       never taken.
   * - Tiles left out of the release's reset (``tile_rst_n`` from the core
       reset alone)
     - ``pipeline``, ``requests`` and ``readout_phases`` pass, so the words
       left in the tiles do not reach the next block's sums.
   * - Mutants 3 and 106
     - ``pipeline`` passes.

No copy was found that the release points fail and the ``requests`` run
passes. A word that is granted before the datapath reset is either written to
the released block's store or dropped, and the next block's clear follows the
acknowledge of the release, so the ports cannot tell the two apart.

Survivors
=========

Mutant 3 clears bit 3 of the slot count as the last slot of a block of more
than eight slots ends. The input is done from that beat on, so ``sym_ready``
stays low and nothing reads the count until the release's datapath reset
clears it. No input reaches it.

Mutant 106 drops the wait of the symbol input for the row starts of the code
block that the next beat crosses into. The row starts are written within
Qm + 3 cycles of the pop that frees the queue, before that beat's second half
reaches the tiles ten cycles after it is taken, so the stored sums are the
same. The mutant only keeps ``sym_ready`` high where the design lowers it,
which the interface document does not ask for (below).

Finding
=======

With ``+watch_ready`` the ``pipeline`` run fails on block ``cuts_qm4``, where
``sym_ready`` falls ahead of beat 43. That beat crosses into the second code
block of slot 1, 14 beats after slot 0 was cut one beat into its last code
block, so the symbol input waits for the second code block's row starts. The
interface document (section 5) lets ``sym_ready`` fall after a beat that
crosses a code-block edge or after an early ``sym_last`` while code blocks are
skipped, not here. The blocks run at full rate, where an almost-full tile may
also lower ``sym_ready``, but mutant 106, which drops only this wait, takes
beat 43 without a fall. The miss is listed in ``signoff/pending`` until the
document or the symbol input is changed.
