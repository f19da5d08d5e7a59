.. ==========================================================================
.. t7_clean_rebuild.rst  Both levels rebuilt by make from a clean clone
.. ==========================================================================

=================================================================
R7, SR7 and T7: both levels rebuilt by make from a clean clone
=================================================================

The final top T6m (record ``t6m_top_trunk_grid``) was built stage by stage:
its route came from an older clock-tree stage, and its grid straps were
added by a stage on the routed database. Neither is what ``make`` runs
from a clean checkout. This record follows the rebuild of both levels by
``make`` from a clean clone, and the runs made beside it.

The grid straps move into the floorplan (commit e319b80)
========================================================

On a route made from synthesis, signal wires may take the tracks that
``flow/top/grid_eco.tcl`` gives its M5 and M7 straps over the host FIFOs'
register files, and the stage would stop (it checks the tracks first). The
floorplan stage now sources the same script after ``pdngen``, with
``GRID_FROM`` and ``GRID_TO`` unset, so that placement and routing see the
straps. The stage between the fourth and fifth ECO rounds left make's
chain (``eco5`` now reads ``eco4``), and ``make bumps`` reads the
floorplan. Tried on the top's floorplan (build folder ``fp_grid``, two
threads): the script added the same vias as T6m's grid stage (VDD: 10 V5,
10 V6, 56 V7, 54 V8 and 36 V4 arrays; VSS: 10, 10, 88, 78 and 38), and
``bumps.tcl`` on that floorplan wrote ``signoff/trb_bumps.toml``
unchanged (84 bumps per rail).

ST6mI: the sign-off drop again
==============================

The command's 'tool:' row was tried again on T6m's final with the
command's version 1.6d (``signoff run signoff/trb.toml --only ir -j4``,
12 min)::

    fail drop/VDD: 5.185 % (at most 2.5), 36.3 mV at u_channel3 (408.354, 95.58)
    fail drop/VSS: 6.2843 % (at most 2.5), 44 mV at u_channel2 (294.114, 95.584)

The same figures at the same single partition nodes as ST6m; the row
stays, with this run added to its text.

R7: the partition from a clean clone
====================================

A clone of commit d6bbcec in its own folder, fast-forwarded to e319b80
before the top's floorplan stage (the two commits differ only in
``flow/top``), ran ``make -j2 channel-backend top-synth NUM_CORES=11``.
The partition went from synthesis to its views in 65 minutes at eleven
threads (route 33 min, ECO 20 min). Its netlist, DEF, LEF and the slow
and fast Liberty views are byte for byte those of the partition build in
the project's checkout (eight threads) that T6m and ST6m used; only the
SPEF's header differs. So the partition rebuilds exactly, at eight and at
eleven threads. The ECO stage's summary reads the same: setup
+18.4 ps at SS, hold +14.0 ps at FF, core_clk 199.2 - 229.6 ps (30.4 ps)
at SS, no routing marker.

SR7: the partition's sign-off in the clone
==========================================

``make signoff-channel SIGNOFF_J=4`` in the clone, beside the top's
rebuild (the sign-off command 1.6d, 28 min at four jobs)::

    SIGNOFF PASS trb_channel: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    setup_slack_ns=0.018414 hold_slack_ns=0.012089 power_mw=64.369 die_area_um2=18963

The figures that ``--record`` wrote equal those in ``runs/signoff.csv``
(the clone's copy was left unchanged). As in run R6, the lock check reads
N/A in a clone outside the project's folder, since the locked limits are
found beside the project's folder only; the same partition passes the lock
check from the project's checkout (runs SR6, SR6R).

T7: the top from a clean clone
==============================

``make top-backend NUM_CORES=11`` in the clone, after the partition. The
top's synthesis ran beside the partition (one minute). Floorplan (with
the straps above), scan and placement took 8 minutes: 18,866 cells at
synthesis as T6, 19,325 placed with 3,468 flops, 71.0% utilization, WNS
+77.7 ps at SS on the placement estimate.

The clock-tree stage then stopped at once::

    Error: cts.tcl, 19 can't read "trunk_width_factor": no such variable

The trunk rule's width factor (commit 043c785) came in after T6's
clock-tree stage had run, and ``build_trunk`` reads it without declaring
it global; no later run had built the trunk again. Fixed in commit
e7423f4; the clone was fast-forwarded and ``make top-backend`` started
again from the clock-tree stage (placement kept). The stage then ran to
its end (8 min): core_clk 444.6 - 497.8 ps at SS on the estimate (53.2 ps),
host_clk 242.5 - 273.8 ps (31.3 ps), setup +9.5 ps at SS, one hold
endpoint at -0.5 ps at FF; the shift-mode session after it (1 min) left
hold at +9.2 ps at FF in shift mode.

The route stage (1 h 53 min at eleven threads) found no overflow in global
routing and left, after detailed routing (markers 10,624, 1,648, 1,278,
54, 5, 5, 0 over the passes):

=========================  ==================  ==================
figure at the route stage  T7                  T6
=========================  ==================  ==================
setup WNS at SS            -12.2 ps            +4.5 ps
hold WNS at FF             -21.4 ps (22)       -19.2 ps (48)
core_clk at SS             420.2 - 532.1 ps    450.4 - 572.6 ps
core_clk skew at SS        111.9 ps            122.2 ps
host_clk at SS             211.8 - 255.7 ps    207.8 - 259.3 ps
routing markers            0                   0
=========================  ==================  ==================

(T6's figures from its own route stage, for comparison; the ECO rounds
repair the setup and hold misses that extraction shows.)

