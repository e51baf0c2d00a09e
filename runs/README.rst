====
Runs
====

The runs that decided something are listed below, the failed ones too. Each
row names its commit and the command that made it. Slack is at the slow
corner with 5% OCV and 28 ps setup uncertainty, hold at the fast corner, both
with placement or global-route parasitics as the stage gives. Area is the
standard-cell area in um2. Figures marked (e) rest on estimated tile views.

===  =======  =====  ===============  ========  ========  =========  ========  ===  =====  ===============================
Run  Commit   Level  Stage reached    WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC  Area   Record
===  =======  =====  ===============  ========  ========  =========  ========  ===  =====  ===============================
T1   9520dac  tile   5_place          -197.1    -450,269  \-         \-        \-   3,267  ``tile-t1-first-placement.rst``
T2   5dfeddd  tile   4_gpl            -99.0     -1,136    1.9        \-        \-   3,148  ``tile-t1-first-placement.rst``
T2   5dfeddd  tile   5_place          -4.3      -7.9      1.8        \-        \-   3,149
T2   5dfeddd  tile   6_cts            1.6       0.0       7.5        \-        \-   3,594
T2   5dfeddd  tile   7_grt            -18.0     -226.7    8.4        0         \-   3,605
P1   38a507d  top A  5_place (e)      -190.3    -96,117   5.5        \-        \-   5,501  ``top-p1-trial.rst``
P1   38a507d  top A  5_trial_grt (e)  -349.4    -161,331  5.4        75,550    \-   5,501
P1   38a507d  top B  5_place (e)      -105.1    -37,367   \-         \-        \-   \-
P1   38a507d  top B  5_trial_grt (e)  -242.3    -97,619   \-         76,977    \-   \-
P3   850f86d  top A  5_place (e)      -0.3      -0.6      \-         \-        \-   \-     ``top-p3-trial.rst``
P3   850f86d  top A  5_trial_grt (e)  -245.3    -16,887   \-         288       \-   \-     ``top-p2-m7-overflow.rst``
P3   850f86d  top B  5_place (e)      -2.3      -7.0      \-         \-        \-   \-
P3   850f86d  top B  5_trial_grt (e)  -154.3    -17,181   \-         192       \-   \-
T2   5dfeddd  tile   8_route          \-        \-        \-         0         0    \-     ``tile-t2-route.rst``
S1   5dfeddd  tile   sign-off         +2.8      0         +4.9       \-        0    3,557  ``tile-s1-first-signoff.rst``
P4   92a1bd4  top A  5_place          -8.7      -9.2      3.3        \-        \-   \-     ``top-p4-real-tile-views.rst``
P4   92a1bd4  top A  5_trial_grt      -193.7    -20,339   \-         560       \-   \-
P4   92a1bd4  top B  5_place          1.0       0.0       2.9        \-        \-   \-
P4   92a1bd4  top B  5_trial_grt      -211.2    -20,697   \-         448       \-   \-
R1   c495597  top A  6_cts            -85.0     \-        \-         \-        \-   \-     ``top-r1-first-clock-tree.rst``
R1   c495597  top A  7_grt            -96.7     -2,100    \-         0         \-   \-
R2   93991c1  top A  5_place          -9.7      -9.7      -2.1       \-        \-   \-     ``top-r2-route.rst``
R2   93991c1  top A  6_cts            -32.8     -199      6.2        \-        \-   6,511
R2   93991c1  top A  7_grt            -186.9    -11,108   -12.6      0         \-   \-
R2   93991c1  top B  5_place          -0.3      -0.3      -1.6       \-        \-   \-
R2   93991c1  top B  6_cts            -67.2     -401      8.5        \-        \-   6,538
R2   93991c1  top B  7_grt            -176.9    -16,084   -41.5      0         \-   6,895
T4   c495597  tile   7_grt            -11.7     -37.9     8.0        0         \-   3,560  ``tile-t4-signoff.rst``
T4   c495597  tile   sign-off         +10.7     0         +4.0       \-        0    3,512
T5   cdd25cf  tile   6_cts            +0.4      0.0       8.5        \-        \-   \-
T5   cdd25cf  tile   sign-off         +3.3      0         +4.3       \-        0    3,519
R3   6dbd146  top A  6_cts            -65.9     -317      7.4        \-        \-   6,572  ``top-r3-resistance-route.rst``
T6   6dbd146  tile   6_cts            +9.9      0.0       12.9       \-        \-   3,629  ``tile-t6-margins.rst``
T6   6dbd146  tile   7_grt            -11.8     -22.5     9.4        0         \-   3,641
T6   6dbd146  tile   sign-off         +17.1     0         +6.9       \-        0    3,592
R4   c5deba6  top A  5_place          -71.7     -606      -6.8       \-        \-   6,539  ``top-r4-hub-edge-registers.rst``
R4   c5deba6  top A  6_cts            -39.6     -371      -23.5      \-        \-   7,235
R4   c5deba6  top A  7_grt            -33.5     -1,819    0.2        0         \-   7,413
R4   c5deba6  top B  5_place          -76.2     -1,384    -4.7       \-        \-   6,503
R4   c5deba6  top B  6_cts            -27.8     -123      7.2        \-        \-   7,267
R4   c5deba6  top B  7_grt            -14.6     -419      -0.4       0         \-   7,445
R4   c5deba6  top A  8_route          \-        \-        \-         \-        1    \-     ``top-r4-hub-edge-registers.rst``
R4   c5deba6  top A  sign-off         -67.9     -5,676    -21.4      \-        1    7,221
R5   689666b  top A  5_place          -16.3     -56       -7.0       \-        \-   6,524
R5   689666b  top A  6_cts            +0.3      0         -21.3      \-        \-   7,261
R5   689666b  top A  7_grt            -19.6     -214      -9.8       0         \-   7,406
R6   2b1aabf  top A  5_place          -60.7     -1,031    -2.0       \-        \-   6,522  ``top-r6-r7-crossbar-requests.rst``
R6   2b1aabf  top A  6_cts            -22.9     -144      16.0       \-        \-   7,631
R6   2b1aabf  top A  7_grt            -3.2      -10       18.0       0         \-   7,874
R6   2b1aabf  top B  5_place          -79.3     -1,512    -4.4       \-        \-   6,467
R6   2b1aabf  top B  6_cts            -5.2      -13       8.6        \-        \-   7,539
R6   2b1aabf  top B  7_grt            +13.5     0         11.2       0         \-   7,761
R7   1666860  top A  5_place          +26.3     0         -3.6       \-        \-   6,524
R7   1666860  top A  6_cts            +24.2     0         -12.1      \-        \-   7,586
R7   1666860  top A  7_grt            -15.5     -67       6.0        0         \-   7,787
R7   1666860  top B  5_place          +26.9     0         -1.8       \-        \-   6,496
R7   1666860  top B  6_cts            +7.1      0         17.0       \-        \-   7,554
R7   1666860  top B  7_grt            -39.9     -53       18.2       0         \-   7,795
R8   ea9f85d  top A  5_place          +26.3     0         -3.6       \-        \-   6,524  ``top-r8-route.rst``
R8   ea9f85d  top A  6_cts            +24.2     0         -12.1      \-        \-   7,586
R8   ea9f85d  top A  7_grt            -24.7     -99       5.3        0         \-   7,768
R8   ea9f85d  top B  5_place          +26.9     0         -1.8       \-        \-   6,496
R8   ea9f85d  top B  6_cts            +7.1      0         17.0       \-        \-   7,554
R8   ea9f85d  top B  7_grt            +8.4      0         19.2       0         \-   7,754
R8   44ae5a6  top A  8_route          \-        \-        \-         \-        50   \-
R8   44ae5a6  top A  sign-off (part)  -70.1     -877      -7.7       \-        49   \-
T7   54818f0  tile   7_grt            -11.8     -22.5     9.4        0         \-   3,641  ``top-r9-make-signoff.rst``
T7   54818f0  tile   8_route          \-        \-        \-         \-        0    \-
T7   54818f0  tile   sign-off (S4)    +17.1     0         +6.9       \-        0    3,592
R9   eed785e  top A  5_place          +25.2     0         -2.9       \-        \-   6,527
R9   eed785e  top A  6_cts            +9.4      0         17.8       \-        \-   7,580
R9   eed785e  top A  7_grt            -4.6      -4.6      18.9       0         \-   7,795
R9   eed785e  top A  8_route          \-        \-        \-         \-        4    \-
R9   eed785e  top A  sign-off (S4)    -22.1     -95       -0.2       \-        4    \-
R9   eed785e  top B  5_place          +25.0     0         -4.2       \-        \-   6,508
R9   eed785e  top B  6_cts            -1.3      -1.3      9.8        \-        \-   7,576
R9   eed785e  top B  7_grt            -123.3    -328      -90.8      0         \-   7,797
R9   eed785e  top B  8_route          \-        \-        \-         \-        0    \-
R9   eed785e  top B  sign-off (S4)    -148.1    -921      -70.6      \-        0    \-
R10  075beb5  top A  7_grt            -67.8     -137      12.7       0         \-   7,721  ``top-r10-m7-and-eco.rst``
R10  075beb5  top B  7_grt            -70.3     -327      14.4       0         \-   \-
R10  075beb5  top A  8_route          \-        \-        \-         \-        0    \-
R10  c4c0e6d  top A  sign-off         -49.1     -226      +1.0       \-        0    7,530
R10  075beb5  top B  8_route          \-        \-        \-         \-        0    \-     ``top-r11-clock-balance.rst``
T7   cd458fe  tile   sign-off (S5)    +17.1     0         +6.9       \-        0    3,592
R10  cd458fe  top A  sign-off (S5)    -49.1     -226      +1.0       \-        0    7,530
R10  cd458fe  top B  sign-off (S5)    -116.6    -1,255    -5.2       \-        0    7,555
R11  949862d  top A  6_cts            +4.6      0         16.7       \-        \-   7,671
R11  949862d  top A  7_grt            -9.8      -25       19.6       0         \-   7,804
R11  949862d  top A  8_route          \-        \-        \-         \-        0    \-
R11  949862d  top A  sign-off (S6)    -22.0     -34       +3.6       \-        0    7,613
R11  949862d  top B  6_cts            -15.3     -29       15.6       \-        \-   7,621
R11  949862d  top B  7_grt            -103.9    -349      19.8       0         \-   7,752
R11  949862d  top B  8_route          \-        \-        \-         \-        0    \-
R11  949862d  top B  sign-off (S6)    -126.7    -1,379    -2.7       \-        0    7,583
R12  def0d9b  top A  6_cts            +6.3      0         0.7        \-        \-   7,779  ``top-r12-flavour-repair.rst``
R12  def0d9b  top A  7_grt            -11.9     -22       19.4       0         \-   7,934
R12  def0d9b  top A  8_route          \-        \-        \-         \-        0    \-
R12  def0d9b  top A  8_eco            +10.1     0         +5.1       \-        0    7,934
R12  def0d9b  top B  6_cts            -13.6     -48       -10.2      \-        \-   7,729
R12  def0d9b  top B  7_grt            -62.9     -177      14.4       0         \-   7,894
R12  def0d9b  top B  8_route          \-        \-        \-         \-        0    \-
R12  def0d9b  top B  8_eco            +5.5      0         +5.0       \-        0    7,894
R12  ad91a46  top A  sign-off (S8)    +10.1     0         +5.1       \-        0    7,742
R12  ad91a46  top B  sign-off (S8)    +5.5      0         +5.0       \-        0    7,726
X16  1ddbd28  top B  7_grt            +6.0      0         17.2       0         \-   7,885  ``top-r13-edge-hold-and-route.rst``
R13  1ddbd28  top A  7_grt            +4.1      0         19.4       0         \-   7,932
R13  1ddbd28  top A  8_route          \-        \-        \-         \-        1    \-
R13  1ddbd28  top A  8_eco            +11.6     0         +5.1       \-        1    7,932
R13  1ddbd28  top B  8_route          \-        \-        \-         \-        6    \-
R12  c574f04  top A  sign-off (S9)    +10.1     0         +5.1       \-        0    7,742
R12  c574f04  top B  sign-off (S9)    +5.5      0         +5.0       \-        0    7,726
R14  22dfe04  top A  7_grt            +4.1      0         19.4       0         \-   7,932
R14  22dfe04  top B  7_grt            +6.0      0         17.2       0         \-   7,885
R14  f9ab4d4  top A  7_grt            +4.1      0         19.3       0         \-   8,028  ``top-r14-dense-slew-estimate.rst``
R14  f9ab4d4  top A  8_route          \-        \-        \-         \-        0    \-
R14  f9ab4d4  top A  8_eco            +14.1     0         +5.1       \-        0    8,028
R14  f9ab4d4  top B  7_grt            +6.0      0         18.6       0         \-   7,999
R14  f9ab4d4  top B  8_route          \-        \-        \-         \-        10   \-
R14  f9ab4d4  top B  8_eco            +1.9      0         +3.3       \-        10   7,999
R14  fcfd245  top A  sign-off (S10)   +14.1     0         +5.1       \-        0    7,836
R14  fcfd245  top B  sign-off (S10)   +1.9      0         +3.3       \-        12   7,831
R15  5fdc05b  top A  7_grt            +4.1      0         19.0       0         \-   8,023  ``top-r15-tile-edge.rst``
R15  5fdc05b  top A  8_route          \-        \-        \-         \-        0    \-
R15  177a452  top A  8_eco            +11.8     0         +3.9       \-        0    8,023
R15  82667e6  top A  8_eco            +11.8     0         +3.9       \-        0    8,023
R15  5fdc05b  top B  7_grt            +13.4     0         18.2       0         \-   7,993
R15  5fdc05b  top B  8_route          \-        \-        \-         \-        0    \-
R15  82667e6  top B  8_eco            +10.3     0         +0.9       \-        0    7,993
R15  0756fc2  top A  sign-off (S11)   +11.8     0         +3.9       \-        0    7,831
R15  0756fc2  top B  sign-off (S11)   +10.3     0         +0.9       \-        0    7,825
R16  df2d2c8  top B  7_grt            +13.4     0         17.7       0         \-   7,994  ``top-r16-route-leaf-split.rst``
R16  df2d2c8  top B  8_route          \-        \-        \-         \-        0    \-
R16  df2d2c8  top A  8_eco            +11.8     0         +5.1       \-        0    8,023
R16  df2d2c8  top B  8_eco            +9.2      0         +5.1       \-        0    7,994
R16  e3ae614  top A  sign-off (S12)   +11.8     0         +5.1       \-        0    7,831
R16  e3ae614  top B  sign-off (S12)   +9.2      0         +5.1       \-        0    7,825
R17  e34d5f7  top B  7_grt            +13.4     0         18.4       0         \-   7,994  ``top-r16-route-leaf-split.rst``
R17  e34d5f7  top B  8_route          \-        \-        \-         \-        0    \-
R17  e34d5f7  top B  8_eco            +10.7     0         +5.1       \-        0    7,994
R16  0386dff  top A  sign-off (S14)   +11.8     0         +5.1       \-        0    7,831  ``signoff-s13-s14.rst``
R17  0386dff  top B  sign-off (S14)   +10.7     0         +5.1       \-        0    7,826
T7   0386dff  tile   sign-off (S14)   +17.1     0         +6.9       \-        0    3,592
R18  7d5721d  top A  5_place          +28.8     0         -2.3       \-        \-   6,660  ``top-r18-mended-hub.rst``
R18  7d5721d  top A  6_cts            -35.4     -86.4     10.0       \-        \-   7,798
R18  7d5721d  top A  7_grt            +14.2     0         19.2       0         \-   8,025
R18  7d5721d  top A  8_route          \-        \-        \-         \-        2    \-
R18  1ec39ea  top A  8_eco            +20.4     0         +2.8       \-        2    8,025
R18  7d5721d  top B  5_place          +26.0     0         -1.9       \-        \-   6,565
R18  7d5721d  top B  6_cts            -65.1     -768      15.4       \-        \-   7,702
R18  7d5721d  top B  7_grt            +10.3     0         20.1       0         \-   7,962
R18  7d5721d  top B  8_route          \-        \-        \-         \-        4    \-
R18  0a8c70c  top B  8_eco            -43.5     -532      +5.9       \-        4    7,962
R18  1ec39ea  top A  sign-off (S15)   +20.4     0         +2.8       \-        2    7,833  ``signoff-s15.rst``
R18  1ec39ea  top B  sign-off (S15)   -43.5     -532      +5.3       \-        4    7,794
T7   1ec39ea  tile   sign-off (S15)   +17.1     0         +6.9       \-        0    3,592
R19  9d0788b  top A  6_cts            -21.5     -38.0     11.0       \-        \-   7,794  ``top-r19-tile-edges.rst``
R19  cf20ce8  top A  7_grt            +14.0     0         20.1       0         \-   8,022
R19  cf20ce8  top A  8_route          \-        \-        \-         \-        0    \-
R19  72f2353  top A  8_eco            +11.9     0         +5.9       \-        0    8,022
R19  9d0788b  top B  6_cts            -58.9     -600      17.0       \-        \-   7,699
R19  cf20ce8  top B  7_grt            +12.7     0         19.9       0         \-   7,957
R19  cf20ce8  top B  8_route          \-        \-        \-         \-        0    \-
R19  72f2353  top B  8_eco            -20.1     -116      +5.3       \-        0    7,957
R19  8b8a6fa  top B  sign-off (S16)   -20.1     -116      +5.3       \-        0    7,789  ``signoff-s16.rst``
R19  025efa1  top A  sign-off (S16)   +11.9     0         +5.9       \-        0    7,830
T7   8b8a6fa  tile   sign-off (S16)   +17.1     0         +6.9       \-        0    3,592
===  =======  =====  ===============  ========  ========  =========  ========  ===  =====  ===============================

