.. ==========================================================================
.. release_1.2.rst  Release note of Llanberis-TRB 1.2
.. ==========================================================================

===========================
Llanberis-TRB release 1.2
===========================

Release 1.2 hands Llanberis-TRB to chip integration as one implementation
repository: RTL, constraints, flow, testbench, sign-off configurations and
the project's own checks, from which ``make`` rebuilds every view. It
carries the RTL mends of eight faults against the interface specification
found after release 1.1, and both levels laid out again from that RTL by
``make`` in a clean clone (run R10): the channel partition and the top
(record ``runs/r10_readout_end.rst``). The release is the commit that
holds R10's committed views, this note and its records (tag ``v1.2``).
The top's sign-off reads OPEN: its only open item is the sign-off IR
drop, whose pending row has a 'tool:' reason.

1. Contents
===========

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - what 1.2 holds
   * - RTL
     - ``rtl/``: the channel partition ``trb_channel`` and the top ``trb``.
       Since 1.1: the trace window across a wrap of the capture count, the
       FIFO reset handshake from any power-up phase without holding the
       partner beyond the exchange, a probe reset right after an arm, the
       end of the readout once the host has taken the last trace word
       (host resets before it restart the readout, read responses after it
       do not delay it), a read right behind a ``CONTROL`` write, and an
       arm after a core reset with a stopped probe clock (records
       ``r9_fault_mends`` and ``r10_readout_end``).
   * - constraints
     - ``constraints/``: ``func`` and ``shift`` SDC of each level,
       unchanged since 1.1.
   * - flow
     - ``flow/``: synthesis settings and the Tcl stages of both levels,
       floorplan to GDS. Since 1.1: the last top stage looks for slew
       misses at every corner of the flow; the ECO stage estimates the
       nets that its shift-mode repair changes from placement; the top's
       clock-tree stage fixes the delay chains' buffers beside the centre
       tap; the last ECO stage moves any logic that placement left in a
       plain channel out to the south strip and adds the grid's missing
       via stacks over the staging banks' halos. ``make top-backend`` runs
       both levels from synthesis to views.
   * - committed views
     - ``views/``: the top's LEF and its Liberty at SS, TT and FF, from
       run R10 (``make views-commit``).
   * - verification
     - ``tb/`` (twelve runs, with a test for each fault above and cases
       that catch the partition's mutants 98, 99 and 103),
       ``model/``, ``signoff/`` (configurations; the locked limits),
       ``checks/`` (the project's own checks, with the FIFO power-on
       check).
   * - documents
     - specification, interface specification, design review, integration
       notes (with run R10's figures), this note; ``runs/`` holds the table
       of runs and a record of each run that decided something.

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
     - SR10
     - ``SIGNOFF PASS trb_channel: 27 passed; not applicable: lock,
       frozen, antenna, rebuilt, levels, faults, record``
   * - ``trb``
     - ST10
     - ``SIGNOFF OPEN trb (not signed off): 28 passed; open: ir; not
       applicable: lock, frozen, antenna, faults, record``

Setup and hold pass in both modes at SS, TT and FF on both levels: the
partition +44.1 ps setup at SS and +12.3 ps hold at FF (SR10), the top
+18.7 ps and +9.9 ps (ST10). Power at TT in the workload is 309.85 mW for
the whole design, 64.52 mW of it in each partition.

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
     - 5.1661% on VDD at ``u_channel3``'s node and 6.2979% on VSS at
       ``u_channel2``'s, against the top's 2.5% (ST10, version 1.6d). The
       command draws each partition's whole power at one node at its
       centre. The pending row's reason starts with 'tool:'.
   * - core clock skew (own clock report)
     - 104.4 ps against 100 ps at SS across partitions and top (C10:
       407.4 to 511.8 ps), because the top's trees are balanced on the
       placement estimate and the ECO rounds' routing moves them again.
       The latest insertion meets 595 ps.

Every other figure of the sign-off command and of the project's own checks
passes on the release's layouts (runs SR10, ST10, C10).

4. What was run for this release, and what was not
==================================================

* Both levels were built by ``make`` in one clean clone, stage by
  stage: ``make channel-backend``, ``make top-synth`` and ``make
  top-backend``, the last five times (after commit 663936e, twice across
  two working sessions, after commit ac129a4 and with the last ECO stage
  of commit 5c91c3d), then ``make views-commit``,
  ``make signoff-channel`` (twice, the second after commit 28c0c80), ``make
  signoff-top`` (twice) and ``make -k -j3 checks`` on the final databases. The
  record ``r10_readout_end`` gives each stage with its time and slack.
* ``make signoff`` in one call was not run on this release. The release
  bars (``signoff run --release``) pass on the partition as rebuilt on a
  new machine, on the present testbench with the lock compared (runs R12
  and SR12r, the same figures as R10 and SR10), and were not run on the
  top. The rebuilds R11 and R12 repeated R10's top figures as far as
  they ran (records ``r11_rebuild`` and ``r12_rebuild``), and the
  sign-off command's ir check, tried again on them (runs IRP11 and
  IRP12), read the same figures at the partitions' centre nodes.
* SR10 and ST10 used the testbench before commits 4a60291, f756190,
  44dbca9 and a8e3d26, which add the cases that catch the partition's
  mutants 98, 99 and 103 and aim the probe-reset latency cases at later
  frames and other probe periods. The present bench ran in CI, in the
  coverage and mutants runs M10e of both levels (top 26 of 30, 18 of 20
  in control logic; partition 28 of 30, 20 of 20) and in the partition's
  whole sign-off runs SR12 and SR12r, not in a whole sign-off run of the
  top.
* The power-mode scenarios (``make power-modes``) were not run on R10's
  netlists. The integration notes give release 1.1's figures and say so.
* CI (``.ci/run`` in a clean clone with an empty HOME) runs the model
  tests, the bench, coverage and mutants, the FIFO power-on check, the
  channel flow through placement and the early sign-off of both levels.
