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
after the release in six cases, where 513370a fails in about 85% of cases,
and the fourth to sixtieth in six more (commit f756190). On
513370a's RTL, a scratch bench whose twelve cases aimed at frames 4 to 15
failed one (frame 8), so those cases add the rule's later frames but
little power to find this fault. Only 1 GHz probe clocks are run.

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
   eco3            19:56        +19.0     +9.4       407.2 to 512.6 ps    three sessions (DRT-1231 at
                                                                          ``u_decoder/cfg_wdata[35]``, then
                                                                          partially annotated trunk nets)
   eco4            21:15        +19.0     +10.0      427.4 to 531.7 ps    one session, 12 nets routed
   eco5            21:34        +18.7     +9.9       418.0 to 523.7 ps    one session, trunk routed afresh
                                                                          (no leaf over 60 ps to split)
   eco6 (a)        21:36        +18.7     +9.9       418.0 to 523.7 ps    nothing to trim, no swap
   eco6 (b)        22:12        +18.7     +9.9       407.4 to 511.8 ps    ten cells moved out of the middle
                                                                          channel, 37 nets routed, no marker
   eco6            01:03        +18.7     +9.9       407.4 to 511.8 ps    the same and 16 via stacks, one
                                                                          session, no marker
   ==============  ===========  ========  =========  ===================  ======================================

The stages from the clock tree on ran at eleven threads, the floorplan,
scan and placement (R10a) at twelve. The fourth round was first started
at the end of one working session and ended at its stop; ``make`` ran it
again from the third round's database in the next.

The own geometry check on the first final database (eco6 (a)) failed::

    u_channel1 to u_channel2       10.260        220         10
    FAIL channel u_channel1 to u_channel2 holds 10 cells other than repeaters,
      such as u_host_port/_2078_ (OA21x2_ASAP7_75t_L), ...

Global placement had put four of the host link's output registers
(``host_out_data[1]``, ``[27]``, ``[41]``, ``[63]``) and six gates of their
enables in the south end of the middle channel, 5.8 to 17.7 um up, beside
the host pins. The channel keeps rows for the trunk and repeaters under a
soft blockage, which the global placer does not keep logic out of; on T7
it had happened to stay clear. The placement database has them there
already, and no later stage moved them. Commit ac129a4 adds a step to the
last ECO stage (``eco_trim.tcl``): each cell other than a repeater in a
plain channel is put below the channel and legalized with hard blockages
over the channels, up to 100 um along the south strip (the placer's
default of 500 sites left one register without a site in a scratch
session). On R10 the ten cells moved into the strip, the farthest,
``host_out_data[27]``, by about 46 um; their 37 nets were routed with the
trunk afresh in one session, with no marker and no change of slack at the
flow's reading. The stage's list of moves prints the coordinates
truncated to whole microns. The sign-off run and the own checks that had
started on eco6 (a) were stopped, and the final, view, sign-off and check
steps ran again on the new final database (runs ST10a and C10a).

C10a's drop check, with the partitions' current spread over their straps,
then failed on VSS::

    VSS: worst drop 25.74 mV (3.678% of 0.70 V, at most 2.50%) at wire3500 M1 (250.6680, 243.5400 um)

Its 61 nodes over 2.5% lay on the top row's VSS rail (y 243.54 um) from
x 250.1 to 266 um, east of the host-out FIFO's register file and over
staging bank 2, mostly at that bank's hold buffers. The node voltages fall
about 0.8 mV per um towards x 276.9 um (4.4 mV), where the first via stack
from that rail to the M5 straps stands: the floorplan's grid has no stack
on the first row above each staging bank's halo (the rows from y 244.08 um
up have them at every strap). On T7 the check read 1.285%, with fewer
cells on that rail. Commit 5c91c3d adds to the last ECO stage a
VIA23-VIA34-VIA45 stack, copied from the net's own stacks, at every
crossing of an M5 strap with a rail of its net that has none outside the
macros: 16 on VSS at y 243.54 um over the four banks. The stage's routing
left 41 violations after its first pass and none after the fifth, in one
session, and the slack at the flow's reading did not change. The final,
view, sign-off and check steps ran once more (ST10, C10).

