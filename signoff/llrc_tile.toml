# ============================================================================
# llrc_tile.toml : sign-off configuration of the tile partition
# ============================================================================
include = "signoff/llrc_tile.limits.toml"
design  = "designs/llrc_tile.json"

# A build folder other than the default is named with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/tile/1_synth.v"
odb   = "$build/tile/9_final.odb"
gds   = "$build/tile/9_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/sdc/llrc_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/llrc_tile.shift.sdc"]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# Every tile port is registered in the tile and in the hub, and the cycle
# between them is split evenly.
[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# The tester drives and samples every port within 30% of the shift period
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The kit's model of this register file has other port names than its LEF.
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/common/fakeregfile_128x64.v"]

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
# The tile wraps each row at L, the non-filler length, and never needs Ncb
# itself; the port stays so that every tile sees the whole descriptor.
[[allow]]
what   = "unread_input"
names  = ["cfg_ncb"]
reason = "rows wrap at L; Ncb is carried for the descriptor but not used inside the tile"

# The tile has no test-only logic: its clock gates take scan_en as their
# test enable and its resets come from the hub's registers.
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "no tile logic depends on test mode; scan_en alone opens the clock gates in shift"

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------
# The top's bench reaches the tile only through the hub. This bench drives the
# tile's own ports with descriptors and fills that the hub never sends.
[[extra_bench]]
top      = "llrc_tile_tb"
files    = ["tb/tile/llrc_tile_tb.sv"]
plusargs = ["+test=wrap", "+test=high_filler", "+test=reserve", "+test=depth"]