The first ECO session (shift-mode hold) then stopped::

    [ERROR GRT-0116] Global routing finished with congestion.

A copy of the session that let the router finish (build folder
``t7_dev``) showed why: 91 hold buffers, 185 nets to route, and one
overflowing gcell on M2 in the whole die (total overflow 1). The
incremental global router stops on any overflow, where the route stage's
detailed router clears such a cell in its own passes. ECO sessions now end
their incremental global routing in ``end_incremental_routing``
(``flow/scripts/eco_route.tcl``, commit 8b25b28), which lets the router
finish with congestion and stops above ten overflowing gcells; the
detailed routing after it fails its stage on any marker. A copy with the
limit at 0 stopped on the same database, as it should::

    Error: eco_shift_limit0.tcl, 93 end_incremental_routing: 1 overflowing gcells after incremental global routing (limit 0)

and the stage itself, resumed in the clone, read
``incremental global routing: 1 overflowing gcells (limit 10)``. The
functional session's incremental routing on the same copy passed as it
stands (its repair: 94 slew misses, setup -12.2 to +13.0 ps at SS, 17
hold buffers). The clone was fast-forwarded and ``make top-backend``
went on from that session, the route kept.

The shift-mode session then passed (29 hold misses in shift mode, worst
-16.6 ps at FF, 230 cells added, one overflowing gcell). The functional
session repaired 94 slew misses, took setup from -12.2 to +13.0 ps at SS
with three resized cells and added 17 hold buffers; 655 nets went to
detailed routing: 4,355 markers after the first pass, 294 after the
second, and in the third the router stopped::

    [ERROR DRT-1231] Pin u_merge/bank_write_data\[137\]$_DFF_P_/SE does not have access point
    Error: eco.tcl, 145 DRT-1231

This is the stop that the sign-off command's closing notes describe for
an ECO's detailed routing on a routed block, whose remedy is to destroy
the wires of the nets at that pin as well and route again. The ECO stage
(``flow/scripts/eco.tcl``) does not do that yet. It is also the
partition's ECO stage, and make compares dates, so changing it rebuilds
the partition's ECO stage and views (the same content) and then the
whole top from its floorplan in the clone; the change therefore waits
for a way to judge the partition's views by content. The rebuild was
stopped there, its database up to ``eco_shift.odb`` kept in the clone.

The ECO stage routes a DRT-1231 net afresh (commit 7af8b0e)
===========================================================

Two changes let the rebuild go on from ``eco_shift.odb``:

* ``eco_detailed_route`` (``flow/scripts/eco_route.tcl``) runs the ECO's
  detailed routing; on DRT-1231 it reads the pin from the router's log,
  writes the pin's net to ``<stage>_drt_nets.txt``, leaves a flag and
  stops the session. ``flow/scripts/run_eco.sh`` then runs the session
  again (at most three sessions); the next session repeats its repair,
  which gives the same result at the same thread count, and destroys the
  wires of the named nets with those of the nets that it touches. A net
  already without wires, an unread message or any other failure stops
  the stage. Tried with a stand-in for the router on ``eco_shift.odb``
  (the pin's instance and net found: ``net4939``, 58 scan-enable loads)
  and with a stand-in for the OpenROAD session (three sessions that stop
  on DRT-1231 fail the stage; any other failure fails it at once; a stop
  followed by a pass passes). The functional session also ends its
  incremental global routing through ``end_incremental_routing`` now.
* The top's stages depend on ``partition.md5``, a stamp of the content
  of what they read of the partition (LEF, the three Liberty views,
  ``final.odb``, ``final.v``, and ``final.spef`` without its date line),
  rewritten only when that content changes. A new stamp takes the date of
  the newest of those files, as the dependency on the files did.

In the clone, fast-forwarded to 7af8b0e, the stamp was made first (dated
as the partition's views, before the top's floorplan); ``make signoff
NUM_CORES=11 SIGNOFF_J=11`` then ran the partition's ECO, final and view
stages again (``eco.tcl`` had changed; 22 min) with the same summary
(setup +18.4 ps, hold +14.0 ps, 252 nets rerouted, no marker), the stamp
stayed as it was, and the top went on from its shift-mode ECO session
(run again since ``eco_route.tcl`` had changed: one overflowing gcell, as
before) without its earlier stages running again.

The first functional round then ran as before (the same repair: 8 slew,
9 setup and 2 hold misses before, 655 nets) and stopped on the same pin in
the third pass of its detailed routing, after 38 minutes::

    Error: eco.tcl, 150 detailed routing stopped with DRT-1231 at pin u_merge/bank_write_data\[137\]$_DFF_P_/SE: net net4939 is routed afresh when the stage runs again
    run_eco.sh: eco stopped on DRT-1231 at pin u_merge/bank_write_data\[137\]$_DFF_P_/SE (session 1 of 3)

The second session repeated the repair (656 nets, the scan-enable net
``net4939`` with 58 loads added) and routed with no stop: markers 3,782,
282, 182, 8, 2, 2 and 0 over seven passes, 45 minutes of detailed
routing. On its extraction:

=========================  ============================
figure after round 1       T7
=========================  ============================
setup WNS at SS            -38.1 ps (TNS -215.5 ps)
hold WNS at FF             -6.7 ps (1 endpoint)
core_clk at SS             420.8 - 532.1 ps (111.3 ps)
host_clk at SS             213.2 - 256.2 ps (43.1 ps)
routing markers            0
=========================  ============================

The worst setup path (``u_merge/active_channel[0]`` to
``u_merge/written_words[8]``) runs through seven wire buffers that the
repair had placed on the estimate; the second round repairs what the
extraction shows.

The second round's routing leaves markers on the trunk (commit d662b82)
=======================================================================

The second round's shift-mode session added 16 hold buffers (one miss,
-6.7 ps at FF); its functional session repaired 2 slew and 9 setup misses
and routed 45 nets. Detailed routing went through 17 passes (markers 481,
59, 48, 26, 22, 22, then 12 in every pass from the sixth) and ended with
six 'Rect Only' markers, all on the M6 wire of the trunk net
``core_clk_centre_y`` at about (181.9, 186.9) and (219.4, 187.2) um::

    Error: eco.tcl, 162 the ECO's routing left 6 DRC markers, unrouted nets 0