Sign-off of the top (ST10)
==========================

``make views-commit`` and ``make signoff-top SIGNOFF_J=12`` ran in the
clone on R10's final top, with SR10's partition report in place. ST10a,
on eco6 (b), and ST10, on the final eco6, read the same::

    SIGNOFF OPEN trb (not signed off): 28 passed; open: ir; not applicable:
      lock, frozen, antenna, faults, record

.. table:: The top's sign-off, ST10 against release 1.1's ST7d

   ========================  ==============  ==============
   figure                    ST7d (T7)       ST10 (R10)
   ========================  ==============  ==============
   setup at SS               +16.2 ps        +18.7 ps
   hold at FF                +10.0 ps        +9.9 ps
   synthesis cells           18,866          19,297
   wire length               406,764 um      365,145 um
   power at TT               309.05 mW       309.85 mW
   captured frames           6,038           6,061
   IR, VDD / VSS             5.185/6.2844%   5.1661/6.2979%
   ========================  ==============  ==============

DRC ran on 240 of the die's 1,200 windows and passed; the router's
checker afresh found no marker. The IR items stand open under the row
with the 'tool:' reason, at the partitions' single nodes as before.
Coverage reads 99.30% of lines and 98.36% of branches, and 26 of 30
mutants (18 of 20 in control logic) are caught, as in M10. The run took about 20 minutes at twelve threads.

The project's own checks (C10, ``make -k -j3 checks`` with the final
databases of both levels) read as follows. C10a, on eco6 (b), read the
same but for the drop check's 3.678% on VSS.

.. table:: The project's own checks on R10 (C10)

   ======================  ======  ==============================================
   check                   result  figure
   ======================  ======  ==============================================
   scan shift              pass    2 chain sets (partition and top)
   four-state reset        pass    3 sequences
   FIFO power-on           pass    768 cases
   SLVT share              pass    44 of 146,573 cells
   geometry                pass    channels 9.828 / 10.260 / 9.828 um, 220
                                   repeaters and no other cell in the middle
   gated flops             pass    19,541 of 20,600 (94.9%)
   flat timing             pass    func and shift, SS and FF
   clock report, SS        fail    core 407.4 to 511.8 ps, skew 104.4 ps
   clock report, FF        pass
   gate enables            pass    smallest setup +256.0 ps at SS
   top grid drop           pass    VDD 1.182%, VSS 1.280% (limit 2.5%)
   risk paths              pass    both levels
   ======================  ======  ==============================================

The core skew misses as on every top since T6 (T7: 111.5 ps).

CI (``.ci/run`` in a clean clone with an empty HOME) passed on fe1d54a, on
ab3d838 and on the content of f1f603b, and on the new machine on a12869f
(about 8 minutes) and 69ea7c2 (about 7 minutes, with the bench and FIFO
power-on check of a8e3d26 and 1f80766).

Survivors after M10c
====================

Commit 44dbca9 adds two cases. ``test=reset_host`` releases a host reset
in each of 20 core cycles around the end of channel 0's first compression
pass, and every restarted window must pass the stream checks. The first
step's lead from the forced fire (27.5 ns) was placed from the present
RTL's latency, so a pipeline that changes by several cycles needs it
moved. ``test=rearm`` stops probe clock 0 in capture and restarts it behind
the next arm, so frames wait in the frame FIFO through the arm's flush.
Partition mutant 103 now fails the first::

    BENCH FAIL channel 0 frame 0 group 3 hits empty entry 5 (at 41932.698 ns)

and mutant 99 the second::

    BENCH FAIL channel 0 captured first the frame sampled at 8893.637 ns, 6.0 probe
    cycles after its clock restarted behind the arm; capture must start within four
    probe cycles (at 9922.174 ns)

