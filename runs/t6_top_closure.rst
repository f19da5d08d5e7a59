.. ==========================================================================
.. t6_top_closure.rst  Closure of the top's misses of run ST5, by class
.. ==========================================================================

======================================================
R6 and T6: both levels rebuilt, the top's misses fixed
======================================================

Run ST5 left the top with setup and hold misses, clock slew, electrical
slew and IR drop at sign-off, and core skew, host insertion delay and two
flops in a plain channel among the project's own checks. Run T6 takes the
host link's register slices (RTL commit f4a6a84) and the flow fixes of
commits e27ad48 to bc2ac38 through the top again. Each fix was judged at
placement or at the clock-tree stage first.

R6: the partition from a clean checkout
=======================================

A clean clone of commit 2bcf18d ran ``make channel-backend`` and ``make
signoff-channel`` at four threads: synthesis to views in 2 h 40 min (detailed
routing 61 min, the ECO stage's routing about 60 min), then the sign-off run
in 33 min::

    SIGNOFF PASS trb_channel: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    setup_slack_ns=0.018414 hold_slack_ns=0.012089 power_mw=64.382 die_area_um2=18963

The route stage's report equals run S6's line for line. The ECO differs,
since the ECO stage has changed since S6 (it repairs setup, and only new
and resized cells are legalized): hold +12.1 ps against +3.0 ps, 265,482
standard cells against 265,670 (fill included). The lock check reads N/A in
a clone outside the project's folder; the same build was therefore signed
off again from the project's checkout (run SR6), where it passes too. The
top of T6 takes R6's views from its ECO stage on; its clock-tree stage
measured the partition tree on S6's netlist, which has the same tree.

T6 placement: plain channels
============================

Two ways of keeping the top's logic out of the plain channels were tried on
the T6 netlist before the one that stayed:

* A region over the band and the rows under and beside the partitions,
  with every cell but the channels' repeaters in its group. The global
  placer, given the region, ended with a density overflow near 0.7 in it,
  so the group was made after global placement. The legalizer then keeps
  every cell that is not a member out of the region's rows, and failed on
  long-wire buffers over the partitions (DPL-0017, ``wire5323`` 7 um above
  the south strip). A region over the channels themselves, holding their
  repeaters, failed the same way.
* Rows taken out of the plain channels (commit 6c809ea and bc2ac38): none
  in the side channels, none in the middle channel's top 40 um, none over
  the channels' mouths, and the south strip's rows split at each channel.
  The placed top passes the geometry check::

      channel                    width (um)  repeaters other cells
      u_channel0 to u_channel1        9.720          0          0
      u_channel1 to u_channel2       10.152        184          0
      u_channel2 to u_channel3       10.152          0          0
      PARTITION GEOMETRY PASS

Moving the host FIFOs to the foot of the centre gap, nearer the host pins,
was tried twice: the global placer's routing congestion stayed at 1.02 to
1.05 over 18 routability rounds, against 1.008 after two with the FIFOs at
the band's north edge, and both runs were stopped.

T6 clock trees
==============

On a development copy of the T6 placement, the host tree first came out at
317.5 to 374.5 ps at SS. The latest host flop was a port register in the
band, reached over a root buffer in the middle channel that went down to
y = 45 um and back up: 12 to 20 port registers stood in the south strip
beside the pins, and the tree builder spanned strip and band. Those flops
now get a branch of their own from the pin, which the balance delays by
six buffers. Wide leaves were split (12, 18 and 2 sibling buffers in the
ungated, readout and host trees). Clock-tree stage of T6, SS::

    stage        core_clk (ps)           host_clk (ps)          setup WNS
    T5 cts       448.4 - 496.3 (47.9)    211.6 - 290.2 (78.7)   +14.3
    T6 cts       464.2 - 509.0 (44.8)    240.4 - 271.5 (31.1)   +9.6

T6 routing
==========

With the routing adjustments of runs T4 and T5 (0.50 on M2 down to 0.15 on
M7), global routing of T6 left 2,709 congested cells after its first round,
in the band's bottom 40 um from x = 160 to 280 um, where the partitions'
buses meet the centre and the host link's new slices stand beside the
middle channel's mouth. It took 34 extra rounds and 37 minutes to clear,
and its detours put core flops at up to 1,098 ps of clock latency on the
global-route parasitics (setup -436.9 ps), so that run was stopped before
its repair. A run with the clock range at M4-M7 behaved the same (19 extra
rounds in 14 minutes, still overflowing), so the clock range was not the
cause. With adjustments of 0.30, 0.25, 0.15, 0.15, 0.10 and 0.10 on M2 to M7
(commit 7e042b5) one round leaves 552 congested cells; global routing then
took 10 rounds and 4 min 55 s, and detailed routing 77 min at eight threads
(10,278 markers after the first pass, 1,498, then 33, 8, 3 and 0)::

    stage           setup WNS  hold WNS (FF)  core_clk (ps)        host_clk (ps)
    T5 route        -37.4      -24.1          n/r                  221.6 - 315.3
    T6 global       -11.3      -53.1          451.0 - 573.0        221.2 - 287.2
    T6 route        +4.5       -19.2          450.4 - 572.6        207.8 - 259.3

The route stage's figures are on the extracted wires; its core range
covers the top's flops only. The partitions' pins see the clock at 261.4
to 275.7 ps and their own trees add 176.6 to 205.6 ps (438 to 481 ps).

* Trunk: the global router put the run up the channel on M7 (91 and 94 um
  of guide) and the H-tree on M6 (229 um from the centre tap, 114 um to
  each node), with the clock range at M6-M7; the plan's layers now hold.
* Host tree: 207.8 to 259.3 ps, skew 51.5 ps, within 350 and 80 ps.
* Plain channels (own geometry check on ``route.odb``): 189 repeaters and no
  other cell in the middle channel, nothing in the side channels, PASS.
* Core skew is still over 100 ps. The six latest top flops (569.7 to
  572.6 ps) hang on one split leaf, ``core_clk_ungated_leaf_split_7_y``,
  whose sinks span 60 um: ``split_wide_leaves`` cuts a leaf's sinks into
  groups of equal count, and an uneven leaf gives a group wider than the
  40 um span. Without them the top's flops end at 546 ps, still about 65 ps
  after the partitions' latest.

The split now cuts each wide leaf at its largest gaps until every group
spans at most 40 um (commit 319608c). On the same placement the widest flop
leaf after the clock-tree stage spans 38.0 um, against 89.9 um with groups
of equal count; that build was not routed. Aiming the chains 40 ps before
the partitions' middle, to allow for what routing adds to the top's trees
over the partition pins, was tried at the clock-tree stage and not kept:
the ungated chain's steps are coarse (69 ps from one buffer to two, 26 ps
from two to three), and the readout chain already stands at its minimum of
one buffer, its flops at 466.2 to 504.1 ps against the partitions' 463 to
494 ps on the placement estimate. Bringing the readout tree earlier needs a
change in how it hangs on the centre tap.

