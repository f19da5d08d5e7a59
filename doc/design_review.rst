.. ==========================================================================
.. design_review.rst  Review findings, fixes and covering tests
.. ==========================================================================

==============================
Llanberis-TRB design review
==============================

1. Plan review
==============

Before design work the plan was reviewed against the requirements by working
concrete cases through it: ordinary operation, limits, errors and mode
changes, and the budgets. Each finding was shown with a failing case, and the
design carries its fix. Tests are runs of the top-level testbench, named by
their plusargs, and flow reports. The findings are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A window of frames that all miss codes to 136 bits a frame. With one
       64-bit staging bank per channel only one word a cycle is stored, so
       the compressor reaches about 47% of a frame per cycle while staging
       still has room.
     - high
     - Windows are compressed one channel at a time. The compressor emits up
       to three words a cycle, the merge stripes them over all four staging
       banks, and credits count free words across the banks.
     - ``+test=compress`` (all-miss window, ``compress_rate_pct`` at 100),
       ``+test=workload``
   * - R2
     - With 200 frames before the trigger and a post-trigger count of 300,
       the freeze falls near frame T + 289. A window taken back from the
       freeze pointer then starts after the trigger frame, and channels with
       slower probe clocks line up differently.
     - high
     - A fire pulse reaches every channel with the freeze's latency. Each
       channel latches its trigger pointer on it and anchors the window
       there.
     - ``+test=window`` (long post-trigger count, unequal probe rates, the
       trigger frame's place in every window), ``+test=sequencer``
   * - R3
     - The gate enables reset to closed, so during the core reset no
       partition flop sees a clock edge and none is reset. A configuration
       write to a channel whose gate is closed is lost.
     - high
     - Every gate is open from the first stage of the reset pipeline until
       two cycles after the last and while an access is pending. The decoder
       waits two cycles after opening a gate. The minimum reset length
       covers the pipeline.
     - four-state reset simulation, ``+test=registers``,
       ``+test=reset_core``, ``+test=reset_all``
   * - R4
     - While a channel is idle its FIFO fills with 64 old frames. After the
       next arm they reach the ring ahead of live frames and can fire the
       trigger.
     - high
     - Frames are written only while the synchronized capture enable is set,
       and the read side discards the FIFO's contents at the arm.
     - ``+test=rearm`` (probe traffic while idle, first frames in the ring
       checked)
   * - R5
     - A core reset with the probe clock stopped leaves a stale write
       pointer. A probe reset moves the Gray write pointer from 37 to 0 in
       one edge, so the core side can read frames that were never written.
     - high
     - Every two-clock FIFO has a reset handshake. The side in reset holds
       off until its partner acknowledges, and the port accepts nothing
       meanwhile.
     - ``+test=reset_probe``, ``+test=reset_core``, ``+test=reset_all``
       (each reset alone, in every cycle of a transfer, partner clock
       stopped)
   * - R6
     - A host reset arrives in the middle of an inbound and an outbound
       packet. The decoder keeps its packet state and the merge goes on
       sending a packet whose header was flushed, so framing never recovers
       on either link.
     - high
     - The synchronized host reset returns the decoder to a packet boundary
       and makes the merge abandon its packet.
     - ``+test=reset_host`` (reset in mid-packet both ways, then a first
       access)
   * - R7
     - A gate-enable register clocked from a trunk tap sees the clock at
       about 250 ps against 540 ps for every other core flop, a skew of
       290 ps against the 100 ps limit.
     - high
     - Enables come from registers on the balanced tree, and the gate's own
       latch holds them. The path keeps about 400 ps of setup slack at the
       slow corner.
     - flat timing across both levels, cross-level skew report, gate-enable
       slack report at the slow and fast corners
   * - R8
     - The SRAMs alone load a partition with about 1.7 W/mm\ :sup:`2`. With
       point feeds at 50 um, the top's drop is about 2.9% against a share
       of 2%.
     - medium
     - The 3% limit is split into 0.5% in each partition and 2.5% in the
       top. The top is fed on M9 over each bump on a pitch of 40 um or
       less, and its drop is analysed from the first floorplan.
     - ``signoff`` IR-drop check at both levels
   * - R9
     - The platform's RAM models OR new data into old, so the ring is
       corrupt after its first wrap. The register file model has the wrong
       ports.
     - medium
     - The project writes overwrite models of both RAMs and the register
       file from their LEF and Liberty pins.
     - ``+test=workload`` (wraps the 1,024-frame ring), ``+test=compress``
       (an all-miss window wraps the staging banks)

2. Second review
================

A second review of the plan found the cases in the following table. Each
held, and its fix is part of the Llanberis-TRB interface specification.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The window can contain frames of an earlier capture, or frames
       already overwritten in the ring.
     - high
     - The window is clipped to frames of this capture that are still held,
       from the frame counts since the arm and since the trigger. The start
       offset and length are reported (interface specification, section
       4.5).
     - ``+test=window``
   * - S2
     - A core reset alone in the middle of a packet misframes both host
       links, because the host cannot see that the core side restarted.
     - high
     - After a core reset both host ports stay closed until a host reset
       (interface specification, section 9).
     - ``+test=reset_core``
   * - S3
     - A host reset during readout leaves the channel's stream undecodable,
       because the words that filled its dictionaries were flushed.
     - high
     - A host reset restarts the readout from the first enabled channel,
       with dictionaries, staging and credits cleared.
     - ``+test=reset_host``
   * - S4
     - The FIFO reset handshake cannot finish while the regional gate is
       closed, so the port stays in hold-off.
     - high
     - The top synchronizes each probe reset and the host reset on the
       ungated core clock and holds the gate open until the handshake ends.
     - ``+test=reset_probe``
   * - S5
     - The end of a host-out packet is undefined, and a word count in the
       header would deadlock when the packet is longer than staging can
       hold.
     - high
     - Packets carry at most 128 data words, each header gives the word
       count and the last flag, and the header is sent once the packet is
       complete in staging.
     - ``+test=workload``, ``+test=compress``

3. Implementation review
========================

The committed reports, records and layout pictures of the first finished
top (run T5, sign-off run ST5) were read against the requirements. Each
finding below names a failing case from those reports, the fix and the run
that shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - ``host_out_ready`` reached the host-out register file's read enable
       through eight gates across about 240 um, and the register file's
       clock came about 145 ps before the host flops' mean: setup -52.3 ps
       at SS (ST5). A port drove a macro pin through logic.
     - high
     - A register slice at each host port. ``host_out_valid``,
       ``host_out_data`` and ``host_in_ready`` come from flops, the inbound
       pins drive only flop inputs, and ``host_out_ready`` only loads the
       output register and clears the skid register. Full rate is kept by a
       two-word queue inbound and a skid register outbound (interface
       specification, section 6.1).
     - ``+test=registers`` (valid gaps and toggling, back-pressure),
       ``+test=window`` (ready low for 300 to 400 cycles, toggling),
       mutants; run T6 timing
   * - F2
     - The host tree's balance added 180 to 200 ps to every leaf after
       routing (426.6 to 495.7 ps against 350 ps, T5); without it the spread
       was 93.8 ps against 80 ps. The register files' clock pins hung on an
       early branch.
     - high
     - No balance in the ECO stage. SRAM clock pins hang on leaves that
       drive only flops. Wide leaves are split. The port registers in the
       south strip get their own branch from the pin, delayed to the band's
       flops. The host FIFOs stay at the band's north edge: at the foot of
       the centre gap they raised the placer's routing congestion (see the
       specification, section 4.3).
     - run T6, clock-tree stage and routed top
   * - F3
     - Core skew 110.8 ps against 100 ps and 53 clock pins over 60 ps of
       slew at TT (ST5), from a few leaf nets up to 197 um long, mostly on
       M2 and M3.
     - high
     - Every leaf whose sinks span more than 40 um gets sibling buffers,
       cut at the sinks' largest gaps, before the balance; the chains still
       set the top trees' middle to the partitions'. On the routed top of
       run T6 the placement estimate had misjudged single branches by -28
       to +45 ps (top flops 450.4 to 572.6 ps, partitions 438 to 481 ps).
       Balancing again on the global routes did not settle (150.7 ps). The
       ECO's clock stage now balances on the extracted route: the
       clock-tree stage's delay buffers come out, wide leaves are split,
       early branches get delay buffers and each partition gate gets delay
       buffers in front of it. On T6's route it brought the top's flops to
       497.7 to 525.4 ps and each partition's middle to within 10.4 ps of
       the top's (run T6c), but routing did not hold it: after the ECO's
       routing the top's flops spread from 470.1 to 645.8 ps (run T6e,
       stopped). The clock slew is fixed on the routed top: a third ECO
       round splits every leaf whose slowest pin reads over 60 ps on the
       extracted route (four leaves on T6g), and sign-off clocks passes
       (ST6i, ST6j, ST6m). The skew stays open: 439.1 to 579.0 ps,
       139.9 ps on the final top (run T6m, after the fifth round routed the
       trunk afresh; T6j: 144.5 ps). Its late end hangs below
       ``clknet_3_0_0_core_clk_top_delay_1_y``, which the third round's
       leaf split left with 154 of 176 um on M2 to M5 (43 to 54 ps later
       to its far loads than on T6g). Cutting the core trees' slow nets
       with copies of their drivers on the parent net (run T6n) made the
       skew 173.4 ps, since the copies slowed that parent net. The top
       rebuilt by ``make`` from a clean clone (run T7), now the final top,
       reads 420.7 to 532.2 ps at SS, 111.5 ps, still over 100 ps.
     - run T6 route; runs T6c, T6e and T6n; own clock report on the final
       top (run C7b on T7)
   * - F4
     - Top grid drop 5.01% on VDD and 12.23% on VSS (own check on T5)
       against the top's 2.5%; VSS 2.4 times VDD.
     - high
     - The grid was symmetric (equal via counts per layer pair). Every bump
       stood 10 um (VDD) or 30 um (VSS) of M9 from the nearest M8 strap of
       its net. Bumps now stand on M8/M9 crossings of their own net, M8 is
       2 um wide at a 20 um pitch per rail, M9 2 um wide. Short rows over
       the channels' mouths, with one via stack per rail, are removed.
     - own check ``ir-partitions``. On T6 it read 1.19% and 1.39%, but it
       gave the top's SRAMs no power; with the specification's SRAM powers
       and M8/M9 at the command's 0.401 ohm per square it read 2.32% and
       2.86% on T6d, worst at the host-out register file by the north
       edge, 23 um beyond the last VSS bump row. The bump array is now the
       one nearest the die's edges (VSS rows from 26.08 um): 2.32% and
       2.08%. Sign-off ``ir`` stays open (5.19% and 6.28% at the
       partitions' single nodes, 4.81% and 4.42% at that register file).
       With the command's per-instance power the own check itself reads
       3.06% and 2.83% at that register file, and 5.09% and 4.67% with
       the register files' and SRAMs' configured power added as the
       command adds it. About half of that drop built up on M8 and M9
       north of the last bump rows, and most of the rest below M7, where
       one M5 strap per rail crossed the register file. A grid ECO on the
       routed top (``flow/top/grid_eco.tcl``) adds M8 and M9 straps over
       the band's centre and M5 and M7 straps over both register files,
       and the bumps gain a row of each rail beyond the array (VDD at
       236.08 um, VSS at 241.08 um, on the specification's pitch of 40 um
       or less): with the command's power the own check reads 2.38% and
       2.34% (run ST6jG). The command itself then reads at most 1.94% and
       2.15% at the register files; its worst figures (5.19% and 6.28%)
       stand at the single nodes where it draws each partition's whole
       power, and the only other nodes over 2.5% (VSS, up to 3.25%) lie
       in the middle channel beside them, where the own check reads at
       most 1.06%. The ir row now gives a 'tool:' reason with these
       figures (record ``t6m_top_trunk_grid``; final top T6m, sign-off
       run ST6m: the same figures, and the own check with the command's
       power 2.38% and 2.34%).
   * - F5
     - The trunk ran up the middle channel on M5, where its double-width
       rule does not apply (T4, T5).
     - medium
     - The clock layer range is M6 to M7. The global router keeps clock
       nets that drive flops on the signal layers and puts every other
       clock net in that range, so the trunk runs on M7 up the channel and
       M6 across.
     - routed top (layers of the trunk nets); trunk report. Sign-off run
       ST6 found the double-width wire against the deck's M6.W.3 and
       M7.W.3 rules (no even multiple of the minimum width), so the wide
       wire is now three times the minimum; sign-off run ST6d's DRC
       passes with it, and its routing, lvs and parasitics pass with every
       trunk net routed afresh by the ECO. On the final top (ST6g) the
       router's checker found five M6 spacing markers between the trunk's
       wide wire and three nets of the later ECO rounds, which had routed
       them beside it without a marker. The router holds those neighbours
       to the rule's spacing even with it raised to the LEF's 0.072 um
       (ST6i), and freeing the nets that stand too close and routing them
       again, with the global router's capacity taken beside the wide
       wire, put them back in the same places (T6k). A fifth ECO round
       that routes the trunk's nets afresh together with the nets beside
       them (as the first round did on T6d) leaves no net within 0.072 um
       of the wide wires, and sign-off routing passes on the final top
       (run T6m, sign-off run ST6m).
   * - F6
     - 22 pins over 0.32 ns of slew at SS after the ECO, most by under 2%,
       the worst by 36% (ST5); shift-mode hold at the host FIFO crossings
       up to -87.7 ps after routing (T4b), which the ECO's functional
       repairs do not see; hold -2.7 ps at one scan input at FF (ST5).
     - high
     - Every ``repair_design`` at the top keeps a 20% slew and capacitance
       margin. Shift-mode hold is repaired on the extracted route in a
       session that reads only the shift constraints (ECO shift stage),
       before the functional ECO, which repairs setup and hold again.
     - sign-off ``electrical`` and ``slack``; flat timing in both modes.
       ST6 found nine scan-enable pins over the limit (worst 0.342 ns):
       with the enable held at 0 the timer gives its nets no slew, so the
       ECO now repairs slew with the enable free (ST6d: one pin left, T6f:
       none). Routing the trunk afresh in the ECO moved the trees'
       arrivals, so a second ECO round repairs hold on the first round's
       extraction, starting, like the first, with a shift-mode session
       (T6f without it left 10 shift-mode hold misses at the host-in
       FIFO's handshake, worst -15.5 ps). The final top passes slack
       and electrical in both modes at SS, TT and FF (ST6g). The rebuild
       by ``make`` (run T7) ended its fifth round with one pin over the
       slew limit (0.351 ns behind a wire buffer whose net detours over a
       partition, which every round's repair timed on wire-load estimates)
       and setup -4.4 ps at SS. A last stage gives that net a buffer half
       way along it and repairs setup by threshold swaps, which change no
       wire (``eco_trim.tcl``, ``eco_swap.tcl``): no pin over the limit,
       setup +16.2 ps, hold +10.0 ps (run T7, sign-off run ST7d).
   * - F7
     - Two top flops stood in the plain channel between partitions 2 and 3
       (own geometry check, T5), placed there by legalization.
     - medium
     - The side channels have no rows; the middle channel has rows only
       from the south strip to 40 um below the band; the south strip's rows
       are split at the channels. A region that held the logic out was
       tried first and dropped: the legalizer then pushed every repeater
       out of the region as well.
     - own geometry check (placed T6: 184 repeaters and no other cell in
       the middle channel)
   * - F8
     - The top has 17,963 own cells at synthesis (T5) against the plan's
       15,000.
     - low
     - The specification gives the synthesized figures beside the planned
       ones (section 2); the sizing parameter acts on the channel only.
     - run T6 synthesis (18,866 with the host link slices)
