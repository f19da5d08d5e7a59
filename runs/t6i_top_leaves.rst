.. ==========================================================================
.. t6i_top_leaves.rst  Leaf split, trunk neighbours and the top grid drop
.. ==========================================================================

=====================================================================
T6i and T6j: slow leaves split, trunk neighbours, the top's grid drop
=====================================================================

The final top of release 1.0 (run T6g) failed sign-off routing with five
M6 spacing markers beside the trunk's wide wire, and left 18 clock pins
over the 60 ps slew limit at TT on four leaves. Two more ECO rounds ran on
T6g's ``eco2`` in build folder ``t6i``: a third round that splits the slow
leaves and frees the marked nets (T6i), and a fourth that repairs the hold
misses the third left (T6j). This record also gives the analysis of the
sign-off IR miss.

T6i: the third round (commit 35110ed)
=====================================

``flow/top/eco_leaves.tcl`` read T6g's ``eco2`` with its extraction at the
slow corner and found four leaves whose slowest clock pin read over 60 ps:

====================================  ==========  ============================================
leaf net                              worst (SS)  sinks
====================================  ==========  ============================================
``core_clk_ungated_leaf_split_7_y``   166.4 ps    8 flops over 60 um (host-in FIFO read side)
``core_clk_readout_leaf_split_8_y``   103.9 ps    6 flops in two groups 78 um apart
``core_clk_readout_leaf_split_13_y``  96.6 ps     8 flops in two groups 43 um apart
``core_clk_ungated_leaf_split_11_y``  78.5 ps     5 flops in two groups 78 um apart
====================================  ==========  ============================================

