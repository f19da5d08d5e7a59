# ============================================================================
# trb_channel.toml  Sign-off configuration of the channel partition
# ============================================================================

include = "signoff/trb_channel.limits.toml"
design  = "designs/trb_channel.json"

[files]
synth = "build/trb_channel/synth.v"
odb   = "build/trb_channel/final.odb"
gds   = "build/trb_channel/final.gds"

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

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/trb_channel.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/trb_channel_shift.sdc"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are stitched after synthesis; the RTL ties scan_out low"
