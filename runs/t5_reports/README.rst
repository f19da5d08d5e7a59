.. ==========================================================================
.. README.rst  Reports of run T5 kept with the record
.. ==========================================================================

=====================
Reports of run T5
=====================

Generated files, copied unchanged from the build of run T5 (final top of
``build/trb`` with the final partition of run S6), so that the record's
figures can be read without a build:

- ``clock_report_slow.rpt``, ``clock_report_fast.rpt``: written by
  ``checks/clock_report.tcl`` (``make checks``, targets ``clock-report-*``):
  insertion delay and skew of every clock, and the trunk report for the
  top-level owner.
- ``flat_timing_*.rpt``: written by ``checks/flat_timing.tcl`` (targets
  ``flat-timing-*``), both netlists and SPEFs read flat, one mode and corner
  each.
- ``gate_enable_*.rpt``: written by ``checks/gate_enable.tcl`` (targets
  ``gate-enable-*``).
- ``signoff_setup_func_SS.rpt``, ``signoff_hold_func_FF.rpt``: the worst
  failing path of each, cut by a short Python step from the sign-off
  command's ``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt``
  of the run ``signoff run signoff/trb.toml --only`` (every check but drc).