Each was cut at its largest gap into two groups, the second driven by a
copy of the leaf buffer on the same parent net (4 buffers, 15 nets freed
with the three nets that ST6g's routing check had named). The round's
shift-mode session repaired 31 hold endpoints with the margin (worst
-12.9 ps at FF, 37 buffers); the functional session found no setup or hold
endpoint with the margin and added one slew buffer. 88 nets went to
detailed routing: 475 markers after the first pass, then 78, 38, 5, 5 and
0 (59 min at eight threads). On the round's extraction::

    setup WNS            +13.0 ps at SS
    hold WNS             -32.2 ps at FF, 51 endpoints (TNS -729 ps)
    core_clk             451.6 - 597.5 ps at SS (145.9 ps)
    clock pins           worst 57.7 ps at SS (host_clk leaf), every core leaf under 45 ps

The clock pins were mended, but the parent net of one split leaf,
``clknet_3_0_0_core_clk_top_delay_1_y`` (13 loads over 92 um), was routed
again and its slew at the far leaf buffer ``clkbuf_leaf_29`` rose from
83.8 to 191.9 ps at SS. The flops on that leaf (sequencer state,
``u_trigger/unit_state``) are clocked about 40 ps later, and the worst hold
path runs from ``u_merge/readout_finished`` on the readout tree into
``u_trigger/unit_state[1]`` (-32.2 ps at FF). The other misses are scan
inputs of neighbouring flops on the ungated tree.

ST6i: routing and clocks on T6i's final
---------------------------------------

``signoff run signoff/trb.toml --only routing,clocks -j 3`` on the final
made from T6i's ``eco3`` (22 min)::

    SIGNOFF FAIL trb (not signed off): 0 passed; failed: clocks; open: routing

clocks
    Every clock pin within 60 ps at TT in both modes; the check fails only
    because the pending row ``trb:clocks`` has nothing left under it.
routing
    Nine M6 spacing markers beside ``core_clk_centre_y``: the three nets
    that were freed were routed back to the same places, and a new hold
    net of the round (``net8512``) joined them. Raising the trunk rule's
    spacing on M6 and M7 to the LEF's wide-wire spacing (0.072 um) did not
    keep the router away: it still placed wires 0.048 to 0.064 um from the
    wide wire and reported no marker.

The nets that stand closer to the trunk's wide wires than 0.072 um can be
read from the database (``nets_beside_trunk``): on T6i's ``eco3`` they are
exactly the four nets that the routing check names. Run T6k below tried
to route them off the trunk's layer there.

T6j: the fourth round
================================================================

``eco_shift.tcl`` and ``eco.tcl`` with ``ECO_FROM=eco3 ECO_STAGE=eco4`` on
T6i's ``eco3`` and its extraction, at eight threads. The shift-mode
session read the 51 misses in shift mode as well (worst -32.2 ps at FF)
and repaired 81 endpoints with the margin (194 hold buffers); the
functional session repaired 6 more (9 buffers). 371 nets went to detailed
routing: 624 markers after the first pass, then 90, 97, 18, 14, 13, 13 and
0 (1 h 18 min). Fill, GDS, views and pictures followed. On the round's
extraction::

    setup WNS            +11.4 ps at SS
    hold WNS             +8.6 ps at FF, +16.2 ps at SS, no endpoint missed
    core_clk             452.7 - 597.2 ps at SS (144.5 ps), 278.8 - 395.8 ps at FF
    host_clk             209.3 - 261.2 ps at SS (51.9 ps)
    clock pins           worst 57.7 ps at SS
    standard cells       857,807 with fill and taps; utilization 71.3% without fill

T6j is the final top of this record (``build/trb``; views committed in
``views/``, pictures ``doc/images/trb_final.png`` and
``doc/images/trb_clock_tree.png``). Five of its nets stand closer than
0.072 um to the wide wire (``nets_beside_trunk`` on T6j's ``eco4``:
``u_merge/net3813``, ``net7186``, ``u_merge/net8094``,
``u_decoder/net8097``, ``net8512``).

ST6j: sign-off of the final top
===============================

``signoff run signoff/trb.toml --record -j 10`` on T6j's final, whole, DRC
included, 52 min beside the own checks and run T6k (configuration of
commit 87d59b4, with the pending rows, views and pictures of commit
cb217e8 then uncommitted)::

    SIGNOFF OPEN trb (not signed off): 28 passed; open: routing, ir; not applicable: frozen, antenna, faults, record
    setup_slack_ns=0.011429 hold_slack_ns=0.008498 power_mw=309.28 cell_area_um2=3091.7

clocks
    Passes in both modes at SS, TT and FF: every clock pin within 60 ps at
    TT, port skew within its limits. The pending row ``trb:clocks`` was
    taken off before the run.
slack and electrical
    Pass in both modes at SS, TT and FF: setup +11.4 ps at SS, hold
    +8.5 ps at FF.
routing (open)
    Ten M6 spacing markers between ``core_clk_centre_y`` and the five nets
    named above, the same nets that ``nets_beside_trunk`` reads from the
    database.
ir (open)
    5.185% VDD and 6.283% VSS at the partitions' single nodes, as in ST6g.
drc
    Passes on 240 of 1,200 windows.

Passed: lock, rebuilt (the committed views against T6j's), size,
structure, crossings, equiv, design, bench (6,038 frames, none lost),
coverage, placement, gatesim, grid, parasitics, electrical, slack,
corners, power (309.28 mW), macros, rtl, mutants, exceptions, clocks,
constrained, sdc, lvs, drc, levels, goals. ``runs/signoff.csv`` holds this
run's figures. Worst paths: ``runs/final_reports``.

Own checks on the final top (``make -k checks``, build folder t6i)
==================================================================

``make -k -j2 checks`` with T6j's top and R6's partition; the reports are
in ``runs/final_reports``:

=============================  =========  ==========================================================
check                          verdict    figure
=============================  =========  ==========================================================
flat timing, func, SS / FF     pass       both levels read flat
flat timing, shift, SS         pass
flat timing, shift, FF         FAIL       hold -13.0 ps at ``scan_out[5]``, 25 endpoints, all at
                                          ``scan_out`` ports (listed in pending; T6g: -12.5 ps)
clock report, SS               FAIL       core 452.7 - 597.2 ps, skew 144.5 ps (listed); probes
                                          126.8 - 156.8 ps (29.9 ps); host 209.3 - 261.2 ps (51.9 ps)
clock report, FF               pass
gate enables, SS and FF        pass       smallest setup +249.3 ps at SS
top grid drop                  pass       2.32% VDD, 2.08% VSS at the host-out register file
                                          (default inputs; see the grid section for the command's)
scan shift                     pass       all ten chains of the top, both of the partition
four-state reset               pass       three reset sequences
SLVT share                     pass       96 of 146,232 cells
geometry                       pass       192 repeaters in the middle channel, no other cell
flops behind the gates         pass       94.9% (1,059 ungated)
trunk report                   written    mean 507.9 / 400.0 / 337.5 ps at SS / TT / FF
risk paths, both levels        pass       smallest setup +19.0 ps (sequencer decision), smallest
                                          hold +11.1 ps (host link inputs)
=============================  =========  ==========================================================

The top's grid drop against the sign-off ir check
==================================================

Sign-off ``ir`` reads 5.185% on VDD and 6.283% on VSS (ST6g), worst at the
node where the command draws each partition's whole power, against the
top's 2.5% share. The design review asked whether that excess comes from
the single node alone. The own check (``checks/ir_partitions.tcl``) now
takes an optional per-instance power table in the command's format
(``IR_INSTANCE_POWER``, commit 611c0b5) and uses the command's resistance
per square and per cut and its 2 um source squares, so that the two can be
run on equal inputs. On T6g's final, with ST6g's ``power/instances.tsv``:

=======  =============================================  ===========  ===========
variant  power drawn by the top's own instances          VDD          VSS
=======  =============================================  ===========  ===========
A        OpenSTA default activity, SRAMs at the          2.33%        2.09%
         specification's 4 and 3 mW (the committed
         check, 2 um sources: 2.32% / 2.08%)
B        the command's table (register files at their    3.06%        2.83%
         Liberty power, 4.6 mW)
C        as B, plus the configured 3 mW estimate on      5.09%        4.67%
         each register file, which the command adds
         to the Liberty power (309 mW in all, as the
         command draws)
=======  =============================================  ===========  ===========

In every variant the worst node is the host-out register file,
``u_host_out_fifo/u_ram/u_ram`` at (243.892, 229.056), and the
partitions' strap vias read at most 1.16%. With the inputs matched (B and
C) the own check itself fails the top's share, so the command's miss does
not come from its single partition node alone, and the ir row takes no
'tool:' reason. (The single node does add its own crater: in the command's
map each partition's 92 mA enters along one row of M5 straps, the drop
falls from 6.28% at the node to a median of 3.9% at the nearest M5/M6 vias
2 to 3 um away and to 2.5% about 65 um away, where the own check reads
about 1.0%.)

