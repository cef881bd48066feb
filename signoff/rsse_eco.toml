# ============================================================================
# rsse_eco.toml  Sign-off configuration of a metal-only ECO of the block
# ============================================================================

# The ECO is the folder eco/$eco. Its layout, netlist and patched copy of the
# design are built under $build/eco/$eco by make metal-eco.
include = "signoff/rsse.limits.toml"
name    = "rsse_eco"
design  = "$build/eco/$eco/design/design.json"

[vars]
build = "build"
eco   = "sync_seen"

[files]
synth = "$build/eco/$eco/synth/rsse_named.v"
def   = "$build/eco/$eco/final.def"
gds   = "$build/eco/$eco/final.gds"

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------

# The released layout, rebuilt by make from the frozen design and held to the
# committed digest of its base layers before the ECO is made. The command
# holds the layers listed here to the start, so the ECO may change wires and
# vias from M1 to M4 alone. An ECO that needs more layers states them in its
# own change of this list.
[frozen]
start  = "$build/flow/final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a metal-only ECO rewires the pins of cells that the release already holds"

# No cell is added or removed. Release 1.3.1 (SYNC_SEEN and METAL 0x01)
# touches 16 nets, eleven of the release's nets and the five that it
# declares, and the command counts 15 of them rerouted: the open net of the
# METAL bit's tie-low cell has no wire.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 15

# The sections below are those of the block's own configuration, repeated
# because an included file may not set files or design a second time.

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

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
sdc  = ["constraints/rsse_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rsse_shift.sdc"]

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
name      = ["smp_*"]
modes     = ["shift"]
input_pct = [0, 45]

[[timing.port]]
name       = ["dec_*"]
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
reason = "flops are swapped for scan flops and stitched into eight chains after placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches at clock-domain changes and chain ends of the scan chains"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each taken through a reset synchronizer in every domain that it clears"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.u_*.req", "u_cdc.u_*.ack", "u_cdc.core_bank"]
reason = "four-phase request and acknowledge lines and the bank select, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.win_*", "u_cdc.core_read_data"]
reason = "window words are held from before the request until the acknowledge, and are taken under the synchronized request or acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.shadow_*"]
reason = "the shadow configuration is frozen while a commit is pending, and the core takes it only at the swap that follows the synchronized commit request"

# ----------------------------------------------------------------------------
# Registers of the ECO
# ----------------------------------------------------------------------------

# The RTL register u_ring.sync_seen is held by the spare flop
# spare_38_ring_0, whose name the base layers keep, so the rtl check finds
# no partner for it by name. The equiv check pairs them, because the ECO's
# synthesized netlist names that register after the spare
# (scripts/eco_register_names.py), and proves the next state of the flop
# and of ring_out[12] against the resynthesized RTL.
[[retimed]]
registers = ["u_ring.sync_seen"]
reason    = "a metal-only ECO holds the register in spare flop spare_38_ring_0, which keeps its released name; the equiv check pairs them by the register line of the ECO and proves both next states"

# ----------------------------------------------------------------------------
# Views of the ECO's block
# ----------------------------------------------------------------------------

# The abstract and timing models of the ECO's layout, made by make eco-views
# and committed in the ECO's folder by make eco-handoff-views. The release's
# views/ stay as they were.
[[rebuilt]]
committed = "eco/$eco/views/rsse.lef"
built     = "$build/eco/$eco/views/rsse.lef"

[[rebuilt]]
committed = "eco/$eco/views/rsse_*.lib"
built     = "$build/eco/$eco/views/rsse_*.lib"
