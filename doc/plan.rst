==============================
Quenepa-LLRC Soft-Bit Combiner
==============================

1 Design
========

The LLRC block combines the soft bits of an NR PUSCH transport block that is
rate-matched over several slots (TBoMS) and repeated on cycled redundancy
versions. It takes eight equalized resource elements (REs) per cycle, demaps
them to descrambled 6-bit log-likelihood ratios (LLRs), undoes the bit
interleaver and the rate matching, and adds all slots and repetitions
into one circular buffer per code block. On request it reads one code block out
to the LDPC decoder, 64 LLRs per cycle, with filler and unreceived positions
filled. Normal PUSCH is the one-slot case. The baseband SoC carries two
instances.

The design has two levels. The tile ``llrc_tile`` holds one demapper lane, one
interleaver row and one eighth of the store. It is hardened once and placed
eight times as ``u_tile_0`` to ``u_tile_7``. The top ``llrc_top`` holds the
shared logic, called the hub, and the eight tiles. Revision B is the same top in
an outline that is 8% shorter, built on the same tile databases.

1.1 Main figures
----------------

The main figures of the block are listed below. Ports, registers and their
timing are specified in the interface document.

================================  ====================================================================
Item                              Value
================================  ====================================================================
Core clock ``clk``                1.0625 GHz (941 ps)
Fabric clock ``hclk``             400 MHz (2.5 ns), asynchronous to ``clk``
Shift clock                       100 MHz (10 ns) on both clock pins
Store                             32 macros ``fakeregfile_128x64``, 4,096 words of eight 8-bit sums, 32,768 LLRs
Input                             8 REs per cycle, 16-bit I and Q, 12-bit scale per RE
Output                            64 LLRs of 6 bits per cycle
Modulation                        QPSK, 16QAM, 64QAM and 256QAM
Grant                             up to 16 code blocks, 8 slots per transmission and 8 transmissions
Throughput                        at least 40 of the 48 LLRs offered per cycle at 64QAM, sustained
Readout latency                   first beat in the seventh cycle after the request's, uncontended
Cells (first synthesis)           17,062 per tile and 27,768 in the hub, 164,264 in all
================================  ====================================================================

The throughput is measured on a sustained workload, a multi-slot TBoMS grant at
64QAM with repetitions on cycled redundancy versions and several code blocks,
each with E below Ncb. It counts the LLRs taken over the input phase, from the
first beat offered to the last beat taken, while the clear and the readouts are
reported apart. The testbench reports it as the figure ``llrs_per_100_cycles``
(at least 4,000) and the uncontended readout latency as ``readout_cycles``.
The figure is measured on one grant of the class, BG1 with Zc = 96,
Ncb = 6,336 and F = 72, four code blocks of 1,001, 1,001, 1,002 and 1,002
symbols and 2 slots x 2 transmissions on RV order 0, 2, 3, 1, which gives
4,478. The 4,000 does not hold for every grant of the class. Over 40 random
grants of it 30 gave less, the least 3,431 (run W1), because neighbouring
rows that meet on one bank slice set the almost-full flags.

2 Data flow and units
=====================

REs enter the hub at the symbol input, are spread one lane per tile and are
demapped in the tile. The corner turn in the hub sends LLR ``j`` of every RE to
the stream engine of tile ``j``, because row ``j`` of the NR bit interleaver
holds exactly those LLRs. Each stream engine turns its row into aligned, masked
words of eight 6-bit LLRs and queues them in its request FIFO. The crossbar in
the hub carries each word to the tile that owns its address, where the bank
slice adds it into the store as 8-bit sums. The feeder in the hub reads a code
block back, one aligned group of eight words per cycle, saturated to 6 bits
inside the tiles.

Nothing between the symbol input register and the request FIFOs stalls, because
a stall could not reach the pipeline registers of all eight tiles within one cycle.
Each tile raises a registered almost-full flag instead, and the hub lowers
``sym_ready`` while any flag is set.

2.1 Tile units
--------------

The tile contains the units below. Cell counts are estimates.

==================  =====  ============================================================================
Unit                Cells  Function
==================  =====  ============================================================================
Demapper lane       3,500  Multiplies one RE by its scale, forms max-log LLRs for QPSK to 256QAM,
                           descrambles them and saturates them to 6 bits.
Stream engine       4,000  Follows the circular-buffer position of one interleaver row from the row start
                           given by the hub, skips the filler, wraps at Ncb and packs the LLRs into
                           aligned words with a lane mask. A beat whose positions jump at the filler or
                           at Ncb can complete three words, so the engine writes two into the FIFO and
                           holds the third for the next cycle. The last word of each segment is marked
                           as its end and is sent even when no lane in it is written. Other words in
                           which no lane is written are left out.
Request FIFO        6,500  Holds ``DEPTH`` entries of 69 bits (eight LLRs, lane mask, local address,
                           destination tile and segment end). It takes two words per cycle, shows its
                           first three entries to the hub from registers and raises a registered
                           almost-full flag.
Bank slice          3,500  Owns four macros (512 words). It adds each incoming word by saturating
                           read-modify-write, forwarding the word written in the previous cycle, reads
                           out with 6-bit saturation and clears the store on command.
Tile control        2,500  Registers the descriptor fields and the reset, and holds the clock gates and
                           both scan chains.
==================  =====  ============================================================================