The mutants runs M10d on 44dbca9 (``-j 3``) read:

   =========  ======  ========  ===================  ======================
   level      lines   branches  mutants (control)    survivors
   =========  ======  ========  ===================  ======================
   partition  99.78%  98.90%    28 of 30 (20 of 20)  15, 16
   top        99.50%  98.60%    26 of 30 (18 of 20)  8, 24, 26, 29, 92, 106
   =========  ======  ========  ===================  ======================

Top mutant 106 shortens channel 2's configuration hold count to 6, 4, 2,
0. The hold still keeps the channel's gate open for three cycles after an
access and the gate adds two of its own, which covers an access that a
host reset cuts off. A scratch copy of the mutant, with host resets in
0.25 ns steps across a channel 2 read and a channel 2 write, read back the
same data as the unchanged RTL. That scratch run is not part of the bench.

Probe periods and the drain count
=================================

Commit a8e3d26 adds sixteen probe-reset latency cases in which each
channel's probe period is drawn from 1.0 to 2.2 ns for every case, each
channel reset once with the matching frame near the release (frame 1 in
the first round, 2 or 3 in the second) and once at frames 4 to 60. The
reset's extra length now follows the reset channel's period. On 513370a's
RTL the new cases alone (a scratch bench that goes on after a failed
case) fail 6 of 16, all four frame-1 cases among them. A scratch sweep
there, 24 cases aimed at frames 1 to 3 for each period of the reset
channel, gave:

   ===========  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
   period (ns)  1.00  1.03  1.06  1.10  1.15  1.25  1.40  1.60  2.00  2.20
   failing      17    21    19    19    14    12    12    6     5     5
   ===========  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====

At 2.0 and 2.2 ns only frame-1 cases failed, and each of them did. The
present RTL passes the bench, 20 of 20, and the bench, coverage and
mutants runs M10e on 1f80766 read as M10d on both levels.

Commit 1f80766 builds the FIFO power-on check's host-out case with the
drain as the top wires it, the drain's count, Gray copy, synchronizers and
marks starting random, and every fourth seed starting both pointers
cleared. It passes 768 of 768 cases on the present RTL. A scratch drain
that never clears its count fails 256 of 256 host-out cases (symptoms
uncleared 256, drained_early 203, undrained 209), which the earlier check
passed. The check takes words at the FIFO's read port in place of the
host port, so a fault in the top's own wiring of the drain is not in it.

What was not run
================

* ``make signoff`` in one call. R10's steps ran one at a time in the clone:
  ``make channel-backend``, ``make top-synth``, ``make top-backend`` (five
  times: after commit 663936e, twice across two working sessions, after
  commit ac129a4 and with the ``eco_trim.tcl`` of commit 5c91c3d), ``make
  signoff-channel`` (twice, the second after commit 28c0c80) and ``make
  signoff-top`` (twice: ST10a and ST10).
* A whole sign-off run with the testbench of commit 4a60291 or later.
  That commit's new case in ``test=reset_core`` catches the partition's
  mutant 98 (first captured frame 14.1 probe cycles after the clocks'
  restart against at most five). A first version of that case, which
  compared the channels' capture starts with each other, had left the
  mutant surviving, since the mutant sits in every channel. SR10, ST10 and
  M10 ran the bench before it. With it, the partition's mutants run M10b
  (``signoff run signoff/trb_channel.toml --only coverage,mutants -j 2``)
  read 28 of 30, 18 of 20 in control logic (survivors 15, 16, 99, 103),
  coverage 99.35% / 98.35%, and CI ran the top's bench, coverage and
  mutants with it (26 of 30, 18 of 20). The same runs on the bench of
  commit f756190 (M10c, ``-j 2`` for the partition, ``-j 3`` for the top)
  read the same: partition 28 of 30, 18 of 20, coverage 99.35% / 98.35%;
  top 26 of 30, 18 of 20 (survivors 8, 24, 26, 29, 92, 106), coverage
  99.30% / 98.36%.

* The power-mode scenarios (``make power-modes``) on R10's netlists.
* A rebuild of the top from its placement with the plain channels closed
  to logic at placement. The last ECO stage moves such cells instead.
