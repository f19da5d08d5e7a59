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

# ============================================================================
# Port budgets
# ============================================================================

# Probe buses are source-synchronous and timed against the forwarded clock's pin
[[timing.port]]
name     = "probe_data*"
input_ns = [0.040, 0.450]
against  = "pin"
driver   = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name     = "probe_valid"
input_ns = [0.040, 0.450]
against  = "pin"
driver   = "BUFx4_ASAP7_75t_L"

# Core-side ports leave 60% of the period to the top's wires and registers
[[timing.port]]
name      = "*"
input_ns  = [0.020, 0.566]
output_ns = [0.0, 0.566]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4

# ============================================================================
# Clock-domain crossings
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["capture", "u_capture.lost_count[15]", "u_capture.lost_gray", "u_fifo.arm_acknowledge", "u_fifo.arm_toggle",
          "u_fifo.u_read.read_gray", "u_fifo.u_read.u_handshake.acknowledge", "u_fifo.u_read.u_handshake.hold",
          "u_fifo.u_write.u_handshake.acknowledge", "u_fifo.u_write.u_handshake.hold", "u_fifo.u_write.write_gray",
          "u_fifo.u_write.write_count[6]", "u_fifo.u_write.write_pointer_plus[1]"]
reason = "Gray pointers, lost-frame count, capture enable and FIFO handshakes, each into a trb_sync. Synthesis merges equal registers, so two bits of the write side's Gray pointer can carry the names of their equals: bit 6 that of the binary pointer's bit 6, and bit 0 that of bit 1 of the next pointer (p[1] ^ p[0] in both)"

[[crossing]]
scheme = "reset"
from   = ["probe_rst_n"]
to     = ["u_capture.u_sync_reset.meta"]
reason = "raw probe reset into its synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_fifo.flush_pointer"]
to     = ["u_fifo.flush_target"]
reason = "flush pointer held from its note until the core side has taken it after the arm acknowledge; a probe reset that sets it to 0 meanwhile also starts the FIFO's reset exchange, during which the core side drops what it took"
