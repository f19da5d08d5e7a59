.. ==========================================================================
.. t6e_top_eco_rounds.rst  Sign-off of T6d, the second ECO round, run T6e
.. ==========================================================================

=================================================================
ST6d, T6f and T6e: the trunk routed whole, a second ECO round
=================================================================

Run T6d (record ``t6_top_closure``) gave the top a final layout whose trunk
nets are routed afresh at three times the minimum width. This record holds
its sign-off run, a second ECO round on it (T6f), and the ECO's clock stage
taken through the ECO to a final layout on T6's route (T6e).

ST6d: sign-off of T6d's final
=============================

``signoff run signoff/trb.toml --record -j 8`` on T6d's final (commit
9ec0108 for the configuration; the layout is T6d's), whole, DRC included,
56 min on a shared machine::

    SIGNOFF OPEN trb (not signed off): 25 passed; open: ir, slack, clocks, electrical
    setup_slack_ns=0.003191 hold_slack_ns=-0.039904 power_mw=309.28

Against ST6 (run T6's final), routing, lvs, parasitics and drc now pass:
the trunk's nets are whole (lvs traces every net, the extraction annotates
every loaded driver) and the wide wire at three times the minimum width
breaks no width rule (DRC on 240 of 1,200 windows; 119,668 markers in the
17 rules that the command does not judge). What is left:

slack
    Setup passes at every corner and mode. Hold misses at 100 endpoints at
    FF (worst -39.9 ps), 3 at TT and 1 at SS, in both modes. The worst path
    runs from ``u_decoder/rdata_boundary[236]`` on the readout gate's tree
    (clock at the flop 239.4 ps at FF) straight into the scan input of
    ``u_registers/state_match[249]`` on the ungated tree (322.1 ps): the two
    top trees are 83 ps apart at this pair. The ECO's first round saw one
    hold miss on the route's extraction; routing the trunk afresh moved
    the trees' arrivals.
electrical
    One pin over the slew limit in both modes at SS:
    ``u_merge/length_boundary[10]/D``, 0.3598 ns against 0.32. The nine
    scan-enable pins of ST6 pass: the ECO's repair with the enable free
    mended them.
