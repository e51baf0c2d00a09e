=============
Design Review
=============

The architecture plan was worked through concrete cases before design work, and
the corrected plan was checked again. Each finding below was shown by a failing
case and is fixed in the plan and the interface document. Tests are named by
the testbench run that covers them.

1 Findings on the plan
======================

The findings on the first plan are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 29 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - TBoMS over four slots on RV0 (BG2, Zc = 96, Ncb = 4,800, 64QAM,
       E = 2,400). Every slot started at k0, so positions 2,400 to 4,799
       stayed zero and half the LLRs landed 2,400 positions away. With filler
       the skipped filler must also be counted (BG1, Zc = 384, F = 448,
       E = 12,000, where slot 1 starts at position 12,448).
     - critical
     - Only the first slot of each transmission starts at the RV's start. The
       hub keeps a running start per code block, advanced by E modulo the
       non-filler length, and the row starts count from it (plan 3.3).
     - ``modulations`` run (case ``tboms8``) and the ``workload`` run.
   * - R2
     - Tile 3 holds A for tile 5 and then B for tile 6. A is granted at edge
       10 and B at edge 11 while the registered word port still holds A, so A
       is written to tile 6 and B is lost. A combinational word port instead
       puts the grant register, the select, the tile edge and the crossbar in
       one cycle (964 ps estimated against 941 ps).
     - critical
     - The loop lies wholly in the hub. Each tile shows its first three
       entries from registers, the arbiters count the grants in flight, the
       popped word follows its grant at a fixed delay, and every tile port is
       registered (plan 5.2).
     - Every run, through the ports: a word lost, written twice or written
       to another tile changes the stored sums that each readout compares
       with the model. The request-to-grant loop is timed in the placed top
       (runs P3 and P4); flat timing across the levels has not been run.
   * - R3
     - One-slot 64QAM, BG2, Zc = 96, filler at positions 748 to 767. A row
       holding 736 to 739 gets 740 to 747 and completes two words. A stall for
       the second word reaches the other tiles only through registered ports
       while about seven stages of beats advance, so a beat is lost or the
       rows fall out of step.
     - critical
     - Nothing inside the pipeline stalls. The FIFO takes two words per
       cycle, the stream engine holds a third, and a registered almost-full
       flag with a reserve for the round trip lowers ``sym_ready`` (plan 5.1).
     - ``edges`` run (filler crossings and Ncb wraps at every lane offset)
       and the ``backpressure`` run's filled FIFOs, at the tile's depth of 32.
       Depth 16 leaves no almost-full threshold at a reserve of 20 and is not
       built. Depth 24 is not tested, because the testbench cannot override
       the tile's parameter. See also row 15.
   * - R4
     - One-slot block with three code blocks. The decoder has read code block
       0 when the next start is written. The start replaces the descriptors
       and clears the store, so code blocks 1 and 2 return zeros described
       with the new block's Ncb and filler.
     - critical
     - A block ends with a release, and a start before it stays pending
       (plan 4, interface 4).
     - ``readout_phases`` run, with the next start written during the
       readout of code block 1. All three code blocks match the model and
       the clear begins after the release.
   * - R5
     - Combining into code block 1 when code block 0 (396 beats) is
       requested. A registered ready from the bank slice reaches the arbiter
       only after the read port is busy, so three words per tile need holding
       and two are lost.
     - major
     - The feeder reserves the read port ahead of each readout read and the
       arbiters grant no word that would meet it, so the bank slice needs no
       ready (plan 5.4).
     - ``readout_phases`` run, with readouts started at four phases against a
       sustained combine stream and the whole store compared, and the tile's
       assertion that no word reaches a read port in a readout cycle.
   * - R6
     - ``ldpc_ready`` falls while beat n is in the output register. Beats n+1
       to n+5 sit behind registered tile ports that cannot be held, so beats
       are lost and ``ldpc_last`` can move.
     - major
     - A skid buffer behind the saturation, with group addresses issued only
       against free entries (plan 5.5).
     - ``backpressure`` run, with random ``ldpc_ready`` over all code blocks
       of the workload, low on the first and the last beat and one-cycle
       drops, checking count, order, values and ``ldpc_last``.
   * - R7
     - With 96 x 75 um tiles and a 235 um die, revision B leaves a 41 um hub
       with about 1,060 usable M4 and M6 tracks against 1,300 crossing bits.
     - major
     - Wide, short tiles, a hub of 75 um in revision A and 57 um in revision
       B, and 6-bit LLRs through the crossbar, which bring the crossing to
       about 1,150 bits (plan 7.2).
     - Global route of the first top placement at the revision B outline,
       with overflow and M4 and M6 use in the hub's middle third, before the
       tile outline is fixed.
   * - R8
     - ``hresetn`` rises before ``hclk`` edge 0 and the master writes at
       edge 1. Behind a two-stage synchronizer the slave is still in reset
       and completes the write with OKAY and no effect.
     - major
     - ``hresetn`` is deasserted synchronously to ``hclk`` and has no
       synchronizer. It is timed as an input with the AHB budget.
     - ``ahb`` run, with a descriptor written and read back in the first
       ``hclk`` cycle after ``hresetn`` rises, also after a fabric-only reset
       in mid-traffic.
   * - R9
     - ``rst_n`` falls at 0 ns and the core reset reaches the slave 5 to
       7.5 ns later. A start written at 4 ns gets OKAY and is lost, or starts
       the core by itself when ``rst_n`` rises, depending on the phase of the
       two clocks.
     - major
     - A start stays pending in the fabric until the core acknowledges it. A
       core reset withdraws it and sets ABORTED, so every start ends as DONE,
       ERROR or ABORTED. The window after each ``rst_n`` edge is derived
       (plan 6.2).
     - ``core_reset`` run, with start writes stepped across both ``rst_n``
       edges at several phase offsets in mid-traffic, each ending in exactly
       one outcome.

