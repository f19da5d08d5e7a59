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