The round had not touched that net; the first round had routed it afresh
with the trunk rule and left it clean. The ECO session now records the
nets that leftover markers name, when they kept their wires in the
session, and ``run_eco.sh`` runs it again with those nets routed afresh,
as for DRT-1231 (``eco_record_marker_nets`` in ``eco_route.tcl``).
Tried on the failed round's database and report: the trunk net recorded
and the flag left; with the net among those routed afresh already, and
with a report that names only the supply nets, nothing recorded; a net
that is not in the database stops the stage.

The change touched ``eco.tcl``, ``eco_route.tcl`` and ``run_eco.sh``,
which the first round's rule and the shift-mode session's rule read by
date. The new code acts only when a session ends with markers, and the
first round ended with none, so it would give the same database; the
clone's ``eco_shift.odb`` and ``eco.odb`` were therefore given new dates
by hand (``touch``) instead of being made again, and the top's chain went
on with ``make -f flow/top/Makefile backend NUM_CORES=11`` from the second
round. The partition's ECO stage, which reads the same scripts, is left
for ``make signoff`` to run again (its content is compared by the stamp).

The second round's first session under the new scripts repeated the
failed one exactly as far as it was let run (the shift-mode session's 16
hold buffers and 31 nets, the same repair, 373 markers at 80% of the
first pass, as before), and was stopped there: it would have ended with
the same six markers after about 70 minutes. The second session, which
``run_eco.sh`` would have run next, was started by hand with the same
environment as make's rule, ``eco2_drt_nets.txt`` holding
``core_clk_centre_y``.

That session (45 minutes) repeated the repair (46 nets with the trunk
net) and routed to no marker in 19 passes (531, 53, 41, 18, 13, 13, 6,
then 3 in eleven passes, then 0), but its extraction stopped the stage::

    Found 1 partially unannotated drivers.
     core_clk_node_west/Y
      core_clk_tap_1/A
    Error: eco.tcl, 190 1 drivers are partially annotated in eco2.spef

The west node's trunk net ``core_clk_node_west_y``, which meets
``core_clk_centre_y`` at ``core_clk_tap_1`` (180.0, 189.3 um), a few
microns from the markers, had kept its wires and now extracted in
pieces. The first round routes the ten trunk nets afresh together and
left them clean. So (commit 9a452d3) a session whose extraction finds
partially annotated drivers records their nets as it does for markers,
and a recorded net with a non-default rule brings every net with that
rule: with the trunk rule, the ten trunk nets. Tried on the failed
session's database and extraction: the partial driver's net and the nine
other trunk nets recorded; the markers of the first session's report
record the ten trunk nets; with all ten routed afresh already, nothing.
Under this code make's second session of the round routes the ten trunk
nets afresh; that session was started by hand as before (``eco2_drt_nets.txt``
holding the ten nets, the first round's databases dated after the
scripts again).

It passed (45 minutes; 55 nets; markers 542, 38, 27, 7, 6, 6 and 0 over
seven passes; no partially annotated driver). On its extraction:

=========================  ============================
figure after round 2       T7
=========================  ============================
setup WNS at SS            +6.0 ps (TNS 0)
hold WNS at FF             +9.9 ps (no endpoint)
core_clk at SS             420.7 - 532.3 ps (111.6 ps)
core_clk at FF             251.8 - 339.1 ps (87.2 ps)
host_clk at SS             213.1 - 256.0 ps (42.9 ps)
routing markers            0
=========================  ============================

``make -f flow/top/Makefile backend NUM_CORES=11`` then went on from the
third round, and was stopped in it (its process group ended) with the
databases through ``eco2.odb`` kept in the clone. Before the stop, the
round's leaf stage found no routed leaf over 60 ps of slew at SS (nothing
split), and its shift-mode session added one cell (no hold miss, 8.5 ps
at FF); its functional session was in detailed routing. Still to run there: the
third to fifth rounds, the final and view stages, the partition's ECO,
final and view stages again (their scripts changed; the stamp decides
whether the top follows), and the sign-off runs of ``make signoff``.

The third round, and a pin swap in the fourth (commit fe5c6c9)
==============================================================

The partition's ECO, final and view stages ran again under commit 9a452d3
(``make channel-backend NUM_CORES=11`` in the clone, on four cores beside
the top, 48 min) and gave the same content: the seven sums that the top's
stamp takes were unchanged. ``make signoff-channel SIGNOFF_J=4`` on it (run
SR7b, 34 min) read as SR7::

    SIGNOFF PASS trb_channel: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``make -f flow/top/Makefile backend NUM_CORES=11`` then ran the third