2.2 Hub units
-------------

The hub contains the units below. Cell counts are estimates.

==================  =====  ============================================================================
Unit                Cells  Function
==================  =====  ============================================================================
Symbol input        1,500  Registers the input beat, splits a beat that crosses a code-block edge into
                           two internal beats, spreads the REs one per tile and drives ``sym_ready``.
Scrambler           1,000  Generates the Gold sequence 64 bits per cycle, restarted at each slot.
Corner turn         2,000  Transposes the 8 x 8 LLRs of a beat through two register stages and delays
                           the segment fields to match.
Crossbar            5,500  Switches words from the eight FIFOs to the eight bank slices with one
                           round-robin arbiter per destination tile. It counts the grants in flight,
                           tracks the drain of each segment and holds the grants off the macro read
                           ports during a readout.
Feeder              5,000  Takes a code-block request, issues the group addresses, rotates the words
                           into LLR order, fills filler and past-Ncb positions and holds the output
                           beats in a skid buffer.
Registers           1,500  AHB-Lite slave, descriptor and control registers, status, events, interrupt
                           and the fabric side of the start and release handshakes.
Block control       1,000  Core side of the handshakes, block state, descriptor copy, slot and
                           transmission counters, running slot start of each code block, row starts
                           and the readable state of each code block.
Reset synchronizer  50     Two-stage synchronizer and stretch register for ``rst_n``, and one
                           registered reset per tile.
==================  =====  ============================================================================

3 Rate matching and interleaving
================================

The design applies the rate matching of TS 38.212, 5.4.2, and its TBoMS
extension in 6.2.5, in the form given here. It works in non-filler indices
``q``, which count the positions of the circular buffer that carry coded bits.

3.1 Code-block geometry
-----------------------

The sizes of a code block follow from the base graph and the lifting size Zc as
shown below. Ncb and the filler count F are descriptor fields.

==========================  ================  ================
Quantity                    BG1               BG2
==========================  ================  ================
N, full buffer length       66 Zc             50 Zc
K, code block length        22 Zc             10 Zc
==========================  ================  ================

The filler occupies the positions ``[FS, FE)`` of the buffer ``d[0..Ncb-1]``,
with ``FE = K - 2 Zc`` and ``FS = FE - F``. The non-filler length is
``L = Ncb - F``. Non-filler index ``q`` in ``[0, L)`` lies at position
``p(q) = q`` for ``q < FS`` and ``p(q) = q + F`` otherwise.

3.2 Start of a redundancy version
---------------------------------

The starting position k0 of each redundancy version is that of TS 38.212, Table
5.4.2.1-2, listed below.

====  ==========================  ==========================
RV    BG1                         BG2
====  ==========================  ==========================
0     0                           0
1     floor(17 Ncb / N) Zc        floor(13 Ncb / N) Zc
2     floor(33 Ncb / N) Zc        floor(25 Ncb / N) Zc
3     floor(56 Ncb / N) Zc        floor(43 Ncb / N) Zc
====  ==========================  ==========================

In non-filler indices the start is ``q0 = k0`` for ``k0 < FS``, ``q0 = FS``
when k0 falls inside the filler, and ``q0 = k0 - F`` for ``k0 >= FE``.

3.3 Slots, repetitions and rows
-------------------------------

A grant has T transmissions of S slots each, taken transmission by
transmission. Transmission ``t`` uses the redundancy version in entry
``t mod 4`` of the RV order. Each slot carries all code blocks, and code block
``r`` has ``E_r = Qm * SYMBOLS(r)`` bits in each slot.

The hub keeps a running start for each code block. The first slot of each
transmission starts code block ``r`` at ``q0`` of that transmission's RV. Each
later slot of the same transmission starts at ``(previous start + E_r) mod L``.
In positions this counts the filler that the previous slot skipped. When ``E_r`` exceeds
``L`` the positions wrap within the slot, and the repeated LLRs are added.

Within a slot, code block ``r`` covers the symbols from
``sum(SYMBOLS(i), i < r)`` up to, but not including, ``sum(SYMBOLS(i), i <= r)``.
LLR ``j`` (``j = 0 .. Qm-1``) of symbol column ``c`` of the code block belongs to
interleaver row ``j`` and lands at non-filler index
``q = (start_r + j * SYMBOLS(r) + c) mod L``, at position ``p(q)``. Row ``j``
therefore starts ``j * SYMBOLS(r)`` non-filler positions after the slot start.

The slot starts of one example code block are listed below (BG1, Zc = 384,
Ncb = 25,344, F = 448, 64QAM, E = 12,000, one transmission on RV0 over four
slots). Here FS = 7,232, FE = 7,680 and L = 24,896.

====  =================  ==================
Slot  Start index q      Start position p
====  =================  ==================
0     0                  0
1     12,000             12,448
2     24,000             24,448
3     11,104             11,552
====  =================  ==================

The starts of the other redundancy versions for the same code block are listed
below.

====  ===========  ===========
RV    k0           q0
====  ===========  ===========
1     6,528        6,528
2     12,672       12,224
3     21,504       21,056
====  ===========  ===========

3.4 Arithmetic
--------------

The demapper is bit exact. Each constellation has the unit amplitude A listed
below, in the units of the 16-bit I and Q inputs. The points lie at odd
multiples of A on each axis.

