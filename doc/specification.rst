.. ==========================================================================
.. specification.rst  Llanberis-TRB datasheet, floorplan and clocking
.. ==========================================================================

==============================
Llanberis-TRB specification
==============================

1. Design
=========

Llanberis-TRB is the trace unit of the emulation processor die. Each of its
four channels takes one 128-bit probe frame per probe clock from its cluster
of emulation processors, compares the frame against eight value-and-mask
comparators and writes it into a 1,024-frame ring. An eight-state trigger
sequencer in the top watches the 32 matches. When it fires, a post-trigger
count runs and then every ring is frozen. The window around the trigger in
each ring is compressed and sent to the host over a 64-bit valid/ready link.
The core clock runs at 1.06 GHz in the ASAP7 PDK. Ports, registers, packets
and resets are defined in the Llanberis-TRB interface specification.

In a channel, a frame is registered beside the ``probe_clk`` pin and written
into the frame FIFO, two 64x64 two-clock register files that carry it into
the core clock. Each comparator tests one selectable 64-bit half of the frame
under a mask, and the matches are registered and sent to the top. The ring
writer stores one frame per core cycle into four interleaved 256x128 banks
(bank = frame index mod 4). After the freeze, the window reader reads the
window from a registered start address, and the compressor codes the eight
16-bit groups of each frame against eight-entry dictionaries into at most
three 64-bit words per cycle.

In the top, inbound words cross from the host clock through the host-in FIFO,
and the packet decoder carries out register accesses, reaching the channels
over the configuration bus. The sequencer with its four 32-bit counters and
the post-trigger counter produce the fire and the freeze. During readout the
merge writes the active channel's words into four 256x64 staging banks, forms
packets and passes them through the host-out FIFO to the link. Five regional
clock gates stop the core clock of idle logic, one for each channel and one
for readout.

The units, their clocks and their regional gates are listed in the following
table.

================================================  =======  =====  =========
unit                                              level    clock  gate
================================================  =======  =====  =========
probe capture, frame FIFO write side              channel  probe  none
frame FIFO read side, comparators                 channel  core   channel K
ring writer, window reader, compressor            channel  core   channel K
channel registers, freeze and fire boundary       channel  core   channel K
host-in FIFO write side, host-out FIFO read side  top      host   none
host-in FIFO read side, decoder, config bus       top      core   ungated
sequencer, counters, post-trigger count           top      core   ungated
reset pipeline, gate-enable logic                 top      core   ungated
merge, staging, host-out FIFO write side          top      core   readout
================================================  =======  =====  =========

2. Levels and sizes
===================

The design has two levels. The channel partition is hardened once and placed
four times. The following table gives the cell counts of each level at
synthesis, with the estimates that the level was planned with, and the SRAMs
of each level.

===============  ===================  =========  =========  ===============  ============
level            instances            planned    cells at   SRAMs            total SRAMs
                                      cells      synthesis
===============  ===================  =========  =========  ===============  ============
``trb``          1                    15,000     18,866     4 x 256x64,      6
                                      (own)      (own)      2 x 64x64
``trb_channel``  ``u_channel0`` to    24,000     27,031     4 x 256x128,     24
                 ``u_channel3``       each       each       2 x 64x64
design                                111,000    126,990                     30
===============  ===================  =========  =========  ===============  ============

The planned figures were estimates. The top's own logic came out larger
than planned at its first synthesis (17,963 cells in run T5), and the
register slices at the host link ports added 903 cells (run T6). The
sizing parameter below acts on the channel only, so the top's figure stands
as synthesized.

The comparator count per channel (``COMPARATORS`` in ``trb_pkg``) sets the
size of a channel most. The plan set it at 12, within a range of 8 to 16,
to be fixed after the first synthesis to come nearest 24,000 cells per
channel. At 12 the first synthesis gave 32,412 cells (about 28,000 without
synthesis buffers), and each comparator with its registers costs about 800
cells, so it is set to 8, which gave 27,197 cells (runs P1 and P2 of the runs
table). Throughput does not depend on it.

Every SRAM is an ASAP7 platform macro behind a wrapper, as the following
table shows.

