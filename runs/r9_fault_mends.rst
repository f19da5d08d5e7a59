.. ==========================================================================
.. r9_fault_mends.rst  Record of the RTL mends after release 1.1
.. ==========================================================================

===============================================================
R9: six RTL faults mended, their tests, and both levels rebuilt
===============================================================

Five faults against the interface specification were reported on the
release 1.1 RTL (commit 3763cc2), found by running it at its ports with
the specification's clocks. A sixth came up while their tests were
written. Each was mended at its cause, and each has a test that fails on
the RTL before its mend and passes after it.

Faults and mends
================

The mends are listed below with their commits. The testbench lines are
the first ``BENCH FAIL`` of the run named, on the RTL before the mend.

.. table:: Faults, mends and the tests that show them

   ===  ==============================  =========  ===================================================
   no.  fault                           mend       test and its failure before the mend
   ===  ==============================  =========  ===================================================
   1    window wrong when the capture   7a1e967    ``test=window``: "channel 1 window length 1024
        count passes a multiple of                 offset -1019, expected 29 and -24 (PRE 24 LENGTH 60
        4,096 between trigger and                  A 4094 P 5)"
        freeze
   2    FIFO reset handshake keeps its  7a1e967    FIFO power-on check: 73 of 768 cases deliver stale
        power-up phase                             words (link FIFO 28 and 29, frame FIFO 16)
   3    probe reset just after an arm   7a1e967    ``test=reset_probe``: "channel 0 frame 39240, the
        drops up to 64 frames                      first sampled after the probe reset released ..., is
                                                   not in the window of 71 frames" (steps 15 to 17 of
                                                   22)
   4    host reset after DONE loses     7a1e967,   ``test=reset_host``: "host reset while the last
        the window                      1674905    packet waited in the host-out FIFO: no complete
                                                   window within 10000 ns of the release"
   5    read right behind a CONTROL     7a1e967    ``test=registers``: "STATUS read right behind
        write sees old state                       CONTROL = 0x20F while ARMED, after 3 host cycles,
                                                   reads 0000000000000001"; ``test=sequencer``: after
                                                   0x101 in DONE "STATUS 0000000000000011, expected
                                                   unit ARMED and sequencer state 0"
   6    arm after a core reset with     2947d24    see below
        the probe clock stopped
        missed
   ===  ==============================  =========  ===================================================

1. The window reader formed the distance from the trigger frame to the
   freeze at 13 bits from two 12-bit counts that wrap at 4,096, so a wrap
   between them gave a negative distance. It is now taken at 12 bits.
2. ``phase`` had no reset value, and a side's reset moved only ``IDLE`` to
   ``REQUEST``. When both sides of a FIFO powered up in ``RELEASE`` or
   ``DONE`` no exchange was made and no pointer cleared. A side in reset now
   holds its partner again from ``DONE`` until its reset ends, and a new
   request waits for the partner's last acknowledge to fall. The power-on
   check also showed a second path on 1.1: a side starting in ``IDLE`` with
   a random acknowledge ran its exchange in one cycle, too short for the
   partner to see. The hold in ``DONE`` covers it.
3. A probe reset notes pointer 0 at once, and its acknowledge could reach
   the core side before the reset exchange had cleared ``read_count``,
   which left a discard count of up to 64 live frames. The count is now
   dropped while the read side is busy with a reset exchange.
4. The merge ended the readout when the last packet had entered the
   host-out FIFO. It now ends it once the host has taken the last word:
   ``trb_fifo_drain`` counts the words taken at the port in Gray code,
   cleared with the FIFO's read pointer, and the write side compares the
   count with its write count outside reset exchanges. The first version
   (7a1e967) had the count inside ``trb_link_fifo``, where the host-in
   instance synthesized an unused copy; 1674905 moved it to a module of its
   own.
5. After a write to ``CONTROL`` the decoder now waits until the
   sequencer's ``command_busy`` falls before it decodes the next packet.
