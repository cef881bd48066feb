# ============================================================================
# rsse_pair_eco.toml  Sign-off configuration of the harness of an ECO
# ============================================================================

# Two copies of the block after the metal-only ECO eco/$eco. The patched
# copy of the design, the block's layout and views and this harness are
# built under $build/eco/$eco by make metal-eco and the targets of
# flow/eco_pair.mk.
include = "signoff/rsse_pair.limits.toml"
name    = "rsse_pair_eco"
design  = "$build/eco/$eco/design/designs/rsse_pair.json"

# The harness netlist holds the two copies alone. Port buffers, taps and
# fill are added in its layout.
cells = 2

# The ECO's views, GDS and the run of its own configuration, which the levels
# check reads
[vars]
build     = "build"
eco       = "sync_seen"
views     = "$build/eco/$eco/views"
view_stem = "rsse"
block_gds = "$build/eco/$eco/final.gds"
block_run = "$build/signoff/rsse_eco/report.json"

[files]
synth = "$build/eco/$eco/pair/synth/rsse_pair.v"
def   = "$build/eco/$eco/pair/flow/final.def"
gds   = "$build/eco/$eco/pair/flow/final.gds"

# The sections below are those of signoff/rsse_pair.toml, repeated because an
# included file may not set files or design a second time. make
# eco-pair-config holds them equal.

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Both copies are the hardened block, timed by its views and simulated as
# its RTL.
[[macro]]
name    = "rsse"
lef     = "$views/$view_stem.lef"
gds     = "$block_gds"
lib     = { slow = "$views/${view_stem}_SS.lib", typical = "$views/${view_stem}_TT.lib", fast = "$views/${view_stem}_FF.lib" }
report  = "$block_run"

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rsse_pair_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rsse_pair_shift.sdc"]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# Drivers and loads of every port, in both modes
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Scan ports are idle while scan_en is low and keep a tenth of the period.
[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_pct = [0, 10]

[[timing.port]]
name       = ["scan_out*"]
modes      = ["func"]
output_pct = [0, 10]

# In shift mode the functional ports keep their shares of the 10 ns period.
[[timing.port]]
name      = ["*smp_*"]
modes     = ["shift"]
input_pct = [0, 45]

[[timing.port]]
name       = ["*dec_*"]
modes      = ["shift"]
output_pct = [0, 40]

[[timing.port]]
name      = ["ring_in*", "sync_in"]
modes     = ["shift"]
input_pct = [0, 50]

[[timing.port]]
name       = ["ring_out*", "sync_out"]
modes      = ["shift"]
output_pct = [0, 50]

[[timing.port]]
name      = ["scan_in*"]
modes     = ["shift"]
input_pct = [0, 40]

[[timing.port]]
name       = ["scan_out*"]
modes      = ["shift"]
output_pct = [0, 40]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the copies' flops are swapped for scan flops and stitched into eight chains in the block's layout, and the RTL of the copies carries no chains"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# The copies' own synchronizers are inside their layout, where this level
# cannot see them. The block's own sign-off judges them.
[[crossing]]
scheme = "other"
from   = ["c0_core_rst_n", "c1_core_rst_n", "ring_rst_n"]
reason = "asynchronous reset pins of the copies, each taken inside its copy through a reset synchronizer in every domain that it clears, and the ring reset through both copies"

[[crossing]]
scheme = "static"
from   = ["scan_in[0]", "u_copy0.scan_out[0]"]
modes  = ["func"]
reason = "chain 0 starts in each copy's ring domain, and scan inputs are not read while scan_en is low in this mode"

[[crossing]]
scheme = "other"
from   = ["scan_in[0]", "u_copy0.scan_out[0]"]
modes  = ["shift"]
reason = "while shifting, both clocks come from the tester's one 100 MHz source, and the constraints of this mode time chain 0 into each copy's ring domain as a synchronous path"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Bumps feed the chip grid at the M9 straps under each 16 um pad. The lists
# are flow/pair/pdn.tcl's feed_points.toml for the current grid and bump
# plan, copied here; make eco-pair-gds stops when the two differ.
[power]
mode = "func"
# FEED POINTS BEGIN
sources.VDD = [["M9", 5.540, 15.540], ["M9", 21.540, 65.540], ["M9", 13.540, 65.540], ["M9", 5.540, 65.540], ["M9", 21.540, 115.540], ["M9", 13.540, 115.540], ["M9", 5.540, 115.540], ["M9", 21.540, 165.540], ["M9", 13.540, 165.540], ["M9", 5.540, 165.540], ["M9", 21.540, 215.540], ["M9", 13.540, 215.540], ["M9", 5.540, 215.540], ["M9", 21.540, 265.540], ["M9", 13.540, 265.540], ["M9", 5.540, 265.540], ["M9", 21.540, 315.540], ["M9", 13.540, 315.540], ["M9", 5.540, 315.540], ["M9", 21.540, 365.540], ["M9", 13.540, 365.540], ["M9", 5.540, 365.540], ["M9", 45.540, 40.540], ["M9", 37.540, 40.540], ["M9", 45.540, 90.540], ["M9", 37.540, 90.540], ["M9", 45.540, 140.540], ["M9", 37.540, 140.540], ["M9", 45.540, 190.540], ["M9", 37.540, 190.540], ["M9", 45.540, 240.540], ["M9", 37.540, 240.540], ["M9", 45.540, 290.540], ["M9", 37.540, 290.540], ["M9", 45.540, 340.540], ["M9", 37.540, 340.540], ["M9", 45.540, 390.540], ["M9", 37.540, 390.540], ["M9", 69.540, 65.540], ["M9", 61.540, 65.540], ["M9", 69.540, 115.540], ["M9", 61.540, 115.540], ["M9", 69.540, 165.540], ["M9", 61.540, 165.540], ["M9", 69.540, 215.540], ["M9", 61.540, 215.540], ["M9", 69.540, 265.540], ["M9", 61.540, 265.540], ["M9", 69.540, 315.540], ["M9", 61.540, 315.540], ["M9", 69.540, 365.540], ["M9", 61.540, 365.540], ["M9", 93.540, 40.540], ["M9", 85.540, 40.540], ["M9", 93.540, 90.540], ["M9", 85.540, 90.540], ["M9", 93.540, 140.540], ["M9", 85.540, 140.540], ["M9", 93.540, 190.540], ["M9", 85.540, 190.540], ["M9", 93.540, 240.540], ["M9", 85.540, 240.540], ["M9", 93.540, 290.540], ["M9", 85.540, 290.540], ["M9", 93.540, 340.540], ["M9", 85.540, 340.540], ["M9", 93.540, 390.540], ["M9", 85.540, 390.540], ["M9", 117.540, 65.540], ["M9", 109.540, 65.540], ["M9", 117.540, 115.540], ["M9", 109.540, 115.540], ["M9", 117.540, 165.540], ["M9", 109.540, 165.540], ["M9", 117.540, 215.540], ["M9", 109.540, 215.540], ["M9", 117.540, 265.540], ["M9", 109.540, 265.540], ["M9", 117.540, 315.540], ["M9", 109.540, 315.540], ["M9", 117.540, 365.540], ["M9", 109.540, 365.540], ["M9", 141.540, 40.540], ["M9", 133.540, 40.540], ["M9", 141.540, 90.540], ["M9", 133.540, 90.540], ["M9", 141.540, 140.540], ["M9", 133.540, 140.540], ["M9", 141.540, 190.540], ["M9", 133.540, 190.540], ["M9", 141.540, 240.540], ["M9", 133.540, 240.540], ["M9", 141.540, 290.540], ["M9", 133.540, 290.540], ["M9", 141.540, 340.540], ["M9", 133.540, 340.540], ["M9", 141.540, 390.540], ["M9", 133.540, 390.540], ["M9", 165.540, 65.540], ["M9", 157.540, 65.540], ["M9", 157.540, 115.540], ["M9", 157.540, 165.540], ["M9", 165.540, 215.540], ["M9", 157.540, 215.540], ["M9", 165.540, 265.540], ["M9", 157.540, 265.540], ["M9", 157.540, 315.540], ["M9", 157.540, 365.540], ["M9", 197.540, 40.540], ["M9", 189.540, 40.540], ["M9", 181.540, 40.540], ["M9", 197.540, 90.540], ["M9", 189.540, 90.540], ["M9", 181.540, 90.540], ["M9", 197.540, 240.540], ["M9", 189.540, 240.540], ["M9", 181.540, 240.540], ["M9", 221.540, 65.540], ["M9", 213.540, 65.540], ["M9", 205.540, 65.540], ["M9", 221.540, 215.540], ["M9", 213.540, 215.540], ["M9", 205.540, 215.540], ["M9", 221.540, 265.540], ["M9", 213.540, 265.540], ["M9", 205.540, 265.540], ["M9", 245.540, 40.540], ["M9", 237.540, 40.540], ["M9", 245.540, 90.540], ["M9", 237.540, 90.540], ["M9", 245.540, 240.540], ["M9", 237.540, 240.540], ["M9", 269.540, 65.540], ["M9", 261.540, 65.540], ["M9", 269.540, 215.540], ["M9", 261.540, 215.540], ["M9", 269.540, 265.540], ["M9", 261.540, 265.540], ["M9", 293.540, 40.540], ["M9", 285.540, 40.540], ["M9", 293.540, 90.540], ["M9", 285.540, 90.540], ["M9", 293.540, 240.540], ["M9", 285.540, 240.540], ["M9", 317.540, 65.540], ["M9", 309.540, 65.540], ["M9", 317.540, 215.540], ["M9", 309.540, 215.540], ["M9", 317.540, 265.540], ["M9", 309.540, 265.540]]
sources.VSS = [["M9", 17.540, 40.540], ["M9", 9.540, 40.540], ["M9", 17.540, 90.540], ["M9", 9.540, 90.540], ["M9", 17.540, 140.540], ["M9", 9.540, 140.540], ["M9", 17.540, 190.540], ["M9", 9.540, 190.540], ["M9", 17.540, 240.540], ["M9", 9.540, 240.540], ["M9", 17.540, 290.540], ["M9", 9.540, 290.540], ["M9", 17.540, 340.540], ["M9", 9.540, 340.540], ["M9", 41.540, 15.540], ["M9", 33.540, 15.540], ["M9", 41.540, 65.540], ["M9", 33.540, 65.540], ["M9", 41.540, 115.540], ["M9", 33.540, 115.540], ["M9", 41.540, 165.540], ["M9", 33.540, 165.540], ["M9", 41.540, 215.540], ["M9", 33.540, 215.540], ["M9", 41.540, 265.540], ["M9", 33.540, 265.540], ["M9", 41.540, 315.540], ["M9", 33.540, 315.540], ["M9", 41.540, 365.540], ["M9", 33.540, 365.540], ["M9", 65.540, 40.540], ["M9", 57.540, 40.540], ["M9", 65.540, 90.540], ["M9", 57.540, 90.540], ["M9", 65.540, 140.540], ["M9", 57.540, 140.540], ["M9", 65.540, 190.540], ["M9", 57.540, 190.540], ["M9", 65.540, 240.540], ["M9", 57.540, 240.540], ["M9", 65.540, 290.540], ["M9", 57.540, 290.540], ["M9", 65.540, 340.540], ["M9", 57.540, 340.540], ["M9", 97.540, 15.540], ["M9", 89.540, 15.540], ["M9", 81.540, 15.540], ["M9", 97.540, 65.540], ["M9", 89.540, 65.540], ["M9", 81.540, 65.540], ["M9", 97.540, 115.540], ["M9", 89.540, 115.540], ["M9", 81.540, 115.540], ["M9", 97.540, 165.540], ["M9", 89.540, 165.540], ["M9", 81.540, 165.540], ["M9", 97.540, 215.540], ["M9", 89.540, 215.540], ["M9", 81.540, 215.540], ["M9", 97.540, 265.540], ["M9", 89.540, 265.540], ["M9", 81.540, 265.540], ["M9", 97.540, 315.540], ["M9", 89.540, 315.540], ["M9", 81.540, 315.540], ["M9", 97.540, 365.540], ["M9", 89.540, 365.540], ["M9", 81.540, 365.540], ["M9", 121.540, 40.540], ["M9", 113.540, 40.540], ["M9", 105.540, 40.540], ["M9", 121.540, 90.540], ["M9", 113.540, 90.540], ["M9", 105.540, 90.540], ["M9", 121.540, 140.540], ["M9", 113.540, 140.540], ["M9", 105.540, 140.540], ["M9", 121.540, 190.540], ["M9", 113.540, 190.540], ["M9", 105.540, 190.540], ["M9", 121.540, 240.540], ["M9", 113.540, 240.540], ["M9", 105.540, 240.540], ["M9", 121.540, 290.540], ["M9", 113.540, 290.540], ["M9", 105.540, 290.540], ["M9", 121.540, 340.540], ["M9", 113.540, 340.540], ["M9", 105.540, 340.540], ["M9", 145.540, 15.540], ["M9", 137.540, 15.540], ["M9", 145.540, 65.540], ["M9", 137.540, 65.540], ["M9", 145.540, 115.540], ["M9", 137.540, 115.540], ["M9", 145.540, 165.540], ["M9", 137.540, 165.540], ["M9", 145.540, 215.540], ["M9", 137.540, 215.540], ["M9", 145.540, 265.540], ["M9", 137.540, 265.540], ["M9", 145.540, 315.540], ["M9", 137.540, 315.540], ["M9", 145.540, 365.540], ["M9", 137.540, 365.540], ["M9", 169.540, 40.540], ["M9", 161.540, 40.540], ["M9", 169.540, 90.540], ["M9", 161.540, 90.540], ["M9", 161.540, 140.540], ["M9", 161.540, 190.540], ["M9", 169.540, 240.540], ["M9", 161.540, 240.540], ["M9", 169.540, 290.540], ["M9", 161.540, 290.540], ["M9", 161.540, 340.540], ["M9", 193.540, 15.540], ["M9", 185.540, 15.540], ["M9", 193.540, 65.540], ["M9", 185.540, 65.540], ["M9", 193.540, 265.540], ["M9", 185.540, 265.540], ["M9", 217.540, 40.540], ["M9", 209.540, 40.540], ["M9", 217.540, 90.540], ["M9", 209.540, 90.540], ["M9", 217.540, 240.540], ["M9", 209.540, 240.540], ["M9", 217.540, 290.540], ["M9", 209.540, 290.540], ["M9", 241.540, 15.540], ["M9", 233.540, 15.540], ["M9", 241.540, 65.540], ["M9", 233.540, 65.540], ["M9", 241.540, 265.540], ["M9", 233.540, 265.540], ["M9", 265.540, 40.540], ["M9", 257.540, 40.540], ["M9", 265.540, 90.540], ["M9", 257.540, 90.540], ["M9", 265.540, 240.540], ["M9", 257.540, 240.540], ["M9", 265.540, 290.540], ["M9", 257.540, 290.540], ["M9", 297.540, 15.540], ["M9", 289.540, 15.540], ["M9", 281.540, 15.540], ["M9", 297.540, 65.540], ["M9", 289.540, 65.540], ["M9", 281.540, 65.540], ["M9", 297.540, 265.540], ["M9", 289.540, 265.540], ["M9", 281.540, 265.540], ["M9", 313.540, 40.540], ["M9", 305.540, 40.540], ["M9", 313.540, 90.540], ["M9", 305.540, 90.540], ["M9", 322.436, 140.540], ["M9", 322.436, 190.540], ["M9", 313.540, 240.540], ["M9", 305.540, 240.540], ["M9", 313.540, 290.540], ["M9", 305.540, 290.540]]
# FEED POINTS END