=========  =======
Qm         A
=========  =======
QPSK       11,585
16QAM      5,181
64QAM      2,528
256QAM     1,257
=========  =======

For ``y = i`` or ``y = q`` the metrics below are formed in 18-bit signed
integers. LLR ``2k`` uses ``m_k(i)`` and LLR ``2k+1`` uses ``m_k(q)``, so QPSK
uses ``m0`` alone.

==========  ===================  =========================  ======================================
Qm          m1                   m2                         m3
==========  ===================  =========================  ======================================
16QAM       ``2A - |y|``
64QAM       ``4A - |y|``         ``2A - ||y| - 4A|``
256QAM      ``8A - |y|``         ``4A - ||y| - 8A|``        ``2A - |||y| - 8A| - 4A|``
==========  ===================  =========================  ======================================

The metric ``m0 = y`` serves all orders. Each metric is scaled as
``raw = m * scale`` and rounded to ``llr = clamp((raw + 2^15) >>> 16, -31, 31)``,
where ``>>>`` is an arithmetic shift. A positive LLR means that bit 0 is more
likely.

The scrambling sequence is the Gold sequence of TS 38.211, 5.2.1, with
Nc = 1600, x1 initialized to 1 and x2 to ``c_init``. It restarts at each slot.
LLR ``j`` of symbol ``s`` of the slot, counted over all code blocks, uses bit
``n = s * Qm + j`` and is negated where that bit is 1.

Each stored sum is 8-bit signed and saturates after each contribution,
``s = clamp(s + llr, -127, 127)``. The readout returns ``clamp(s, -31, 31)``.
The order of contributions to one position is free, and the interface document
gives the values that it allows.

3.5 Store layout and word-to-tile map
-------------------------------------

Code block ``r`` starts at word ``r * W`` with ``W = 8 * ceil(Ncb / 64)``, so
each circular buffer starts on a multiple of 64 LLRs. Position ``p`` of code
block ``r`` lies in word ``w = r * W + floor(p / 8)``, lane ``p mod 8``. Word
``w`` (12 bits) is owned by tile ``(w[2:0] + w[5:3]) mod 8`` at local address
``w[11:3]``. The local address selects the macro with bits ``[8:7]`` and the row
with bits ``[6:0]``. Lane ``l`` of a stored word sits at bits ``[8l+7:8l]``.

The owners of the first sixteen words are listed below.

==========  ==  ==  ==  ==  ==  ==  ==  ==
Word        0   1   2   3   4   5   6   7
Tile        0   1   2   3   4   5   6   7
Word        8   9   10  11  12  13  14  15
Tile        1   2   3   4   5   6   7   0
==========  ==  ==  ==  ==  ==  ==  ==  ==

The eight words of an aligned group lie in eight different tiles at one local
address, so a readout beat reads each tile once. Any seven consecutive words
lie in seven different tiles, and streams that advance one word per cycle at a
fixed distance move their conflicts as they slip. The map is the rotated,
conflict-free allocation of "Introduction to FFT Processors" (storage blocks),
applied per group of eight words.

4 Block life
============

A block passes through the states below. The block is active from the
acknowledge of its start until its release.

==========  ==============  ==================  ==============================================================
State       ``sym_ready``   ``ldpc_req_ready``  Left when
==========  ==============  ==================  ==============================================================
IDLE        low             low                 a start is acknowledged and the descriptors are copied
CLEAR       low             low                 all 32 macros are written with zeros in parallel and the
                                                per-block set-up is done, or a release reaches the core
RECEIVE     see below       see below           all words of all slots have been written, or a release
                                                reaches the core
RECEIVED    low             see below           a release reaches the core
RELEASE     low             low                 the datapath has been reset and the release is acknowledged
==========  ==============  ==================  ==============================================================

In RECEIVE, ``sym_ready`` follows the rules of the symbol input given in the
interface document, and is low from the time a release reaches the core while
the release waits for a readout. It depends only on the running block, so a start that is
pending never lowers it, and the running block's beats continue until its last
slot.

Code block ``r`` becomes readable once its segment of the last slot has been
completely written into the store. The crossbar knows this when every active row
(tiles 0 to Qm-1) has had the end entry of that segment granted and seven further
cycles have passed. Because each FIFO is in order, all earlier slots of the code
block have been written by then. An accepted request for a code block that is
not yet readable waits inside the feeder until it is, so a readout never meets
the combining of its own code block.

In RECEIVE and RECEIVED, ``ldpc_req_ready`` is high while the feeder is idle
and no release has reached the core. A release waits until any readout in
progress has sent its last beat and then resets the datapath for a few cycles,
so that words still in flight do not reach the next block's store. A release
before RECEIVED abandons the block. The clear of the next block follows the
release, so it cannot destroy a code block that the decoder has not read.

5 Latencies and loops
=====================

5.1 Pipeline
------------

The latencies below count cycles between the cycles in which a signal is on a
port. A beat is accepted in cycle ``n`` when ``sym_valid`` and ``sym_ready`` are
both high in it.

