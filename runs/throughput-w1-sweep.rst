===============================================
Throughput over a spread of 64QAM grants
===============================================

The ``workload`` run measures the throughput on one grant of the sustained
workload (plan, section 1.1). This run measures it on six named grants and on
40 random grants of the same class, counted in the same way as LLRs taken
times 100 over the cycles from the first beat taken to the last. ``sym_valid`` is high
in every cycle. The decoder sends no request until DONE and then reads every
code block with ``ldpc_ready`` held high, and the Readout monitor judges every
beat against the model, so a figure is printed only for a grant that read out
correctly.

The run was ``make throughput-sweep`` with the defaults ``SWEEP_SEED=1`` and
``SWEEP_GRANTS=40``, which runs
``build/throughput/obj/bench +verilator+seed+1 +test=throughput +seed=1
+grants=40 +watchdog_us=100000 +period_ns=0.941``, at commit db44737, whose
RTL is that of commit 4827cb3. The make target took 4 min 27 s, of which the
simulation took a few seconds and the Verilator build the rest. All 46 grants
passed their data checks and the run ended with ``BENCH PASS``. The same
table came from the same RTL before it was committed, and the testbench as
built by ``signoff run signoff/llrc_top.toml --only bench`` prints the same
table, and the 12 runs of that check still pass.

Named grants
============

The first five grants are BG1, Zc = 96, Ncb = 6,336, 2 slots x 2
transmissions on RV order 0, 2, 3, 1. Grant 1 is the geometry of case
``workload`` and gives its figure. Grant 6 is BG2, Zc = 32, Ncb = 876, F = 0,
4 slots x 2 transmissions on RV order 0, 3, 0, 3, with E of 684, 714, 750 and
780. The results are listed below.

=====  ===  =========================  =======  ======  ============
Grant  F    Symbols per code block     LLRs     Cycles  Per 100
=====  ===  =========================  =======  ======  ============
1      72   1001, 1001, 1002, 1002     96,144   2,147   4,478
2      64   856 (5 code blocks)        102,720  2,733   3,758
3      64   856 (4 code blocks)        82,176   2,191   3,750
4      64   900 (4 code blocks)        86,400   2,067   4,179
5      64   700 (4 code blocks)        67,200   1,607   4,181
6      0    114, 119, 125, 130         23,424   701     3,341
=====  ===  =========================  =======  ======  ============

Random grants
=============

Each random grant draws BG1 or BG2, a lifting size from 32 to 384, 2 to 8
code blocks, 2 to 4 slots, 2 to 4 transmissions, a rotation of RV order
0, 2, 3, 1 or 0, 3, 0, 3, F up to K / 8, and Ncb equal to N or, in half the
draws, between K and N. Each code block takes its own E = 6 SYMBOLS from L / 2
to L - 1. Of 59 draws, 19 failed the descriptor checks of the interface
document (section 2.13) and were skipped, 17 because the store cannot hold
them and 2 for code blocks below 108 symbols. The 40 that passed are
summarized below.

========================  ====================================================
Figure                    Value
========================  ====================================================
Least                     3,431 (grant 46)
Median                    3,894.5
Most                      4,320 (grant 17, BG1, Zc = 144, two code blocks)
Under 4,000               30 of 40
========================  ====================================================

Grant 46 is BG2, Zc = 60, Ncb = 2,230, F = 28 (L = 2,202), two code blocks
of 227 and 282 symbols (E = 1,362 and 1,692), 3 slots x 2 transmissions on RV
order 3, 1, 0, 2. It took 18,324 LLRs in 534 cycles, of which 150 took no
beat. Of all 46 grants, 13 reach 4,000, 10 of them random.

The figure rises with the length of the code blocks (correlation 0.73 with
the mean symbols per code block). Every grant whose code blocks average fewer
than 300 symbols stays under 3,810, and of the 12 that average 700 or more
all but three reach 4,000. Those three are grants 2 and 3 and grant 16
(806 and 748 symbols, 3,934).

Cause
=====

A copy of the testbench outside the repository counted, in every input cycle,
why ``sym_ready`` was low, the flags ``rq_full``, the pops and the destination
tiles of the six active FIFO heads. Some lines are listed below. Drain is the
mean number of words popped per cycle while all six heads held a word, and
clash the share of input cycles in which two heads named the same tile.

=====  =======  =============  ========  ===========  ======  =====
Grant  Per 100  Cycles lost    Flag      Split beats  Clash   Drain
                with a flag    episodes
=====  =======  =============  ========  ===========  ======  =====
1      4,478    131            9         12           13.7%   5.81
3      3,750    479            31        0            42.2%   5.27
6      3,341    189            14        24           55.8%   4.92
17     4,320    131            10        6            21.4%   5.70
46     3,431    144            11        6            46.9%   5.06
=====  =======  =============  ========  ===========  ======  =====

Over all 46 grants, 94% of the cycles without a beat had an almost-full flag
behind them and the rest followed beats that cross a code-block edge. Each
rise of a flag stops the input for 14 cycles on average (12 to 16 per grant),
which is the round trip of plan section 5.1. The FIFOs of rows 0 to 5 held about 5 entries on average,
well below the threshold of 12, so the flags rise in bursts. The crossbar
drains 4.9 to 5.8 words per cycle against the 6 that a 64QAM beat brings, and
the figure follows the clash share (correlation -0.95).

Grants 2 and 3 show the mechanism. With 856 symbols, row j + 1 starts 107 words
after row j, and by the word-to-tile map (plan, section 3.5) two words 107
apart lie in the same tile whenever the lower one has ``w[2:0]`` below 5. All
rows advance one word per beat, so neighbouring rows meet on one bank slice in
five of every eight words and the conflict does not slip away. At 900 symbols
the rows are 112 or 113 words apart, which meet in at most one word of
eight, and the figure is 4,179. The short grants also show a higher clash
share, 39% to 56% below 300 symbols against 14% to 38% at 700 or more (the
two grants of 856 aside), but the reason was not traced further.

Not checked
===========

Only seed 1 was run, at ``DEPTH = 32`` and ``RESERVE = 20``, and only with an
idle decoder. The clash count looks at the FIFO heads alone, while the
arbiters request the first entry not yet granted, so it is an estimate. No
RTL was changed. The required 4,000 is met by the ``workload`` grant but not
across its class.