round. Its leaf stage split nothing, its shift-mode session added one cell
(two nets), and its functional session (one slew buffer, two cells
resized, six nets) ran 20 passes of detailed routing in 1 h 12 min,
markers 127, 44, 34, 20 and down to three 'Rect Only' markers on M6, on a
trunk net that the round had not touched, as in the second round.
``run_eco.sh`` recorded the ten trunk nets, and the round's second session
routed them afresh (39 min, markers 187, 23, 13 and down to 0 over six
passes). On its extraction:

=========================  ============================
figure after round 3       T7
=========================  ============================
setup WNS at SS            +6.8 ps (TNS 0)
hold WNS at FF             +10.0 ps (no endpoint)
core_clk at SS             420.7 - 532.2 ps (111.4 ps)
core_clk at FF             251.9 - 339.0 ps (87.1 ps)
host_clk at SS             213.1 - 256.1 ps (42.9 ps)
routing markers            0
=========================  ============================

The fourth round stopped two minutes in. Its shift-mode session found no
hold miss and added no cell, but its hold repair left
``u_host_in_fifo/u_write/_022_`` without wires (global routing gave it a
guide of 88 um; the session's list of nets to route stayed empty). The
functional session's setup repair made one pin swap, on
``u_merge/_6648_`` (pins B and C, nets ``u_merge/_3704_`` and
``u_merge/net4148``), and nothing else; both nets lost their wires with
it. The stage builds its list of nets to route from new, moved and
resized cells, so the list was empty, the detailed router did not run,
and the check after it stopped the stage::

    Error: eco.tcl, 165 the ECO's routing left 0 DRC markers, unrouted nets 1

``eco4_failed.odb`` has those three nets without wires. The first and
second rounds had swapped ``u_merge/_6650_``'s pins A1 and A2 (and back
again); both nets came out of each round with new wires, routed by the
router that ran for the other nets.

Commit fe5c6c9 adds to the list every net that a pin of an unchanged cell
joined or left, and every signal net of two pins or more without wires.
Read on the clone's databases with a script that compares each round's
input and output (not committed): of the nets whose pins changed in the
first three rounds (156, 16 and 2), all are on new, moved or resized cells
but the two of the ``_6650_`` swap, which had lost their wires; and
``eco.odb``, ``eco2.odb`` and ``eco3.odb`` have no net without wires. In
those rounds the change only adds nets that had no wires and that the
router routed anyway, so the three databases were re-dated (touch, in
order) instead of being made again; the partition's ECO, final and view
stages, which read ``eco.tcl`` too, run again. Seen on ``eco4_shift.odb``:
a snapshot with no change gives no net; swapping the nets of a NAND2's
pins A and B gives those two nets.

The fourth round under commit fe5c6c9
=====================================

``make channel-backend NUM_CORES=11`` ran the partition's ECO, final and
view stages again under the new ``eco.tcl`` (41 min on four cores): the
same 252 nets routed, the same content (the stamp's seven sums
unchanged), and ``make signoff-channel SIGNOFF_J=4`` on it (run SR7c, 31
min) read ``SIGNOFF PASS trb_channel: 27 passed`` again, with the same
figures.

The top's chain went on from the fourth round (``eco.odb`` to ``eco3.odb``
re-dated as above). Its shift-mode session repeated the one before (no
cell, ``u_host_in_fifo/u_write/_022_`` left without wires); its functional
session made the same pin swap and now listed three nets. Its detailed
routing (19 passes, 59 min) ended with three 'Rect Only' markers on M6,
this time on ``core_clk_node_east_y`` at (345.37, 186.34) um, a trunk net
that the round had not touched: the second, third and fourth rounds each
left such markers on a trunk net and each passed once the ten trunk nets
were routed afresh. Read from the databases (``eco4_shift.odb`` against
``eco4_failed.odb``): the router had ripped up and laid again the piece of
``core_clk_node_east_y`` at the markers, where its M7 wire now comes down
to the wide M6 wire at x = 345.42 um instead of 345.68 um; so its repair
passes take up pieces of trunk nets that lie in their regions, although
the round does not list them, and the new piece's via leaves a shape that
is not a rectangle. The second session routed the ten trunk nets afresh
with the three (42 min, markers 126, 10, 10, 2, 2 and 0). On its
extraction:

=========================  ============================
figure after round 4       T7
=========================  ============================
setup WNS at SS            +5.7 ps (TNS 0)
hold WNS at FF             +10.0 ps (no endpoint)
core_clk at SS             420.7 - 532.2 ps (111.5 ps)
core_clk at FF             251.9 - 339.0 ps (87.1 ps)
host_clk at SS             213.1 - 256.0 ps (42.9 ps)
routing markers            0
=========================  ============================

The fifth round and the final stage
===================================

The fifth round's leaf stage found no leaf over 60 ps and no signal net
beside the trunk's wide wires, and took the ten trunk nets' wires; its
shift-mode session added one hold buffer (12 nets to route); its
functional session (one pin swap, 14 nets) routed them in one session (37
min; markers 118, 6, 6, 2, 2 and 0). The final stage and the three view
sessions followed (6 min in all; the chain ended at 23:45). On the final
stage's extraction (``reports/final.rpt``):

=========================  ============================
figure after round 5       T7
=========================  ============================
setup WNS at SS            -4.4 ps (TNS -7.7 ps, 3 endpoints)
hold WNS at FF             +10.0 ps (no endpoint)
core_clk at SS             420.7 - 532.2 ps (111.5 ps)
core_clk at FF             251.8 - 339.0 ps (87.2 ps)
host_clk at SS             213.2 - 256.0 ps (42.9 ps)
routing markers            0
cells                      23,029 without fill (71.3%)
=========================  ============================

