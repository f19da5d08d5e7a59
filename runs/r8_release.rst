.. ==========================================================================
.. r8_release.rst  Record of release 1.1's runs
.. ==========================================================================

================================================================
Release 1.1: the IR retry, the release bars and ``make signoff``
================================================================

The runs below were made for release 1.1, whose design is that of commit
3763cc2 (the final top T7, the channel partition of R7). Each ran in a
clean clone outside the project's folder, so the lock check is not
applicable in them.

ST7dI: the IR 'tool:' row tried again
=====================================

``signoff run signoff/trb.toml --only ir -j 3`` (the command's version
1.6d, 13 min) on T7's final in the clean clone of record
``t7_clean_rebuild``. It reads the same as ST7d::

    fail drop/VDD: 5.185 % (at most 2.5), 36.3 mV at u_channel3 (408.354, 95.58)
    fail drop/VSS: 6.2844 % (at most 2.5), 44 mV at u_channel2 (294.114, 95.584)
    note: static, with ideal supplies: VDD at the 84 points of power.sources; VSS at the 84 points of power.sources
    SIGNOFF PARTIAL trb (not signed off): 0 passed; open: ir; ...

The command still draws each partition's whole power at one node at its
centre, so the row keeps its 'tool:' reason, now naming this run.

SR7R and ST7R: the release bars on T7
=====================================

The clean clone of record ``t7_clean_rebuild`` was checked out at
3763cc2 (its committed views then equal the ones built there, byte for
byte), and ``signoff run ... --release -j 3`` ran once on each level, the
partition first, on three cores beside R8.

SR7R (``signoff/trb_channel.toml``, 44 min)::

    SIGNOFF PASS trb_channel: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its figures are SR7e's: setup +18.4 ps (func, SS), hold +12.1 ps (shift,
FF), 64.369 mW; record passes, 18 of 18 figures as ``runs/signoff.csv``
holds them.

ST7R (``signoff/trb.toml``, 2 h 13 min, drc the longest at 7,958 s)::

    SIGNOFF FAIL trb (not signed off): 29 passed; failed: ir; not applicable: lock, frozen, antenna, faults

The release bars fail every open item, so the ir row, which stands open in
ST7d, fails here: 5.185% on VDD and 6.2844% on VSS, as in ST7d and ST7dI.
Every other applicable check passes: rebuilt (the committed LEF equal to
the built one, 0 Liberty entries differing at SS, TT and FF), levels
(SR7R's PASS), record (18 of 18 figures within 2% of ST7d's), drc (258
rules on 240 of the 1,200 windows), slack (setup +16.2 ps at SS, hold
+10.0 ps at FF), mutants (26 of 30, control 18 of 20) and power
(309.05 mW) among them.

R8: ``make signoff`` from a clean clone of 3763cc2
==================================================

``make signoff NUM_CORES=12 SIGNOFF_J=12`` in a fresh clone of 3763cc2,
on twelve cores, ran in two working sessions. The whole command needs
about eleven hours at twelve threads, more than one session; make goes on
from the first stage not yet written.

First session (06:44 to 14:30)
------------------------------

The partition reached its views in 63 min: its final.v, final.def,
final.odb, LEF and three Liberty views equal R7's (the clean clone's) byte
for byte, the SPEF without its date too; the GDS differs only in its
dates. The top's floorplan, scan, place and cts databases equal T7's byte
for byte (T7 ran them at eleven threads). The route stage's database
differs in 182 bytes, but its log (without times) and its DEF equal T7's.
The hold repair ahead of the first ECO round (``eco_shift``) wrote the
same log and the same list of nets as T7's. The run was stopped at 14:30
in the third ECO round's routing (make deleted the unfinished target).

