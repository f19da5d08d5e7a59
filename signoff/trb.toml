# ============================================================================
# trb.toml  Sign-off configuration of the top level
# ============================================================================

include = ["signoff/trb.limits.toml", "signoff/trb_bumps.toml"]
design  = "design.json"

# The top's build folder; another one is judged with -D top_build=FOLDER
[vars]
top_build = "build/trb"

[files]
synth = "$top_build/synth.v"
odb   = "$top_build/final.odb"
gds   = "$top_build/final.gds"

# The top's hand-off abstract and timing views, committed by make
# views-commit, against the ones that flow/scripts/views.tcl last wrote
[[rebuilt]]
committed = "views/trb.lef"
built     = "$top_build/views/trb.lef"

[[rebuilt]]
committed = "views/trb_*.lib"
built     = "$top_build/views/trb_*.lib"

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

# ============================================================================
# Clock-domain crossings
# ============================================================================

# The partitions' own crossings are judged at their level (trb_channel.toml).

[[crossing]]
scheme = "synchroniser"
from   = ["u_host_in_fifo.u_read.read_gray", "u_host_in_fifo.u_read.u_handshake.acknowledge",
          "u_host_in_fifo.u_read.u_handshake.hold", "u_host_in_fifo.u_write.u_handshake.acknowledge",
          "u_host_in_fifo.u_write.u_handshake.hold", "u_host_in_fifo.u_write.write_gray",
          "u_host_out_fifo.u_read.read_gray", "u_host_out_fifo.u_read.u_handshake.acknowledge",
          "u_host_out_fifo.u_read.u_handshake.hold", "u_host_out_fifo.u_write.u_handshake.acknowledge",
          "u_host_out_fifo.u_write.u_handshake.hold", "u_host_out_fifo.u_write.write_gray",
          "u_host_out_drain.taken_gray", "u_host_in_fifo.u_write.write_count[6]",
          "u_host_in_fifo.u_write.write_pointer_plus[1]", "u_host_out_fifo.u_write.write_count[6]",
          "u_host_out_fifo.u_write.write_pointer_plus[1]", "u_host_out_drain.taken_count[6]"]
reason = "Gray pointers, the outbound count of words taken by the host, and reset handshakes of the two host FIFOs between core_clk and host_clk, each into a trb_sync. Synthesis merges equal registers, so some Gray bits carry the names of their equals: bit 6 that of the binary count's bit 6, and the write side's bit 0 that of bit 1 of the next pointer (p[1] ^ p[0] in both)"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_reset_control.u_core_reset_sync.meta"]
reason = "raw core reset into its synchronizer on core_clk"

[[crossing]]
scheme = "reset"
from   = ["host_rst_n"]
to     = ["u_reset_control.u_host_reset_core_sync.meta", "u_reset_control.u_host_reset_sync.meta"]
reason = "raw host reset into its synchronizers on core_clk and host_clk"

[[crossing]]
scheme = "reset"
from   = ["u_reset_control.core_reset"]
to     = ["u_reset_control.u_core_reset_host_sync.meta"]
reason = "synchronized core reset into its synchronizer on host_clk, which closes the host ports (interface specification, resets)"

[[crossing]]
scheme = "reset"
from   = ["probe*_rst_n"]
to     = ["u_reset_control.gen_probe_reset[*].u_probe_reset_sync.meta"]
reason = "raw probe reset into its synchronizer on core_clk, which holds the channel's gate open during the FIFO reset handshake"

[[crossing]]
scheme = "other"
from   = ["probe*_rst_n"]
to     = ["u_channel*.probe_rst_n"]
reason = "raw probe reset into the partition's pin; the partition synchronizes it on its probe clock (its reset crossing, judged at its level)"