=================  ======================  ==============  =====  ================
wrapper            macro                   size (um)       count  place
=================  ======================  ==============  =====  ================
``trb_ring_ram``   ``fakeram_256x128``     16.72 x 84      16     partition sides
``trb_fifo_ram``   ``fakeregfile_64x64``   8.36 x 28       10     partition south,
                                                                  top centre
``trb_stage_ram``  ``fakeram_256x64``      16.72 x 42      4      top centre
=================  ======================  ==============  =====  ================

The platform's simulation models are replaced by the project's own models,
which overwrite on a write. Every SRAM has a typical Liberty view only, so
timing through it carries a 10% derate and every timing figure through an
SRAM is an estimate.

3. Clocks, resets and modes
===========================

The block has six clock inputs, all on the south edge and asynchronous to
one another. Every crossing goes through a two-clock FIFO or a synchronizer
wrapper. The clocks are given in the following table.

=============================  ===========  ========  ============  ======
SDC clock                      frequency    period    uncertainty   mode
                                            (ns)      setup / hold
                                                      (ps)
=============================  ===========  ========  ============  ======
``core_clk``                   1.06 GHz     0.943     28 / 8        func
``probeK_clk`` (K = 0 to 3)    up to 1 GHz  1.000     30 / 8        func
``host_clk``                   600 MHz      1.666     50 / 8        func
``scan_clk``                   100 MHz      10.0      50 / 8        shift
=============================  ===========  ========  ============  ======

In the partition the clocks are ``core_clk``, ``probe_clk`` and
``scan_clk``. Two modes are signed off, as listed below. No capture mode is
signed off.

=========  =======================================  ========  ===============
mode       clocks                                   scan_en   regional gates
=========  =======================================  ========  ===============
``func``   core, probe and host at their rates      0         own enables
``shift``  ``scan_clk`` on every clock port         1         open (test
                                                              enable)
=========  =======================================  ========  ===============

Every flip-flop has a synchronous reset or none, because no ASAP7 scan flop
has an asynchronous reset. Each domain's reset is synchronized in its own
domain. The core reset is then sent to every unit and partition through a
register pipeline of equal depth, so all core logic leaves reset in the same
cycle. What each reset does and its minimum length are given in the
Llanberis-TRB interface specification, section 9.

4. Floorplan
============

4.1 Outline
-----------

The die is a rectangle of about 460 x 230 um with its long side south. The
four partitions stand in a row along the south edge, numbered 0 to 3 from
west to east, and are separated by plain channels of 10 um, which hold only
top wiring, repeaters and the clock trunk. A top band 50 um high runs along
the north edge over the whole width.

The partition is sized at 53% starting utilization, counting standard cells
and macros against the core area. The standard-cell area is estimated at
0.13 um\ :sup:`2` a cell. In the 7.5-track ASAP7 library a NAND2 takes
0.058 um\ :sup:`2` and a scan flop 0.36 um\ :sup:`2`, and about 15% of the
cells are flops (17,000 core flops in 111,000 cells). The first synthesis'
cell area replaces this estimate in the row left for it below. The
derivation is given in the following table (areas in um\ :sup:`2`).

================================================  =============  ============
item                                              channel        top
================================================  =============  ============
256x128 ring banks, 4 x 1,404.5                   5,617.9
256x64 staging banks, 4 x 702.2                                  2,809.0
64x64 register files, 2 x 234.1                   468.2          468.2
standard cells at 0.13 um\ :sup:`2` (estimate)    3,120.0        1,950.0
standard cells, first synthesis (runs P2, T1)     3,525.1        2,268.0
instance area                                     9,206.1        5,227.2
core area at 53%                                  17,370
outline                                           100 x 175      460 x 50
                                                                 band
utilization of the outline                        52.6%          22.7%
================================================  =============  ============

With the synthesized cell area the partition's core came out at
101.8 x 178.2 um at 53.4% (run P2), and its outline at 103.9 x 182.5 um.
The die came out at 475.6 x 246.2 um, 1.93 to 1, with plain channels of
10.0 um (runs T3 and T4). The band is 59.4 um high, taller than planned,
because the staging banks stand 13 um above the partitions to leave a strip
for the wires between the centre and the partitions' north pins (run T3).