The ECO rounds differ from T7's from the first ECO session on. That
session's incremental global routing reads other track capacities than
T7's (M2 906,022 against 906,066, 7,918,619 in all against 7,919,125) and
reroutes 658 nets (14,125 um) against T7's 655 (13,158 um); its detailed
routing, and so every later figure, differs from there. The session
reads ``route.odb``, and T7 ran its ECO rounds at eleven threads where R8
ran them at twelve; which of the two makes the difference was not
traced. The ECO databases and parasitics of R8 therefore differ from T7's
(``eco.spef``, without its date, in about 1.17 million diff lines of
slightly other values), while each round stopped and ran again as T7's
did:

.. table:: ECO rounds of the top, R8 against T7 (each round's summary line, SS setup and FF hold)
   :widths: auto

   =====  ======================  ======================  =========  =========  ===========================================
   round  T7 WNS / TNS (ps)       R8 WNS / TNS (ps)       T7 hold    R8 hold    sessions (both runs)
   =====  ======================  ======================  =========  =========  ===========================================
   eco    -38.1 / -215.5          -23.0 / -101.8          -6.7       -7.2       2: DRT-1231 at ``u_merge/bank_write_data[137]/SE``
   eco2   +6.0 / 0                -1.0 / -1.0             +9.9       +10.0      2: markers, the ten trunk nets afresh
   eco3   +6.8 / 0                -1.2 / -1.2             +10.0      +8.4       2: markers, the ten trunk nets afresh
   eco4   +5.7 / 0                +2.8 / 0                +10.0      +10.0      2: markers, the ten trunk nets afresh
   eco5   -4.4 / -7.7             +10.5 / 0               +10.0      +10.0      1; R8's found 27 slew pins before repair, T7's 1
   eco6   +16.2 / 0               +10.5 / 0               +10.0      +10.0      1; R8: no swap (WNS already +10.5), T7: 2 swaps
   =====  ======================  ======================  =========  =========  ===========================================

T7's eco6 is its run under bf2caa3 at fourteen threads (record
``t7_clean_rebuild``); R8's is the stage as 3763cc2 has it, at twelve.

Second session (from 14:51)
---------------------------

The same command, run again in the same clone at 14:51, went on from the
third ECO round: its leaf and shift-hold sessions ran again, and its
routing stopped on markers and ran again with the ten trunk nets afresh,
as in the first session and in T7.

Beside it, on three other cores, the partition's sign-off step of
``make signoff`` ran by itself (``make signoff-channel SIGNOFF_J=3`` in the
clone, 16:24 to 17:05, run SR8), since the partition was done::

    SIGNOFF PASS trb_channel: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its 16 figures, written with ``--record``, left ``runs/signoff.csv``
unchanged: they equal SR7e's (setup +18.4 ps at SS, 64.369 mW, cell area
4,168.4 um2).

The top's backend then ended: ``eco5`` in one session (18:37), ``eco6``
in one session with no threshold swap (19:13), the final stage (19:15)
and the three timing views (19:19). The final stage reads setup +10.5 ps
at SS (T7: +16.2 ps), hold +10.0 ps at FF and +13.8 ps at SS, core clock
insertion 420.7 to 532.1 ps at SS (skew 111.5 ps, as T7's), host clock
213.2 to 256.4 ps (skew 43.2 ps). Against the committed views (T7's), the
rebuilt LEF is equal byte for byte, the Liberty views differ in about 500
lines each, and the netlist in 102.

The last steps of ``make signoff`` ran as separate ``make`` calls, with
the databases that ``make signoff`` passes them: when make signoff
started its partition sign-off step (19:19), it was stopped, and the
top's sign-off step (``make signoff-top SIGNOFF_J=11``, eleven cores) and
the own checks (``make -k -j4 checks``, four cores) ran side by side.

C8, the own checks on R8's databases (19:20 to 19:48): all pass but the
clock report at SS, which reads the same core skew as T7's, 111.5 ps
against 100 ps (insertion 420.7 to 532.1 ps), the listed miss of the
pending row. Flat timing: functional setup +10.5 ps at SS and hold
+1.9 ps at FF (C7b: +16.2 ps and +2.2 ps), shift hold +21.2 ps at SS and
+1.9 ps at FF; the top grid's drop with the partitions' current over
their straps 1.137% on VDD and 1.285% on VSS, as C7b; scan shift through
all ten top chains and both partition chains, the three four-state reset
sequences, SLVT share, geometry, flops behind the gates, gate enables at
SS and FF, and the known-risk paths at both levels pass, and the trunk
report was written.

ST8x, the top's sign-off step of that split, is not a valid run. Make
signoff was stopped once its partition step's process had started, and
the command empties its output folder as it starts: SR8's report was
gone, and ST8x's IR check drew no power at the partitions (0.0 W each
against 64.37 mW each in ST7R; 51.6 mW in all against 309 mW). It read
1.94% on VDD, and its ir check passed on that, a figure that says
nothing about the grid under the partitions' current. ST8x was stopped at 19:48 and is not entered in
``runs/signoff.csv``. The partition's step then ran again (run SR8b,
``make signoff-channel SIGNOFF_J=11``) and the top's after it (run ST8,
``make signoff-top SIGNOFF_J=11``) in that order, from 19:48.

