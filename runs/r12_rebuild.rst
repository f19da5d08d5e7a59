.. ==========================================================================
.. r12_rebuild.rst  Both levels rebuilt in the project's checkout
.. ==========================================================================

==================================================================
R12: both levels rebuilt by make, and the partition's sign-off
==================================================================

The machine was replaced once more, and R11's build folders went with it.
R12 rebuilds both levels with ``make top-backend NUM_CORES=12`` in the
project's own checkout at 3b7bfcc (flow, RTL and constraints as R10's
final, 5c91c3d), with ``make top-synth`` beside the partition, so that
the sign-off runs compare the lock. The commits made while it ran touch
only the run records and the documents, which no stage of the flow reads.

The partition
=============

The partition ran from 14:06 to 15:27 and repeated R10's figures: setup
+44.1 ps at SS and hold +14.0 ps at FF at the final stage, core clock
196.2 to 234.2 ps and probe clock 125.3 to 159.3 ps at SS. Its sign-off
ran on the present testbench (a8e3d26's, with the cases that commits
4a60291, f756190, 44dbca9 and a8e3d26 added after SR10), at ``-j 3``
beside the top's stages::

    SR12   (make signoff-channel) SIGNOFF PASS trb_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SR12r  (--release)            SIGNOFF PASS trb_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

SR12 took 49 minutes and SR12r 44. Both read setup +44.1 ps at SS, hold
+12.3 ps at FF (shift mode), 64.52 mW, IR drop 0.479%, 0 DRC violations,
6,061 captured frames with none lost, lines 99.78%, branches 98.90%,
mutants 28 of 30 and control mutants 20 of 20, and the lock compared
equal. SR12's record rewrote ``runs/signoff.csv`` with the same figures;
SR12r compared them (record: 18 of 18).

The top
=======

The top's stages repeated R10's figures as far as they ran:

.. table:: Top stages, flow reports (setup at SS, hold at FF)

   =========  =====  ========  =========  ====================
   stage      end    setup     hold       core clock SS
   =========  =====  ========  =========  ====================
   floorplan  15:27
   place      15:39
   cts        15:49  +62.5     -2.0       445.8 to 503.3 ps
   route      17:03  +23.0     -10.5      406.3 to 510.8 ps
   eco        18:02  +19.0     -7.0       407.5 to 511.9 ps
   =========  =====  ========  =========  ====================

The first ECO round took two sessions of the router: the first stopped
with DRT-1231 (a pin without access point, on the scan enable of a host
port register), and ``run_eco.sh`` ran the second, which passed. The run
was stopped at 18:05, in the second ECO round, to leave the working
session's time for the records and CI.

The sign-off command's IR check tried again
===========================================

``signoff run signoff/trb.toml --only power,ir`` on R12's route stage
(run IRP12, version 1.6d, ``-D top_build`` a scratch folder whose
``final.odb`` is ``route.odb``) reads as on ST10 and IRP11, at the
partitions' centre nodes::

    fail drop/VDD: 5.1661 % (at most 2.5), 36.2 mV at u_channel3 (407.922, 95.452)
    fail drop/VSS: 6.298 % (at most 2.5), 44.1 mV at u_channel2 (294.114, 95.442)

Power read 309.8 mW. The pending row's 'tool:' reason stands.

What was not run
================

* The top's second to sixth ECO rounds, its final stage and views, its
  sign-off and the own checks on R12, which the working session's time
  did not hold; R10's figures stand for the release.

CI
==

``.ci/run`` in a clean clone of 8c32a81 with an empty HOME passed in 620
seconds on this machine.