6. A core reset cleared the core side's arm toggle while the probe side kept
   the value it had last seen. With the probe clock stopped across the core
   reset, an arm written before the clock ran again looked like no change
   after an odd number of arms. Found while the tests of fault 3 were
   written: with the new sweep placed before the section "core reset with
   probe clock 0 stopped", that section read "channel 0 presented 40 frames,
   captured 31 and lost 63", 56 of the 63 from the capture before the reset.
   The committed bench armed an even number of times before that section.
   The toggle now keeps its value through a core reset.

A first version of mend 6 forced the probe side's arm state to 0 during the
core side's reset exchange. It failed the bench's existing stopped-clock
case (31 of 40 frames captured, 0 lost): the flush was then seen only after
the exchange, when frames were already being written, and the mark
discarded them. It was not committed.

Checks of the mended RTL
========================

``signoff run signoff/trb.toml --only lock,design,bench`` on 2947d24 with
the bench of 7e213a9: 20 of 20 items, capture 6,061 frames, 0 lost,
compress rate 100%. The four-state reset check passes its three sequences.
The FIFO power-on check (``make fifo-power-on``) passes 768 of 768 cases in
11 to 14 s.

Run M9, ``signoff run signoff/trb.toml --only coverage,mutants -j 5`` on
2947d24 with the bench of 7e213a9 (before the test of fault 6)::

    PASS  coverage     3 of 3 items passed, 40 s
    PASS  mutants      2 of 2 items passed, 313 s

Lines 99.39%, branches 98.57%, mutants 26 of 30 in all modules and 18 of 20
in control logic. The six survivors are the kinds listed in the record
``b_bench_and_mutants`` under new numbers: 8 (channel 0's synchronized probe
reset stuck at 0), 23 (a staging bank's write enable stuck at 1), 26 (the
host-out register file's write clock inverted), 28 (the readout gate's
clock inverted), 92 (the raw host-reset term of the readout gate's
request) and 105 (bit 0 of a configuration hold count). None of the new
logic survived.

The bench's stopped-clock case starts its frames 40 ns after the probe
clock runs again. Presented from the first restarted cycle, 7 frames are
lost and counted while the write side is still in hold-off, and 2 more are
not counted, which section 4.1 of the interface specification allows for
frames presented before the capture enable has crossed its synchronizer.
The specification gives no length for the hold-off after a stopped probe
clock runs again.

The testbench cannot reach inside the design, so the power-up fault's own
test is the FIFO power-on check, which deposits the start state in each
FIFO alone. Its reset synchronizer stages start asserted; started at random,
a short release at power-up sent the handshake through ``IDLE`` and hid the
fault (the 1.1 RTL then passed all 16 phase pairs on seed 1).

R9: both levels rebuilt
=======================

``make channel-backend NUM_CORES=10`` (later 12) ran in a clean clone of
each commit named below, outside the project's folder.

The partition's ECO stage stopped twice in its shift-mode ``repair_design``
on RSZ-0074, a net whose global route reached one of its pins only::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_fifo/u_write/_145_/Y'
      and net 'u_fifo/write_count\[6\]' at grid (49305, 39615): found route to 1 pins, expected 2

The stage had just inserted 78 (then 85) hold buffers in the same
incremental global routing. Ending that routing and starting it again
between the two repairs (commit bcbe581) moved the stop to another net,
``u_ring/_0522_``, whose three pins lie within 0.5 um in one row. Scratch
sessions from that run's ``route.odb`` up to the repair stopped on the same
net with the changed cells legalized first, with both, and with a full
global route. The repair passed when the resizer was switched to placement
estimates with the extraction read again, with or without ending the
incremental routing (no net left to repair). Commit e6a5979 does that
without ending it; the top's ECO rounds run the same script.

With the stage mended, the partition went from its route database to its
views (12 threads). It is smaller than R7's: 26,690 cells at synthesis
(27,031), 25,870 placed (26,058), and the outline that the 53% start gives
is 103.8 x 182.3 um (18,915 um2 against R7's 18,963 um2 and the goal of
18,963.1). The final stage reads setup +39.4 ps at SS and hold +13.9 ps at
FF, core clock 199.5 to 237.7 ps at SS, probe clock 127.0 to 155.9 ps, no
slew or capacitance miss.

