.. ==========================================================================
.. r11_rebuild.rst  Both levels rebuilt on a new machine
.. ==========================================================================

======================================================
R11: both levels rebuilt by make on a new machine
======================================================

The machine that held R10's build folders was replaced, and its folders
went with it. R11 rebuilds both levels with ``make top-backend
NUM_CORES=12`` in a clean clone of a12869f (flow, RTL and constraints as
R10's final, 5c91c3d), with ``make top-synth`` beside the partition. The
clone later took the testbench commits up to 44dbca9, which no stage of
the flow reads.

The partition
=============

The partition ran from 02:02 to 02:32 and repeated R10's figures at every
stage: 26,635 cells at synthesis, setup +44.1 ps at SS and hold +14.0 ps
at FF at the final stage, probe clock 125.3 to 159.3 ps. Its sign-off runs
on the bench of f756190::

    SR11   SIGNOFF PASS trb_channel: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SR11r  (--release) SIGNOFF PASS trb_channel: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

SR11 ran at ``-j 3`` (20 minutes) and SR11r, the release bars, at ``-j 2``
(37 minutes). Both give setup +44.1 ps at SS, hold +12.3 ps at FF, 64.52
mW, IR drop 0.479%, 0 DRC violations and 6,061 captured frames, as SR10.
The lock was not compared in either run, because the clone lies outside
the project's folder.

The top
=======

The top's stages repeated R10's figures as far as they ran:

.. table:: Top stages, flow reports (setup at SS, hold at FF)

   =========  =====  ========  =========  ====================
   stage      end    setup     hold       core clock SS
   =========  =====  ========  =========  ====================
   floorplan  02:34
   place      02:37
   cts        02:40  +62.5     -2.0       445.8 to 503.3 ps
   route      03:15  +23.0     -10.5      406.3 to 510.8 ps
   eco        03:40  +19.0     -7.0       407.5 to 511.9 ps
   eco2       04:32  +19.0     +10.0      407.1 to 511.7 ps
   eco3       05:36  +19.0     +9.4       407.2 to 512.6 ps
   eco4       06:10
   =========  =====  ========  =========  ====================

The second ECO round took two sessions of the router and the third took
three, as on R10. The fourth round ended at about 06:10; its report was
not read before the machine was shut down, during the fifth round's
detailed routing.

The sign-off command's IR check tried again
===========================================

``signoff run signoff/trb.toml --only power,ir`` on the first ECO round's
database (run IRP11, version 1.6d, a scratch folder whose ``final.odb``
is ``eco.odb``) reads as on ST10, at the partitions' centre nodes::

    fail drop/VDD: 5.1661 % (at most 2.5), 36.2 mV at u_channel3 (407.922, 95.452)
    fail drop/VSS: 6.2979 % (at most 2.5), 44.1 mV at u_channel2 (294.114, 95.442)

Power read 309.83 mW. That database lacks the last ECO stage's 16 via
stacks over the staging banks, which lie far from both nodes. The
pending row's 'tool:' reason stands.

What was not run
================

* The top's fifth and sixth ECO rounds, its final stage and views, its
  sign-off and the own checks on R11. The machine was shut down during
  the fifth round, and R11's build folders went with it; R10's figures
  stand for the release.