The partition's height follows from the two ring banks stacked on each side
(2 x 84 um = 168 um) with room for the rows above and below them, and its
width from the two bank columns and the data path between them. The row of
partitions and channels is 4 x 100 + 3 x 10 = 430 um wide, which leaves
15 um at the east and west ends of a 460 um die. The partitions and the band
take 175 + 50 = 225 um, which leaves 5 um between the south pins and the
partitions. The die is therefore 460 x 230 um, exactly 2:1. The widest plain
channel is 10 um, against the specification's limit of 12 um.

The top band is not sized by its area. Its height is set by the 42 um
staging banks and by the buses that run along it to the centre. Each
partition has 384 pins on its north edge, so the cut just west or east of
the centre is crossed by the buses of two partitions, 768 wires. In 50 um
the band has about 1,040 M4 tracks and 780 M6 tracks, so these buses take
about 42% of the horizontal tracks before power straps (an estimate).

4.2 Partitions
--------------

In each partition the four ring banks are stacked two high on the west and
east edges, flush with the core edge, with their pin edges facing the centre.
The banks on the west side are placed ``MY`` and those on the east side
``R0``, because the macro's pins lie on its west edge. The centre column,
about 66 um wide (100 - 2 x 16.72), holds the data path from south to north:
probe capture and the two register files at the south edge beside the probe
pins, then the comparators and the ring writer, then the window reader and
the compressor at the north edge. The ``core_clk`` pin is at the middle of
the north edge.

The partition's pins are on two edges, as the following table shows (C = 8).

======  ==================================================  =====
edge    pins                                                count
======  ==================================================  =====
south   ``probe_clk``, ``probe_rst_n``, ``probe_valid``,    133
        ``probe_data[127:0]``, probe chain's ``scan_``
north   ``core_``, ``cfg_``, ``trig_``, ``stream_`` and     378
        the other ``scan_`` pins
======  ==================================================  =====

The south pins are in the same order as the die's probe pins below them.
Every partition output comes from a register and every input goes into one,
clocks and ``scan_en`` aside.

4.3 Top band and pins
---------------------

In the top band, the regional gate of each partition sits directly above
that partition's ``core_clk`` pin, at 65, 175, 285 and 395 um from the west
edge. The decoder, the sequencer, the merge, the staging banks and both host
FIFOs sit at the centre, 230 um from the west edge. The host FIFOs stand
at the band's north edge above the merge. At the foot of the centre gap,
nearer the host pins, they narrowed the passage across the centre, and the
global placer's routing congestion stayed above 1.02 over 18 rounds. The
host link and the clock trunk reach the band up the middle channel, between
partitions 1 and 2, over about 185 um.

The plain channels have rows only where repeaters need them. The side
channels have none. The middle channel has rows from the south strip up to
40 um below the band, for the trunk's repeaters and the long-wire buffers of
the host link and scan ports. The short rows over each channel's mouth,
between the partitions' halos, and the south strip's rows under the
channels are taken out too. No logic cell can then be legalized into a
channel. In run T5, guarded by soft blockages alone, two boundary flops
stood in the channel between partitions 2 and 3.

Every top port is on the south edge, in the processor array's order. Probe
K's pins lie under partition K, and the core, host and scan pins lie at the
mouth of the middle channel. The following table lists the groups from west
to east.

+-------------------------------------------------+-------+-------------------+
| group                                           | pins  | place             |
+=================================================+=======+===================+
| ``probe0_clk``, ``probe0_rst_n``,               | 131   | under partition 0 |
| ``probe0_valid``, ``probe0_data[127:0]``        |       |                   |
+-------------------------------------------------+-------+-------------------+
| probe 1, as probe 0                             | 131   | under partition 1 |
+-------------------------------------------------+-------+-------------------+
| ``core_clk``, ``core_rst_n``                    | 2     | middle channel    |
+-------------------------------------------------+-------+-------------------+
| ``host_in_valid``, ``host_in_ready``,           | 66    | middle channel    |
| ``host_in_data[63:0]``                          |       |                   |
+-------------------------------------------------+-------+-------------------+
| ``host_out_valid``, ``host_out_ready``,         | 66    | middle channel    |
| ``host_out_data[63:0]``                         |       |                   |
+-------------------------------------------------+-------+-------------------+
| ``host_clk``, ``host_rst_n``                    | 2     | middle channel    |
+-------------------------------------------------+-------+-------------------+
| ``scan_en``, ``scan_in[9:0]``, ``scan_out[9:0]``| 21    | middle channel    |
+-------------------------------------------------+-------+-------------------+
| probe 2, as probe 0                             | 131   | under partition 2 |
+-------------------------------------------------+-------+-------------------+
| probe 3, as probe 0                             | 131   | under partition 3 |
+-------------------------------------------------+-------+-------------------+
| total                                           | 681   |                   |
+-------------------------------------------------+-------+-------------------+

