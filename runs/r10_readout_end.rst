.. ==========================================================================
.. r10_readout_end.rst  Record of the last two RTL mends and run R10
.. ==========================================================================

====================================================================
R10: two faults of the earlier mends, and both levels laid out again
====================================================================

Two of the six mends of run R9 broke other rules of the interface
specification, found by running the RTL of 513370a at its ports with the
specification's clocks. Each was mended at its cause, and each has a test
that fails on 513370a and passes on the mended RTL (commit 3fceafe, tests
in 72db709).

Faults and mends
================

.. table:: Faults, mends and the tests that show them

   ===  ==============================  =========  ===================================================
   no.  fault                           mend       test and its failure on 513370a
   ===  ==============================  =========  ===================================================
   7    read responses after the last   3fceafe    ``test=reset_host``: "arm 30 host cycles after the
        trace packet hold the unit in              last trace word, one read response queued behind
        ``READOUT``                                it: STATUS 0000000000000204, expected unit ARMED
                                                   without ARM_IGNORED"; the host-reset cases: "the
                                                   window was sent again"
   8    after a probe reset the         3fceafe    ``test=reset_probe``: "no common fire cycle for the
        channel's frames reach the                 trigger frames and P ... channel 0 ... cycles 226
        compare stage one core cycle               to 225" (5 of its 6 cases fail)
        late
   ===  ==============================  =========  ===================================================

