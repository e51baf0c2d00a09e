=============================================
R1 Request FIFO reserve on short buffers
=============================================

The ``backpressure`` run's stall on sixteen code blocks with F = 451 (BG1,
Zc = 23, Ncb = 469, L = 18, 256QAM) overflowed a request FIFO on
descriptors that passed every check of the time: the ``no_overflow``
assertion of ``llrc_fifo`` fired at about 8,785 ns. With F = 450 (L = 19) the
FIFOs reached exactly 32 of 32. The descriptor checks then asked only for
``SYMBOLS(r) >= 64`` and placed no limit on L.

Cause
=====

``rq_full`` is registered from the FIFO count plus the engine's pending words,
so at the last edge with the flag clear the sum is at most THRESHOLD - 1 = 11.
The beats not yet counted then are those taken in the 14 cycles up to the
fall of ``sym_ready``, and the FIFO peaks at 11 + W, where W is the number of
words one row completes from them. No overflow needs W <= 21.

A row takes at most 8 consecutive non-filler indices per beat, 112 over the
window. A run of m positions from in-word offset o completes at most
ceil((o + m) / 8) words if it ends at a break and floor((o + m) / 8) if it
ends at the window's end, which gives

.. code-block:: text

   W <= floor((119 + 14 f + 7 w) / 8)

with f the filler jumps and segment ends and w the Ncb wraps in the window.
W <= 21 holds exactly when 2f + w <= 8. The plan's first table counted two
breaks and 18 words. On short buffers and short code blocks a window holds
far more breaks.

Exact count
===========

``python3 model/reserve_search.py`` counts the words of every window over
every split of L into FS and Ncb - FE (each at least 8), every residue of FE
and Ncb modulo 8 and every segment start, and cross-checks its word formation
with the cycle model on six cases. It runs in about two minutes and ended as
below.

.. code-block:: text

   worst words per row, FE modulo 8 in (0, 4) (real code blocks)
     SYMBOLS >=   L >= 96  L >= 104  L >= 105  L >= 106  L >= 107  L >= 110
             64        25        25        25        25        25        25
            104        23        23        22        22        22        22
            107        23        23        22        22        22        22
            108        23        22        22        21        21        21
            112        21        21        21        21        21        21
   PASS: at most 21 words per row at SYMBOLS >= 108 and L >= 106

The limits first proposed, 104 symbols and L >= 106, are not enough. The
search finds 22 words there, and the cycle model finds them on a real block
(BG1, Zc = 3, Ncb = 161, F = 51, code blocks of 104 to 114 symbols).

Fix
===

The descriptor checks now refuse a START with any ``SYMBOLS(r) < 108`` or
``Ncb - F < 106`` (``descriptors_valid`` in ``rtl/hub/llrc_regs.sv``,
interface 2.13). RESERVE stays at 20 and DEPTH at 32, so the throughput is
unchanged. The cost falls on the descriptors: every code block must carry at
least 108 Qm bits in each slot. Pacing the input in the hub after each segment
end, or a larger reserve (2,446 LLRs per 100 cycles at depth 24 with reserve
20), were not taken.

The results before and after are listed below. The runs after the fix are
``signoff run signoff/llrc_top.toml --only lock,design,bench`` and the same
for ``llrc_tile``, both on the working tree after commit ``c495597``.

===========================================  ===========================  ============================
Check                                        Before                       After
===========================================  ===========================  ============================
Descriptors of L = 18 (F = 451)              accepted, FIFO overflows     ERROR (``ahb`` run)
107 symbols, or ``Ncb - F = 105``            accepted                     ERROR, each alone
``reserve_search.py``                        FAIL, 22 words               PASS, 21 words
Legal worst case (``dense``, 21 words)       not built                    ``backpressure`` run passes
Bench, top and tile                          12 runs, L = 18 left out     12 of 12 pass at both levels
===========================================  ===========================  ============================

The ``dense`` case (BG1, Zc = 23, Ncb = 561, F = 451, L = 110, sixteen code
blocks of 108 to 115 symbols, 256QAM) holds a 21-word window. In the cycle
model a 40-cycle hold from cycle 586 fills a FIFO to exactly 32 of 32. The
testbench runs it twice in the ``backpressure`` run. First its readout of
code block 0 is requested 50 beats into the last slot and held for 300
cycles. Then its input is paused in the last slot until every FIFO has
drained and resumed under the held readout, so that the FIFOs fill from
empty. A probe of the FIFO counts in a copy of the testbench, kept out of the
repository, found the peaks below, with no overflow at any point.

===================================================  ===================
Sweep                                                Most FIFO entries
===================================================  ===================
Request 0 to 200 beats into the last slot            28 (at 50, and 24 more)
Resume 16 to 200 beats into the last slot            30 (at 60)
===================================================  ===================

The RTL did not reach 32. Its almost-full count takes a beat's words, as a
bound, as soon as the beat enters the stream engine's beat register, so fewer
beats are uncounted after the flag than the 14 of the bound. This is the
likely reason for the margin of two entries, but it was not traced. The bound itself rests on the exact count and on the
``no_overflow`` assertion, which no run has fired since the fix.