The three setup misses end at ``u_merge/written_words[8]``, ``[5]`` and
``[7]``, all from ``u_merge/active_channel[0]``
through ``u_merge/_6648_`` and ``u_merge/_6650_``, the two cells whose
pins the setup repair swapped in the first, second, fourth and fifth
rounds, and through seven wire buffers; the launch clock arrives at 441.0
ps and the capture clock at 386.5 ps (less 35.3 ps of common path). The
round repairs on the fourth round's extraction (the pin swap took the
path to the 10 ps margin there) and then routes the trunk afresh, which
moves this path by about 15 ps; no repair follows in the chain. Each of
the second to fourth rounds ended the same way, with the ten trunk nets
routed afresh after their repair, and came out at +6.0, +6.8 and +5.7 ps.
The picture is ``doc/images/t7_final.png`` (the final stage's image,
scaled as ``make pictures`` scales the final top's).

ST7 and C7: the sign-off run and the own checks on T7
=====================================================

``make views-commit`` in the clone (T7's Liberty views differ from the
committed T6m views; its LEF is the same), then the steps of
``make signoff`` side by side instead of one after another, to gain
time: ``make signoff-top SIGNOFF_J=11`` (run ST7, 43 min) on eleven cores
and ``make -k -j4 checks`` (run C7, 30 min) on four, both with
``CHANNEL_DATABASE=build/trb_channel/final.odb
TOP_DATABASE=build/trb/final.odb``; ``signoff-channel`` had run as SR7c.
ST7 reads::

    SIGNOFF FAIL trb (not signed off): 26 passed; failed: slack, electrical; open: ir; not applicable: lock, frozen, antenna, faults, record
    fail setup/func/SS: -0.004442 ns (at least 0), u_merge/active_channel[0]$_SDFFE_PP0P_/QN to u_merge/written_words[8]$_SDFFE_PP0P_/D; 3 of 8245 endpoints miss, by 0.007656 ns in all
    fail slew/func/SS: 1 pins over; worst u_host_port/in_port_data[57]$_DFF_P_/D 0.3506 ns (at most 0.32)
    fail drop/VDD: 5.185 % (at most 2.5), 36.3 mV at u_channel3 (408.354, 95.58) [open: tool: ...]
    fail drop/VSS: 6.2844 % (at most 2.5), 44 mV at u_channel2 (294.114, 95.584) [open: tool: ...]
    setup_slack_ns=-0.004442 hold_slack_ns=0.010035 power_mw=309.05 cell_area_um2=3104.2 wire_length_um=4.0685e+05

The slew miss stands in every mode and corner (0.3373 ns at FF). The pin
is driven by ``wire5237`` (BUFx12f) over a long wire; each ECO round
counted one slew miss before its repair and the repair left it (its
``repair_design`` reads wire-load estimates, EST-0027, for nets that the
extraction times). Routing, clocks, DRC (240 of 1,200 windows), LVS,
equivalence, crossings, gate-level simulation, bench, coverage, mutants,
power, goals and levels pass; ``rebuilt`` passes against the views that
``views-commit`` put in the clone. The drop is ST6m's to the digit, at the
same single partition nodes.

C7, the own checks on the same databases: flat timing fails functional
setup at SS (-4.4 ps, the same 3 endpoints) and passes functional hold
and both shift-mode checks; the clock report fails at SS on the core
clock (420.7 - 532.2 ps, skew 111.5 ps against 100 ps; T6m 139.9 ps) and
passes at FF; probe 126.8 - 156.7 ps (29.9 ps) and host 213.2 - 256.0 ps
(42.9 ps) pass; gate enables at SS and FF, the grid drop with the
partitions' current on their straps (1.137% VDD, 1.285% VSS), scan shift
through the ten top chains and the two partition chains, the four-state
reset (three sequences), SLVT share, gated flops, geometry and the
known-risk paths pass.

T7 is not taken as the final top: T6m signs off its timing and slew and
T7 does not. What it shows: ``make`` from a clean clone gives a top whose
core skew is 28.4 ps lower than T6m's and whose timing ends within 4.4
ps, and the chain's last round routes the trunk afresh after its repair,
with no repair after it. The last stage below mends both misses.

The last stage, eco6 (commits 902d5c8 to b027c2e)
=================================================

ST7's two misses were read on the fifth round's database (``eco5.odb``
with its extraction, in sta at SS). The fifth round repairs on the
fourth round's extraction and then routes the trunk afresh, and nothing
repairs what that routing leaves. The slew miss is a wire problem:
``wire5237`` (BUFx12f, in the middle channel at 235.8 / 92.1 um) drives
one load, ``u_host_port/in_port_data[57]`` at 208.5 / 191.4 um, over a net
that runs down the channel on M3 to 47 um, across ``u_channel1`` on M6
and up over it on M7 for 144 um (45.6 fF of wire, 115.8 ps of wire delay,
0.351 ns at the pin). A stronger driver does not help a slew that the
wire's resistance makes. Each round's ``repair_design`` had counted the
pin and left it, because it times the nets that it changes on wire-load
estimates (EST-0027).

A new stage after the fifth round, ``eco6`` (``flow/top/eco_trim.tcl``),
now stands in make's chain before the final stage. ``final.tcl`` reads
the stage that ``FINAL_FROM`` names, since a change to the top's settings
would rebuild the top from its floorplan. The stage works in three steps:

1. A net whose load is over the slew limit at SS gets one buffer of its
   driver's master at the middle of the driver-to-load path, taken
   vertical leg first (the channels run north to south) and else
   horizontal leg first. A middle over a partition or macro stops the
   stage, and only new cells may move in legalization.
2. The buffered nets are routed with the ten trunk nets afresh, under
   ``run_eco.sh`` like the rounds.
3. Setup is repaired by threshold swaps alone, which keep every wire.
   ``repair_timing -setup -sequence vt_swap`` chooses them on the
   extraction of that routing, and a session of its own
   (``flow/top/eco_swap.tcl``) applies the list to the routed block by
   swapping masters. It checks that every swap keeps the cell's place,
   size and pin shapes and that no signal net is left without wires, and
   extracts the parasitics again.

Seen on a bad input: the reader of the slew violator report, fed a report
with an extra word after ``(VIOLATED)`` and one with a line ``Scene:
slow`` (``tclsh`` with the procedure taken from the script and the report
stubbed), stopped on each with the line it could not read, and returned
the one pin of the good report. The wire check stopped the stage under
d5ccd66 on the nine nets described below.

Three versions ran before the one that stands:

* 902d5c8 swapped before routing and kept the trunk's wires. Run by hand
  on ``eco5`` as ``eco6x`` (eight threads), it swapped ``u_merge/_6648_``
  (OA211x2) and ``u_merge/_6650_`` (OAI21x1) from LVT to SLVT, which took
  setup from -4.4 to +16.2 ps on the old wires, and put the buffer at
  236.4 / 155.6 um in the middle channel. The detailed router's first
  pass then went over the whole block (20 min and 2 h 36 min of CPU time,
  as much as the route stage's first pass, because the router lays every
  net again) and ended with 199 markers. Its fourth and fifth passes left
  nine 'Rect Only' markers on the trunk's M7 and then M6 wires, as in
  rounds 2 to 4. The run was stopped in its sixth pass, with the first
  make run of the stage (seven threads, the same 199 markers). Swaps timed
  on wires that routing then replaces are worth little, so the stage now
  routes first, with the trunk afresh as the fifth round does (10956b7,
  b5269c4), and swaps last.
* b5269c4 ran by make in the clone (``make -f flow/top/Makefile backend
  NUM_CORES=14``). ``final.tcl`` had changed, so the partition's final
  and view stages ran again first under 902d5c8 (``make channel-backend
  NUM_CORES=7``, 4 min) with the same content, and the top's stamp stayed.
  ``eco6`` routed in one session of 31 min (12 nets; markers 159, 6, 6, 2,
  2 and 0), read -4.4 ps after routing, the fifth round's figure, and
  +16.2 ps after the same two swaps. The own flat timing check then found
  nine loaded drivers without parasitics, the nine nets of the two swapped
  cells. Read from ``eco6.odb``: those nets had no wires. The swaps ran
  inside an incremental global routing session, and ending it takes the
  wires of every net on a changed cell, though it routes none of them
  (seen on ``eco5``: one swap, four nets without wires after
  ``global_route -end_incremental``, none before). The sign-off run and
  the checks that had started on it were stopped.
* d5ccd66 swapped outside that session, after a started and ended
  incremental session (seen on ``eco5``: two master swaps after one keep
  every wire, and a swap before the global router has run at all stopped
  OpenROAD in the router's callback in the first version's first try).
  Run by make, it routed as before (31 min, the same markers) and its new
  check stopped the stage: the repair had taken the same nine nets' wires
  again. So it is the repair itself that takes them.
* b027c2e keeps the routed block (``eco6_routed.odb``), lets the repair
  only choose the swaps (``eco6_swaps.txt``) and applies them in the
  session of ``eco_swap.tcl``. Tried on ``eco5`` first (one thread, 2
  min): the two swaps, no net without wires, setup +16.2 ps and hold
  +10.0 ps on the new extraction.

The ECO rounds repair inside their incremental session as well, and their
changed cells' nets lose their wires in the same way; ``eco.tcl`` routes
every net of a new, moved or resized cell, and since fe5c6c9 every net
without wires, so the rounds were not affected.

Run by make in the clone at b027c2e (``make -f flow/top/Makefile backend
NUM_CORES=14``, 03:09 to 03:53): ``eco6`` routed in one session of 35 min
(12 nets, markers 159, 6, 6, 2, 2 and 0, the same as before), the swap
session took 2 min, and the final and view stages followed.
``reports/eco6_trim.txt`` and ``reports/eco6_changes.txt`` list the
buffer (``eco6_slew_buffer_0``, BUFx12f at 236.40 / 155.63 um in the
middle channel, on ``net5235`` before ``u_host_port/in_port_data[57]/D``)
and the two swaps. Read from ``final.odb``: every net of the two swapped
cells has its wires, and no signal net is without them. The figures, from
the stage's and the final stage's extraction (``reports/eco6_trim.txt``,
``reports/eco6.rpt``, ``reports/final.rpt``), are listed in the following
table.

=================================  ==================  ==================
figure                             eco5 (ST7)          eco6 and final
=================================  ==================  ==================
setup WNS at SS, after routing     -4.4 ps             -4.4 ps
setup WNS at SS, after the swaps   n/a                 +16.2 ps (TNS 0)
hold WNS at FF                     +10.0 ps            +10.0 ps
hold WNS at SS                     n/r                 +13.6 ps
pins over the slew limit at SS     1                   0
core_clk at SS                     420.7 - 532.2 ps    420.7 - 532.2 ps
core_clk at FF                     251.8 - 339.0 ps    251.8 - 339.0 ps
host_clk at SS                     213.2 - 256.0 ps    213.1 - 256.0 ps
routing markers                    0                   0
cells without fill                 23,029              23,030
SLVT cells (top)                   85                  87
=================================  ==================  ==================

The routing with the trunk afresh gave the fifth round's timing again to
the tenth of a picosecond, clock trees included, so the stage's swaps were
chosen on the wires that the final top has.

ST7b, SR7d, ST7c, C7b and W5: the sign-off runs and own checks on T7 under b027c2e
===================================================================================

``make views-commit`` put T7's views into the clone's ``views/``; then
the steps of ``make signoff`` ran as separate ``make`` calls, all with
``CHANNEL_DATABASE=build/trb_channel/final.odb
TOP_DATABASE=build/trb/final.odb``.

ST7b (``make signoff-top SIGNOFF_J=8``, beside the checks and the power
modes) was stopped after 23 minutes. Its ``ir`` check had passed at 1.94%
/ 2.15%, because the command had drawn no power for the four partitions
(``u_channel0`` to ``u_channel3`` at 0.0 W in its drop script, 51.6 mW in
all against 309 mW). The command takes a partition's power from the
partition's own sign-off run on the same GDS, and the partition's final
stage had run again when ``final.tcl`` changed. Its database was the same
(the SHA-256 in SR7c's inputs), but its GDS carries the date of writing.
So the partition's sign-off ran again first (SR7d, ``make signoff-channel
SIGNOFF_J=10``, 12 min)::

    SIGNOFF PASS trb_channel: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

with setup +18.4 ps, hold +12.1 ps and 64.369 mW, as SR7c. Then the top's
(ST7c, ``make signoff-top SIGNOFF_J=14``) was stopped after 31 minutes,
in its DRC, with these results::

    PASS rebuilt, size, equiv, structure, design, bench, coverage, placement, gatesim, rtl, grid,
         parasitics, electrical, slack, corners, crossings, power, mutants, macros, exceptions,
         clocks, constrained, sdc
    OPEN ir: drop/VDD 5.185 %, drop/VSS 6.2844 % (the 'tool:' row, as ST6m and ST7)
    FAIL lvs: 6 wires, vias or pins of the database are missing from the GDS: on M2 at
         272.454 189.495 um, on M2 at 224.574 192.663 um, ... and 1 more
    FAIL routing: 5 of 21 items passed; Min_Area/M2 15199, Corner_Spacing/M3 2440,
         Corner_Spacing/M4 822, Corner_Spacing/M2 254, Corner_Spacing/M5 183, ...

Slack and electrical pass: setup and hold in both modes at SS, TT and FF,
and no pin over the slew limit. The two failures come from the way the
layout was written, and both were traced to the databases:

* lvs: each missing shape is the last 6 nm of a wire end. The DEF ends
  those paths with a point 3 nm beyond the one before it and a zero
  extension (for example ``( 224580 * ) ( 224577 * 0 )``). The database
  keeps the default extension of the point before, so its shape reaches
  224.571 um, while KLayout, which streams the GDS from the DEF, ends the
  path at 224.577 um. The top's DEF has nine such stubs of at most 9 nm
  (half the narrowest wire), six of them 3 nm; the partition's has one.
  Commit 9f5c3a1: the final stage streams the GDS from a copy of the DEF
  without those stubs (``flow/scripts/def_stubs.py``), which gives the
  database's metal.
* routing: ``eco6_routed.odb`` has no patch in its nets, against 41,013 in
  ``eco5.odb`` (counted in the DEF of each). ``eco_trim.tcl`` wrote the
  routed block after extracting it, and extraction drops the router's
  patches from the database, as the route stage notes. Commit bf2caa3:
  the routed block is written before extraction.

The partition's final and view stages ran again under 9f5c3a1 (4 min,
the same database, netlist, parasitics and views; the stamp stayed).

