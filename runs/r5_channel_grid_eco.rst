.. ==========================================================================
.. r5_channel_grid_eco.rst  Channel with the denser grid, sign-off and ECO
.. ==========================================================================

=============================================
R5: channel with M5 straps at 2.7 um, and ECO
=============================================

Run R5 is the partition of commit f630b80 (``probe_valid`` registered at
its pin, M5 supply straps at 2.7 um) from synthesis to its views, eight
threads for the back end. Run R4, the denser grid alone on the RTL of R3,
was stopped in detailed routing once the RTL change was made, and nothing
of it is kept. R5's final stage first stopped with ``DPL-0050 No fillers
found for SLVTN``, since repair had used SLVT cells for the first time and
the fill list held LVT cells only. With SLVT fill added, the stage
summaries::

    route: 30632 cells, 4762 flops, utilization 56.9%, WNS 21.8 ps, TNS 0.0 ps at slow
    hold WNS fast (ps) 3.0, core_clk insertion slow (ps) 199.1 - 229.5,
    core_clk skew slow (ps) 30.4, probe_clk insertion slow (ps) 125.4 - 155.3,
    routing DRC markers 0, antenna nets 0, unrouted nets (0 or 1) 0
    final: WNS 18.4 ps, fill cells 235053, utilization without fill (%) 56.9

The full sign-off run (``signoff run signoff/trb_channel.toml --record
-j 6``, 17 min 46 s) passed every check but one::

    PASS  lock size structure design equiv placement crossings lvs parasitics
          slack corners clocks constrained exceptions sdc grid coverage bench
          power macros routing ir gatesim rtl drc mutants
    FAIL  electrical   slew/func/SS: 18 pins over; worst u_comparators/match[2]$_SDFF_PP0_/SI
                       0.365 ns (at most 0.32), u_registers/_06780_/A 0.3387 ns (at most 0.32)
    figures: power_mw=64.381 setup_slack_ns=0.018414 hold_slack_ns=0.002999

The static drop now passes its 0.5% share with 38 strap pins a rail, where
R3 read 0.94%. The slew misses are on nets whose extracted wire is longer
than the global route estimated, such as a scan connection to a comparator
flop, which the repair on global routes could not see.

ECO stage
=========

A scripted ECO stage (``flow/scripts/eco.tcl``) now runs between routing
and fill at both levels. It reads the routed database with its extracted
parasitics, runs ``repair_design`` under an incremental global route,
legalizes, destroys the wires of every net on a new, moved or resized
instance and routes again. On R5 it found 23 slew violations and rerouted
24 nets.

Run S6 is R5's routed database after that ECO (commit c63c648), with fill,
GDS and views written again. The views' abstract is identical to R5's. The
full sign-off run (``--record -j 6``, 19 min 3 s) passed every check::

    SIGNOFF PASS trb_channel: 27 passed; not applicable: frozen, antenna, rebuilt,
      levels, goals, faults, record
    figures: synth_cells=27031 cell_area_um2=4159.3 power_mw=64.381
      setup_slack_ns=0.018414 hold_slack_ns=0.002991

The ECO's figures, from its report::

    slew violations before     23
    nets rerouted              24
    slew violations            0
    eco: WNS 18.4 ps, hold WNS fast (ps) 3.0, core_clk insertion slow (ps) 199.2 - 229.6