The analysis of the request FIFO's reserve (R1) is in
``fifo-reserve-analysis.rst``. The scan shift check S2 traces each chain
from ``scan_in`` to ``scan_out`` through the netlist and shifts a random
pattern through both chains in Icarus; it was seen to fail on copies of the
netlist with two chain links swapped (four flops on no chain), one scan input
tied low, and one scan enable tied low (the chain did not shift).

The testbench runs are listed apart, because they do not build a layout.

====  ===========  =====================================================  ===================================================
Run   Commit       Command                                                Result
====  ===========  =====================================================  ===================================================
B1    9f225ce      ``signoff run signoff/llrc_top.toml --only bench``     12 runs pass, 4,478 LLRs per 100 cycles, 6 cycles
M1    9f225ce      ``signoff run signoff/llrc_top.toml --only mutants``   24 of 30 caught (26 needed), 18 of 20 in control
M2    1edc640      ``make ci`` (top, lock, design, bench, mutants)        26 of 30 caught, 20 of 20 in control
M3    1edc640      ``make ci`` (tile, lock, design, bench, mutants)       24 of 30 caught (26 needed), control passes
C1    1edc640      ``.ci/run`` from a clean clone, eight threads          CI PASS in 14 min 9 s
S2    T2 netlist   ``scripts/scan_shift.py`` on the final tile netlist    SCAN PASS, 2 chains of 2,045 flops, 48 s
B2    0e6032d      ``--only lock,design,bench``, both levels              both pass, 57 s (top) and 56 s (tile)
M4    0e6032d      ``signoff run signoff/llrc_top.toml --only mutants``   26 of 30 caught, 18 of 20 in control
M5    dd37b3c      ``signoff run signoff/llrc_tile.toml --only mutants``  23 of 30 caught (26 needed), 17 of 20 in control
K1    T5 tile      tile's targets, flat timing, reset and scan checks     all pass, flat setup +3.3 ps and hold +4.3 ps
K2    T6 tile      tile's targets, flat timing, reset and scan checks     all pass, flat setup +17.1 ps and hold +6.9 ps
C2    72a26f0      ``.ci/run`` from a clean clone, eight threads          CI PASS in 14 min, coverage included
B3    a3df6ee      ``signoff run signoff/llrc_top.toml --only             12 runs pass, 4,478 LLRs per 100 cycles, 6 cycles,
                   lock,design,bench -j 4``                               58 s