C7b, the own checks on the same databases (``make -k -j4 checks``, 33
min), are not touched by either fault, since they read the database,
netlist and parasitics. Flat timing passes in both modes at SS and FF.
The clock report fails at SS on the core clock, as on the fifth round
(420.7 - 532.2 ps, skew 111.5 ps against 100 ps; partitions 427.2 to
460.0 ps, top readout tree 420.7 to 512.0 ps, ungated tree 426.4 to 532.2
ps), and passes at FF. Probe 126.8 - 156.8 ps (29.9 ps) and host 213.1 -
256.0 ps (42.9 ps) pass. Gate enables at SS and FF (smallest setup +263.7
ps), the grid drop with the partitions' current on their straps (1.137%
VDD, 1.285% VSS), scan shift through the ten top chains and the two
partition chains, the four-state reset (three sequences), SLVT share (99
of 146,066 cells), flops behind the gates (94.9%), geometry (236
repeaters in the middle channel and no other cell) and the known-risk
paths pass. The trunk report gives the core clock's insertion delay as
minimum, mean and maximum: 420.7 / 446.2 / 532.2 ps at SS, 313.4 / 340.5
/ 410.0 ps at TT and 251.8 / 280.1 / 339.0 ps at FF, the same in both
modes.

W5 (``make power-modes POWER_THREADS=2``, 15 min, on T7's final
netlists): the top at TT draws 167.0 mW at the workload, 153.1 mW armed
and idle, 39.7 mW with all five gates closed and 167.9 mW with the gates
held open. With the specification's SRAM estimates the workload comes to
309.05 mW, within 0.01% of the sign-off figure.