Where the drop to the register files builds up (own check, variant C,
current-weighted along the path, mV):

==================  ==========  =====  =====  =====  =====  =====  =====  =====  =======  =====
macro, rail         bump to M8  V7     M7     V6     M6     V5     M5     V4     M4 pins  total
==================  ==========  =====  =====  =====  =====  =====  =====  =====  =======  =====
host-out, VDD       15.37       0.27   4.97   1.55   3.22   1.40   2.88   3.78   2.21     35.65
host-out, VSS       12.35       0.37   5.22   1.63   3.82   1.42   2.74   3.59   1.51     32.66
host-in, VDD        10.29       0.43   6.65   2.16   2.54   0.76   1.62   1.99   4.51     30.96
256x64 bank, VDD    11.66       0.18   2.60   0.87   0.55   0.38   0.58   0.53   1.34     18.70
==================  ==========  =====  =====  =====  =====  =====  =====  =====  =======  =====

Both register files stand north of the last bump rows (VDD 216.08 um,
VSS 226.08 um), so about 15 mV builds up on M8 and M9 alone, and the
host-out register file is crossed by one M5 strap per rail (18 and 19 V4
cuts, 5 V5), against three per rail over each 256x64 bank, which adds
about 15 mV below M7. A grid ECO on a copy of T6g's final (four M5 and four
M7 straps over the register files in tracks free of signal wires, M8 and
M9 straps over the band, a VSS M8 row at 241.08 um) brought variant B to
2.41% / 2.38% but left C at 2.92% / 2.87%; only with two further bump
rows in the north (VDD at 236.08 um, VSS at 241.08 um) did C pass
(2.37% / 2.25%, 0.13% of margin on VDD). A second hotspot, near the gap
between SRAM banks 0 and 1, already reads 2.51% / 2.55% in B. None of this
was applied to the final top, and none was checked by DRC: the fix belongs
in the floorplan (bumps and straps over the register files) at the next
rebuild of the top.

W3: power in the gate scenarios on T6j's netlist
=================================================

``make power-modes TOP_FINAL=build/t6i`` (R6's partition): at TT, Liberty
power without the SRAM estimates, workload 167.3 mW, armed idle 153.1 mW,
all gates closed 39.8 mW, gates held open 168.2 mW at the top, as in run
W2 on T6g within 0.1 mW. With the SRAM estimates the workload figures are
within 0.01% (top) and 0.04% (partition) of the sign-off runs'.

T6k: a fifth round to free the trunk's neighbours (not signed off)
==================================================================

In a copy of T6j's ``eco4`` (build folder ``t6k``), a fifth round ran with
``ECO_FROM=eco4 ECO_STAGE=eco5`` at four threads beside ST6j (commit
87d59b4): ``eco_leaves.tcl`` found no leaf over the limit and freed the
five nets of T6j that stand nearer than 0.072 um to the wide wire, and
every session of the round first took the global router's capacity on the
trunk's layer within 0.2 um of its 79 wide wires
(``set_global_routing_region_adjustment``, 100%). 11 nets went to detailed
routing, which ended with no marker after 1 h 28 min. On the round's
extraction: setup +11.0 ps at SS, hold +4.6 ps at FF, core_clk 452.3 -
596.0 ps (143.6 ps).

``nets_beside_trunk`` on the result still finds five nets:
``u_merge/net3813``, ``u_merge/net8094``, ``u_decoder/net8097`` and
``net8512`` back in their old places, and a new hold net ``net8718``;
only ``net7186`` moved away. ``signoff run signoff/trb.toml --only routing
-D top_build=build/t6k_route`` on the round's database itself (no fill;
8 min) agrees: ten M6 markers on exactly those five nets, the same count
as ST6j.
The region adjustment therefore does not keep the incremental routes off
the trunk, and it was taken out of the flow again; the database query
stays in the third round, where it finds the nets but does not mend them.
No fill, GDS or other sign-off check was run on T6k.