B4    a3df6ee      ``signoff run signoff/llrc_tile.toml --only            passes, 58 s
                   lock,design,bench -j 4``
M6    a3df6ee      ``signoff run signoff/llrc_top.toml --only mutants     28 of 30 caught, 19 of 20 in control (102 caught
                   -j 4``                                                 by the pipeline run)
F1    a3df6ee      bench runs on copies of the hub with one fault each    each new check fails on its fault, see
                                                                          ``bench-b3-hub-pipeline.rst``
B5    5b3081c      ``signoff run signoff/llrc_top.toml --only             both pass, 12 runs, 4,478 LLRs per 100 cycles,
                   lock,design,bench -j 4``, and the same for             6 cycles, 68 s each
                   ``llrc_tile.toml``
M7    5b3081c      ``signoff run signoff/llrc_tile.toml --only mutants    24 of 30 caught (26 needed), 17 of 20 in control
                   -j 4``                                                 (20 caught by the edges run), see
                                                                          ``bench-m7-tile-mutants.rst``
M8    689666b      hub's second timing pass: ``--only                     12 runs pass, 4,478 LLRs per 100 cycles, 6 cycles,
                   lock,design,bench``, ``--only mutants`` (top),         28 of 30 caught, tile pins identical to bd2e82f's
                   tile-pin trace of every bench run                      in every run and cycle