The 157 pins of the middle group are centred on the channel and may spread
onto the inner ends of partitions 1 and 2. Over the whole edge the average
pin pitch is 0.68 um.

4.4 Routing layers
------------------

Partitions route signals and supply on M1 to M5. The top routes signals on M1
to M7 and crosses the partitions on M6 and M7. M8 and M9 carry only supply.

5. Clocking
===========

5.1 Core clock trunk and regional gates
---------------------------------------

The core clock trunk is built by the project's own script
(``flow/top/trunk.tcl``), not by the tree builder. A root buffer stands at
the mouth of the middle channel, and repeaters stand at equal steps of at
most 120 um up the channel to the centre tap, which sits in the band's first
rows above the readout gate. From the centre tap an H-tree reaches one node
midway between each pair of partition gates (114 um), and each node feeds a
tap beside each of its two gates (57 um), so every tap is 171 um of wire from
the centre. Every trunk buffer is a ``BUFx16f`` and every trunk net
carries a rule of double spacing on every layer and double width on M6 and
M7; a double-width wire on M1 to M5 breaks those layers' rectangle-only
rule where it jogs or meets a via (run T3). Each trunk net is named after
its driver with ``_y`` appended: a net that shares its name with an
instance has its SPEF nodes read as that instance's pins, and sta drops
them (run T4). The global router keeps clock nets that drive flops on the
signal layers (M2 to M7) and routes every other clock net in the clock
layer range, which the top sets to M6 and M7. The trunk therefore runs up
the channel on M7 and across the band on M6, and the upper levels of the
leaf trees move up with it. With a clock range of M4 to M7 (runs T4 and T5)
the router put the run up the channel on M5.

Each channel tap drives that partition's regional gate alone, and the
gate's output drives the partition's ``core_clk`` pin. The gate is an
``ICGx4`` LVT cell. An ``ICGx1`` RVT cell, the first choice, drove the
partition pin (10.4 fF, most of it the partition's own wire to its root
buffer) with 166 ps of slew.

The top's own core flops hang on the centre tap behind two delay chains of
``BUFx4`` cells, one for the ungated flops and the top's SRAMs, one for the
readout gate. The tree builder then builds the leaf trees below the two
chains and below the readout gate, and the partitions bring their own trees.
Before the chains are set, each leaf tree is balanced within itself: a
delay buffer goes in front of each branch whose latest flop lies more than
12 ps before the tree's latest flop, round by round, and a buffer that
would make its branch the latest comes out again. The clock-tree stage then
sets the length of each chain so that the middle of the range of its
flops' latencies meets the middle of the partitions' range, which is the
arrival at the partition pins plus the routed partition's own tree latency.
That latency is measured on the routed partition from its pin, with the
transition that the top gives the pin and no driving cell
(``flow/scripts/partition_latency.tcl``); the partition's own report times
its tree behind the SDC's driving cell, about 23 ps more.

The tree builder fills its leaf clusters to 16 sinks and lets them grow past
their 30 um diameter (run T5: leaf nets spanning up to 134 um, one routed to
197 um). Every leaf buffer whose sinks span more than 40 um (half
perimeter) gets sibling buffers on the same parent net, one for each further
group of sinks, cut along the longer side, before the balance. Each SRAM
clock pin gets a buffer of its own beside the last buffer of the nearest
leaf that drives only flops, so that it is clocked with the flops around it.

The host tree is built over the band's host flops only. The host link's
port registers that the placer puts in the south strip, beside the pins, get
a branch of their own from the pin, and the balance delays it to the band's
flops. Built over both, the tree's root stood in the middle channel and its
latest flop was at 357 ps before the balance (run T6 development placement,
against 269 ps).

A regional gate is open while its unit is enabled, during the core reset
pipeline, and while an access to its unit is pending. Channel gates are also
held open while a probe reset or a FIFO reset handshake is pending, and the
readout gate while a host reset or the host-out FIFO handshake is pending.
In ``shift`` mode ``scan_en`` opens every gate through its test enable.

