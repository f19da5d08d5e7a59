.. ==========================================================================
.. r2_channel_bank_gap.rst  Channel routed clean with a gap between ring banks
.. ==========================================================================

======================================================
R2: channel routed clean, first sign-off of the layout
======================================================

Run R1 left two M4 spacing markers where the upper ring bank of each column
abutted the lower one. R2 is the same netlist and clock-tree stage with the
upper banks placed 2.16 um higher (one row height and M4 pitch step). The
floorplan of commit 9778c36 is the one this run used, and its clock-tree stage
is that of 367042a (macro clock pins joined to the nearest leaf net, no
hold repair in shift mode). Eight threads were used from the floorplan on.
The stage summaries::

    route: 30016 cells, 4761 flops, utilization 56.6%, WNS 99.3 ps, TNS 0.0 ps at slow
    setup WNS fast (ps) 226.1, hold WNS fast (ps) 4.0, hold WNS slow (ps) 21.3,
    core_clk insertion slow (ps) 195.3 - 238.7, core_clk skew slow (ps) 43.4,
    probe_clk insertion slow (ps) 124.0 - 149.9, probe_clk skew slow (ps) 25.9,
    routing DRC markers 0, antenna nets 0, unrouted nets (0 or 1) 0
    final: fill cells 236521, utilization without fill (%) 56.6

Fill, the GDS and the three timing views were written. The core tree's
insertion is now 195 to 239 ps at the slow corner, within the partition
tree's 250 ps share of the specification's budget.

The sign-off command was then run on the routed partition (``signoff run
signoff/trb_channel.toml``, 5 min 26 s). Every layout, timing and constraint
check that it ran passed except one::

    FAIL  slack        33 of 36 items passed, 159 s
      fail hold/shift/SS: -0.046178 ns (at least 0),
        u_capture/lost_gray[9]$_DFF_P_/QN to u_capture/g_sync[9].u_sync/meta$_DFF_P_/D;
        33 of 10229 endpoints miss, by 0.8543 ns in all
      fail hold/shift/FF: -0.039871 ns (at least 0), 33 of 10229 endpoints miss
    PASS  structure, placement, electrical, crossings, grid, routing, macros,
          constrained, clocks, exceptions, sdc
    N/A   antenna      the kit has no antenna rules

In shift mode one scan clock drives both trees, so the paths from probe
flops into the core synchronizers, which have no hold check in functional
mode, launch on the probe tree (about 125 to 150 ps) and are captured on the
later core tree (195 to 239 ps). The flow had repaired shift hold only with
the functional constraints, where those paths are crossings. The clock-tree
stage now repairs hold a second time, in a session of its own with the shift
constraints (``flow/scripts/cts_shift.tcl``). Each SRAM clock pin also gets a
buffer of its own beside the pin, since at the fast corner the far end of a
long leaf wire cost about 40 ps of hold on every SRAM input.

The checks lock, design, bench, coverage, mutants, gatesim, equivalence,
power, IR, DRC, LVS and the others that need the top or a release were not
part of this run.
