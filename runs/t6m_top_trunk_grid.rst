.. ==========================================================================
.. t6m_top_trunk_grid.rst  Trunk routed afresh with its neighbours; grid ECO
.. ==========================================================================

=======================================================================
T6l and T6m: the trunk routed afresh, straps and bumps for the top grid
=======================================================================

The final top T6j (record ``t6i_top_leaves``) read ``SIGNOFF OPEN trb``
with two checks open: routing (ten M6 spacing markers between the trunk's
wide wire and five signal nets of the later ECO rounds) and ir (the top's
grid missed its 2.5% share at the host FIFOs' register files by itself).
Two fifth ECO rounds ran side by side on copies of T6j's ``eco4``, at seven
threads each (commit f218891 holds the scripts they ran): T6l routes the
trunk afresh with its neighbours, T6m does the same after the grid ECO.
T6m is the final top.

The grid ECO and the bumps (run ST6jG)
======================================

``flow/top/grid_eco.tcl`` adds, on the routed database, M8 rows and M9
columns over the band's centre between the bump rows and the north edge,
a full-width VSS row on M8 at 241.08 um, and M7 and M5 straps over both
host FIFOs' register files, joined by via arrays like the floorplan's
(V4 down to the register files' M4 rails). Its straps on M5 and M7 take
tracks that no signal wire uses there; the stage checks that first and
stops otherwise. On T6j's ``eco4`` and final it found no signal wire in
them. A copy of the script with one more M7 strap over the host-out
register file stopped as it should::

    grid_eco.tcl: signal wires in the new straps' tracks: {host_out_data[44] on M7}

``flow/top/bumps.tcl`` now chooses the regular 40 um array among the
straps that span the die, so that the shorter straps of the grid ECO leave
it as it was, and adds the rows that ``bump_extra_rows`` names on M8
straps of their net: VDD at 236.08 um (20 um beyond its last row) and
VSS at 241.08 um (15 um beyond), 84 bumps per rail
(``signoff/trb_bumps.toml``). Given a row with no strap of its net
(VSS at 246.08 um) it stops::

    bumps.tcl: no M8 strap of VSS at 246.08 um for an extra bump row

The own drop check (``make ir-partitions``) on T6j's final with the grid
ECO, given ST6j's per-instance power table with the configured register
file (3 mW) and SRAM (4 mW) power added to each, as the sign-off command
adds it:

=====================================  ===========  ===========  ==========================================
grid                                   VDD          VSS          worst place
=====================================  ===========  ===========  ==========================================
T6g, before (record t6i_top_leaves)    5.09%        4.67%        host-out register file
grid ECO, bumps as before              2.650%       2.536%       host-out / host-in register file
grid ECO and the two bump rows         2.378%       2.337%       gap between SRAM banks 0 and 1 (VDD),
                                                                 191.2 / 213.3 um (VSS)
=====================================  ===========  ===========  ==========================================

ST6jG is ``signoff run signoff/trb.toml --only ir`` on the same database
(T6j's final with the grid ECO; 17 min at two threads), with the new
bumps::

    fail drop/VDD: 5.185 % (at most 2.5), 36.3 mV at u_channel3 (408.354, 95.58)
    fail drop/VSS: 6.2841 % (at most 2.5), 44 mV at u_channel2 (294.114, 95.584)

Read from the command's voltage maps (``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv``):

* its worst nodes are the single nodes where it draws each partition's
  whole power, at the partition's centre;
* no top node reads over 2.5% on VDD (worst 2.45%, in the middle channel
  at 237.9 / 95.3 um);
* on VSS, 2,305 top nodes read over 2.5% (worst 3.25%, ``wire5211`` at
  235.3 / 92.9 um), all in the middle channel between ``u_channel1`` and
  ``u_channel2`` at the partitions' centre height (x 234.7 to 240.7 um,
  y 86.9 to 100.4 um). The own check, which spreads each partition's
  current over its M5 straps, reads at most 1.01% (VDD) and 1.06% (VSS)
  on the same nodes;
* away from the partitions' centre height the command reads at most
  1.94% on VDD (host-out register file) and 2.15% on VSS (host-in
  register file); on T6j without the grid ECO it read 4.8% and 4.4%
  there.

So the command's remaining miss comes from drawing each partition's power
at one node, and the ir row in ``signoff/pending`` now gives a 'tool:'
reason with these figures.

T6l and T6m: the fifth round
============================

``eco_leaves.tcl`` with ``ECO_TRUNK=1`` (new) takes the wires of the ten
trunk nets as well as those of the nets beside the wide wires
(``nets_beside_trunk``: ``u_merge/net3813``, ``net7186``,
``u_merge/net8094``, ``u_decoder/net8097``, ``net8512``), so that the
detailed router routes the trunk and its neighbours in one pass, as in the
first round of run T6d, whose sign-off routing check passed (ST6d). No
leaf read over 60 ps. The round's shift-mode session found no hold miss
(worst +8.6 ps at FF) and added two buffers with the margin; the
functional session found no setup or hold endpoint with the margins, and
its slew repair (20% margin) one buffer on 22 nets within the margin; 21 nets
went to detailed routing: 707 markers after the first pass, then 105, 56,
14, 13, 11, 11 and 0 (1 h 14 min at seven threads, the same sequence in
both runs). On the round's extraction:

===========================  ==============  ==============
figure                       T6l (no grid)   T6m (grid ECO)
===========================  ==============  ==============
setup WNS at SS              +11.0 ps        +12.3 ps
hold WNS at FF               +4.7 ps         +4.7 ps
core_clk at SS               438.8 - 577.0   439.1 - 579.0
host_clk at SS               209.2 - 261.2   209.2 - 261.3
routing markers              0               0
nets beside the trunk        n/r             0
===========================  ==============  ==============

``nets_beside_trunk`` finds no net within 0.072 um of the trunk's wide
wires on T6m's ``eco5`` (five on T6j's ``eco4``). Routing the trunk's
nets afresh moved the core clock's arrivals by 12 to 18 ps earlier at SS
(T6j: 452.7 - 597.2 ps). The final stage (fill, GDS, views and pictures)
ran on both; T6l's final is kept only as the fallback had the grid ECO
failed DRC, and no sign-off run was made on it.

ST6m: sign-off of the final top
===============================

``build/trb`` pointed to T6m's build folder (``t6m``), whose views were
committed first (``make views-commit``: the three Liberty views changed,
the LEF did not), and the pending row for routing was taken out and the
ir row given its 'tool:' reason (commit f2be5ae). ``signoff run
signoff/trb.toml --record -j10`` ran whole, DRC included (47 min)::

    SIGNOFF OPEN trb (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, faults, record

slack
    Setup +12.3 ps at SS, hold +4.7 ps at FF, the worst of both modes and
    three corners (``runs/final_reports/trb_*``). The worst hold path is
    the sequencer's arm delay (``u_trigger/arm_delay[1]`` to
    ``u_trigger/trig_arm``), both on the ungated top tree.
routing
    Pass, with the command's note that nets with a non-default rule were
    held to the LEF's spacing, not to that rule's.
drc
    Pass on 240 of the die's 1,200 windows, the grid ECO's straps and vias
    included.
ir
    5.185% on VDD at ``u_channel3``'s node and 6.284% on VSS at
    ``u_channel2``'s, open under the 'tool:' row. From the voltage maps:
    no other VDD node over 2.5% (worst 2.48%, a filler in the middle
    channel at 237.9 / 95.3 um); 2,305 VSS nodes over 2.5% (worst 3.26%),
    all in the middle channel at x 234.7 to 240.7 um and y 86.9 to
    100.4 um, which the own check with the command's power reads at
    1.09% at most; away from the partitions' centre height at most 1.94%
    (VDD) and 2.15% (VSS) at the host FIFOs' register files.
everything else
    Clocks, electrical, LVS, parasitics, equivalence, crossings, gate-level
    simulation, bench (6,038 frames, none lost), coverage, mutants (26 of
    30, control 18 of 20), power (309.29 mW), grid, placement, rebuilt
    (the committed views against T6m's), size and goals pass.
    ``runs/signoff.csv`` is renewed from this run.

Own checks on T6m (make checks)
-------------------------------

``make -k -j2 checks`` on T6m's final and the partition's (build folder
``checks_t6m``; reports copied to ``runs/final_reports``):

=============================  =========  ==========================================================
check                          verdict    figures
=============================  =========  ==========================================================
flat timing, func, SS and FF   pass
flat timing, shift, SS and FF  pass       T6j's 25 scan outputs at FF (-13.0 ps) now pass
clock report, SS               fail       core_clk 439.1 - 579.0 ps, skew 139.9 ps (partitions
                                          466.9 - 510.9, readout tree 439.1 - 519.2, ungated tree
                                          487.9 - 579.0); insertion now within 595 ps
clock report, FF               pass
gate enables, SS and FF        pass       smallest setup +255.7 ps at SS
top grid drop                  pass       1.24% VDD, 1.41% VSS (default inputs); 2.38% / 2.34%
                                          with ST6m's instance power and the macros' configured power
scan shift                     pass       10 top chains and 2 partition chains
four-state reset               pass       three sequences
SLVT share                     pass       96 of 146,235 cells
geometry, flops behind gates   pass       192 repeaters and no other cell in the middle channel;
                                          1,059 ungated flops
trunk report                   written    mean 489.7 / 380.9 / 318.4 ps at SS / TT / FF; trunk to the
                                          partition gates 249.0 - 262.6 ps, readout gate 153.4 ps at SS
risk paths, both levels        pass       smallest setup +18.0 ps (sequencer decision, SS), smallest
                                          hold +10.0 ps (match crossing of channel 3, FF)
=============================  =========  ==========================================================

The figure that moved most is the flat read of shift mode: routing the
trunk afresh made the core clock's arrivals 12 to 18 ps earlier at SS, and
the 25 scan outputs that missed hold by up to 13.0 ps at FF on T6j now
pass. The latest core insertion (579.0 ps) now meets 595 ps; the skew
(139.9 ps) stays open.

W4: power in the gate scenarios on T6m's netlists
=================================================

``make power-modes TOP_FINAL=build/t6m`` (23 min): workload 167.3 mW,
armed idle 153.1 mW, all gates closed 39.8 mW, gates held open 168.2 mW at
the top (Liberty power without the SRAM estimates), as run W3 on T6j. With
the SRAM estimates the workload figures are within 0.01% (top) and 0.04%
(partition) of ST6m's and SR6's.

What stays open
===============

* ir: the sign-off command's figures over the top's 2.5% lie at and
  beside the single nodes where it draws each partition's power; the
  pending row gives the 'tool:' reason with the figures above, and the own
  check stands in for the top's share.
* core clock skew, 139.9 ps against 100 ps (own clock report); the
  pending row lists the attempts.
* The final top is not make-reproducible: T6's route came from an older
  clock-tree stage. make's chain now runs the grid ECO and the fifth round
  after the fourth (``eco4`` -> ``grid`` -> ``eco5`` -> final), as T6m
  did, but T6m's grid stage wrote its result under the name ``eco4`` in
  its own build folder and its fifth round read it from there.
