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

# Handshakes and status
[[crossing]]
scheme = "synchroniser"
from   = ["start_request_reg", "release_request_reg"]
reason = "each request is a level held until its acknowledge is seen and enters the core through a two-stage synchronizer (Plan, section 6.1)"

[[crossing]]
scheme = "synchroniser"
from   = ["start_ack_reg", "release_ack_reg", "core_rst_n_reg", "status_active_reg", "status_received_reg", "status_length_error_reg", "status_bad_request_reg"]
reason = "every core level read by the fabric has a two-stage synchronizer of its own (Interface, section 2.4)"

# Descriptor copy
[[crossing]]
scheme = "qualified"
from   = ["mode_word[*]_reg", "lift_word[*]_reg", "u_regs.cfg_bg_reg", "filler_word[*]_reg", "rv_word[*]_reg", "scramble_word[*]_reg", "symbols_word[*]_reg"]
reason = "the core copies the descriptors only at the synchronized start, and the fabric refuses or holds every descriptor write until that handshake has closed (Interface, section 3)"

# The tile's timing model checks its scan inputs against clk, so the untimed
# scan_in ports appear to enter the core domain in functional mode. The scan
# muxes inside the tile take them only with scan_en high.
[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_tile_*.scan_in"]
modes  = ["func"]
reason = "scan shift path into each tile's first chain flop, which takes its scan input only in shift mode (Plan, section 6.4)"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and stitched by location after placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["hrdata[31]"]
reason = "no register field reaches bit 31 and the ID value has it clear, so that bit always reads 0 (Interface, section 2)"

[[allow]]
what   = "unread_input"
names  = ["hburst", "hprot"]
reason = "bursts are taken as single transfers, and the burst type and protection are ignored (Interface, section 3)"

[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "a transfer is taken on htrans[1] alone, so sequential and non-sequential transfers are served alike (Interface, section 3)"

[[allow]]
what   = "unread_input"
names  = ["hwdata[31]"]
reason = "no register field reaches bit 31, and reserved bits ignore writes (Interface, section 2)"
