.. ==========================================================================
.. r3_channel_signoff.rst  Channel to GDS and the first full sign-off run
.. ==========================================================================

==================================================
R3: channel to GDS and views, full sign-off run
==================================================

Run R3 is the partition of commit f08312e from synthesis to its views
(``make -f flow/channel/Makefile backend``, eight threads, 70 minutes of wall
time). Its clock-tree stage gives every SRAM clock pin a buffer of its own
and repairs hold a second time in shift mode with the core clock held 200 ps
back, the latency that the top's trunk and gate add in front of the
partition's ``core_clk`` pin. The stage summaries::

    cts_shift: hold WNS 10.2 ps fast, 17.4 ps slow in shift mode
    route: 30933 cells, 4761 flops, utilization 57.0%, WNS 18.9 ps, TNS 0.0 ps at slow
    hold WNS fast (ps) 5.6, hold WNS slow (ps) 27.3,
    core_clk insertion slow (ps) 196.3 - 240.0, core_clk skew slow (ps) 43.8,
    probe_clk insertion slow (ps) 123.5 - 152.1, probe_clk skew slow (ps) 28.5,
    routing DRC markers 0, antenna nets 0, unrouted nets (0 or 1) 0
    final: WNS 12.2 ps, fill cells 234222, utilization without fill (%) 57.0

The shift-mode repair added 770 buffers, most of them on the 40 or so paths
from probe flops into core synchronizers. Those paths are bounded to 800 ps
in functional mode, and the longest now takes 691 ps of it, which is why the
setup slack fell from R2's +99.3 ps to +12.2 ps at the final stage.

The full sign-off run (``signoff run signoff/trb_channel.toml -j 6``,
17 min 45 s) gave::

    PASS  structure placement grid crossings lvs routing equiv parasitics
          electrical slack corners macros power bench constrained clocks
          exceptions sdc coverage gatesim drc rtl size lock
    FAIL  design       fail macros: 1 macros of the RTL are missing from "macros": fakeram_256x64
    FAIL  ir           fail drop/VDD: 0.94371 % (at most 0.5), 6.61 mV at u_fifo/u_ram_high/u_ram (64.12, 16.08)
                       fail drop/VSS: 0.88143 % (at most 0.5), 6.17 mV at u_fifo/u_ram_high/u_ram (64.12, 16.08)
    FAIL  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught
    ERROR record       runs/signoff.csv has no row for trb_channel
    N/A   antenna (no rules in the kit), frozen, rebuilt, levels, goals, faults
    figures: power_mw=64.365 setup_slack_ns=0.012177 hold_slack_ns=0.005604

Setup and hold pass in both modes at both corners, and so do DRC and LVS.
The partition's design description listed three top-level RTL files (the
staging RAM wrapper among them), so the check found an SRAM in its RTL that
the partition does not use. The list now holds only the partition's files.

The drop is worst at the FIFO register file, whose M4 supply pins take their
current only where an M5 strap crosses them. With straps at a 5.4 um pitch,
one or two pairs cross the 8.36 um wide macro. The next run puts the straps
at 2.7 um, which keeps every strap of this run, so the top's connections to
them stay where they are.

Five mutants survived. Stimulus that shows them at the ports was added to
the testbench afterwards; the record of the bench lists the outcome.