5.2 Insertion delay and skew
----------------------------

The specification limits the core clock insertion delay to 595 ps to any core
flop at the slow corner, because the clock root is shared with the host
interface block, and the skew across partitions and top to 100 ps. The
insertion delay is shared out as in the following table (slow corner,
estimates).

===================================================  ===========
segment                                              delay (ps)
===================================================  ===========
trunk, pin to tap (185 um on M7 and 165 um on M6)    250
regional gate                                        40
partition leaf tree                                  250
planned insertion delay                              540
limit                                                595
margin                                               55
===================================================  ===========

Measured on the final top of run T5 (``checks/clock_report.tcl``, flat
across both levels with extracted parasitics, slow corner): the gates see
the clock at 243.5 to 250.3 ps and the readout gate at 171.5 ps, the
partition pins' first loads at 285.2 to 292.4 ps, the partitions' flops at
461.3 to 499.1 ps, the top's flops behind the readout gate at 459.6 to
543.0 ps and its ungated flops at 475.3 to 570.4 ps. The insertion delay
is within 595 ps; the skew of 110.8 ps is over the 100 ps limit, because
the top's own leaf trees spread by 83 and 95 ps after routing.

5.3 Gate enable path
--------------------

The gate's enable comes from a register on the balanced tree at the centre,
and the gate's own latch holds it. To the gates of partitions 0 and 3 the
path is about 165 um long. The enable register sees the clock at the balanced
latency of about 540 ps, while the gate sees it at the tap, about 250 ps
after the pin. The setup check of that path is given in the following table
(slow corner, estimates).

===================================================  ===========
item                                                 time (ps)
===================================================  ===========
capture: tap arrival 250 plus one period 943         1,193
launch: clock at the enable register                 540
clock-to-output and 165 um of repeated wire          about 140
enable setup of the gate's latch                     85
setup uncertainty                                    28
setup slack                                          about 400
===================================================  ===========

For hold, the launch is about 290 ps later than the gate's clock, which adds
to the hold margin in the same way. At the fast corner this difference
shrinks with the trunk delay but keeps its sign. No register may be clocked
directly from a trunk tap, ahead of a gate or the matched delay. Such a
register would be a core flop about 290 ps ahead of all others, against a
skew limit of 100 ps, and its paths to balanced flops would need that much
hold repair.

5.4 Probe and host trees
------------------------

Probe and host clocks are built by the tree builder as short trees, each
within the specification's limits of 350 ps insertion delay and 80 ps skew.
A probe clock runs from its die pin to the partition's ``probe_clk`` pin
directly above it. Inside the partition the probe capture registers stand in
one cluster beside that pin. The host clock runs up the middle channel with
the host link to the host FIFOs at the band centre.

The port budgets that these trees serve are given in the following table. Probe
inputs are timed against the forwarded clock at its pin, host ports against
the mean clock arrival at their registers.

==============  ===========  =============  ============  ===================
ports           period (ps)  delay max/min  uncertainty   time left for the
                             (ps)           setup (ps)    path (ps)
==============  ===========  =============  ============  ===================
probe inputs    1,000        450 / 40       30            520
host inputs     1,666        880 / 0        50            736
host outputs    1,666        880 / 0        50            736
==============  ===========  =============  ============  ===================

At the probe inputs, hold is met only while the 40 ps minimum input delay,
less 8 ps of uncertainty, plus the data path's minimum delay covers the
capture clock's latency from the pin and the hold time. That is why the probe
tree must stay short and the capture registers stay beside the pin. The
setup margin leaves ample room for hold repair on the probe data inputs. The
host link gives no minimum delay, so its hold is judged from 0.

5.5 Flops behind the regional gates
-----------------------------------

At least 90% of the core flops must sit behind one of the five regional
gates. Of about 17,000 core flops (an estimate), 1,700 may therefore be
ungated, and the budget is 1,400. The ungated units are the packet decoder
and configuration bus, the sequencer with its counters and post-trigger
count, the reset pipeline and gate-enable logic, and the read side of the
host-in FIFO. The channel registers sit behind their channel's gate, so the
decoder opens that gate and waits two cycles before an access, and a
register read opens the readout gate for its response. The following table
estimates the ungated flops. The sequencer's rows follow from the register
map of the interface specification, and the others are estimates.