======================================================  ==========================================
Step                                                    Latency
======================================================  ==========================================
Beat accepted to ``re_`` at the tiles                   3 cycles
``re_`` to ``dm_``                                      5 cycles
``dm_`` to ``st_``                                      2 cycles
``st_`` to its words on ``rq_``                         4 cycles, 5 for the third word of a beat
``rq_full`` to ``sym_ready`` low                        1 cycle
Grant registered at edge e to ``rq_pop`` high           cycle e
``rq_pop`` to the popped word on ``rq_``                2 cycles
Popped word on ``rq_`` to ``bk_``                       2 cycles
``bk_`` in cycle n to the macro read                    edge n+2, written at edge n+3
``rd_`` in cycle n to the macro read                    edge n+2, ``rd_data`` in cycle n+3
======================================================  ==========================================

Every tile input is driven by a hub register of its own for that tile, with no
logic between the register and the pin, so that the register can be placed by
the tile. Fields that every tile takes, such as the descriptor, the segment
fields on ``st_`` and the read address, are therefore held in eight equal
copies, which synthesis must keep apart. The exception is ``cfg_ncb``, which
the tile does not read and which comes from the hub's own copy. The tile
outputs that feed hub logic across the die, the popped word on ``rq_`` and the
read data, are registered at the hub's edge before any logic. The request view
(``rq_valid``, ``rq_tile``, ``rq_end``) enters the arbiters in the same cycle,
because the loop of section 5.2 has no cycle to spare.

The row starts on ``st_start`` are the head entry of the hub's two-entry
row-start queue, held in registers by each tile. The queue decides one cycle
ahead, from its own next state and the next cycle's reset, whether head and
tail swap and which of them a row start is written to, and registers that
decision by each row. A head register therefore sees only local selects and
the row start, which is one register in the hub.

The filler start and the non-filler length that ``cfg_fstart`` and
``cfg_len`` carry are formed from a lead copy of their descriptor fields,
which loads while the synchronized start request is up, at least one cycle
before the start is taken. They are registered in the hub with the descriptor
copy, and the tile copies load from those registers one cycle later, at the
edge at which ``cfg_clear`` rises. The fabric holds the descriptor
words until it sees the acknowledge, so the lead copy holds the words that the
descriptor copy takes.

A beat accepted in cycle ``n`` thus reaches the stream engines in cycle
``n + 10`` and has its words in the FIFO by cycle ``n + 14``. The almost-full
threshold is ``DEPTH - RESERVE`` entries, counted over the FIFO entries left
after a pop, the words that the stream engine holds or is writing, and the most
words that the beat in flight can still complete, words with no lane written
included. ``DEPTH`` and ``RESERVE`` are parameters
of ``llrc_tile``.

The flag is registered from that count, so the count is at most
``THRESHOLD - 1`` when the flag is last seen clear, and the beats accepted in
the 14 cycles up to the fall of ``sym_ready`` are not yet in it. If one row
completes W words from those beats, the FIFO peaks at ``THRESHOLD - 1 + W``
with no entry leaving, as during a readout, so RESERVE must be at least
``W - 1``.

A row takes at most eight consecutive non-filler indices per beat, 112 over
the window. A filler jump or segment end (f of them) and an Ncb wrap (w of
them) each let the row end a word early, which bounds W by
``floor((119 + 14 f + 7 w) / 8)``, or 21 words for ``2 f + w <= 8``. Short
pieces between breaks cannot all start at the worst in-word offsets, so the
descriptor limits are taken from an exact count of the words of every window
over every buffer geometry and every segment start
(``model/reserve_search.py``), not from the number of breaks. The terms are
listed below.

=================================================  =====  ==========================================
Term                                               Words  Basis
=================================================  =====  ==========================================
Words one row completes from the 14 beats          21     exact count, SYMBOLS >= 108 and L >= 106
Count below the threshold when the flag is clear   -1     RTL
RESERVE                                            20
=================================================  =====  ==========================================

The exact count for code blocks whose FE is a multiple of 4, as ``K - 2 Zc``
always is, is given below as the most words of one row in one window.

================  ========  ========  ========
SYMBOLS >=        L >= 96   L >= 105  L >= 106
================  ========  ========  ========
64                25        25        25
104               23        22        22
107               23        22        22
108               23        22        21
112               21        21        21
================  ========  ========  ========

The descriptor checks (interface 2.13) therefore refuse code blocks of fewer
than 108 symbols and buffers of fewer than 106 non-filler positions. Of the
pairs of limits that keep W at 21 this one has the lowest SYMBOLS limit (with
L >= 96, 110 symbols are needed). One symbol or one position less allows 22
words, one more than RESERVE 20 covers. The cost is that every code block must
carry at least 108 Qm bits in each slot. The legal ``dense`` case reaches the
21 words, and the tile's FIFOs take it without overflow.

The depth comes from the first synthesis and from the workload's throughput.
At RESERVE 20, depth 16 leaves no threshold and depth 24 leaves four entries,
which gave 2,446 LLRs per 100 cycles in the testbench against the 4,000
required. Depth 32 gives 4,463 and 17,424 cells per tile at synthesis, before
scan and clock tree, which is also the depth nearest to 20,000 cells. The tile
default is therefore ``DEPTH = 32`` and ``RESERVE = 20``. The two write ports
fill even and odd entries, so the depth must be even.

5.2 Request-to-grant loop
-------------------------

