.. ==========================================================================
.. README.rst  Report excerpts of the final runs
.. ==========================================================================

==============================
Reports of the final runs
==============================

Copies of reports that the project's scripts wrote on the final databases:
the top of run T7 and the partition of run R7, as ``make`` built them in a
clean clone (own checks of run C7b, power of run W5). Release 1.0's reports
(top of run T6g) are in this folder at commit 7851665, run T6j's at commit
0ebdf08 and run T6m's at commit 2b4ffe9. Nothing here is
edited by hand.

================================  ==============================================  ===================================
file                              content                                         written by
================================  ==============================================  ===================================
``trb*_setup_*_SS.rpt``           worst setup path at SS in each mode and level   ``make path-excerpts``
``trb*_hold_*_FF.rpt``            worst hold path at FF in each mode and level    (``checks/path_excerpt.py``) from
                                                                                  the sign-off runs ST7d (top) and
                                                                                  SR7e (partition)
``trunk_report.rpt``              core clock insertion delay at SS, TT and FF,    ``make trunk-report``
                                  trunk delay to each gate, probe and host trees
``clock_report_{slow,fast}.rpt``  insertion delay and skew of every clock         ``make clock-report``
``flat_timing_*.rpt``             both levels read flat, each mode and corner     ``make flat-timing``
``gate_enable_{slow,fast}.rpt``   slack at the five gates' enable pins            ``make gate-enable``
``risk_paths_trb.rpt``            the known-risk paths, read flat                 ``make risk-paths``
``power_modes.rpt``               power at TT in the gate scenarios (run W5)      ``make power-modes``
================================  ==============================================  ===================================
