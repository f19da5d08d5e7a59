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
started 06:44, on twelve cores. The partition reached its views in 63 min:
its final.v, final.def, final.odb, LEF and three Liberty views equal R7's
(the clean clone's) byte for byte, the SPEF without its date too; the
GDS differs only in its dates. The top's floorplan, scan, place and cts
databases equal T7's byte for byte (T7 ran them at eleven threads). The
route stage's database differs in 182 bytes, but its log (without times)
and its DEF equal T7's. The first ECO round stopped on DRT-1231 at
u_merge/bank_write_data[137]/SE, as T7's did, and its second session
passed (nets file equal to T7's). The second round's first session ended
with markers and the ten trunk nets routed afresh in the next, as in T7.
The run was stopped at 14:30 in the third round's routing (make deleted
the unfinished target), with eco2.odb written; later stages, the sign-off
runs and the own checks were not reached. Not compared: eco.odb and
eco2.odb against T7's (time ran out). Run again in the same clone, make
goes on from eco3.