The stage ``eco6`` and the final stage run again under bf2caa3 (the
clone checked out 1e9b1ea, an earlier form of that commit with the same
flow files), with the partition's sign-off again beside them (SR7e) and
the top's after (ST7d).

SR7e and ST7d: T7 under bf2caa3
===============================

``eco6`` ran again at fourteen threads, as under b027c2e, with the final
and view stages after it (``make -f flow/top/Makefile backend
NUM_CORES=14``), and the partition's sign-off beside it (SR7e, ``make
signoff-channel SIGNOFF_J=4``, on the partition's GDS streamed under
9f5c3a1). A first start at eleven threads was stopped after four minutes,
so that the routing would repeat b027c2e's. Its netlist and parasitics came out as those of the final under b027c2e, byte for byte (the SPEF without its date), so C7b and W5 stand for this final as well; its nets now hold 41,015 patches, and the GDS stream dropped two zero-extension stubs. Then ``make
views-commit`` and the top's sign-off (ST7d, ``make signoff-top
SIGNOFF_J=15``). SR7e reads::

    SIGNOFF PASS trb_channel: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

ST7d reads::

    SIGNOFF OPEN trb (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, faults, record

with setup +16.2 ps and hold +10.0 ps (worst of both modes and three
corners), power 309.05 mW, DRC on 240 of 1,200 windows, and the drop 5.185% / 6.2844% at the
partitions' single nodes under the 'tool:' row. T7 is now the final top:
it is the layout that ``make`` builds from the committed files, it passes
everything that T6m passed, and its core skew is 28.4 ps lower. Its views
are in ``views/``, its pictures are ``doc/images/trb_final.png`` and
``doc/images/trb_clock_tree.png``, ``runs/signoff.csv`` holds SR7e's and
ST7d's figures, and ``runs/final_reports/`` the worst paths of both runs
(``make path-excerpts``).

The core clock's late end on T6m
================================

Read from T6m's extracted route in sta (both netlists flat, SS), to find
where the skew of 139.9 ps comes from:

* the top's latest flops (559.5 to 579.0 ps) all hang below one net of
  the ungated tree, ``clknet_3_0_0_core_clk_top_delay_1_y``: its driver at
  223.2 / 199.5 um reaches loads up to 90 um east, and they arrive up to
  64 ps after the driver, with input slews up to 192 ps. Through that net
  the loads arrive 43 to 54 ps later than on T6g
  (``clkbuf_leaf_29_core_clk_top_delay_1_y``: 72.9 ps from the net's
  driver to its own output on T6g, 126.5 ps on T6m), while the trunk
  above it became 19 to 24 ps earlier (fifth round);
* the net's wires: 98 of 166 um on M6 and M7 on T6's route and T6g, 22
  of 176 um on T6m. The third round (T6i), whose leaf split gave it a new
  load, left its global route guides on M2 to M5
  (``eco3_leaves.odb``), and the detailed router followed them;
* the early end is the readout tree's leaves below
  ``clkbuf_1_1_1_readout_clk`` (439.1 to 466 ps).

The same kind of split tried again on T6m's ``eco5`` (one leaf of that
net cut in four, in a session of its own, two threads) got guides for
the net mostly on M6 and M7 (182 of about 260 um), with the clock range
set as the flow sets it and with the signal range narrowed to M6 - M7
alike. So the low guides of T6i came from that run's conditions, which
were not found here; the pending row for the skew gives this cause, and
no fifth attempt at the skew was made.

