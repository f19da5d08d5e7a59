# ============================================================================
# trb.toml  Sign-off configuration of the top level
# ============================================================================

include = "signoff/trb.limits.toml"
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
lib  = { slow = "build/trb_channel/views/trb_channel_slow.lib", fast = "build/trb_channel/views/trb_channel_fast.lib" }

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
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are stitched after synthesis; the RTL ties scan_out low"
