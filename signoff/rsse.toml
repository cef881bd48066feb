# ============================================================================
# rsse.toml  Sign-off configuration of the block
# ============================================================================

include = "signoff/rsse.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/rsse.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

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
# Committed views
# ----------------------------------------------------------------------------

# The abstract and timing models under views/ are copies of the built ones,
# made by make handoff-views.
[[rebuilt]]
committed = "views/rsse.lef"
built     = "build/views/rsse.lef"

[[rebuilt]]
committed = "views/rsse_*.lib"
built     = "build/views/rsse_*.lib"

# The digest of the base layers of the released layout, made by make
# base-layers-view. Every metal-only ECO holds its rebuilt start to it.
[[rebuilt]]
committed = "views/rsse_base_layers.txt"
built     = "build/flow/rsse_base_layers.txt"

# ----------------------------------------------------------------------------
# Faults of the REVISION register
# ----------------------------------------------------------------------------

# Each patch breaks the read of REVISION at 0x007 or its neighbours, which
# the testbench's ring run must catch.
[[fault]]
patch = "tests/cases/faults_revision/decode_at_006.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults_revision/metal_bit2_inverted.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults_revision/base_changed.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults_revision/readable_at_023.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults_revision/write_sets_error.patch"
fails = "bench"

# A METAL change in the RTL alone leaves the model's REVISION behind.
[[fault]]
name    = "metal_rtl_only"
patch   = "tests/cases/faults_revision/metal_rtl_only.patch"
command = "make -C model check"
says    = "model 0x00001400, RTL 0x00001401"