K3    R4 top A     top A's targets, supply sources, reset check, scan     targets, sources, reset check and scan (17 chains)
                   shift, flat timing                                     pass, flat setup -230.4 ps, hold -40.5 ps
C3    689666b      ``.ci/run`` from a clean clone, eight threads          CI PASS in 12 min 28 s, top coverage 99.15% of
                                                                          lines and 97.82% of branches
C4    3054819      ``.ci/run`` from a clean clone, eight threads          CI PASS in 10 min 45 s
X1    c5d7c62      top clock tree rebuilt on R5's placement, one setting  see ``top-x1-clock-branches.rst``
                   changed each run (X1 to X5)
G1    2ebce42      ``--only gatesim`` on R4's netlists, each tile from    24 of 24 items pass, 447 s (all runs of 8 tiles
                   its final netlist (``so_gs1``)                         at gate level)
Q1    940d0c8      ``--only crossings,structure`` on R4 with the new      both pass, 7 of 7 items each
                   entries (``so_cfg2``)
Q2    0012118      ``--only rtl,equiv`` on R6 A's placed database         both pass, rtl 62 s (R4: 286 next states differed)
                   (``so_rtlprobe``)
B6    1666860      ``--only design,bench`` on the crossbar change         both pass, 12 runs, 4,478 LLRs per 100 cycles
C5    0b20d91      ``.ci/run`` from a clean clone, eight threads          CI PASS in 11 min 54 s
X6    cdbf9dd      R7 B's global-route stage again, with the last route   same report: -40.3 ps, hold +17.0 ps, 103 slew
                   written and read back whole before the report          lines
                   (four threads)