The request-to-grant loop lies wholly in the hub. Each tile presents, from
registers, the valid bit, destination tile and end mark of its first three FIFO
entries. The entries that remain after a pop appear there two cycles after the
pop, so the hub has at most two grants in flight per tile and counts them. Each
source requests, for its first entry not yet granted, the arbiter of that
entry's destination. Each arbiter grants one source per cycle in round-robin
order and registers the grant. A grant reaches the tile as a registered pop, the
tile registers the popped word onto its ``rq_`` port, the hub registers it by
its source, and the crossbar switches it in the next cycle with the grant
delayed to match. Every tile port is registered, so no path crosses the tile
edge twice in one cycle, and an input can move one word per cycle.

The arbiters sit together in the middle of the hub. The grants in flight are
taken from a hub copy of the pop registers beside them, not from the copies
that drive ``rq_pop``. Between the tiles' request registers and the grant
registers lie only the select of each source's first entry not yet granted,
one destination decode per source and the arbiter, so that within one cycle
the loop crosses the hub only once. The select and decode are formed twice
from the tile pins and the pop of the cycle before, once for each value of
the last pop, and the hub's pop register picks one of the two requests just
ahead of the arbiters. Only that select and the arbiter then lie on the loop
from a grant to the next.

5.3 Forwarding loop
-------------------

In the bank slice a word captured at edge ``n+1`` reads its macro row at edge
``n+2``. In the next cycle the forwarding select picks the macro's read data or
the word written at edge ``n+2``, and eight saturating adders form the sum that
is written at edge ``n+3``. The forwarding is needed because a read and a write
of one row at one edge return the old data. The macro's read data arrives
218 ps after the clock in its only view, which is typical, and 240 ps with a
10% derate, so the adders are placed at the macro pins. The loop then takes
about 620 ps of the period. Both figures are estimates, because they rest on
the typical macro view.

5.4 Readout schedule
--------------------

The macro read port serves both the read of a read-modify-write and the
readout. An uncontended readout runs as shown below, where edge 0 is the edge at
which ``ldpc_req_valid`` and ``ldpc_req_ready`` are both high and the code block
is readable.

=====  ======  ===========================================================================
Edge   Where   Step
=====  ======  ===========================================================================
0      hub     request registered, code block looked up, hold in effect
1      hub     first group address registered, ``rd_`` in cycle 1
2      tile    read address registered at the tile input
3      tile    macro read
4      tile    saturated data registered, ``rd_data`` in cycle 4
5      hub     read data registered at the hub's edge, lane fill decoded
6      hub     rotation and fill into an output register, ``ldpc_valid`` high in cycle 6
=====  ======  ===========================================================================

The request is taken in the cycle before edge 0, so ``ldpc_valid`` is high in
the seventh cycle after the cycle in which the request is taken.

A grant registered at edge ``e`` reads its macro at edge ``e+6``, and a group
address registered at edge ``h`` reads at edge ``h+2``. The hold is set at the
edge at which the readout starts, which is the request's edge or, for a code
block that was not yet readable, the edge at which it becomes readable. From the
next edge on, the arbiters register no grant until the last group address of
the readout has been issued, and the hold stays on through ``ldpc_ready``
stalls. The first group address is registered at the first edge ``h`` after the
hold is set for which no grant was registered at edges ``h-4`` to ``h-1``.
That is edge 1 without contention and edge 5 at the latest, so words
already granted never reach a read port in a readout cycle and the bank slice
needs no ready. The tile gives the readout priority if both ever meet, and an
assertion in the tile flags it as a design error.

5.5 Output backpressure
-----------------------

The output beats are held in a skid buffer of four entries in front of two
output registers. One output register presents its beat on ``ldpc_llr``
while the other takes the next beat, and a select register, held in one copy
by each group of 48 pins, picks between them. ``ldpc_valid`` and
``ldpc_last`` come straight from flops. A beat loads into the presenting
register when the port is empty, else into the other one, and it comes from
the beat register directly when the buffer is empty. The loads depend on
registers alone, so ``ldpc_ready`` steers only the select copies,
``ldpc_valid``, ``ldpc_last``, the flag of the second register and the credit
return, and not the 384 output bits. When the presenting beat is taken, the
select moves to the other register at that edge, so the readout still moves
one beat per cycle and the port behaves as if one register held the beat.

The feeder issues a group address only against a credit. Seven credits cover
the beats in flight between the address register and the port, which the beat
register, the four entries and the two output registers can all hold. A
credit returns one cycle after its beat leaves, from a registered copy of the
departure, so that ``ldpc_ready`` drives no logic of the address side.
``ldpc_ready`` can therefore fall in any cycle without losing or repeating a
beat.

No clock gate takes its enable from a port. The gates of the output
registers and of the buffer entries open only for a load, which the
registers decide. The symbol input register's gate opens on ``sym_ready``,
and its data is read only after a beat has been taken.

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

``clk`` drives the tiles and most of the hub. ``hclk`` drives the AHB-Lite
slave, the descriptor and control registers and the fabric side of the
handshakes. The signals below are the only ones that cross between the domains.

====================================  ===========  ===============================================
Signal                                Direction    Crossing
====================================  ===========  ===============================================
Start and release requests            to ``clk``   two-stage synchronizer each, four-phase handshake
Start and release acknowledges        to ``hclk``  two-stage synchronizer each
Descriptor fields                     to ``clk``   held data, copied at the start acknowledge
Status levels and core reset          to ``hclk``  two-stage synchronizer, each bit on its own
====================================  ===========  ===============================================