2 Findings on the corrected plan
================================

The second check found the five cases below in the corrected plan. Each is
fixed in this specification.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 29 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 10
     - Words granted at the three edges before the first group address of a
       readout read their macros at the edges of the first readout reads, so
       they collide with the first readout on the macro read port.
     - critical
     - Read-port hold from the start of the readout, with the first group
       address issued only after four edges without a grant, one more than
       at first because the popped word is registered at the hub's edge
       (plan 5.4).
     - ``readout_phases`` runs (``contend`` and ``workload`` cases), with
       readouts started at four phases and resumed after ``ldpc_ready``
       stalls while other code blocks combine, and the tile's assertion that
       no combine read meets a readout read. The readout monitor bounds the
       first beat of a code block read out before at 10 cycles.
   * - 11
     - A request for a code block whose segment of the last slot is still in
       the FIFOs is served at once, so the readout overtakes the last LLRs of
       its own code block.
     - critical
     - A code block is readable only after its segment of the last slot has
       been written, and an earlier request waits (plan 4).
     - ``requests`` run, with the request made in the cycle after the last
       beat is taken, and the ``readout_phases`` runs.
   * - 12
     - A start queued during a block's slots lowers ``sym_ready``, so that
       block's symbols stop, it never completes and the release that the
       start waits for never comes.
     - critical
     - ``sym_ready`` depends only on the running block (plan 4).
     - ``readout_phases`` run, with the next start written in mid-slot of a
       two-slot block, whose beats must all be taken.
   * - 13
     - A fabric reset clears the descriptors while the core copies them, so
       the block runs on half-cleared descriptors.
     - major
     - The descriptor registers have no reset. Descriptor writes get ERROR
       while a start is pending and wait while the start handshake closes
       (interface 3).
     - ``ahb`` run, with a fabric reset 0 to 5 ``hclk`` cycles after a
       START and a descriptor write in the first cycle after it, and the
       ``core_reset`` run.
   * - 14
     - The release has no defined event, so the core cannot tell when the
       decoder has finished with a block, and a pending start is acknowledged
       too early or never.
     - major
     - CTRL.RELEASE with its own synchronized handshake, RELEASE_PENDING and
       the RELEASED event (interface 4.3).
     - ``requests`` run (release with code blocks unread, release in
       mid-slot, a second read of a code block before the release), ``ahb``
       run and ``core_reset`` run.

3 Findings during implementation
================================

The testbench found the case below on the RTL. It is fixed in the
specification and the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 29 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 15
     - Sixteen code blocks with L = 18 (BG1, Zc = 23, F = 451) at 256QAM,
       with a readout stalled while the others combine. A row meets a filler
       jump or a wrap every few LLRs, so the beats in flight after the
       almost-full flag complete more words than the reserve of 20, and a
       request FIFO overflows. An exact count shows 22 words at any L while
       code blocks may be shorter than 108 symbols.
     - critical
     - A START is refused with ERROR unless every code block has at least
       108 symbols and ``Ncb - F >= 106`` (interface 2.13). Within these
       limits the exact count gives at most 21 words, which RESERVE 20
       covers (plan 5.1). Every code block must then carry at least 108 Qm
       bits in each slot.
     - ``ahb`` run (the L = 18 descriptor, and 107 symbols and L = 105 each
       alone, end in ERROR), the ``backpressure`` run's stall on case
       ``dense`` (21 words, passes) and ``model/reserve_search.py`` (PASS).

4 Checked without a fault
=========================

The interleaver rows, the word-to-tile map, the forwarding loop (about 620 of
941 ps), the readout latency, the port budgets with registers at the pins, the
pin counts on the north edges and the M7 tracks over the north row were worked
through and close. The top's share of the IR drop rests on the bump pitch and
is settled by the static analysis of the first top placement.