X7    7f32816      as X6, each repair round routed again incrementally    +8.4 ps, hold +19.2 ps, 81 slew lines, 0
                   (``global_route -start_incremental`` ahead of it)      overflow; flow default from the next commit
X8    ea9f85d      a repair round on R4 A's routed database in a session  stopped: with the incremental global router
                   of its own (extracted parasitics, slew, setup and      started ahead of repair, GRT-0703 (no routed
                   hold repair, wires of changed nets destroyed,          segment at a pin) after setup repair; started
                   incremental global and detailed route), four threads   after repair, the detailed router routed every
                                                                          net again (10,575 violations at 40% of its first
                                                                          pass), so the round was stopped
B7    fba1c7b      ``signoff run signoff/llrc_top.toml --only             all pass, 12 runs, coverage 99.14% of lines and
                   lock,design,bench,coverage,mutants -j 1``              97.83% of branches, 28 of 30 caught, 19 of 20 in
                                                                          control
K4    R8 top A     top A's targets, supply sources, reset check, scan     targets, sources, reset check and scan (17 chains)
                   shift, flat timing                                     pass, flat setup -168.0 ps, hold -0.4 ps
C6    44ae5a6      ``.ci/run`` from a clean clone, eight threads, at      CI PASS in 36 min 44 s
                   the lowest priority beside a top's detailed route
F2    fba1c7b      ``+test=pipeline +watch_ready`` on the bench of the    stops at beat 78 of ``cuts_qm4``, where a debug
                   amended interface document (section 5)                 build showed a tile almost full; the fall ahead
                                                                          of beat 43 (run F1) is now within the rule
I1    54818f0      ``analyze_power_grid`` on revision A's grid stage      one-node tiles read 3.14/4.46% (sign-off on R8 A:
                   (estimated tile views), tiles at 38.6 mW, hub left     3.17/4.44%); spread over their vias 1.50/1.75%,
                   out, grid variants (``top-i1-ir-estimate.rst``)        with 2.0 um M8 and M9 straps 1.16/1.39%
C7    04e2753      ``.ci/run`` from a clean clone, eight threads, beside  CI PASS
                   the tile's detailed route
X9    eed785e      R9 A's global-route stage again, the channels between  0 overflow, -3.5 ps, hold +19.0 ps; cross-row
                   north-row tiles kept to a tenth on M2 to M6 (three     guides on the lower layers fell from about 1,000
                   threads)                                               to 553, but moved to the die's edges, worst slew
                                                                          1.07 ns (0.67 before); not kept
X10   R9 top A     the repair stage (``flow/top/eco.tcl``) on R9 A's      before: -22.1 / -0.2 ps as sign-off; 109 cells
                   routed database, unchanged nets held as special        added, 512 nets routed again; first try stopped
                   wires, five or six threads                             at DRT-0218 (held nets kept their old guides);
                                                                          second try 2,358 violations after iteration 0,
                                                                          51 from iteration 6, stopped in the first
                                                                          stubborn-tile iteration for memory (21 GB beside
                                                                          R10 A's route); third try with the nets across
                                                                          changed cells released too (5,839 nets) stopped
                                                                          for memory in iteration 0
X11   R9 top A     the global router's capacity and blockage per cell     M7 over the tiles 6 of 9 tracks blocked, over
                   read back from the database, and global routes of R9   the hub 3; unchanged without the top's M7/M8
                   A's clock-tree stage with the supply wires removed or  straps and vias; with OR_DEFAULT on VIA12 to
                   with OR_DEFAULT on VIA12 to VIA67 (three threads)      VIA67 3 of 9 over the tiles too, cross-row
                                                                          guides on M2 to M6 1,027 -> 198
X12   b6e4f99      ``make top_reva-eco`` on R10 A's routed database       10 clock leaves split, 121 cells added, 4,403
                   (eight threads)                                        nets routed again; first try GRT-0183 under the
                                                                          0.25 adjustment; second try 21,444 -> 11,254 ->
                                                                          10,894 -> 6,877 violations in four iterations,
                                                                          stopped; stage left out of the default build
C8    b6e4f99      ``.ci/run`` from a clean clone, eight threads, beside  CI PASS
                   R10 A's repair stage
K5    R10 top A    scan shift, flat timing, targets, reset check and      scan (17 chains), targets and reset check pass;
                   ``make ir-spread`` on R10 A (three threads each)       flat -123.9 ps setup, -17.8 ps hold; drop 1.19%
                                                                          (VDD), 1.58% (VSS)
C9    bc258f1      ``.ci/run`` from a clean clone, eight threads, beside  CI PASS
                   R10 B's detailed route
S5    cd458fe      ``make signoff`` with the build folder of T7 and R10   tile OPEN (mutants); top A FAIL on ``record``
                   (every stamp matched; only B's fill was built)         (the stale pending row), else as R10; top B
                                                                          OPEN; scan, targets, reset check and supply
                                                                          sources pass; flat timing and ir-spread fail
X13   R10 top A    the clock-tree stage with ``balance.tcl`` on R10 A's   registers' arrival p5-p95 393.8-490.8 ->
                   placement, then its global-route stage (experiment     481.3-506.0 ps, 525 buffers, hold buffers
                   folder, four and six threads)                          6,892 -> 3,990; 7_grt -9.8 / +19.6 ps
C10   949862d      ``.ci/run`` from a clean clone, eight threads, beside  CI PASS
                   S6
S6    949862d      ``make signoff`` with the build folder of T7 and R11   tile OPEN (mutants); top A OPEN (-22.0 ps
                   (every stamp matched, nothing built)                   setup, 4 endpoints); top B FAIL on routing
                                                                          (router check killed for memory); scan,
                                                                          targets, reset check, supply sources pass;
                                                                          flat timing and ir-spread fail
Q3    949862d      ``signoff run signoff/llrc_top.toml -D variant=revb    routing passes: 0 router violations, no open or
                   --only routing`` on R11 B, alone                       short, 459 s
C11   7847d06      ``.ci/run`` from a clean clone, eight threads          CI PASS
X14   R11 tops     the flavour repair (``flow/top/eco.tcl`` of ae11d88)   A -22.0 / +3.6 -> +12.8 / +5.3 ps, slew lines 21 ->
                   on R11's routed databases, four threads each           1, 276 cells swapped; B -126.7 / -2.7 -> +2.1 /
                                                                          +5.0 ps, 159 -> 103 slew lines, 530 cells swapped
X15   R11 tops     probe of every routed net's worst load slew after      119 nets over 320 ps on A and 116 on B, nearly all
                   X14, slow corner, extracted                            at tile input pins, worst 1.32 ns (A) and 1.60 ns
                                                                          (B); the tile model gives those pins no limit
S7    ae11d88      ``make signoff`` with R11's routes (repair stage and   FAIL, not recorded: the repair stage's database had
                   fill rebuilt)                                          lost the route's patch wires (B: routing, DRC, LVS
                                                                          fail); A's run killed for memory beside R12's
                                                                          global routes; B passes setup and hold