All crossing paths and the paths from ``rst_n`` are constrained to a maximum
delay of one core period. The ``clk`` pin sits near the middle of the north edge.
``hclk`` may stop while no START or RELEASE is pending and ``rst_n`` stays
high, and STATUS and EVENTS follow once it runs again. Each tile builds its own clock tree from its ``clk`` pin, and the top balances
the tiles' clock pins against the hub's registers with the insertion delay of
the tile's timing model. That model gives each input pin the cells' own
slew limit of 320 ps, so that the top's repair and sign-off hold the nets
into the tiles to it. The model has one clock-to-output arc per output pin,
taken from the late analysis, so the top's hold from a tile reads up to
about 40 ps better on the model than flat. Its setup constraint at each
input is one value an edge, 13 to 28 ps under the tile's own at the slow
corner, and the hold buffer behind most inputs adds about 0.35 ps of delay
per ps of input slew, which the single value leaves out. The top's repair on
the routed database therefore takes each output's early delay, and each
input's setup constraint at the slew that the top drives it with, from the
tile itself, and the flat timing check across the hierarchy is the judge of
those paths.
Timing is signed off at the targets below.

==================================  ==========================================
Target                              Value
==================================  ==========================================
Setup corner                        SS, 0.63 V, 100 C, 5% OCV
Hold corners                        SS and FF
Clock uncertainty                   28 ps for setup, 8 ps for hold
==================================  ==========================================

6.2 Resets
----------

Both resets are synchronous inside their domains. ``hresetn`` is deasserted
synchronously to ``hclk``, as AHB requires, and enters the fabric registers
without a synchronizer, so the slave takes a transfer in the first ``hclk``
cycle after it rises. The shortest pulse of each reset is given with the ports
in the interface document.

``rst_n`` is asynchronous at the pin. It passes through a two-stage
synchronizer into the stretch register, whose output is the core reset. The
stretch register is set at the first ``clk`` edge at which the synchronizer
output is low and is cleared at the eighth edge after that output has risen.
A legal pulse therefore gives a core reset of at least eight ``clk`` cycles
(7.5 ns), which spans three ``hclk`` periods, so the fabric always samples it.
The hub resets its registers from the core reset and sends each tile a
registered copy of its own in parallel, which the tile registers again. The
tiles therefore enter and leave reset one cycle after the hub. The hub leaves reset idle, so no
transfer reaches a tile in that cycle. The core reset also crosses into the
fabric through a two-stage ``hclk`` synchronizer, whose output the slave uses
directly as ``STATUS.CORE_RESET``. The synchronizers have no reset.

The window after each ``rst_n`` edge in which the AHB side may still see the
old core state is derived below. Each synchronizer adds one edge to its two
stages for an input that changes inside the setup window.

==============================================  ================  ================
Step                                            ``rst_n`` falls   ``rst_n`` rises
==============================================  ================  ================
``clk`` synchronizer                            3 ``clk``         3 ``clk``
Stretch register                                1 ``clk``         8 ``clk``
Core reset changed, after the pin               3.8 ns            10.4 ns
``hclk`` synchronizer                           3 ``hclk``        3 ``hclk``
Window                                          11.3 ns           17.9 ns
==============================================  ================  ================

A transfer whose address phase is sampled inside the window can see either
state, and one sampled after it sees the new state. After a core reset the core
takes a start only once it has seen the start request low, so a start that was
pending across the reset is never taken. The fabric withdraws it when it sees
the reset and reports ABORTED.

A reset of one domain alone has the effects below. No port accepts a transfer
while the logic behind it is in reset. The interface document gives the
outcome of each access during and after a reset.

===============  ===================================================  ===================================================
Reset            Fabric (``hclk``)                                    Core (``clk``)
===============  ===================================================  ===================================================
``hresetn``      Pending bits, events, interrupt enables and          Runs on. A running block completes on its copy
                 handshake requests reset. The CFG registers have     of the descriptors, and its DONE is not reported.
                 no reset, so the core never copies half-cleared
                 descriptors.
``rst_n``        Sees the core reset after the window, aborts a       Every register resets. ``sym_ready``,
                 pending start and an active block that is not yet    ``ldpc_req_ready`` and ``ldpc_valid`` are low. The
                 DONE, and keeps its registers.                       store keeps its contents but holds no block.
===============  ===================================================  ===================================================

6.3 Modes
---------

The block is signed off in the two modes below.

=======  ============  ============  ===========  =============
Mode     ``clk``       ``hclk``      ``scan_en``  ``test_mode``
=======  ============  ============  ===========  =============
func     941 ps        2.5 ns        0            0
shift    10 ns         10 ns         1            1
=======  ============  ============  ===========  =============

``test_mode`` selects ``rst_n`` directly as the core reset, bypassing the
synchronizer and the stretch register, so that the reset is controlled from its
pin in test.

6.4 Scan
--------

Every register is a scan flop with synchronous reset. The tile has two chains
(``scan_in[1:0]`` to ``scan_out[1:0]``). The top has the seventeen chains listed
below, and ``scan_out`` is tied low in the RTL and stitched by the flow. Each
core-clock chain enters its tile first, straight from ``scan_in``, as the RTL
wires it. A hub segment ahead of the tile would drive a tile input that the
RTL does not have, which the comparison of the layout with the RTL counts
against the tile's inputs.

