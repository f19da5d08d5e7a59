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
