.. ==========================================================================
.. t4_top_route.rst  Top routed with its own trunk, ECO and sign-off
.. ==========================================================================

==============================================
T4: top routed with its own trunk, and its ECO
==============================================

Run T4 is the top of commit c7502c0 from the floorplan on, against the views
of the partition of run R5 (eight threads, ten for the ECO). The trunk rule
doubles the width on M6 and M7 only, the flow reads the clock gate's
sequential view without the arc condition that stops edges in shift mode,
and the detailed router stops after 24 passes. The views were replaced by
those of the partition after its ECO (run S6) once the top was placed. The
two abstracts are identical, so the top's stages were kept.

Trunk and balance
=================

::

    Trunk: 2 repeaters over 188.5 um up the middle channel, spine 1 steps of 114.0 um,
      tap wire lengths 170.7 170.7 171.0 171.0 um
    Partition pins at 285.4 - 286.1 ps, partition trees 199.1 - 229.5 ps, target middle 500.1 ps
    core_clk_top_delay: 5 buffers, flops at 473.0 - 528.9 ps, middle +0.9 ps from target
    core_clk_readout_delay: 2 buffers, flops at 470.0 - 510.8 ps, middle -9.7 ps from target
    cts: WNS 14.3 ps, hold WNS fast (ps) 1.3, core_clk insertion slow (ps) 467.3 - 531.0
    cts_shift: hold WNS 5.4 ps fast, 19.5 ps slow in shift mode

The partition pins see the clock 34 ps later than in T3, since the
partition's views of R5 load the gate more.

Routing
=======

Global routing again ended without overflow after extra iterations, with
the clock latencies on the routed estimate far above the placement's
(core flops of the top at 505 to 667 ps). After extraction they came out
below both::

    global_route: WNS -68.4 ps, hold WNS fast (ps) -63.3, hold violations 461,
      core_clk insertion slow (ps) 505.1 - 667.0, core_clk skew slow (ps) 161.9
    global_repair: WNS 18.3 ps, hold WNS fast (ps) -5.0, hold violations 1
    route: 22681 cells, 3204 flops, utilization 71.2%, WNS 13.2 ps, TNS 0.0 ps at slow
      hold WNS fast (ps) -22.0, hold violations 485,
      core_clk insertion slow (ps) 386.4 - 481.1, core_clk skew slow (ps) 94.8,
      host_clk insertion slow (ps) 193.7 - 278.6, host_clk skew slow (ps) 84.9,
      routing DRC markers 0, antenna nets 0, unrouted nets (0 or 1) 0

Detailed routing cleared every marker in its fifth pass (8,271 after the
first), in 77 minutes for the whole stage. The trunk's rectangle-only
markers of T3 did not return. Hold on the extracted wires missed at 485
endpoints by up to 22 ps at the fast corner, so the ECO stage now repairs
hold as well as slew, in functional mode and on the shift paths. On T4 it
inserted 1,699 hold buffers.

The host tree's skew of 84.9 ps at the slow corner is over the
specification's 80 ps.

ECO and what was not reached
============================

The ECO stage found 39 slew and 484 hold violations on the extracted wires,
inserted 1,699 hold buffers and rerouted 4,962 nets. Its detailed routing
was still in its first pass (2,280 markers at 30%) when the session's time
ran out, and it was stopped. The top therefore has no ECO database, fill,
GDS or views, and neither the sign-off command nor the flat checks have run
on a final top.

The clock report was tried on the routed database instead (netlist written
from ``route.odb``, the route stage's SPEF). It refused to run::

    Error: clock_report.tcl, 5 27 loaded drivers lack parasitics and 11 are
      partially annotated, such as core_clk_centre/Y, core_clk_node_east/A,
      core_clk_node_west/A, core_clk_readout_delay_1/A, core_clk_top_delay_1/A

The route stage's SPEF gives no parasitics for the trunk's nets, the only
ones with the double-width rule, and the cause was not found in the time
left. The route stage's latency
figures above (386 to 481 ps) therefore leave out the trunk's wires and are
too low. The next run checks the SPEF for every trunk net and, if the rule's
wires are what the extractor skips, keeps double spacing only.

``checks/slvt_share.tcl`` on the routed top with the four partitions of S6
counted 37 SLVT cells of 145,217 (0.0%, at most 32%).

Not run on T4: the ECO's routing, fill, GDS, views, ``signoff run
signoff/trb.toml``, flat timing, the clock and gate-enable reports, scan
shift through the top's chains on the routed netlist and geometry on the
routed top.
