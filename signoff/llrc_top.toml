# ============================================================================
# llrc_top.toml : sign-off configuration of the top, both revisions
# ============================================================================
include = ["signoff/llrc_top.limits.toml", "signoff/llrc_top.$variant.power.toml"]
name    = "llrc_top-$variant"
design  = "design.json"

# CI's early run names a folder without views, so that the tile is a black box.
# Each revision's supply enters at its bumps, listed in its own power file.
# A build folder other than the default is named with -D build=FOLDER, and
# the tile's views and layout with -D tile_views=FOLDER -D tile_gds=FILE.
# Only gatesim reads the tile's model, so CI, which has no tile netlist,
# names the tile's RTL there with -D tile_model=FILE.
[vars]
variant    = "reva"
build      = "build"
tile_views = "build/tile/views"
tile_gds   = "build/tile/9_final.gds"
tile_model = "$tile_views/llrc_tile_sim.v"

[files]
synth = "$build/top_$variant/1_synth.v"
odb   = "$build/top_$variant/9_final.odb"
gds   = "$build/top_$variant/9_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/sdc/llrc_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/llrc_top.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros and the hardened tile
# ----------------------------------------------------------------------------
# The kit's model of this register file has other port names than its LEF.
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/common/fakeregfile_128x64.v"]

# The tile is simulated from its final netlist (scripts/sim_netlist.py drops
# the physical-only cells), as laid out: its RTL's assertions would judge
# its registers at the first edge, before any reset has reached them.
[[macro]]
name  = "llrc_tile"
lef   = "$tile_views/llrc_tile.lef"
gds   = "$tile_gds"
model = ["$tile_model"]
lib   = { slow = "$tile_views/llrc_tile_slow.lib", typical = "$tile_views/llrc_tile_typical.lib", fast = "$tile_views/llrc_tile_fast.lib" }

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "core reset, asynchronous at the pin, two-stage synchronizer"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and stitched by location after placement"