C12   def0d9b      ``.ci/run`` from a clean clone, eight threads, beside  CI PASS
                   R12 A's detailed route
S8    ad91a46      ``make signoff`` with the tile of T7 and the tops of   tile OPEN (mutants); top A and B OPEN (ir,
                   R12 copied into the build folder (every stamp          electrical, levels; 26 passed each); scan, targets,
                   matched, nothing built)                                reset check, supply sources pass; flat timing fails
                                                                          on A (hold -6.8 ps, slow); ir-spread passes on A
                                                                          (1.25 / 1.31%), fails on B (1.52 / 1.56%)
C13   19e03a9      ``.ci/run`` from a clean clone, eight threads          CI PASS
X16   1ddbd28      R12 B's global-route stage with ``-resistance_aware``  +6.0 ps setup, +17.2 ps hold, 1 slew line, 0
                   on the incremental calls of both repair rounds, eight  overflow (R12 B: -62.9 ps, 37 lines), see
                   threads                                                ``top-r13-edge-hold-and-route.rst``
X17   1e31303      flavour repair with the tile-edge hold step on R12 A,  10 edge endpoints under 5 ps, cleared by five clock
                   then ``make flat-timing-top_reva``                     swaps; flat hold +9.1 ps slow (S8: -6.8 ps), every
                                                                          mode and corner passes
X18   4c3fc99      ``make ir-spread`` on R12 A and B with each strap      A 1.24/1.22%, B 1.44/1.45% (three points:
                   under a pad fed every 1 um (and 0.5 um on B)           1.25/1.31% and 1.52/1.56%); 0.5 um: B 1.43/1.45%
X19   R12 tops     grid variants for B's south corners on copies of the   M8 and M9 spread 97% of the corner drop; M8 at 6.08
                   routed databases, ``scripts/ir_spread.tcl`` with       um from the bump row with two M9 edge straps reads
                   three-point feed                                       B 1.38/1.37%, A 1.22/1.09%; not built
C14   44dd53a      ``.ci/run`` from a clean clone, eight threads, at the  CI PASS in 37 min 15 s
                   lowest priority beside R13 B's detailed route
S9    c574f04      ``make signoff`` on R12's routes with the flavour      SIGNOFF RUN PASS: tile OPEN (mutants); top A and B
                   repair of 1e31303 and the 1 um bump feed (repair and   OPEN (ir, electrical, levels), 26 passed each;
                   A's fill rebuilt)                                      every own check passes, flat timing and ir-spread
                                                                          too
C15   22dfe04      ``.ci/run`` from a clean clone, eight threads, at low  CI PASS in about 13 min
                   priority beside R14's global routes and A's detailed
                   route
X20   R12 tops     global-route estimate of R12's ``7_grt.odb`` against   long nets' capacitance 1.26 times the estimate at
                   OpenRCX on its detailed route, net by net, one thread  p90, mostly coupling on M6/M7; 90th-percentile
                                                                          layer capacitance flags every net over 300 ps on A,
                                                                          all but one on B; see
                                                                          ``top-r14-dense-slew-estimate.rst``
X21   f9ab4d4      global-route stage with the slew repair on the dense   A +4.1 / +19.3 ps, B +6.0 / +18.6 ps, 588 and 669
                   estimate, on R12's clock trees, in a separate build    more cells, 0 overflow; became R14's global routes
                   folder
X22   \-           detailed-route repair modes on the platform's small    only nets without wires rerouted in a fresh
                   example design, two threads                            session's first passes; single-step repair at
                                                                          markers cleared a short in 10.9 s
C16   f9ab4d4      ``.ci/run`` from a clean clone, eight threads, at low  CI PASS in 792 s
                   priority beside R14 B's detailed route
X23   f9ab4d4      X22's marker repair as a stage script on R14 B's       283 markers at 40% of its first pass (the route
                   route, 14 threads                                      left 10), stopped after 5.5 min
S10   fcfd245      ``make signoff`` on R14's layouts (every stamp         SIGNOFF RUN FAIL (flat timing, A -0.4 ps setup):
                   matched)                                               tile OPEN (mutants); top A OPEN (ir, levels), 27
                                                                          passed; top B FAIL on a stale pending row, with
                                                                          routing, LVS, slew, ir and levels open
