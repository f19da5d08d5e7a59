.. ==========================================================================
.. t1_top_first_pass.rst  First top-level synthesis and placement
.. ==========================================================================

=============================================
T1: first top-level synthesis and placement
=============================================

The top flow (commit ce2554c, ``make -f flow/top/Makefile synth views
floorplan scan place check gated_flops``, four threads) ran on a channel
partition placed at eight comparators by the channel flow (26,249 cells,
block outline 103.95 x 182.52 um). Synthesis gave 19,042 cells with the
four partitions as black boxes and six SRAMs, about 18,000 of them the
top's own against the plan's 15,000, and 3,204 flops. From the floorplan
and placement reports::

    die               476.064 x 241.920 um
    band              55.080 um high from y = 186.840
    partition outline 103.950 x 182.520 um
    setup WNS slow (ps)               116.1
    setup TNS slow (ps)                 0.0
    slew violations                       1

The plain channels between partitions are 10.04 um wide. The die is 1.97
to 1, larger than the plan's 460 x 230 um because the partition is larger
than its 100 x 175 um estimate. The gate count over both netlists
(``flow/scripts/gated_flops.tcl``)::

    core flops          20566
    behind gates        19507 (94.9%, at least 90%)
    ungated              1059 (at most 1400)
    GATED FLOPS PASS

The worst paths are the host link's: the synchronized host reset to
``host_in_ready`` (+116.1 ps) and ``host_out_ready`` to the host-out FIFO's
read data (+119.5 ps). The sequencer's decision from ``match_boundary`` to
its state (13 levels) keeps +149 ps. The decoder's register read path from
``cfg_addr`` through the read multiplexer was -35 ps in an earlier run
without timing-driven placement and +146 ps in this one, so it is the first
candidate for a pipeline stage if the back end loses margin.

Open: one slew miss (395 ps against 320 ps) on the ``scan_in[8]`` wire to
chain 8's first flop; shift mode is judged only by ``signoff --early``,
because OpenSTA passes no clock through an ICG whose test enable is held at
1. Not run: clock trunk, trees, routing, hold.