T6 ECO
======

The shift-mode session (``eco_shift.tcl``) read the route's SPEF with the
shift constraints and found 67 hold misses, the worst -29.0 ps at the fast
corner, and added 420 hold buffers (831 nets left for the ECO to route). The
functional ECO then found 41 slew misses (103 nets with the 20% margin,
repaired with 74 buffers and 16 resized cells), no setup miss and one hold
miss (26 buffers), and sent 1,043 nets to detailed routing, which had 3,780
markers after its first pass, then 244, 214, 28, 19 and 11, and 5 after
16 passes, when it was stopped at the end of the session. Reading the route's SPEF after the shift
session gives 680 STA-1651 warnings, for the nets whose pins that session
changed; they are estimated until routed.

The ECO stage was started again from ``eco_shift.odb`` in the next session
(eight threads): its detailed routing took 1 h 14 min and 20 passes and
ended with no marker. The final stage (fill, GDS) and the three timing
views followed.

Core clock balance after routing
================================

The top's flops moved by -28 to +45 ps per branch between the clock-tree
stage's estimate and T6's extracted route (arrival at each clock buffer's
input, slow corner, ``route.odb`` against ``cts.odb``): the readout tree
spread from 36.5 to 95.9 ps and the ungated tree from 40.9 to 94.0 ps,
while the partitions' pins came 10 to 24 ps earlier. The global route's
parasitics had already given the routed figures (451.0 to 573.0 ps against
450.4 to 572.6 ps), so balancing on them was tried first: on a copy of
T6's clock-tree database, the route stage took the core trees' 117 delay
buffers out after global routing, balanced the trees again and tuned the
chains, with the incremental global router and a legalization after every
round (9 min 44 s). The rounds did not settle, because each incremental
route moved other clock nets too; after it the ungated tree spanned 388.7
to 477.7 ps and the readout tree 480.0 to 539.4 ps (core skew 150.7 ps at
SS on the global routes), and the script was not kept.

