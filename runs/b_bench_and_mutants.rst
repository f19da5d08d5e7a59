.. ==========================================================================
.. b_bench_and_mutants.rst  Testbench, coverage and mutants
.. ==========================================================================

=====================================
B1, B2, M1, M2: testbench and mutants
=====================================

``signoff run signoff/trb.toml --only lock,design,bench`` passed all twelve
runs at commit 15035b4 (B1, ``COMPARATORS`` = 12) and at 275cd67 (B2, 8),
with 6.2 s of simulation in all. The workload run printed::

    figures: bench_capture_frames=6045 bench_capture_lost_frames=0 bench_compress_rate_pct=100

``--only coverage,mutants`` (M1 at 15035b4, M2 at 275cd67) passed coverage
and failed the mutants' bar over all modules::

    fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)

In control logic 16 of 20 were caught (70% needed). The survivors of M2
fall into three groups:

* a comparator's match stuck at 1 in channel 3, and the dictionary entry's
  write select inverted in channels 2 and 3: the runs used mixed data and
  single comparators only in channel 0, so the bench gets a comparator sweep
  over every channel and the compress vectors on all four channels;
* terms of the regional clock gates' enables (the top's synchronized probe
  reset, the host reset's opening of the readout gate, the packetizer's busy
  term, a configuration hold count): their effect at the ports is a handshake
  that completes later, so the bench gets resets of exactly the minimum
  length behind closed gates followed by a transfer in the first cycle, and
  a bound on the read-response latency;
* a staging bank's write enable stuck at 1 and the host-out register file's
  write clock inverted, which change no port in a zero-delay simulation.

B3 and M3 (commit 92c545b, with the bench of 082d8b7, which adds a comparator
sweep over every channel, the compress vectors on all four channels, held-back
read responses with a latency bound, host resets at every cycle of a channel
access and arms beside a probe reset's release on a closed gate) pass::

    PASS  bench        20 of 20 items passed, 50 s
    figures: bench_capture_frames=6041 bench_capture_lost_frames=0 bench_compress_rate_pct=100
    PASS  coverage     3 of 3 items passed, 51 s
    PASS  mutants      2 of 2 items passed, 402 s

Five mutants survive, each run on its own build without a port-visible
difference:

* survivor 7, the top's synchronized probe reset of channel 0 stuck in
  reset: the channel's gate stays open, which costs power only;
* survivor 23, a staging bank's write enable stuck at 1: the bank reads
  before it writes, and the row it overwrites has been read and is written
  again before its next read;
* survivor 25, the host-out register file written on the falling edge: its
  inputs come from rising-edge registers and its pointer crosses a two-stage
  synchronizer, so only timing changes;
* survivor 93, the raw term of the host reset in the readout gate's enable:
  its registered copy opens the gate one core cycle later for the whole
  reset;
* survivor 105, a configuration hold count shortened: the gate's own tail
  still covers the access that a host reset cancels.

B5 and M5: host link register slices
====================================

Commit f4a6a84 puts a register slice at every host port (interface
specification, section 6.1) and adds to the bench: gaps in
``host_in_valid`` (single cycles, every other cycle, 45% random), host-out
back-pressure (ready low for 300 to 400 cycles inside a trace packet and
between windows, then toggling every cycle), the exact trigger-to-freeze
loop (frames written from the trigger frame to the freeze equal
``POST_COUNT`` + 5 in every channel with a frame every cycle), and "B within
N of A" across channels, true at N and false at N + 1. Every new check was
seen to fail on a broken copy of the design that the earlier bench passes
(a seven-edge loop, a timeout one cycle short, an output register reloaded
while stalled).

With the slices the host-reset sweep of ``+test=reset_host`` failed: the
setup's last channel write was still whole in the host-in FIFO at the first
reset and was dropped, which section 8 of the interface specification
allows. The test now reads back each channel's setup registers before the
sweep; the sweep is unchanged. Mutant 6 (a bit of the inbound queue stuck at
0) survived the first run at 25 of 30; the back-pressure case now fills the
queue (1,290 words refused in one call instead of 212) and catches it::

    PASS  bench        20 of 20 items passed
    figures: bench_capture_frames=6038 bench_capture_lost_frames=0 bench_compress_rate_pct=100
    coverage           99.38% of lines, 98.54% of branches
    mutants            26 of 30 in all modules, 18 of 20 in control logic

Survivors 8 (probe reset synchronizer of channel 0), 23 (staging bank write
enable), 25 (host-out register file clock inverted), 27 (readout gate clock
inverted) and 93 (one term of the readout gate's host-reset request) show no
port difference in a zero-delay simulation, as in M3; 8, 23 and 25 were run
on their own builds against all twelve runs. Survivor 104 (bit 0 of the
decoder's ``hold_count``) was not analysed. The worst read latency is now 20
host cycles against the specification's 23.

Partition-level mutants
=======================

The first full sign-off run of the partition (R3, commit f08312e) drew its
own mutants from the partition's RTL and caught 25 of 30 in all modules
(85% needed) and all shown in control logic. Three survivors had a port
effect that no run provoked: frame bit 104 stuck at 0 where a comparator
selects the upper half (the sweeps set only 16 bits of the compared half),
and bit 2 of the frame FIFO writer's synchronized read pointer and bit 4 of
the synchronized lost-frame count stuck at 0 (no run filled a frame FIFO).
The bench of commit cf47e64 sweeps every comparator over all 64 bits of both
halves with two fill patterns, and the probe reset run drops core clock
pulses so that every frame FIFO fills and stays full for three segments,
checking that each frame sent reached the ring in order or was counted in
``LOST_FRAMES`` (28, 57 and 85 lost). With it, ``signoff run
signoff/trb_channel.toml --only coverage,mutants`` caught 28 of 30 in all
modules, with 99.6% of lines and 98.9% of branches covered. The top-level
draw caught 26 of 30 in all modules and 18 of 20 in control logic. The
bench's twelve runs took 8.7 to 11.0 s of wall time on a loaded machine.

Two partition survivors and two control survivors remain, each without a
port-visible difference in a zero-delay simulation:

* survivor 15, the frame FIFO register file written on the falling edge: its
  write inputs come from rising-edge registers, and the entry it writes half
  a cycle early has been read already, since the writer's copy of the read
  pointer lags by at least three probe edges;
* survivor 16, every ring bank enabled on a window read: each read takes its
  data from the addressed bank only, and the other banks' outputs are
  reloaded by their own reads before use;
* control survivor 99, the frame FIFO's output register reloaded while the
  consumer stalls: the consumer stalls only during the arm's flush
  handshake, when no second frame waits in any run; provoking it needs core
  clock stops swept across that handshake, which was not done;
* control survivor 103, the compressor's last-frame flag not cleared on a
  stream start: it shows only if a host reset lands in the one cycle in
  which a window's last frame is in that stage, which no run does.