C17   650e826      ``.ci/run`` from a clean clone, eight threads, alone   CI PASS in 765 s
X24   177a452      the tile timed alone at input slews of 0 to 320 ps,    the model's setup constraints 13.0 to 28.1 ps under
                   slow and fast corners; the repair with the input       the tile's own at 0 ps (slow), about 0.35 ps more
                   table on a copy of R14 A's detailed route, four        per ps of slew; one input at -4.4 ps counted, 5
                   threads                                                cells faster, flat setup +16.0 ps on the stage's
                                                                          SPEF; see ``top-r15-tile-edge.rst``
X25   \-           R14's guides against the top's M7 straps and the       56 (B) and 57 (A) M7 guides on a strap's column
                   tiles' M6 obstruction edges; both global routes with   over a tile, 28 and 26 M6 guides across an
                   regions one gcell wide (flow as 5fdc05b otherwise)     obstruction edge; the routes came out byte for byte
                                                                          as R14's
X26   82667e6      the repair with the deeper clock search and register   no endpoint from a tile under the 5 ps margin (33
                   swaps on a copy of R15 A's detailed route, four        at up to -4.2 ps before), 31 trials kept; +11.8 /
                   threads                                                +3.9 ps
X27   82667e6      ``signoff run signoff/llrc_top.toml -D variant=revb    nothing under B's electrical and routing rows; flat
                   --only electrical,routing``; ``make                    timing passes on both tops (A +11.8 / +5.0 / +3.9
                   flat-timing-top_reva flat-timing-top_revb``            ps, B +17.1 / +5.4 / +0.9 ps)
S11   0756fc2      ``make signoff`` on R15's layouts (every stamp         SIGNOFF RUN FAIL (B's clock pin slew, 63.4 ps at 4
                   matched)                                               pins): tile OPEN (mutants); top A OPEN (ir,
                                                                          levels), 27 passed; top B FAIL on clocks, 26
                                                                          passed, ir and levels open; every own check passes
X28   b312298      ``signoff run signoff/llrc_top.toml -D variant=revb    clock pin slew 60.3 ps at 2 pins (fail); slack
                   --only clocks,slack,electrical`` on B rebuilt from     +10.3 / +0.9 ps and electrical pass
                   the repair
C19   b312298      ``.ci/run`` from a clean clone, eight threads, at low  CI PASS in 724 s
                   priority, partly beside X28
C20   0f72852      ``.ci/run`` from a clean clone, eight threads, alone   CI PASS in 664 s
X29   30a7d52      every clock leaf of both tops read at the slow corner  slowest leaf 53.5 / 50.8 / 60.1 ps on A and 54.7 /
                   on R15's clock-tree databases (placement parasitics),  63.8 / 71.4 ps on B; only B's
                   global-route databases (each round's SPEF) and final   clknet_leaf_88_clk_regs over 55 ps on the route;
                   databases (extracted SPEF)                             see ``top-r16-route-leaf-split.rst``
X30   df2d2c8      ``signoff run signoff/llrc_top.toml -D                 clock pin slew 44.2 ps (A) and 44.7 ps (B); B's
                   variant=VARIANT --only clocks,slack,electrical`` on    clock check failed only on its pending row; B's
                   both tops; ``make flat-timing``                        electrical 1 pin at 0.410 ns; slack +11.8 / +5.1
                                                                          and +9.2 / +5.1 ps; flat timing passes
X31   \-           a slew check and repair after the last global route    2 pins over 320 ps on the route's estimate (580.7
                   (not committed), on R16 B's clock-tree database        ps at a clock gate's scan enable); the repair found
                   outside the build folder, four threads                 18 violations, inserted 1 buffer and left the 2
                                                                          pins
S12   e3ae614      ``make signoff`` on R16's layouts (every stamp         SIGNOFF RUN PASS: tile OPEN (mutants); top A OPEN
                   matched)                                               (ir, levels), 27 passed; top B OPEN (ir,
                                                                          electrical, levels), 26 passed; every own check
                                                                          passes
C21   d09160c      ``.ci/run`` from a clean clone, eight threads, beside  CI PASS in 617 s
                   one global route of four threads outside the build
                   folder
X32   e34d5f7      both global routes with a buffer halfway to the far    B: 1 net, 1 load moved, 0 nets over after, +13.4 /
                   loads of a net over 320 ps after the last route,       +18.4 ps; A: no net over, global route unchanged
                   outside the build folder, eight threads each           byte for byte
C22   41fc787      ``.ci/run`` from a clean clone, eight threads, at low  CI PASS in 1,789 s
                   priority beside the detailed route of B
X33   e34d5f7      ``signoff run signoff/llrc_top.toml -D variant=revb    no pin over the slew limit (electrical failed only
                   --only clocks,slack,electrical`` on R17 B; ``make      on its pending row); clock pin slew 46.3 ps; slack
                   flat-timing-top_revb``                                 +10.7 / +5.1 ps; flat +17.1 / +2.7 / +4.8 ps
