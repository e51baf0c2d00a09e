================================================
R6 and R7 Top, routed repair in two rounds
================================================

Runs R6 and R7 built both revisions of the top to global route on the views
of the tile of run T6 (``make BUILD=... TILE_VIEWS=build/tile/views
top_reva-grt top_revb-grt``, eight threads). R6 is commit 2b1aabf, R7 adds
the crossbar change of commit 1666860 (equal in RTL and flow to 1b273cd).
Both carry the flow changes of 2b1aabf: setup and hold margins of 25 and
20 ps, a second round of repair on the second route's parasitics, clock
tree buffers every 60 um (runs X1 to X5) and the scan input buffer named
without brackets. The hub RTL declares its unpacked arrays descending and
takes twice the divisor from the divisor (0012118); the hub has 31,756
cells at synthesis in R6 and 31,815 in R7.

Placement of R6 missed by 60.7 ps on the arbiter loop (``u_xbar.popped[6]``
to ``rq_pop[6]``, 17 levels, with a 65 ps wire between the entry select at
the tile's request pins and the destination decode). R7 decodes each
source's request for both values of the last pop and lets the pop register
select between them at the arbiter (plan 5.2). The bench passes on it
(design, bench), and the loop is gone from the worst paths.

The figures are from the flow's stage reports (slow-corner setup, fast-
corner hold). ``7_grt.routed`` and ``7_grt.rerouted`` are the first and
second routes before the repair on their parasitics, each read from a SPEF
written in the same step, and ``7_grt`` is the third route after the second
repair.

======================  ===============  ===============  ===============  ===============
Figure                  R6 A             R6 B             R7 A             R7 B
======================  ===============  ===============  ===============  ===============
5_place WNS / TNS       -60.7 / -1,031   -79.3 / -1,512   +26.3 / 0        +26.9 / 0
6_cts WNS / TNS         -22.9 / -144     -5.2 / -13       +24.2 / 0        +7.1 / 0
6_cts hold              +16.0            +8.6             -12.1            +17.0
7_grt.routed WNS        -26.1            -11.3            -18.6            -33.7
7_grt.rerouted WNS      +1.4             -7.1             -6.4             -8.4
7_grt.rerouted hold     +8.8             +11.5            +6.0             +13.8
7_grt WNS / TNS         -3.2 / -10       +13.5 / 0        -15.5 / -67      -39.9 / -53
7_grt hold              +18.0            +11.2            +6.0             +18.2
7_grt overflow          0                0                0                0
7_grt cell area (um2)   7,874            7,761            7,787            7,795
7_grt utilization       63.23%           69.01%           63.17%           69.04%
7_grt SLVT share        1.36%            1.07%            0.63%            0.99%
======================  ===============  ===============  ===============  ===============

Slew misses fell from 908 lines of the report after the first route to 153
after the second and 103 after the third in R6 A, on the long nets between
the tiles' outputs and the corner's row registers.

Sessions of their own that read a database and its guides back and
estimate from them disagree with the flow. On R6 A they read setup -3.8 ps,
no slew miss and hold -47.9 ps, and on R7 A setup +9.1 ps, no slew miss and
hold -44.1 ps (``u_sym_in.stage_data[143]`` to ``re_data[143]``, with no
hold buffer and 79 ps between launch and capture clocks). To see whether
the flow's last report was stale, because the nets that the second repair
split kept the second route's SPEF, run X6 repeated R7 B's global-route
stage from its ``6_cts.odb`` with the last route written and read back
whole before the report (four threads). It read the same figures (-40.3 ps,
hold +17.0 ps, 103 slew lines), so the flow's report is not stale, and the
read-back sessions are the ones that differ. Which of the two a detailed
route follows is not yet known: run R4's sign-off found 706 slew misses
after a flow report of the same kind, which favours the flow's.

R7 A went on to detailed route (started at eight threads, not finished when
this was written); revision B stopped at global route, since two detailed
routes of the top do not fit in memory together.
