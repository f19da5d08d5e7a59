.. ==========================================================================
.. release_1.1.rst  Release note of Llanberis-TRB 1.1
.. ==========================================================================

===========================
Llanberis-TRB release 1.1
===========================

Release 1.1 hands Llanberis-TRB to chip integration as one implementation
repository: RTL, constraints, flow, testbench, sign-off configurations and
the project's own checks, from which ``make`` rebuilds every view. The
release is commit 3763cc2 (tag ``v1.1``): its top's final layout is run
T7, which ``make`` built from a clean clone with the committed flow, and
its channel partition is run R7's. This note and the records of the
release's runs came in the commits after it; they change no file that
``make`` reads, and of the files that the sign-off command reads only the
reason text of the top's IR row in ``signoff/pending`` (section 4). The
channel partition is signed off. The top is not: one item stays open at
sign-off, the IR drop, with a 'tool:' reason (section 3). Release 1.0 (tag
``v1.0``) stands as it was; 1.1 replaces its top.

1. Contents
===========

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - what 1.1 holds
   * - RTL
     - ``rtl/``: the channel partition ``trb_channel`` and the top ``trb``,
       unchanged since 1.0 (RTL frozen at commit f630b80, with the host
       link register slices of commit f4a6a84).
   * - constraints
     - ``constraints/``: ``func`` and ``shift`` SDC of each level,
       unchanged since 1.0.
   * - flow
     - ``flow/``: synthesis settings and the Tcl stages of both levels,
       floorplan to GDS. Since 1.0 the grid straps are built in the top's
       floorplan; each ECO session runs again, with the nets named, when
       its detailed routing stops on a pin without access or leaves
       markers on nets that kept their wires; and a last top stage
       (``eco6``) mends what the fifth ECO round's routing leaves: a
       buffer on each net over the slew limit, and threshold swaps for
       setup applied by master swap, which change no wire. The GDS is
       streamed from a copy of the DEF without zero-extension stubs
       shorter than half a wire width. ``make top-backend`` runs both
       levels from synthesis to views.
   * - committed views
     - ``views/``: the top's LEF and its Liberty at SS, TT and FF, from
       run T7 (``make views-commit``); the sign-off run compares them with
       the views it finds built (``[[rebuilt]]``).
   * - hand-off set
     - ``make handoff``: GDS, LEF, Liberty per corner, netlist, SPEF and
       both modes' SDC of each level, the clock reports and the trunk
       report, in ``build/handoff``. The kit has one extraction corner, so
       one SPEF per level serves SS, TT and FF.
   * - verification
     - ``tb/`` (twelve runs), ``model/`` (reference model and its tests),
       ``signoff/`` (configurations; the locked limits), ``checks/`` (the
       project's own checks).
   * - documents
     - specification, interface specification, design review, integration
       notes (with run T7's figures), this note; ``runs/`` holds the table
       of runs and a record of each run that decided something (the
       rebuild: ``t7_clean_rebuild``; this release's runs:
       ``r8_release``).

2. Sign-off verdicts
====================

Each verdict below is the last line of a whole sign-off run, DRC
included, as it reads. The runs were made in a clean clone outside the
project's folder, on the layouts that ``make`` built there, so the lock
check is not applicable in them.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - level
     - run
     - verdict
   * - ``trb_channel``
     - SR7e
     - ``SIGNOFF PASS trb_channel: 27 passed; not applicable: lock,
       frozen, antenna, rebuilt, levels, faults, record``
   * - ``trb``
     - ST7d
     - ``SIGNOFF OPEN trb (not signed off): 28 passed; open: ir; not
       applicable: lock, frozen, antenna, faults, record``
   * - ``trb_channel``
     - SR7R, ``--release``
     - ``SIGNOFF PASS trb_channel: 28 passed; not applicable: lock,
       frozen, antenna, rebuilt, levels, faults`` (record passes: the
       figures equal SR7e's in ``runs/signoff.csv``)
   * - ``trb``
     - ST7R, ``--release``
     - ``SIGNOFF FAIL trb (not signed off): 29 passed; failed: ir; not
       applicable: lock, frozen, antenna, faults`` (the release bars fail
       every open item; record passes, the figures within 2% of ST7d's;
       levels reads SR7R's PASS)

Passed at the top in ST7d: routing, lvs, drc (240 of 1,200 windows),
slack (setup +16.2 ps at SS, hold +10.0 ps at FF, both modes, three
corners), electrical, clocks, parasitics, corners, equiv, crossings,
gatesim, bench, coverage (99.38% lines, 98.54% branches), mutants (26 of
30, control 18 of 20), power (309.05 mW), rebuilt (the committed views),
levels, goals and the rest of the applicable checks.

3. Open items
=============

The open items stand in ``signoff/pending`` with their figures, and in
the integration notes' list of open items.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - figure and cause
   * - top IR drop (sign-off)
     - 5.185% on VDD at ``u_channel3``'s node and 6.2844% on VSS at
       ``u_channel2``'s, against the top's 2.5% (ST7d; the same in run
       ST7dI with the command's version 1.6d). The command draws each
       partition's whole power at one node at its centre; the own check,
       which spreads that power over the partitions' straps, reads 1.137%
       on VDD and 1.285% on VSS (run C7b). The pending row's reason
       starts with 'tool:'.
   * - core clock skew (own clock report)
     - 111.5 ps against 100 ps at SS across partitions and top (run C7b:
       420.7 to 532.2 ps), because the top's trees were balanced on the
       placement estimate and the ECO rounds' routing moved them again;
       five attempts are listed in the pending row.

Every other figure of the sign-off command and of the project's own checks
passes on the release's layouts (runs ST7d, SR7e, C7b).

4. What was run for this release, and what was not
==================================================

* ``make signoff`` from a clean clone of the release commit (run R8,
  ``make signoff NUM_CORES=12 SIGNOFF_J=12`` in a fresh clone of 3763cc2,
  over two working sessions, since the whole command needs about eleven
  hours at twelve threads) rebuilt both levels to GDS and views. The
  partition's netlist, database, DEF and views equal R7's byte for byte,
  and its sign-off step reads ``SIGNOFF PASS trb_channel: 27 passed``
  (run SR8). The top's databases through the clock tree equal T7's and
  the routed top's DEF equals T7's, but its ECO rounds routed differently
  from the first ECO session on, so its final top is a layout of its own
  (setup +10.5 ps at SS, hold +10.0 ps at FF, core skew 111.5 ps; the
  own checks, run C8, read as on T7: all pass but the core skew). The
  top's sign-off step of R8 (run ST8; record ``r8_release``, where run
  ST8x, made with the partition's report missing, is set aside as not
  valid) fails two checks that pass on T7: rebuilt (the committed Liberty
  views are T7's, and R8's differ beyond 1%) and electrical (slew over
  0.32 ns at TT and FF on 13 and 26 pins, worst 0.3455 ns at FF; the
  flow's last stage looks for slew misses at the slow corner only). So
  ``make signoff`` from a clean clone does not reproduce the top's stated
  verdict; the ir row reads as on T7. The verdicts above are those of the runs named, on the
  layouts that ``make`` built in the clean clone of record
  ``t7_clean_rebuild``, stage by stage, with the restarts that record
  gives.
* ``signoff run --release`` ran once on each level, on the release commit
  (SR7R, ST7R).
* The pending row of the top's IR drop names run ST7dI in its reason; the
  key and the verdict are unchanged.