.. table:: The partition, R7 against R9 (flow reports, final stage; SR runs for sign-off)

   ========================  ==============  ==============
   figure                    R7 / SR7e       R9 / SR9
   ========================  ==============  ==============
   cells at synthesis        27,031          26,690
   outline (um2)             18,963          18,915
   cell area (um2)           4,168.4         4,172.5
   wire length (um)          242,081         234,823
   setup at SS (sign-off)    +18.4 ps        +39.2 ps
   hold at FF (sign-off)     +12.1 ps        +11.9 ps
   power at TT               64.37 mW        64.55 mW
   ========================  ==============  ==============

SR9, ``make signoff-channel SIGNOFF_J=3`` in the clone (21 min, beside the
top's stages)::

    SIGNOFF PASS trb_channel: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Coverage 99.56% of lines and 98.90% of branches, mutants 27 of 30 in all
modules and 16 of 20 in control logic (85% and 70% needed). The survivors
are listed below. Survivors 15, 16 and 99 are as listed in the record
``b_bench_and_mutants``, and 104 is its 103 under a new number.

* 7 and 103, the new hold in ``DONE`` of the write side's handshake stuck
  at 0. A reset from ``IDLE`` makes its own exchange, so the hold only
  matters from a power-up phase that the testbench cannot set. The FIFO
  power-on check catches it (a copy without the hold in ``DONE`` fails the
  four ``RELEASE``/``DONE`` pairs), but that check does not count toward the
  command's mutants.
* 98, the probe side's acknowledge stuck at 1. With the new rule that a
  request waits for the partner's acknowledge to fall, the core side's
  handshake then never leaves ``IDLE``, so a core reset does not clear the
  core side's read pointer. By reading, no port shows it: the read and
  write pointers stay equal, and the arm's flush discards whatever the FIFO
  held. This was not simulated. A test for it is still to be written.

The figures that SR9 wrote with ``--record`` are the partition's rows of
``runs/signoff.csv``.

The own checks that need only the partition ran on R9's final database:
scan shift through both chains (``SCAN SHIFT PASS: 2 chains``, 4,401 and
360 flops) and the SLVT share (2 of 30,571 cells). The four-state reset
check on the mended RTL passes its three sequences. The checks that read
the top (flat timing, clock report, gate enables, grid, geometry, gated
flops, risk paths, trunk report) wait for the top's rebuild.

CI (``.ci/run`` in a clean clone of a91999d with an empty HOME) passed in
6 min; its coverage and mutant figures, with the bench of d599a5a, equal
M9's.

The top
=======

``make top-backend NUM_CORES=12`` started in the same clone once the
partition's views were written (09:03), beside SR9. The partition's smaller
outline gives a die of 475.2 x 246.2 um (117,013 um2 against the goal of
117,120). The stages ran as follows.

.. table:: The top's stages in R9 (flow reports; SS setup, FF hold, core clock at SS)

   ==========  ===========  ========  =========  ======  ===================  ==================================
   stage       ended        setup     hold       cells   core clock           note
   ==========  ===========  ========  =========  ======  ===================  ==================================
   place       about 09:08  +109.9    n/r        19,422  ideal
   cts         about 09:10  +13.6     +3.3       21,450
   route       09:40        +31.4     -12.5      22,437  413.9 to 517.3 ps    no overflow, 39 hold misses
   eco         10:14        +41.0     +8.6       22,775  412.7 to 515.9 ps    two sessions (DRT-1231 at
                                                                              ``u_host_in_fifo/read_data[45]``,
                                                                              as on T7 and R8)
   eco2        10:46        +40.9     +9.9       22,790  414.7 to 518.4 ps    103.7 ps of core skew
   ==========  ===========  ========  =========  ======  ===================  ==================================

The first ECO round's setup, +41.0 ps, stands against -38.1 ps on T7 and
-23.0 ps on R8 at the same stage. The flow's own reading of the core skew
stays above 100 ps (103.2 to 103.7 ps; the own clock report read 111.5 ps
on T7). The third round had started when this record was written. The
rounds after it, the final and view stages, the top's sign-off and its own
checks have not run.