C23   84b57b4      ``.ci/run`` from a clean clone, eight threads, alone   CI PASS in 634 s
M9    b8d097a      ``signoff run signoff/llrc_tile.toml --only            29 of 30 caught (26 needed), 18 of 20 in control;
                   bench,coverage,mutants -j 3`` outside the build        survivor 4 not reachable at any input; see
                   folder, with the tile testbench of ``tb/tile/``        ``bench-m9-tile-bench.rst``
                   before its fill targets, not yet committed
S13   b8d097a      ``make signoff`` on R16 A and R17 B (every layout      SIGNOFF RUN FAIL: the tile's run read the tile
                   stamp matched after A's global route, rebuilt byte     testbench from the working tree and failed on its
                   for byte)                                              pending row; tops A and B OPEN (ir, levels), 27
                                                                          passed each; every own check passes
S14   0386dff      ``make signoff`` on the same layouts, with the tile    SIGNOFF RUN PASS: tile **SIGNOFF PASS**; top A and
                   testbench committed                                    B OPEN (ir), 28 passed each; every own check
                                                                          passes; see ``signoff-s13-s14.rst``
C24   247e179      ``.ci/run`` from a clean clone, eight threads, beside  CI PASS in 683 s
                   a rebuild of both tops' placement and clock tree and
                   the tile's detailed route outside the build folder
X34   b8d097a      a clean clone in an empty build folder: ``make         every stage of the tile and both tops the same, GDS
                   tile-final tile-views``, then ``make -j2               and SPEF apart from their dates; the clean tile's
                   top_reva-final top_revb-final`` on copies of the       views equal the copies; see
                   build folder's tile views; every output compared byte  ``clean-x34-rebuild.rst``
                   for byte with the build folder's
C25   b522f34      ``.ci/run`` from a clean clone, eight threads, alone   CI PASS in 676 s
B8    4827cb3      ``signoff run signoff/llrc_top.toml --only             all pass, 12 runs, 4,478 LLRs per 100 cycles, 6
                   lock,design,bench`` on the mended hub                  cycles
M10   4827cb3      ``signoff run signoff/llrc_top.toml --only             both pass, 28 of 30 caught (26 needed), 19 of 20 in
                   coverage,mutants`` on the mended hub                   control
W1    db44737      ``make throughput-sweep`` (seed 1, six named and 40    least 3,341 (named) and 3,431 (random), median
                   random 64QAM grants)                                   3,894.5, 30 of 40 random under 4,000; see
                                                                          ``throughput-w1-sweep.rst``
B9    7c79c02      ``signoff run signoff/llrc_top.toml --only             all pass: 12 runs, coverage 99.47% and 98.38%, 28
                   lock,design,bench,coverage,mutants`` with run          of 30 and 19 of 20 caught; every new test fails on
                   ``hub_defects``; each test alone on the RTL of         the old RTL; see ``bench-b9-hub-defects.rst``
                   b58b12a and 4827cb3
C26   871d7a7      ``.ci/run`` from a clean clone, eight threads, beside  CI PASS in 741 s
                   the tile's detailed route
C27   bd70861      ``.ci/run`` from a clean clone, eight threads at the   CI PASS in 1,835 s
                   lowest priority, beside B's detailed route
S15   1ec39ea      ``make signoff`` on R18 in a build folder empty at     SIGNOFF RUN FAIL: tile **SIGNOFF PASS**; top A FAIL
                   the start of the session                               (routing, lvs, electrical; open ir), top B FAIL
                                                                          (routing, drc, lvs, slack; open ir); flat timing
                                                                          fails on B; see ``signoff-s15.rst``
C28   b00cdee      ``.ci/run`` from a clean clone, eight threads, alone   CI PASS in 814 s
R19   cf20ce8      ``make top_reva-final top_revb-final`` from the clock  both routes clean in iteration 7; A +11.9 / +5.9 ps,
                   tree on, the flavour repair at 72f2353                 B -20.1 / +5.3 ps after the flavour repair; see
                                                                          ``top-r19-tile-edges.rst``
S16   8b8a6fa      ``make signoff`` on R19; A's run repeated alone at     tile **SIGNOFF PASS**; A SIGNOFF OPEN (ir); B
                   025efa1 after the kernel killed it for memory          SIGNOFF OPEN (ir, slack); flat timing passes on
                                                                          both; see ``signoff-s16.rst``
C29   025efa1      ``.ci/run`` from a clean clone, eight threads at low   CI PASS in 1,125 s
                   priority, beside A's repeated sign-off run
C30   c2b5e79      ``.ci/run`` from a clean clone, eight threads, alone   CI PASS in 658 s
====  ===========  =====================================================  ===================================================

T1 and T2 ran ``make tile-place`` (T2 on to ``make tile-drt``) with
``NUM_THREADS=8`` (T1 at 4), and ``make tile-timing-STAGE`` wrote the slack
summaries. P1 ran ``make top_reva top_revb`` with ``NUM_THREADS=4`` on tile
views estimated from a placed tile database of 155 x 64 um, taken before the
tile's RTL was pipelined. P3 ran the same targets on the pipelined tile
(142.992 x 64 um, estimated views from its placed database) with the M7
ceiling of the global route and without improve_placement in the top's
detailed placement; placed slack is before the clock tree. T2's route and S1
are recorded in ``tile-t2-route.rst`` and ``tile-s1-first-signoff.rst``; S1's
slack is the sign-off command's, on extracted parasitics at every corner. P4
ran the top on the timing views of the routed tile of T2. B3, B4, M6 and F1
test the testbench against the pipelined hub of commit b0c250a and are
recorded in ``bench-b3-hub-pipeline.rst``. B5 and M7 ran on the frozen tile
with block ``held_words`` added to the ``edges`` run.