==========  ========  ==================================================
Chain       Domain    Content
==========  ========  ==================================================
0 to 15     ``clk``   chain ``k mod 2`` of tile ``floor(k / 2)``, then hub segment ``k``
16          ``hclk``  all ``hclk`` registers
==========  ========  ==================================================

6.5 Clock gating
----------------

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind the wrapper
``llrc_clock_gate``. Their test enable is ``scan_en``, so all gates are open
during shift. Register banks that load rarely are gated: the descriptor copies,
the FIFO entries, the demapper and stream engine outside RECEIVE, and the feeder
outside a readout. SRAMs, clock gates and synchronizers each sit behind a
wrapper (``llrc_sram``, ``llrc_clock_gate``, ``llrc_sync``).

6.6 Power
---------

The static IR-drop limit of 2% per rail is shared between the levels as below,
because their drops add. The static analysis runs at the typical corner
(0.70 V) with 1.8 mW per macro.

=======  ======  ========
Level    Share   At 0.70 V
=======  ======  ========
Tile     0.5%    3.5 mV
Top      1.5%    10.5 mV
=======  ======  ========

SLVT cells are at most 28% of the cells of each level.

7 Floorplan
===========

The sizes below are derived from the estimates that they name and are checked
against the placed databases.

.. important::

   The tile RTL is frozen at commit cdd25cf. Its scan netlist holds 2,967.7 um2
   of standard cells (run T5), which gives a tile outline of 142.992 x 64 um
   at 52.95% utilization of the final estimate, and top outlines of
   613.968 x 225 um (revision A) and 613.968 x 207 um (revision B). The routed
   tile of run T6 reaches 53.38%. The hub RTL is frozen at commit 1666860
   (the crossbar's request decode, section 5.2), after the tile edge
   registers (section 5) removed the tile-to-hub misses of run R2, the
   decisions that loaded registers by every tile were registered a cycle
   ahead (section 5.1) after run R4, and the crossbar loop of run R6 was
   cut. On that RTL the hub has 31,815 cells at synthesis, and both
   revisions place with positive slack (+26.3 ps in A, +26.9 ps in B, runs
   R7 and R8); what they miss later is left to the layout. Later RTL
   changes at either level need a reason from a report, a review or a
   failing test.

7.1 Tile
--------

The tile core is sized from its cell and macro area at the required 53%
utilization. Utilization counts standard cells, taps and macros over the core
area on the final tile database and must be 53% within one point. The flow
derives the outline from the synthesized netlist after the scan flops are
swapped in, with an allowance for the port buffers, the clock tree and the
repair that follow, and holds the height so that the hub keeps its tracks.
The derivation at the first placement of the pipelined RTL (run T2) is listed
below.

===============================================  ====================  =========
Item                                             Value                 Basis
===============================================  ====================  =========
Standard cells after the scan swap               2,966.5 um2           measured
Port buffers (468 x BUFx2)                       34.1 um2              measured
Allowance for clock tree and repair              20%                   chosen
Standard cells, final estimate                   3,600.7 um2           derived
Macro area (4 x 8.36 x 33.6 um)                  1,123.6 um2           kit
Core area at 53%                                 8,913.7 um2           derived
Core height, held                                62.91 um              chosen
Outline                                          142.992 x 64.000 um   derived
Utilization after the clock tree (run T2)        52.86%                measured
Placement grid (site)                            0.054 x 0.270 um      kit
===============================================  ====================  =========

The first plan estimated 112 x 64 um from 2,700 um2 of cells. The request FIFO
at 32 entries and the pipelined demapper make the tile about 28% wider, which
widens the top by the same share (section 7.2).

The core fills the outline, which is snapped to the placement grid when it is
fixed. The tile is split into two bands. The four macros stand in the south
band, in two facing pairs in the middle of the tile. In each pair the west macro
is mirrored (MY) so that its pins, which are on the west edge of the macro in
M4, face the east macro (R0) across a shared column that holds the bank slice.
The demapper, stream engine and FIFO lie in the north band next to the pins.
The band sizes are derived below.

===============================================  ==================  =========
Item                                             Value               Basis
===============================================  ==================  =========
South band, the macro height                     33.6 um             kit
North band                                       30.4 um             derived
North band cells (14,000 cells)                  1,890 um2, 56%      estimate
Macro keep-out on each side                      2 um                chosen
Bank slice per column (1,750 cells)              236 um2             estimate
Column between the macros of a pair              16 um               derived
Pair width (2 x 8.36 + 16 um)                    32.7 um             derived
Room at each end of the south band               23.3 um             derived
===============================================  ==================  =========

The column width gives 12 um of placeable width beside the keep-outs, which
holds the bank slice's half at 60% local density. The tile control uses the room
at the ends of the south band. Each macro has 210 signal pins on its edge.

The tile routes on M1 to M6. Its signal pins lie on M5 along the north edge
(469 pins) and its supply pins are its M6 straps. The tile grid has M1 and M2
rails and M5 and M6 straps, and leaves M7 free for the top.

7.2 Top
-------

The hub is a strip along the north edge, full width, because the pins, the
corner turn and the crossbar all meet there. Below it lie the north row of tiles
0 to 3 and, after a channel, the south row of tiles 4 to 7, west to east. Every
tile is placed R0 with its signal pins on its north edge. The south-row tiles
reach the hub over the north row on M7, which runs north to south. East-west
wires exist only in the hub and in the channels. The outline is derived below.

=====================================================  ========  =========
Item                                                   Value     Basis
=====================================================  ========  =========
Core margin on each side                               6 um      chosen
Channels between tiles, both directions                10 um     chosen
Tile rows (4 x 142.992 + 3 x 9.984 um)                 602 um    derived
Die width                                              614 um    derived
Hub height, revision A                                 75 um     derived
Die height, revision A (6 + 75 + 64 + 10 + 64 + 6 um)  225 um    derived
Die height, revision B (92%)                           207 um    derived
Hub height, revision B                                 57 um     derived
=====================================================  ========  =========

The channel limit of 12 um holds in both revisions. The hub height is set by its
horizontal tracks, not by its cells, and is derived below. The pitches are those
of the kit's technology LEF.

===========================================================  ===================================  =========
Item                                                         Value                                Basis
===========================================================  ===================================  =========
M4 pitch                                                     0.048 um, 20.8 tracks per um         kit
M6 pitch                                                     0.064 um, 15.6 tracks per um         kit
Horizontal signal tracks on M4 and M6                        36.5 per um                          derived
Usable share after power straps and global-route adjustment  70%                                  estimate
Bits crossing the hub's middle                               about 1,150                          estimate
Least hub height                                             45 um                                derived
Usable tracks, revision A                                    1,910, 66% spare                     derived
Usable tracks, revision B                                    1,450, 26% spare                     derived
M4 and M6 use in the middle third, revision B (run P3)       54.5% and 39.1% at the worst cut     measured
Hub cells (27,768 cells, first synthesis)                    4,132 um2, 12% of the B hub          measured
===========================================================  ===================================  =========

The crossing bits are the crossbar (550), the corner turn (190), the read data
to the east pins (190), the RE lanes to the east tiles (180) and the scrambling
bits. The words carry 6-bit LLRs through the crossbar and out of the tiles to
keep this count down. The hub height of revision A is chosen so that revision B,
which loses 18 um, keeps about a quarter of its tracks spare. Over each north-row
tile, M7 (pitch 0.064 um) gives 1,750 tracks, of which the 469 signals of the
tile below use 27% (estimate).

7.3 Pins
--------

Coordinates are chip coordinates with the origin at the south-west corner of
revision A. North pins lie on M5 at a pitch of 0.576 um (12 tracks), centred on
the edge, in the spine's order from west to east shown below.

====================  ================================================================
Group                 Pins, west to east
====================  ================================================================
Symbol handshake      ``sym_valid``, ``sym_ready``, ``sym_last``
RE lanes              for lane k from 0 to 7, ``sym_mask[k]``, then ``sym_re[44k]`` to ``sym_re[44k+43]``
Core clock            ``clk``, ``rst_n``
LDPC request          ``ldpc_req_valid``, ``ldpc_req_ready``, ``ldpc_req_cb[0]`` to ``ldpc_req_cb[3]``
LDPC handshake        ``ldpc_valid``, ``ldpc_ready``, ``ldpc_last``
LLR lanes             ``ldpc_llr[0]`` to ``ldpc_llr[383]``
====================  ================================================================

The north edge carries 758 pins over 436 um, centred on the edge. The 96 west pins (AHB-Lite and
``irq``) lie on M4 at a pitch of 0.48 um between y = 162 um and y = 219 um,
beside the hub of both revisions, from north to south in the order of the
interface's port table.
The 36 scan and test pins lie on M5 on the south edge at a pitch of 4.8 um,
centred, with ``scan_en`` and ``test_mode`` at the west end followed by
``scan_in[k]`` and ``scan_out[k]`` for k from 0 to 16.

7.4 Power grid
--------------

The tiles route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power
only. The top adds M7 straps over each tile that join the tiles' M6 straps and
the hub's grid to an M8 and M9 mesh. The static analysis of the top feeds that
mesh at the bump positions below, a 50 um grid of alternating VDD and VSS bumps
on M9, with VDD where ``i + j`` is even. In revision B, y is counted from its
own south edge.

==========  ==================================  ===================================  =====
Revision    x (i)                               y (j)                                Bumps
==========  ==================================  ===================================  =====
A           32 + 50 i um, i = 0 to 11           12.5 + 50 j um, j = 0 to 4           60
B           32 + 50 i um, i = 0 to 11           28.5 + 50 j um, j = 0 to 3           48
==========  ==================================  ===================================  =====

Each bump feeds every M9 strap of its net under its 16 um pad, sampled every
1 um over 14 um of the strap. The top's share of the drop rests on this
pitch, so the first top placement is run through the static analysis on
these sources.

7.5 Revision B
--------------

Revision B gives the south 8% of the outline height, full width, to the
neighbouring block. The hub shrinks from its southern side and both rows move
north by 18 um. The die spans y = 18 um to 225 um, and its own origin lies at
(0, 18 um). North and west pins keep their chip coordinates, and south pins keep
their order and x positions on the new south edge. The tile databases stay as
signed off and only the top is implemented again.

Because the tile outline is shared by both revisions and fixed at RTL freeze,
the first top placement also runs a global route at the revision B outline. It
reports the overflow and the M4 and M6 use in the hub's middle third.