===================================================  ========
ungated group                                        flops
===================================================  ========
``STATE_MATCH``, 8 x 32                              256
``STATE_CONTROL``, 8 x 13                            104
``COUNTER_LIMIT``, 4 x 32                            128
counters, 4 x 32, and their four limit flags         132
sequencer state and match boundary register, 3 + 32  35
post-trigger count, unit state, enables, flags       30
decoder and configuration bus (estimate)             350
host-in FIFO read side (estimate)                    100
reset pipeline and gate enables (estimate)           50
total                                                about 1,190
budget                                               1,400
===================================================  ========

The count over the synthesized netlists of both levels is 1,059 ungated core
flops of 20,566, so 94.9% are behind the gates (run T1).

6. Trigger loop and sequencer
=============================

From a registered match in any channel to the write enable of every ring
bank, the trigger-to-freeze loop takes six core clock edges with a
post-trigger count of 0. Every channel has the same depth, so a condition
such as B within N cycles of A keeps its cycle distance across channels. The
registers of the loop are listed in the following table.

=====  ============================================  ===========================
edge   register                                      place
=====  ============================================  ===========================
0      match                                         channel, by the comparators
1      match boundary                                top band, by the sequencer
2      sequencer state and fire                      top band, centre
3      freeze (post-trigger count 0)                 top band, centre
4      freeze and fire boundary                      channel, north edge
5      ring write enable, off                        channel, at the banks
=====  ============================================  ===========================

The two crossings, from edge 0 to edge 1 and from edge 3 to edge 4, carry
only repeated wire, up to about 250 um for partitions 0 and 3 (an estimate).
The fire reaches every channel through the same boundary registers as the
freeze. Each channel keeps a short delay line of its ring write pointer and
latches, on the fire, the pointer of the frame that was in its compare stage
when the sequencer fired. The window is anchored on that trigger frame, so
the four windows line up on the trigger whatever the post-trigger count and
the probe clock rates.

The sequencer's next state, with its counter compare, is decided in one
cycle. The critical path runs from the match boundary register through the
condition of the current state (an AND or OR over the selected matches) and
the counter mode to the state register. The 32-bit counter compare is not on
it. Each counter keeps a registered flag that its next count will reach the
limit. Because the limits are fixed while the unit is armed, the compares
for a counted and an uncounted cycle are formed from the registered count in
parallel with the condition, and the count decision only selects the flag's
next value. The increment itself is in parallel with the next-state logic.

7. Throughput
=============

Throughput in the core domain is one frame per core cycle everywhere. The
figures of the capture and readout paths are given in the following table,
with ``host_out_ready`` held at 1.

=====================================================  ============================
quantity                                               value
=====================================================  ============================
probe frames, at most                                  1.0 G frames/s per channel
frames taken by the core side                          1.06 G frames/s per channel
compressed frame                                       32 to 136 bits
compressor output                                      at most 3 words per cycle
staging write                                          at most 4 words per cycle
host link, 64 bits x 600 MHz / 1.06 GHz                36.2 bits per core cycle
staging, 4 x 256 words                                 1,024 words
all-miss window, 1,024 x 136 bits                      2,176 data words, 17 packets
readout of an all-miss window with headers             2,193 words, 3.66 us
readout of four all-miss windows                       14.6 us
=====================================================  ============================

The frame FIFO is written at most once per probe cycle and read once per
core cycle whenever a frame is visible, so frames arrive at no more than 94%
of the rate at which they leave. Its occupancy is bounded by the round trip
of the Gray pointer synchronizers, a few cycles, and the 64 entries never
fill while the rings capture.

A frame codes to at most 136 bits, and the bits carried over from the
previous frame are fewer than 64, so at most 199 bits and three whole words
are ready in a cycle. Striped over four single-ported staging banks (word n
into bank n mod 4), three writes leave at least one bank free in every cycle
for the staging read. With one bank per channel, the compressor could store
only 64 bits a cycle, 47% of an all-miss frame.

