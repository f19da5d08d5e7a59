.. ==========================================================================
.. release_1.0.rst  Release note of Llanberis-TRB 1.0
.. ==========================================================================

===========================
Llanberis-TRB release 1.0
===========================

Release 1.0 hands Llanberis-TRB to chip integration as one implementation
repository: RTL, constraints, flow, testbench, sign-off configurations and
the project's own checks, from which ``make`` rebuilds every view. It is
not signed off: the channel partition is, the top is not. The README names
the release's commit.

1. Contents
===========

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - what 1.0 holds
   * - RTL
     - ``rtl/``: the channel partition ``trb_channel`` and the top ``trb``
       with its trigger sequencer, merge and compressor path, host link
       with register slices, reset control and the five regional gates.
       RTL frozen at commit f630b80, with one change since (host link
       register slices, commit f4a6a84, for run ST5's setup miss).
   * - constraints
     - ``constraints/``: ``func`` and ``shift`` SDC of each level.
   * - flow
     - ``flow/``: synthesis settings and the Tcl stages of both levels,
       floorplan to GDS, with the core clock trunk, the ECO rounds and the
       views. ``make top-backend`` runs both levels from synthesis to
       views.
   * - committed views
     - ``views/``: the top's LEF and its Liberty at SS, TT and FF, from the
       final top of run T6g (``make views-commit``); the sign-off run
       compares them with the views it finds built (``[[rebuilt]]``).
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
       notes, this note; ``runs/`` holds the table of runs and a record of
       each run that decided something.

2. Sign-off verdicts
====================

Each verdict below is the last line of a whole sign-off run, DRC
included, as it reads.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - level
     - run
     - verdict
   * - ``trb_channel``
     - SR6
     - ``SIGNOFF PASS trb_channel``, every applicable check (run R6's
       layout, rebuilt from a clean checkout)
   * - ``trb_channel``
     - SR6R, ``--release``
     - ``SIGNOFF PASS trb_channel: 29 passed; not applicable: frozen,
       antenna, rebuilt, levels, faults``
   * - ``trb``
     - ST6g
     - ``SIGNOFF FAIL trb (not signed off): 27 passed; failed: routing;
       open: ir, clocks; not applicable: frozen, antenna, faults, record``
   * - ``trb``
     - ST6gR, ``--release``
     - ``SIGNOFF FAIL trb (not signed off): 28 passed; failed: routing, ir,
       clocks; not applicable: frozen, antenna, faults`` (the release bars
       fail every open item; record passes, the figures within 2% of
       ST6g's)

Passed at the top in ST6g: lock, rebuilt (the committed views), size,
structure, design, crossings, equiv, bench (6,038 frames, none lost),
coverage, placement, grid, gatesim, parasitics, electrical, slack (setup
+13.6 ps at SS, hold +6.5 ps at FF, both modes, three corners), corners,
power (309.29 mW), macros, exceptions, constrained, sdc, rtl, lvs,
mutants, drc (240 of 1,200 windows), levels, goals. Routing failed on five
M6 spacing markers that this run found; their pending row was written
after it, so the run reads FAIL rather than OPEN.

3. Open items
=============

The open items stand in ``signoff/pending`` with their figures, and in
the integration notes, section 12.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - figure and cause
   * - routing at the top (sign-off)
     - five M6 spacing markers between the trunk net ``core_clk_centre_y``
       (three times the minimum width) and three signal nets of the last
       ECO rounds, which the ECO's router did not report
   * - clock slew at the top (sign-off)
     - 18 of 3,468 register clock pins over 60 ps at TT, worst 156.0 ps, on
       one 60 um leaf at ``u_host_in_fifo/read_data``
   * - top IR drop (sign-off)
     - 5.19% on VDD and 6.28% on VSS against the top's 2.5%, at the nodes
       where the command draws a partition's whole power; own check with
       the partitions' current at their straps 2.33% and 2.09%
   * - core clock skew and insertion (own clock report)
     - 146.7 ps against 100 ps, latest flop 598.9 ps against 595 ps, at SS
   * - shift-mode hold at the scan outputs read flat (own check)
     - -12.5 ps at 25 ``scan_out`` ports at FF against the scan clock's mean
       arrival over both levels; the sign-off run passes them

The sign-off command's own figures and the project's checks for everything
else pass on the release's layouts.

4. What was not run
===================

* ``make signoff`` from a clean clone of the release commit: it rebuilds
  both levels from synthesis (the channel alone took 2 h 40 min in run R6,
  the top's stages several hours more) and has not been run on this
  commit. The top's final layout comes from run T6's
  route with ECO rounds run stage by stage (records ``t6_top_closure`` and
  ``t6e_top_eco_rounds``). T6's route was built by a clock-tree stage that
  has changed since, and the final went through one more functional ECO
  round than the committed chain runs, so a rebuild will not give the same
  layout or the same figures.
* The channel partition was rebuilt from a clean checkout in run R6
  (commit 2bcf18d) and signed off on it (SR6); its layout has not changed
  since.
