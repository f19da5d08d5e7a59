.. ==========================================================================
.. r1_channel_first_route.rst  First routing of the channel partition
.. ==========================================================================

===============================================
R1: first clock tree and routing of the channel
===============================================

The channel partition of run P4's RTL went on through the new stages
(``make -f flow/channel/Makefile route``, four threads, a build folder of its
own): leaf trees of ``core_clk`` and ``probe_clk`` by the tree builder with
LVT buffers and clock wires estimated on M5, the SDC sourced again with the
tree built, setup and hold repair at both corners with a hold margin of
20 ps, global routing, antenna repair and detailed routing. The stage's
summary after extraction::

    route: 29546 cells, 4761 flops, utilization 56.4%, WNS 75.1 ps, TNS 0.0 ps at slow
    setup WNS slow (ps) 75.1, setup WNS fast (ps) 195.2, hold WNS fast (ps) 10.1,
    hold WNS slow (ps) 12.7, hold violations 0,
    core_clk insertion slow (ps) 207.5 - 286.4, latency spread slow (ps) 79.0,
    probe_clk insertion slow (ps) 136.2 - 186.5, latency spread slow (ps) 50.3,
    routing DRC markers 2, antenna nets 0, unrouted nets (0 or 1) 0

Detailed routing took 77 minutes of wall time and ended with two markers
that its later iterations did not clear::

    violation type: Metal Spacing
        srcs: net:read_data\[384\] inst:u_ring/g_bank\[2\].u_bank/u_ram
        bbox = (86.1500, 86.1600) - (86.1740, 86.2080) on Layer M4
    violation type: Metal Spacing
        srcs: net:read_data\[128\] inst:u_ring/g_bank\[0\].u_bank/u_ram
        bbox = (17.7760, 86.1600) - (17.8000, 86.2080) on Layer M4

Both lie on M4 at y = 86.16 um, at the top pin of a lower ring bank where the
upper bank abuts it, so the stage wrote ``route_failed.odb`` rather than
``route.odb``. The next run leaves a gap between the two banks of each
column. The core insertion of up to 286 ps is over the 250 ps that the
specification's budget gives the partition tree, and its 79 ps of spread is
most of the 100 ps of skew allowed across the die; both need the tree to be
built shorter before the top is balanced to it.

Not run: fill, GDS, views, sign-off checks on the routed database.