T6n: a fifth attempt at the skew on T6m
=======================================

``eco_leaves.tcl`` with ``ECO_SKEW=1`` (commit 8b25b28) on a copy of
T6m's ``eco5`` at four threads, then the round's shift-mode and
functional sessions and the final stage (build folder ``t6n``). Measured
on ``eco5``'s extraction: four nets of the core trees without flops had a
load over 100 ps of slew at SS (``clknet_3_0_0``, ``clknet_3_1_0`` and
``clknet_3_2_0_core_clk_top_delay_1_y``, ``clknet_4_3__leaf_readout_clk``)
and were cut into groups of at most 50 um, nine copies of their drivers
on their parent nets; one readout leaf (``clknet_leaf_52_readout_clk``,
439.1 ps, 23.7 ps before the partitions' earliest flop) got a copy of its
driver behind it. The shift-mode session added 231 hold buffers (67
endpoints, worst -45.0 ps at FF on the estimate of the new nets); the
functional session, with its detailed routing, took 1 h 50 min and ended
with no marker. On its extraction, and in the own checks on its final:

=========================  ==================  ==================
figure                     T6n                 T6m
=========================  ==================  ==================
core_clk at SS (flat)      456.0 - 629.3 ps    439.1 - 579.0 ps
core_clk skew at SS        173.4 ps            139.9 ps
setup WNS at SS (flat)     -41.1 ps            pass
hold at SS, func (flat)    -26.4 ps            pass
=========================  ==================  ==================

The cut moved the slowness one level up: all nine copies hang on
``clknet_1_0_0_core_clk_top_delay_1_y``, and the buffers on that net
reached their outputs up to 144 ps after its driver's (49 ps on T6m), so
the flops below that net moved from 507.0 - 579.0 ps to 518.4 - 629.3 ps,
while the early end rose by 16.9 ps (the delayed leaf's flops now at
477.5 - 483.0 ps). The attempt is the fifth in the pending row; make's
chain does not set ``ECO_SKEW``, and T6m stays the final top.