The host link drains 36.2 bits per core cycle, so during readout the link
sets the pace. On an all-miss window, staging fills at 2.125 - 0.566 words
per cycle and is full after about 660 frames. From then on credits hold the
compressor to the link rate, and the compressor still consumes one frame in
every cycle in which a window frame and staging room are both present. The
channels are read out one after another, which costs no readout time because
the link is busy throughout. Credits start at the full 1,024 words on
``stream_start``, so the next channel's stream is started once staging has
drained. The host-out FIFO's 64 words then keep the link busy while the first
packet of the next window is compressed.

8. Power
========

8.1 Grid
--------

The supply grid of each level is listed in the following table.

=========  =========  =========================================================
level      layers     use
=========  =========  =========================================================
channel    M1, M2     rails along the rows
channel    M5         straps at a 2.7 um pitch, which are the partition's
                      supply pins
top        M1, M2     rails along the top's own rows
top        M5, M6     straps at a 5.4 um pitch, M6 joined to the partitions'
                      M5 straps
top        M7         straps at a 10.8 um pitch
top        M8         straps 2 um wide at a 20 um pitch per rail
top        M9         straps 2 um wide at a 40 um pitch per rail, fed at each
                      bump
top        M5 to M9   added over the band's centre and the host FIFOs'
                      register files on the routed top (grid ECO)
=========  =========  =========================================================

Each bump stands over a crossing of an M9 strap with an M8 strap of its own
rail, so that it feeds a via stack directly, with the bumps of each rail on a
pitch of 40 um (72 per rail in the regular array). In run T5 every bump stood between M8 straps,
10 um of M9 away from one for VDD and 30 um for VSS, and the top's drop
(own check, section 8.2) was 35.1 mV on VDD and 85.6 mV on VSS. M8 at half
the bump pitch halves the length of M7 that carries a partition's current
to a feed point. M8 and M9 are at the deck's greatest width of 2 um. Of
the bump arrays that the straps allow, the one whose outer bumps stand
nearest the die's edges is used: with the VSS rows from the south edge
(6.08 to 206.08 um) the host-out register file at the north edge stood
23 um beyond the last VSS row, and the own drop check on run T6d's final
read 2.86% on VSS there; with the rows at 26.08 to 226.08 um it read
2.08%.

Given the sign-off command's power of each instance, with the register
files' and SRAMs' power of section 8.2 added, the same check read 5.09% on
VDD and 4.67% on VSS at the host-out register file (run T6g): about half of
it on M8 and M9 north of the last bump rows, most of the rest below M7,
where one M5 strap of each rail crossed the register file. So the routed top
gets a grid ECO: M8 rows and M9 columns over the band's centre, a
full-width VSS row on M8 at 241.08 um, and M7 and M5 straps over both host
FIFOs' register files, on tracks that no signal wire uses. One more bump row
of each rail stands beyond the regular array over the register files (VDD
at 236.08 um, VSS at 241.08 um; 84 bumps per rail), within the 40 um pitch.
With both, the check reads 2.38% and 2.34% on that power (run ST6jG).

8.2 Static IR drop
------------------

For IR analysis the SRAMs are taken at the power given in the following
table. These powers are estimates.

==========================  =====  ===========  ==========
macro                       count  power (mW)   total (mW)
==========================  =====  ===========  ==========
``fakeram_256x128``         16     6            96
``fakeram_256x64``          4      4            16
``fakeregfile_64x64``       10     3            30
total                       30                  142
==========================  =====  ===========  ==========

A partition holds 30 mW of SRAM power (4 x 6 + 2 x 3) in 0.0175 mm\ :sup:`2`,
about 1.7 W/mm\ :sup:`2` before any logic. The drops of the two levels add,
so the specification's 3% per rail is split into 0.5% inside each partition,
measured from its M5 supply pins, and 2.5% in the top, measured from the
bumps to the partition pins and the top's own cells. At the slow corner's
0.63 V these are 3.2 mV and 15.8 mV. The top's drop is analysed from the
first floorplan with the SRAM powers above. Logic power is taken from the
activity of the workload run.

9. Basis of the figures
=======================

The cell counts, cell areas, delays, flop counts and powers in this document
are estimates made before synthesis and layout, and are marked so where they
appear. Figures for the same quantities from synthesis, layout and sign-off
runs replace them as the runs are made. Timing through any SRAM remains an
estimate, because each SRAM has a typical Liberty view only.