clocks
    18 of 3,468 clock pins over 60 ps at TT, worst 155.96 ps at
    ``u_host_in_fifo/read_data[19]/CLK``: the 60 um leaf of ST6, which T6d
    (without the ECO's clock stage) still has.
ir
    5.185% VDD and 6.220% VSS, as in ST6 (the grid is T6's).

Passed besides: lock, size, design, structure, equiv, coverage, bench
(6,038 frames, none lost), placement, crossings, grid, gatesim, corners,
macros, rtl, power (309.28 mW), exceptions, constrained, sdc, mutants,
levels, goals.

Top grid drop, own check (``make ir-partitions`` on T6d's final)
=================================================================

The own check had given the top's six SRAMs no power: it reads only the
standard cells' Liberty, so OpenSTA found no ``fakeram_256x64`` or
``fakeregfile_64x64`` cell and the solver drew nothing at them. It now
draws the specification's IR powers (4 mW and 3 mW) at each of them, and
takes M8 and M9 at M7's 0.401 ohm per square, as the sign-off command's
drop script sets them (the extraction rules' 8.4 and 8.9 ohm per um at
the minimum width, used before, are 16% lower). On T6d's final::

    VDD: worst drop 16.26 mV (2.323% of 0.70 V, at most 2.50%) at u_host_out_fifo/u_ram/u_ram M1 (243.8920, 229.0560 um)
    VSS: worst drop 20.01 mV (2.859% of 0.70 V, at most 2.50%) at u_host_out_fifo/u_ram/u_ram M1 (243.8920, 229.0560 um)
    IR PARTITIONS FAIL: VSS over 2.5%

(T6's final read 1.19% and 1.39% without the SRAMs.) The worst node is the
one that the sign-off command reports outside the partitions (4.81% and
5.80% in ST6): the host-out register file near the die's north edge, 23 um
north of the last row of VSS bumps (y = 206.08 um) and 13 um north of the
last VDD row. With the SRAMs drawing their power, the own check exceeds the
top's 2.5% on VSS as well, so the command's figure cannot be put down to
its single partition node alone, and the ir row takes no 'tool:' reason.

Bump array (commit f42d24f)
---------------------------

The bumps were taken from the south-west corner of the grid's M8/M9
crossings, so the VSS rows ran from 6.08 to 206.08 um and left 40 um to
the north edge, where the host FIFOs stand. ``flow/top/bumps.tcl`` now
takes, of the arrays that the straps allow, the one whose outer bumps stand
nearest the edges: the VSS rows run from 26.08 to 226.08 um (VDD, columns
unchanged). The layout is not touched. On T6d's final:

==================================  ==============  ==============
figure                              VSS from 6.08   VSS from 26.08
==================================  ==============  ==============
own check, VDD / VSS                2.32% / 2.86%   2.32% / 2.08%
sign-off ir, VDD (u_channel3 node)  5.185%          5.185%
sign-off ir, VSS (u_channel2 node)  6.220%          6.283%
sign-off, register file node, VSS   5.80%           4.42%
sign-off, register file node, VDD   4.81%           4.81%
==================================  ==============  ==============

(sign-off columns: ST6d, and ``signoff run --only ir`` on the same final
with the new bumps.) The own check and the command now agree on the place
of the worst node outside the partitions, but not on its figure (2.32%
against 4.81% on VDD). Three differences remain between them, none yet
measured apart: the command draws each partition's 64.4 mW at one node;
it draws the register file at 4.34 mW from its Liberty and the workload's
activity, where the own check takes the specification's 3 mW; and it gives
the top's cells the workload's activity, where the own check takes
OpenSTA's default activity, so that the own check's whole top draws
299 mW (partitions and SRAMs included) against the command's 309 mW. The specification asks for the
workload's activity, so the own check's figure for the top's cells is an
underestimate; this is a known weakness of the check.

T6f: a second ECO round on T6d (commit 455d392)
================================================

``flow/scripts/eco.tcl`` with ``ECO_FROM=eco ECO_STAGE=eco2`` on T6d's
``eco.odb`` and its extraction, at four threads beside other runs: 26 slew
misses (6 buffers), 3 setup endpoints (one cell resized), 155 hold
endpoints with the margin (worst -39.9 ps at FF, 310 buffers), and with
the scan enable free 20 slew misses more. 616 nets went to detailed
routing: 1,360 markers after the first pass, then 228, 179, 22, 2, 2, 6, 3
and 0 (1 h 53 min). The trunk's nets were left as T6d routed them. On the
round's extraction::

    setup WNS            +14.1 ps at SS
    hold WNS             -0.2 ps at FF (1 endpoint), +15.8 ps at SS
    core_clk             451.6 - 597.2 ps at SS (145.6 ps), 277.7 - 393.9 ps at FF
    host_clk             209.1 - 260.8 ps at SS (51.6 ps)

Fill, GDS and views followed. A sign-off run on T6f's final was stopped
after 15 minutes, once it had shown what the next round needed (below);
it had read: electrical passes at every corner and mode (so the pending row
``trb:electrical`` has nothing left under it); hold -0.2 ps at FF in
``func`` (one endpoint, ``u_decoder/rdata_boundary[189]`` into the scan
input of ``u_registers/state_control[41]``); in ``shift`` at FF, hold
-15.5 ps at 10 endpoints (``u_host_in_fifo/u_write/u_handshake/hold`` into
its synchronizer on the read side) and output hold -1.8 ps at 5
``host_out_data`` ports. The second round had read only the functional
constraints, where the host FIFOs' two sides are asynchronous; in shift
mode one scan clock times them. The second ECO round now starts with a
shift-mode session as the first does (``eco_shift.tcl`` with the same
``ECO_FROM``/``ECO_STAGE``).

T6e: the ECO's clock stage on T6's route, taken through the ECO
===============================================================

The ECO's clock stage (``flow/top/eco_clock.tcl``, fixed in commits
fff5820 and 828eff1) ran to its end on T6's route: 117 balance buffers of
the clock-tree stage out, 4 + 7 leaf buffers to keep each leaf within
40 um, 6 and 8 balance rounds (ungated 500.6 - 525.4 ps, readout 497.8 -
522.4 ps), top flops 497.7 - 525.4 ps (middle 511.5 ps), 121 cells added
and 279 nets to route, all on the route's extraction with the new nets
estimated. The shift-mode session and the first ECO round followed (41
slew, 2 setup and 3 hold misses before the repair; 1,329 nets routed,
6,235 markers after the first pass, 0 at the end). On the ECO's
extraction::

    setup WNS            -88.3 ps at SS (TNS -1,423 ps)
    hold WNS             -86.1 ps at FF, 218 endpoints
    core_clk             470.1 - 645.8 ps at SS (175.7 ps), 290.9 - 428.2 ps at FF

The balance did not survive routing: the top's flops spread over 176 ps,
against 27.7 ps on the estimate that the stage balanced to, and 145.6 ps
in T6f without the stage. The nets of the stage's own 121 cells were
estimated (placement estimate) until routed, and the trunk's nets were
routed afresh at three times the minimum width after the balance; which
of the two moved which branch was not read path by path. The run was
stopped at the start of its second round. This is the fourth attempt at
the core skew that did not close it (see the pending row).

T6g: the second round again, with its shift-mode session (commit 184681f)
==========================================================================

T6f's ``eco2.odb`` and its extraction were taken as the ``eco`` stage of a
new build folder, and the committed second round ran on them at twelve
threads: ``eco_shift.tcl`` with ``ECO_FROM=eco ECO_STAGE=eco2`` read the
shift constraints on the extraction (11 hold misses at FF, worst -15.5 ps,
the ones that T6f's sign-off run showed; 60 cells added, 118 nets to
route), then ``eco.tcl`` in functional mode (25 slew misses with the
margin, 3 buffers; one hold endpoint with the margin, one buffer; 21 slew
misses more with the scan enable free). 128 nets went to detailed routing:
400 markers after the first pass, then 57, 54, 2, 1, 1 and 0 (38 min).
Fill, GDS, views and pictures followed. So the final top has gone through
one functional ECO round, one functional second round and one second round
with its shift session, one more round than ``make`` runs now. On the
round's extraction::

    setup WNS            +13.6 ps at SS
    hold WNS             +6.5 ps at FF, +16.2 ps at SS, no endpoint missed (functional mode)
    core_clk             452.2 - 598.9 ps at SS (146.7 ps), 278.4 - 395.8 ps at FF
    host_clk             209.0 - 261.2 ps at SS
    standard cells       858,166 with fill and taps; utilization 71.3% without fill

This is the final top of release 1.0 (``build/trb``; views committed in
``views/``, pictures ``doc/images/trb_final.png`` and
``doc/images/trb_clock_tree.png``).

SR6R: the partition under the release bars
==========================================

``signoff run signoff/trb_channel.toml --release -j 3`` on the partition
of run R6 (commit 9ec0108 for the configuration), whole, DRC included,
42 min::

    SIGNOFF PASS trb_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passes under the release bars, the record check included
(18 figures within 2% of ``runs/signoff.csv``).

ST6g: sign-off of the final top
===============================

``signoff run signoff/trb.toml --record -j 7`` on T6g's final, whole, DRC
included, 1 h 13 min beside the release run and the own checks (commit
184681f, with this record's ``[[rebuilt]]`` entries, committed views and
pending rows then still uncommitted)::

    SIGNOFF FAIL trb (not signed off): 27 passed; failed: routing; open: ir, clocks; not applicable: frozen, antenna, faults, record
    setup_slack_ns=0.013577 hold_slack_ns=0.00649 power_mw=309.29 cell_area_um2=3073.4

slack and electrical
    Pass in both modes at SS, TT and FF: setup +13.6 ps at SS, hold +6.5 ps
    at FF (the two rows of pending that ST6d left, slack and electrical,
    were taken off before the run, as T6f's stopped run and T6g's own
    report predicted). Worst paths: ``runs/final_reports``.
routing (failed)
    Five M6 spacing markers between the trunk net ``core_clk_centre_y`` and
    three signal nets, ``u_decoder/net8097`` (two), ``u_merge/net3813``
    (two) and ``u_merge/net8094``, all routed by the second ECO rounds
    (T6f, T6g) beside the trunk's wide wire; their detailed routing had
    ended with no marker. ST6d, whose ECO routed the trunk and its
    neighbours together, passed. A stage that reroutes the named nets alone
    (``flow/scripts/eco_reroute.tcl``) was started on T6g's ``eco2``
    twice: the first time stopped after 11 minutes, when the release runs'
    DRC needed the cores, the second after 43 minutes at eight threads,
    with 89 markers left after its router's first pass, because the
    session's time was up. It has not run to its end, and no layout of it
    was signed off. The row was added to pending after this run.
clocks (open)
    18 of 3,468 clock pins over 60 ps at TT in both modes, worst 155.99 ps
    at ``u_host_in_fifo/read_data[19]/CLK``: T6's 60 um leaf.
ir (open)
    5.185% VDD and 6.283% VSS at the partitions' single nodes (the grid and
    bumps of ST6d's second reading).
drc
    Passes on 240 of 1,200 windows (119,829 markers in the 17 rules that
    the command does not judge).

Passed: lock, rebuilt (the four committed views against T6g's), size,
structure, design, crossings, equiv, bench (6,038 frames, none lost),
coverage, placement, grid, gatesim, parasitics, electrical, slack, corners,
power, macros, exceptions, constrained, sdc, rtl, lvs, mutants (top 26 of
30, control 18 of 20, as in M5), drc, levels, goals.

Own checks on the final top (``make -k checks``, build folder t6g)
==================================================================

``make -k -j2 checks`` with both final databases (T6g's top, R6's
partition); the reports are in ``runs/final_reports``:

=============================  =========  ==========================================================
check                          verdict    figure
=============================  =========  ==========================================================
flat timing, func, SS / FF     pass       both levels read flat
flat timing, shift, SS         pass
flat timing, shift, FF         FAIL       hold -12.5 ps at ``scan_out[5]``, 25 endpoints, all at
                                          ``scan_out`` ports, against the scan clock's mean arrival
                                          over both levels (listed in pending)
clock report, SS               FAIL       core 452.2 - 598.9 ps, skew 146.7 ps (listed); probes
                                          126.8 - 156.8 ps (29.9 ps); host 209.0 - 261.2 ps (52.2 ps)
clock report, FF               pass
gate enables, SS and FF        pass       smallest setup +246.9 ps at SS
top grid drop                  pass       2.33% VDD, 2.09% VSS at the host-out register file
scan shift                     pass       all ten chains of the top, both of the partition
four-state reset               pass       three reset sequences
SLVT share                     pass       95 of 145,987 cells
geometry                       pass       192 repeaters in the middle channel, no other cell
flops behind the gates         pass       94.9% (1,059 ungated)
trunk report                   written    section 5 of the integration notes
risk paths, both levels        pass       smallest setup +18.0 ps (sequencer decision), smallest
                                          hold +10.9 ps (host link inputs)
=============================  =========  ==========================================================

W2: power in the gate scenarios on the final netlists
=====================================================

``make power-modes TOP_FINAL=build/t6g`` (R6's partition): at TT, Liberty
power without the SRAM estimates, workload 167.3 mW, armed idle 153.1 mW,
all gates closed 39.8 mW, gates held open 168.2 mW at the top; 34.4, 35.7,
7.3 and 34.7 mW in the partition. With the SRAM estimates the workload
figures are within 0.01% (top) and 0.04% (partition) of the sign-off runs'.

ST6gR: the final top under the release bars
===========================================

``signoff run signoff/trb.toml --release -j 5`` on T6g's final, beside
ST6g, whole, DRC included, 1 h 40 min::

    SIGNOFF FAIL trb (not signed off): 28 passed; failed: routing, ir, clocks; not applicable: frozen, antenna, faults

The release bars fail every open item, so ir and clocks read FAIL here;
the record check passes (every figure within 2% of ST6g's in
``runs/signoff.csv``). The other checks read as in ST6g.
