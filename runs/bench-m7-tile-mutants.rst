==============================================
M7 Tile mutant survivors against legal inputs
==============================================

The tile's mutant check (M5) caught 23 of 30 mutants of the overall draw, three
short of the bar. Each of the seven survivors was worked through against the
legal range of the interface document (descriptor checks of section 2.13,
every modulation, slot and lane mask) and against ``ldpc_ready`` and readout
backpressure. One of them is now caught, and no legal input reaches the other
six.

Survivors
=========

The survivors and their outcome are listed below.

========  =====================================================  =======================================================
Survivor  Change                                                 Outcome
========  =====================================================  =======================================================
4         QPSK takes the 256QAM unit amplitude                   Not reachable. QPSK uses the metric m0 = y alone,
                                                                 and its LLRs 2 to 7 are forced to 0, so no output
                                                                 reads the amplitude. The amplitude is loaded with
                                                                 the modulation at every clear.
6         Clock of FIFO entry 19 inverted, so it is written      Not reachable. The early value shows only if the
          half a cycle early                                     entry is popped in the cycle it is written, which
                                                                 needs 32 entries after the pop.
11        Almost-full count without word 2 of the word register  Not reachable. The flag rises one cycle later at
                                                                 most, and the FIFO then holds up to 32 entries,
                                                                 so no word is lost.
19        Bit 1 of the sum cleared in the test for a wrap past   Not reachable. A beat that wraps at L ends at index 7
          the filler                                             at most, and FS is at least 8.
20        Address bit 6 lost from a word that enters the third   Caught by block ``held_words`` of the ``edges`` run.
          held place
23        Bit 0 of the filler shift after a wrap stuck at 0      Not reachable, for the reason of survivor 19.
29        Bit 14 of FS cleared                                   Not reachable. FS < FE, and FE is at most
                                                                 20 x 511 = 10,220.
========  =====================================================  =======================================================

Held words
==========

A beat that reaches the filler completes three words when both of its runs
cross a word boundary, and four when it is also the last beat of its segment.
That needs FS mod 8 below the lanes before the filler and FE mod 8 above them,
which BG1 with an odd Zc gives. A search over legal descriptors with an
emulation of the stream engine's word emission, kept out of the repository,
found block ``held_words`` (256QAM, BG1, Zc = 29, Ncb = 873, F = 323, so
FS = 257 and FE = 580, thirteen code blocks of 112 to 160 symbols, two
transmissions on RV 3). Row 7 ends code block 7 and starts code block 8 on the
indices 254 to 261 in both slots. The first beat leaves two words held, and the
third word of the second beat, at local address 121, enters the engine's third
held place. With survivor 20 that word lands at local address 57, in code block
4, and the ``edges`` run fails there::

   ERROR: case held_words cb 4 beat 1 LLR 4 (position 68) is -23, expected 18..18

FIFO peak
=========

The almost-full count takes a beat's words as soon as the beat enters the
stream engine's beat register, 12 cycles after the beat is taken. The flag is
registered in the cycle after the count and lowers ``sym_ready`` one cycle
later, so 13 beats are not yet counted when the flag is last seen clear. A
probe of the pipeline in a copy of the testbench showed both latencies on the
``dense`` block. With the count at most 11 then, a FIFO peaks at 11 + W, where
W is the number of words one row completes from those 13 beats.
``python3 model/reserve_search.py --beats 13`` counts them over every buffer
geometry and segment start, and ends as below.

.. code-block:: text

   worst words per row, every FE modulo 8
     SYMBOLS >=   L >= 96  L >= 104  L >= 105  L >= 106  L >= 107  L >= 110
            108        21        20        20        20        20        20
   PASS: at most 20 words per row at SYMBOLS >= 108 and L >= 106

A FIFO therefore holds at most 31 entries, so the plan's bound over 14 beats
holds with one beat to spare. Survivor 11 raises the count seen at the last clear
by one, to 32, and survivor 6 needs 32 entries after a pop. The same probe
found at most 30 entries at the even ``+dense_resume`` points from 0 to 224,
and the mutant bench of the sign-off run passed the ``backpressure`` run at
every point from 0 to 224 with survivor 6 and with survivor 11.

Results
=======

The results before and after are listed below, from
``signoff run signoff/llrc_tile.toml --only mutants -j 4``.

==========================  ================  ================
Check                       Before (38d31b1)  M7
==========================  ================  ================
Overall draw                23 of 30          24 of 30
Control draw                17 of 20          17 of 20
Survivors                   7                 6
==========================  ================  ================

The bar of 26 is not met, and the six survivors stay listed in
``signoff/pending``.