SR8b (19:48 to 20:02) reads as SR8::

    SIGNOFF PASS trb_channel: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

ST8 (from 20:02) gives R8's top a failing verdict, whatever its last
checks read: two checks fail that pass in ST7d, besides the open ir row.

* ir (open, its 'tool:' row): 5.185% on VDD at ``u_channel3``'s node and
  6.2844% on VSS at ``u_channel2``'s, the same figures as ST7d, ST7dI and
  ST7R, now with the partitions' power drawn.
* rebuilt fails, 1 of 4: the committed LEF equals R8's, but the committed
  Liberty views, T7's, differ from R8's beyond 1% in 34 entries at SS, 25
  at TT and 24 at FF; the entries that the report names first are
  host-link input constraints (``host_in_data[58]`` setup at FF, -43.13
  against -34.92 ps).
  The views follow the layout, and R8's layout is not T7's.
* electrical fails on slew at TT and FF, in both modes: 13 pins over
  0.32 ns at TT and 26 at FF, worst ``u_packetizer/_3146_/A2``, 0.3239 ns
  at TT and 0.3455 ns at FF; SS passes. The last stage
  (``flow/top/eco_trim.tcl``) looks for slew misses at the slow corner
  only (``report_check_types -max_slew -violators -scenes slow``), and
  found one, which it buffered; T7's layout had none at TT or FF, R8's
  has these. This is a weakness of the flow that T7 did not show: a
  rebuild whose routing differs can end with slew misses at the typical
  and fast corners that no stage looks for.
* Slack (36 of 36), routing, clocks, grid, power, parasitics, corners,
  bench, coverage, mutants, gate-level simulation, equivalence and the
  other checks that had ended by 20:21 pass, and so do LVS (7 of 7) and
  DRC (3 of 3, 2,708 s), which ended last.

ST8's last line (20:02 to 20:47)::

    SIGNOFF FAIL trb (not signed off): 26 passed; failed: electrical, rebuilt; open: ir; not applicable: lock, frozen, antenna, faults, record

The figures that ST8 wrote with ``--record`` into the clone's
``runs/signoff.csv`` differ from ST7d's in setup slack (+10.5 against
+16.2 ps), hold slack (+9.1 against +10.0 ps), cell area (3,104.97
against 3,104.46 um2), wire length (407,082 against 406,764 um) and power
(309.059 against 309.054 mW); the committed file keeps ST7d's, since T7
is the release's top.

So ``make signoff`` from a clean clone of 3763cc2 does not give the
verdicts that the release note states: its partition reads as stated
(PASS), its top reads SIGNOFF FAIL on rebuilt and electrical, with ir
open as stated. Not done: an ECO stage on R8's layout for the TT and FF
slew misses, and a flow change that has the last stage read every
corner; the committed views stay T7's, since T7 is the release's top.
