# ============================================================================
# trb.toml  Sign-off configuration of the top level
# ============================================================================

include = ["signoff/trb.limits.toml", "signoff/trb_bumps.toml"]
design  = "design.json"

[files]
synth = "build/trb/synth.v"
odb   = "build/trb/final.odb"
gds   = "build/trb/final.gds"

# ============================================================================
# Macros
# ============================================================================

# The shipped RAM models OR a write into the old word and the register
# file's has other ports, so overwrite models of our own stand in.
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name = "trb_channel"
lef  = "build/trb_channel/views/trb_channel.lef"
gds  = "build/trb_channel/final.gds"
lib  = { slow = "build/trb_channel/views/trb_channel_slow.lib", typical = "build/trb_channel/views/trb_channel_typ.lib", fast = "build/trb_channel/views/trb_channel_fast.lib" }

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/trb.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/trb_shift.sdc"]

# ============================================================================
# Port budgets beyond the specification's
# ============================================================================

# Scan ports: a tester's budget at 100 MHz in shift, and a small one in
# functional mode, where scan_en holds the chains out of the paths
[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.020, 0.300]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.300]

[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [0.020, 4.000]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 4.000]

# The functional budgets of the probe buses and the host link hold in shift too,
# against the mean arrival of the shift clock
[[timing.port]]
name     = "probe*_data*"
modes    = ["shift"]
input_ns = [0.040, 0.450]

[[timing.port]]
name     = "probe*_valid"
modes    = ["shift"]
input_ns = [0.040, 0.450]

[[timing.port]]
name      = "host_in_*"
modes     = ["shift"]
input_ns  = [0.0, 0.880]
output_ns = [0.0, 0.880]

[[timing.port]]
name      = "host_out_*"
modes     = ["shift"]
input_ns  = [0.0, 0.880]
output_ns = [0.0, 0.880]

# Drivers and loads of every port: a mid-size buffer in the processor array
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are stitched after synthesis; the RTL ties scan_out low"