T6 final and sign-off run ST6
=============================

The ECO's report on its own extraction read setup -0.4 ps at SS and 288
hold misses at FF (worst -14.8 ps, ``u_channel2/stream_data[34]`` into
``u_merge/data_boundary[418]``), with the top's flops at 439.3 to 541.2 ps.
Sign-off run ST6 (whole, on the T6 final) and the own checks showed why:

* ``lvs`` found two nets open, ``core_clk_centre_y`` (the chain buffer
  ``core_clk_top_delay_1`` cut off from the rest of the centre tap's net) and
  ``core_clk_node_east_y`` (``core_clk_tap_2`` cut off from the east node).
  ``parasitics`` read partial parasitics on the same two nets, and every
  own timing check stopped on them (partially annotated drivers). Both are
  trunk nets, double width on M6, that the route stage had left whole (one
  connected network each in ``route.spef``) and that the ECO's detailed
  routing patched during its repair passes without destroying them first.
  The east partitions' clock and the hold misses from them are figures of
  the open net, not of the design.
* ``electrical``: nine scan-enable pins of the merge unit over 0.32 ns at
  SS (worst 0.3418 ns at ``u_merge/bank_write_data[230]/SE``). The ECO
  repaired slew with the scan enable held at 0, where the timer gives its
  nets no slew.
* ``clocks``: 18 of 3,468 clock pins over 60 ps at TT, worst 156.3 ps at
  ``u_host_in_fifo/read_data[19]/CLK``, the leaf of 60 um that T6's split
  left.
* ``ir`` on the new grid: 5.19% on VDD and 6.22% on VSS (T5: 11.48% and
  16.63%), worst at the centre nodes of partitions 3 and 2, where the
  command puts each partition's whole power. The own check
  (``checks/ir_partitions.tcl``, each partition's power at the vias to its
  M5 straps) reads 1.19% on VDD and 1.39% on VSS on the same final top.
* ``slack``: setup -0.38 ps at SS from ``u_trigger/match_boundary[6]`` to
  ``u_trigger/state_onehot[5]`` (two endpoints), and the hold misses above.

* ``routing`` found the same two opens, and Min_Area markers on M6 and M7
  on the same two nets.
* ``drc`` (on 240 of the die's 1,200 windows): M6.W.3 ten times and M7.W.3
  four times, "width may not be an even integer multiple of its minimum
  width", at the trunk's taps and nodes. The trunk rule's wire on M6 and M7
  was twice the minimum width, which the deck forbids there.

Verdict: ``SIGNOFF FAIL trb``, 21 passed; failed: routing, drc, lvs,
parasitics; open: ir, slack, clocks, electrical (whole run, 5,402 s for
drc). Passed: lock, size, design, structure, equivalence, grid, crossings,
bench (6,038 frames, none lost), placement, coverage, power (309.3 mW),
macros, gate-level simulation, corners, exceptions, constraints, SDC, RTL,
mutants (26 of 30, control 18 of 20, the same survivors as run M5), levels
and goals. Own checks on the T6 final: four-state
reset, SLVT share, geometry (189 repeaters in the middle channel and no
other cell), flops behind the gates, the grid drop and scan shift through
all ten chains (4,402 and 360 flops in each partition, 2,958 and 510 at the
top) pass; flat timing,
the clock report, gate enables and the trunk report stop on the two open
nets.

Fixes for the next ECO: the ECO destroys every trunk net's wires with the
rest of its nets, so that detailed routing routes them whole, and fails
when its own extraction leaves a driver partially annotated; slew and
capacitance are counted and repaired with the scan enable free; the trunk
rule's wide wire on M6 and M7 is three times the minimum width, and the ECO
applies it to a database made before.

Run T6c: clock balance on the extracted route
=============================================

``eco_clock.tcl`` reads T6's route with its SPEF, takes the clock-tree
stage's 117 delay buffers out of the core trees, splits the leaves wider
than 40 um at their gaps (4 in the ungated tree, 7 in the readout tree),
balances each tree again and then puts delay buffers in front of each
partition gate until that partition's flops' middle meets the top's. Each
balance round costs a timing update on the extracted wires, so a round puts
as many buffers in front of an early subtree as its lag holds steps of one
buffer's delay (25 ps at SS). On T6's route, at SS (first run of the stage)::

    core trees           ungated 500.6 - 525.4 ps (6 rounds), readout
                         497.8 - 522.4 ps (8 rounds), latest subtree arrivals
    top flops            497.7 - 525.4 ps, middle 511.5 ps
    partition trees      178.5 - 207.5 ps from the pin
    partition middles    -3.6, -3.8, +10.4, +7.5 ps from the top's, with two
                         delay buffers in front of each gate

If the routed result holds these, the core skew is about 43 ps (partition 0
from 493 ps, partition 2 to 536 ps) and the latest flop 536 ps against
595. The first run of the stage ended before legalization on a loop
variable that overwrote the stage's table of instances, after 70 minutes.
The second, with only the slow corner's parasitics read, took 7 minutes
for the ungated tree and 5 to 10 minutes a round for the readout tree, gave
the same figures, and ended in the legalizer's check (DPL-0006, 11 leaf
buffers off the site grid): the split had moved those leaf buffers to
their groups' centres and the stage had locked them with the unchanged
cells. The stage now locks only cells that kept their place and reroutes
the nets of moved ones (commit 828eff1), which has not run yet. T6c's ECO,
routing and sign-off were not reached in this session.

Run T6d: the ECO's fixes on T6's route
======================================

To see the ECO's own fixes routed before the clock stage is, T6's route
was given the ECO again without the clock stage (twelve threads, commit
f734e05): the shift-mode session as in T6 (67 misses, 420 buffers), then
the functional ECO. Its first attempt stopped OpenSTA with a segmentation
fault in ``Search::isEndpoint``, when the scan enable's case was set again
right after a slew repair with the enable free and endpoints were counted;
that repair now runs inside the shift-mode window. The second found 103
slew and one capacitance miss in functional mode (74 buffers, 16 resized
cells), one hold miss (26 buffers), and then, with the scan enable free,
42 more slew misses on the scan-enable nets (6 buffers), the ones that
ST6 found over the limit. It sent 1,064 nets to detailed routing, the
trunk's among them, with the wide wire at three times the minimum width:
4,391 markers after the first pass, then 358, 292, 26, 24, 24, 1 and 0
(nine passes, 1 h 01 min at twelve threads). Its own extraction passed the
new annotation check, so every trunk net extracted as one network. Fill,
GDS and the three views followed. On the ECO's extraction, SS and FF::

    setup WNS            +3.2 ps at SS
    hold WNS             -39.9 ps at FF, 100 endpoints (-25.0 ps at SS)
    core_clk top flops   437.3 - 580.7 ps at SS (143.4 ps among them)
    host_clk             209.1 - 260.8 ps at SS (51.7 ps)

The top's flops are T6's, without the clock stage, and the hold misses
that are left were not read path by path in this session. No sign-off run
and no own check was run on T6d's final.

