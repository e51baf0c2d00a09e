==============================================
X34 Both levels rebuilt in an empty folder
==============================================

S14's layouts were built stage by stage over several sessions and commits,
each stage rebuilt only when the content of its inputs changed. Run X34
rebuilt them in an empty build folder, in a clean clone of commit b8d097a,
whose layout inputs equal those of S14's commit 0386dff, and compared each
stage's output byte for byte with the build folder's. The tile ran ``make
tile-final tile-views`` on its pinned six threads. The tops ran ``make -j2
top_reva-final top_revb-final`` with ``TILE_VIEWS`` and ``TILE_GDS`` set to
copies of the build folder's tile views and GDS, so that they could start
before the tile's rebuild ended, and the clean tile's views were compared
with those copies afterwards. The first try of the tile's detailed route
was killed by the kernel for memory in its second iteration, beside S13's
two top sign-off runs, and was started again after S14.

Results
=======

Each stage's output is compared below. A GDS is compared with the dates of
its library and cell headers masked, and a SPEF differs only in its
``*DATE`` line.

=============================  ==========================  ==========================  ==========================
Output                         Tile                        Top A                       Top B
=============================  ==========================  ==========================  ==========================
synthesis netlist              same                        same                        same
floorplan to global route      same (2 to 7)               same (2 to 7)               same (2 to 7)
detailed route                 same                        same                        same
flavour repair                 \-                          same                        same
final database and netlist     same                        same                        same
final GDS                      same apart from dates       same apart from dates       same apart from dates
final SPEF                     \-                          same apart from the date    same apart from the date
abstract, Liberty, arcs        same, equal to the copies   \-                          \-
tile SPEF, three corners       same apart from the date    \-                          \-
=============================  ==========================  ==========================  ==========================

The detailed routes repeated the build folder's iterations exactly (the
tile 9,696, 2,039 and 1,597 violations in its first three, A 22,502,
4,439 and 3,171, B 26,027, 5,054 and 3,833), although they shared the
machine with other runs this time. The tops took from 00:18 to 03:03, B's
detailed route 64 minutes at a peak of 26.3 GB, and the tile's restarted
detailed route from 00:20 to 02:08.

Every database of both levels, from synthesis to the final GDS, is thus the
one that a build from an empty folder gives at S14's commit, and the
figures that S14 recorded in ``runs/signoff.csv`` are those of such a
build. ``make signoff`` itself has still started from an empty folder only
in S4, and X34 ran no sign-off run of its own.