7. The drain compared the host-out FIFO's write count, which counts read
   responses as well as trace words, with the count of words that the host
   had taken, and the merge also waited for the packetizer to be idle. The
   packetizer now tags each queued word as trace or response and reports
   when no trace word is left in it. The drain notes the write count just
   after the last trace word (the mark, forgotten outside ``READOUT`` and
   during the FIFO's reset exchange) and reports the readout drained once
   the host's taken count reaches the mark, whatever responses follow. The
   taken count takes part in the host side's reset check (below).
8. Fault 2 of R9 was mended by holding the partner from ``DONE`` until the
   side's own reset ended. After a probe reset the frame FIFO's core side
   then opened four core cycles after the release, and the first frames
   waited in the FIFO. The hold is again raised in ``REQUEST`` alone. A
   side that powered up in ``RELEASE`` or ``DONE`` is now recognised by its
   pointers: an exchange leaves the binary, next and Gray pointers and the
   counts cleared with them at their cleared values until the reset ends,
   so a side that finds them otherwise makes its exchange from ``DONE``. A
   side whose pointers happen to be clean needs none of its own.

The fault-8 test builds, from each channel's trigger frame and P, the core
cycles that section 4.4 allows, and all channels must share one. The
specification gives no window for a late synchronizer; the bench allows the
sixth core edge only where the core edge comes within 0.1 ns of the probe
edge, an allowance of its own. The matching frame is the first to third
after the release, where 513370a fails in about 85% of cases; frames 4 to
60, which the issue's rule also covers, are not aimed at, and only 1 GHz
probe clocks are run.

Checks of the final RTL
=======================

On 3fceafe with the bench of 72db709: ``signoff run signoff/trb.toml
--only lock,design,bench`` passes 20 of 20 items (capture 6,061 frames, 0
lost, compress rate 100%), the twelve runs adding up to about 6.1 s. The
FIFO power-on check passes 768 of 768 cases (its link FIFO build ties the
new count input to cleared, so the drain's taken count is not in that
check). The four-state reset check passes its three sequences.

Run M10, ``make mutants SIGNOFF_J=3`` on 72db709::

    PASS  coverage     3 of 3 items passed, 53 s
    PASS  mutants      2 of 2 items passed, 538 s

Lines 99.30%, branches 98.36%, mutants 26 of 30 in all modules and 18 of
20 in control logic. The survivors are the kinds listed in the record
``b_bench_and_mutants``, under new numbers: 8 (channel 0's synchronized
probe reset stuck at 0), 24 (a staging bank's write enable stuck at 1), 26
(the host-out register file's write clock inverted), 29 (the readout
gate's clock inverted), 92 (the raw host-reset term of the readout gate's
request) and 106 (bit 0 of a configuration hold count).

R9's top
========

R9's top went on after its record was written and reached its views:
setup +40.7 ps at SS and hold +8.8 ps at FF after the fifth round and the
last stage, core clock 412.2 to 519.3 ps (107.1 ps, flow report). It holds
the RTL of 513370a and was never signed off; R10 replaces it.

R10: the partition
==================

``make channel-backend NUM_CORES=12`` ran in a clean clone of 3fceafe
outside the project's folder (15:29 to 16:09), with ``make top-synth``
beside it. The partition changes only in its frame FIFO's handshake:
26,635 cells at synthesis (R9: 26,690), the same outline (103.8 x 182.3 um,
18,915 um2), setup +44.1 ps at SS and hold +14.0 ps at FF at the final
stage (flow report), no slew or capacitance miss.

Its first sign-off run, SR10a (``make signoff-channel SIGNOFF_J=3``),
failed crossings alone::

    FAIL  crossings    4 of 5 items passed, 263 s
            fail unlisted/func: 2 crossings with no [[crossing]] entry:
            u_fifo.u_write.write_count[6] (probe_clk) to u_fifo.u_read.g_sync[6].u_sync.meta (core_clk),
            u_fifo.u_write.write_pointer_plus[1] (probe_clk) to u_fifo.u_read.g_sync[0].u_sync.meta (core_clk)

Both are bits of the write side's Gray pointer. Its bit 6 equals the binary
pointer's bit 6, and its bit 0 equals bit 1 of the next pointer (p[1] ^
p[0] in both, 0 when cleared), so synthesis merged each pair and this time
kept the other name. The synchroniser entry of the partition's
configuration names them (commit 28c0c80), and the top's entry names the
same merges in its host FIFOs and the drain (``taken_count[6]``), read
from R10's top netlist before its sign-off (commit fe1d54a). The rest of
SR10a passed.

SR10, the whole run again in the clone on the same layout::

    SIGNOFF PASS trb_channel: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. table:: The partition, R9 against R10 (sign-off runs)

   ========================  ==============  ==============
   figure                    SR9             SR10
   ========================  ==============  ==============
   cells at synthesis        26,690          26,635
   outline (um2)             18,915          18,915
   cell area (um2)           4,172.5         4,176.6
   wire length (um)          234,823         234,920
   setup at SS               +39.2 ps        +44.1 ps
   hold at FF                +11.9 ps        +12.3 ps
   power at TT               64.55 mW        64.52 mW
   ========================  ==============  ==============

The IR check reads 0.48%. Coverage 99.35% of lines and 98.35% of branches, mutants 28 of 30 in all
modules and 17 of 20 in control logic (85% and 70% needed). The survivors
15, 16 and 99 are as listed in the record ``b_bench_and_mutants``, 103 is
the compressor's ``rst | start`` term of ``shifted_last`` stuck at 0, and
98 is the probe side's handshake acknowledge stuck at 1. With that
mutant the core side's handshake never leaves ``IDLE`` (a request waits for
the partner's acknowledge to fall), so a core reset does not clear the
core side's pointer; by reading, the read and write pointers stay equal
and the arm's flush discards what the FIFO held, so no port shows it. It
was not simulated, and no test for it has been written. The survivors 7 and
103 of SR9, the hold in ``DONE``, went with that hold.

R10: the top
============

``make top-backend NUM_CORES=12`` started in the same clone once the
partition's views were written (16:14), from the top's netlist that
``make top-synth`` had written beside the partition (3,519 flops against
R9's 3,502: the trace tags, their count and the drain's mark).

The first attempt, R10a, stopped in the route stage's global routing::

    Total          8688853        698169            8.04%             5 /  2 / 147
    [ERROR GRT-0116] Global routing finished with congestion.

after 50 extra iterations (R9: 8 iterations, none left), with 105 of the
147 on M6 and 41 on M7 and a wire length of 457,885 um against R9's
406,711 um. The congestion report put nearly all of it in two gcells at
x 245.1 to 246.8 um, y 212.6 to 213.2 um, just south of the host-out
register file: capacity 22, usage 99, no signal net listed. The first
buffer of the top's delay chain, ``core_clk_top_delay_1``, stood there,
23 um north and 9 um east of the centre tap (237.06, 189.27 um) that feeds
it over the trunk's wide-rule net. The chains' buffers are created at the
centre tap's location and left movable, and the clock-tree stage's
legalization had moved this one away; on R9 it had gone to (235.98, 212.76)
and routed. Global routing on R10a's ``cts.odb`` with two extra iterations
read 288 overflow with the gcells of usage 99, and 181 with the buffer
moved to R9's place, the rest spread over the band as on R9 before its
iterations cleared it. Commit 663936e fixes the chains' buffers on free
sites beside the centre tap once the chains are tuned, and the stage ran
again from the clock tree (``make`` kept the floorplan, scan and
placement):

.. table:: The top's stages in R10 (flow reports; SS setup, FF hold, core clock at SS)

   ==============  ===========  ========  =========  ===================  ======================================
   stage           ended        setup     hold       core clock           note
   ==============  ===========  ========  =========  ===================  ======================================
   cts             16:50        +62.5     -2.0       445.8 to 503.3 ps    chain buffers at 236.7 to 238.6 um,
                                                                          row 189.27 um
   global route    (route)      +36.2     -21.8      423.6 to 519.8 ps    8 extra iterations, no overflow
   route           17:28        +23.0     -10.5      406.3 to 510.8 ps    62 hold misses, no marker
   eco             17:55        +19.0     -7.0       407.5 to 511.9 ps    two sessions (DRT-1231 at
                                                                          ``u_host_port/in_port_data[40]``)
   eco2            18:48        +19.0     +10.0      407.1 to 511.7 ps    two sessions (routing markers: the
                                                                          ten trunk nets routed afresh)
   ==============  ===========  ========  =========  ===================  ======================================

The third ECO round (its leaf split, shift-mode repair and functional
repair) was in its third routing session when this record was written. Its
first stopped on DRT-1231 at ``u_decoder/cfg_wdata[35]``, and its second
left the trunk's nets partially annotated in the extraction, so the third
routes the ten trunk nets afresh. The rounds after it, the
last stage, the final and view stages, the top's sign-off and its own
checks have not run on R10. Of the own checks only the count of gated
flops ran (run C10, on the synthesized netlists of both levels)::

    behind gates        19541 (94.9%, at least 90%)
    ungated              1059 (at most 1400)
    GATED FLOPS PASS

The core clock's skew at the flow's own reading stays above 100 ps in every
stage from the route on (104.4 to 104.7 ps), as on R9 and T7.

CI (``.ci/run`` in a clean clone with an empty HOME) passed on fe1d54a and on ab3d838.

What was not run
================

* The top's rounds from the third on, its sign-off and its own checks, as
  above; the top's committed views are still T7's.
* ``make signoff`` in one call. R10's steps ran one at a time in the clone:
  ``make channel-backend``, ``make top-synth``, ``make top-backend`` (twice,
  the second after commit 663936e) and ``make signoff-channel`` (twice, the
  second after commit 28c0c80).
* A test for the partition's mutant survivor 98, and a simulation of it.
* The power-mode scenarios (``make power-modes``) on R10's netlists.
