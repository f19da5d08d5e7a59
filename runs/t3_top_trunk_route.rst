.. ==========================================================================
.. t3_top_trunk_route.rst  Top with its own trunk, first routing attempt
.. ==========================================================================

=================================================
T3: top with its own clock trunk, first routing
=================================================

Run T3 took the top of commit f08312e from synthesis through the new stages
against the views of the routed partition of run R3: floorplan with the
staging banks raised (band 59.4 um, die 475.6 x 246.2 um), scan, placement,
the trunk and leaf trees, and routing (four threads to placement, six
after). Placement met setup with +100.6 ps at the slow corner.

Trunk and balance
=================

The trunk script placed two repeaters over the 188.5 um run up the middle
channel and one H-tree level of 114 um to each node, with tap wire lengths of
170.7 to 171.0 um. The balance loop then grew the two delay chains::

    Partition pins at 251.0 - 251.3 ps, partition trees 196.3 - 240.0 ps, target middle 469.3 ps
    core_clk_top_delay: 4 buffers, flops at 439.8 - 489.6 ps, middle -4.6 ps from target
    core_clk_readout_delay: 2 buffers, flops at 454.4 - 494.4 ps, middle +5.1 ps from target
    cts: WNS 11.7 ps, hold WNS fast (ps) 1.6, core_clk insertion slow (ps) 437.7 - 500.2,
         core_clk skew slow (ps) 62.5, host_clk insertion slow (ps) 233.5 - 256.2

Before that, a development run on the T2 placement had shown why the gate
cell had to change: the ``ICGx1`` RVT gate drove the partition pin with
166 ps of slew and took 89 ps, and with repeaters every 60 um the partition
pins saw the clock at 348 ps. ``ICGx4`` LVT and repeaters at most 120 um
apart brought the pins to 250 ps.

Global routing
==============

Global routing ended without overflow, but the clock latencies estimated on
the routed wires grew well beyond those on the placement estimate::

    global_route: WNS -103.7 ps, hold WNS fast (ps) -79.6, hold violations 591,
      core_clk insertion slow (ps) 482.0 - 614.1, core_clk skew slow (ps) 132.1,
      host_clk insertion slow (ps) 233.2 - 292.7, host_clk skew slow (ps) 59.5
    global_repair: WNS 11.7 ps, hold WNS fast (ps) -11.4, hold violations 12

A development run with the same trees listed every top flop's latency on the
global routes. The latest lie at the band's centre (up to 632 ps at
x = 200 to 280 um), where the wires of the staging banks and the merge meet,
and a level-three leaf net there carried 59 fF instead of the 31 fF of the
placement estimate. The partition pins moved from 251 to 265 to 284 ps.
The flow's partition channel run showed the opposite trend after extraction
(its tree fell from 228 to 265 ps on global routes to 196 to 240 ps
extracted), so these figures need the extracted run before a fix is chosen.

Detailed routing
================

Detailed routing went from 8,698 markers after the first pass to 24 after
the fifth and then stayed at 24 for ten passes, each of about three minutes.
Every marker is a rectangle-only violation on M5 of a trunk net::

    24 violation type: Rect Only
     3   srcs: net:core_clk
    12   srcs: net:core_clk_centre
     9   srcs: net:core_clk_node_west

The trunk's non-default rule doubled the width on every layer, and a
double-width M5 wire that jogs or meets a via is not a rectangle. The run was
stopped in its seventeenth pass, so no database, fill, GDS or views exist of
T3. The rule now doubles the width on M6 and M7 only and keeps double
spacing everywhere, and the top's detailed routing stops after 24 passes, so
that markers left over reach an ECO stage instead of the pass limit of 64.
