.. ==========================================================================
.. integration.rst  Hand-off views and chip integration notes
.. ==========================================================================

==================================
Llanberis-TRB integration notes
==================================

1. Deliverables
===============

Llanberis-TRB is handed to chip integration as two levels, the top ``trb``
and the channel partition ``trb_channel``, which the top places four times.
The Makefile builds every view from a clean checkout (``make handoff``
gathers them in ``build/handoff``). The views of each level are listed in
the following table.

==================  =============================================  ==========
view                content                                        levels
==================  =============================================  ==========
GDS                 final layout                                   both
LEF                 abstract with pins, blockages and supply pins  both
Liberty             timing model for SS, TT and FF                 both
netlist             gate-level Verilog with the scan chains        both
SPEF                parasitics of the final layout                 both
SDC                 ``func`` and ``shift`` constraints             both
trunk report        core, probe and host clock insertion delay     ``trb``
                    and skew at each corner and mode
==================  =============================================  ==========

Every SRAM has a typical Liberty view only, so the Liberty arcs that pass
through an SRAM carry a 10% derate and are estimates (Llanberis-TRB
specification, section 2). The worst slack of the known-risk paths of
each level is written by ``make risk-paths`` (section 11).

Both levels were laid out again from the final RTL by ``make`` in a clean
clone (run R10). The channel partition is signed off on that layout (run
SR10). The top's sign-off run on R10 (run ST10) leaves one item open
(section 12), and the project's own checks were run on both levels of R10
(run C10). The figures below come from these runs, and each names its run.
Two were not made again on R10: the bump places of section 8, chosen on the
floorplan of release 1.1, whose straps R10 keeps, and the power of the
regional gates in section 10, measured on release 1.1's layout. The top's
LEF and its Liberty at SS, TT and FF committed in ``views/`` are those of
R10.

2. Pins
=======

Every signal pin is on the south edge, on M5, 0.024 um wide and 0.300 um
deep from the edge, and faces the processor array. The host link is on the
same edge, because it reaches the block through the array's hub. The die
is 475.200 x 246.240 um (run R10). The groups are listed from west to east
in the following table, with the centres of their first and last pins.

.. list-table::
   :header-rows: 1

   * - group, in order from west to east
     - pins
     - x (um)
   * - ``probe0_data[0:63]``, ``probe0_valid``, ``probe0_clk``,
       ``probe0_rst_n``, ``probe0_data[64:127]``
     - 131
     - 35.052 to 98.988
   * - probe 1, in the same order
     - 131
     - 148.668 to 212.604
   * - ``core_clk``, ``core_rst_n``
     - 2
     - 222.684 to 222.876
   * - ``host_in_valid``, ``host_in_ready``, ``host_in_data[0:63]``
     - 66
     - 223.068 to 235.548
   * - ``host_out_valid``, ``host_out_ready``, ``host_out_data[0:63]``
     - 66
     - 235.740 to 248.220
   * - ``host_clk``, ``host_rst_n``
     - 2
     - 248.412 to 248.604
   * - ``scan_en``, ``scan_in[0:9]``, ``scan_out[0:9]``
     - 21
     - 248.796 to 252.636
   * - probe 2, in the same order
     - 131
     - 262.716 to 326.652
   * - probe 3, in the same order
     - 131
     - 376.332 to 440.268
   * - total
     - 681
     -

The 157 pins of the middle group stand at a pitch of 0.192 um, centred on the
channel between partitions 1 and 2. Each probe pin stands on the free M5
track nearest below the partition pin that it feeds, so the probe bus drops
straight into its partition. The probe pins are therefore not on a fixed
pitch (0.240 um for most of them). The order and pitch are set in the top's
flow settings (``middle_order``, ``middle_pitch``, ``pin_layer``)
and the pins are placed by the floorplan stage.

Every host link port has a register slice behind it. The outputs
``host_in_ready``, ``host_out_valid`` and ``host_out_data`` come straight
from flops, and the inputs ``host_in_valid`` and ``host_in_data`` drive flop
inputs only. ``host_out_ready`` loads the output register and clears its
skid register through one gate. The added latency is given in the
Llanberis-TRB interface specification, section 6.1.

3. Clocks
=========

The block has six clock inputs, all on the south edge and asynchronous to
one another. They are given in the following table.

==============  ===========  ===========  ============  ===========================
port            frequency    period (ps)  uncertainty   source
                                          setup / hold
                                          (ps)
==============  ===========  ===========  ============  ===========================
``core_clk``    1.06 GHz     943          28 / 8        chip clock generator, root
                                                        shared with the host
                                                        interface block
``probeK_clk``  up to 1 GHz  1,000        30 / 8        forwarded by processor
                                                        cluster K with its bus
``host_clk``    600 MHz      1,666        50 / 8        host link through the hub
scan clock      100 MHz      10,000       50 / 8        tester, on every clock port
                                                        in ``shift`` mode
==============  ===========  ===========  ============  ===========================

Every path between two of the functional clocks ends on a two-stage
synchronizer or on a register that a synchronized handshake holds still. The
block's constraints bound each such path to 800 ps without clock latency and
remove its hold check. The chip's constraints must keep the clocks
asynchronous to one another, because no phase relation between them is
assumed anywhere in the block.

Each probe clock is forwarded with its probe bus, and the bus launches on
the clock's rising edge. The probe clock runs from its die pin straight up
to the partition's ``probe_clk`` pin, where the capture registers stand in
one cluster, so the block adds a short tree of its own (126.7 to 160.8 ps at
SS, skew 34.0 ps, run C10). The chip must deliver each probe clock and
its bus to the die pins with the window of section 4, measured at the pins.
The host clock reaches its 523 flops at 200.6 to 262.9 ps at SS (mean
230.3 ps, skew 62.4 ps) and its one register-file clock pin at 240.1 ps
(run C10).

4. Port timing budgets
======================

The budgets of the ``func`` mode are set in ``constraints/trb.sdc``, and those
of the ``shift`` mode in ``constraints/trb_shift.sdc``. The sign-off command
checks the same windows. The specification's windows stand in
``signoff/trb.limits.toml``, and those of the scan ports and of the
``shift`` mode in ``signoff/trb.toml``, each as a ``[[timing.port]]`` entry.
Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output drives
4 fF. The budgets are listed in the following table. A delay against the
mean arrival is referred to the clock pin of a register at the clock's mean
latency in the block, so the block's own tree latency is inside the
reference.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - clock
     - input delay max / min (ps)
     - output delay max / min (ps)
     - reference
   * - ``probeK_valid``, ``probeK_data``
     - ``func``
     - ``probeK_clk``
     - 450 / 40
     -
     - forwarded clock edge at its pin
   * - ``host_in_valid``, ``host_in_data``, ``host_out_ready``
     - ``func``
     - ``host_clk``
     - 880 / 0
     -
     - mean arrival of ``host_clk``
   * - ``host_in_ready``, ``host_out_valid``, ``host_out_data``
     - ``func``
     - ``host_clk``
     -
     - 880 / 0
     - mean arrival of ``host_clk``
   * - ``scan_in``, ``scan_out`` 0, 2, 4, 6 and 8
     - ``func``
     - ``core_clk``
     - 300 / 20
     - 300 / 0
     - mean arrival of ``core_clk``
   * - ``scan_in``, ``scan_out`` 2K + 1
     - ``func``
     - ``probeK_clk``
     - 300 / 20
     - 300 / 0
     - clock edge at its pin
   * - ``scan_in[9]``, ``scan_out[9]``
     - ``func``
     - ``host_clk``
     - 300 / 20
     - 300 / 0
     - mean arrival of ``host_clk``
   * - ``scan_in``, ``scan_out``
     - ``shift``
     - scan clock
     - 4,000 / 20
     - 4,000 / 0
     - mean arrival of the scan clock
   * - probe and host link ports
     - ``shift``
     - scan clock
     - as in ``func``
     - as in ``func``
     - mean arrival of the scan clock

The setup time left for the block's own path is 520 ps at the probe inputs
(1,000 - 450 - 30) and 736 ps at every host link port (1,666 - 880 - 50).
The host link gives no minimum delay, so hold is timed from 0. The six reset
inputs are asynchronous. Each enters a two-stage synchronizer, and the wire
to its first stage is bounded to 943 ps with no hold check.

5. Core clock latency
=====================

The core clock root is shared with the host interface block, and the
top-level owner balances that block's latency against the core clock
insertion delay of Llanberis-TRB. The specification limits that delay to
595 ps at SS to any core flop, with a skew of at most 100 ps across the
partitions and the top. The trunk is built by the project's own script and
reaches each regional gate through an H-tree (Llanberis-TRB specification,
section 5.1).

The partition brings its own leaf tree behind its ``core_clk`` pin. Its
latency at each corner is given in the following table (run R10, sign-off
run SR10). The figures are the mean and the latest clock arrival at the
partition's port registers, measured from the pin behind the SDC's
``BUFx4_ASAP7_75t_L`` driver, which adds about 23 ps over the top's own
drive.

======  ================  ==================
corner  mean (ps)         latest (ps)
======  ================  ==================
SS      197.1             211.8
TT      147.2             158.8
FF      118.4             128.1
======  ================  ==================

The figure that the owner balances against is the insertion delay from the
``core_clk`` pin to the core flops and SRAM clock pins of the whole block at
each corner, with its earliest and latest sink. It comes from the trunk
report (``make trunk-report``, run C10), which reads
both levels flat with their extracted parasitics and is handed off with the
views. The figures cover 20,600 flops and 29 SRAM clock pins and are the
same in ``func`` and ``shift`` mode.

======  ==========  ==========  ==========  ==========
corner  min (ps)    mean (ps)   max (ps)    skew (ps)
======  ==========  ==========  ==========  ==========
SS      407.4       442.9       511.8       104.4
TT      301.0       337.6       383.5       82.6
FF      240.0       277.4       312.2       72.2
======  ==========  ==========  ==========  ==========

The owner balances against the mean, which is 442.9 ps at SS, 337.6 ps at
TT and 277.4 ps at FF, a spread of 165.5 ps across corners. The latest sink
at SS, 511.8 ps, meets the specification's 595 ps. The skew at SS, 104.4
ps, misses its 100 ps (section 12). The partitions' flops lie at 425.4 to
466.2 ps at SS, the top's ungated tree starts at 407.4 ps, and its readout
tree ends at 511.8 ps.

The trunk's delay from the ``core_clk`` pin to the clock pin of each
regional gate and to the first buffer of the ungated top tree, behind the
top's delay chain, is given in the following table (same report, ``func``
mode).

=============================  ========  ========  ========
trunk end                      SS (ps)   TT (ps)   FF (ps)
=============================  ========  ========  ========
``u_gate_channel0``            213.7     167.9     141.8
``u_gate_channel1``            213.0     167.3     141.1
``u_gate_channel2``            212.0     166.4     140.5
``u_gate_channel3``            210.9     165.4     139.6
``u_gate_readout``             153.2     114.9     93.2
ungated top tree               194.9     145.3     117.0
=============================  ========  ========  ========

6. Resets
=========

Each domain has its own active-low reset, synchronized in its own domain.
What each reset does and its minimum length are defined in the
Llanberis-TRB interface specification, section 9. Every clock must run
while a reset is asserted. The resets and the order in which the chip applies
them are listed in the following table.

==================  ===========================  ==================================
reset               minimum length               rule
==================  ===========================  ==================================
``core_rst_n``      32 cycles of the slowest of  must be followed by a host reset
                    core, host and each probe    that ends at least 32 host cycles
                    clock                        after ``core_rst_n`` rises,
                                                 because the host link stays
                                                 closed until a host reset
                                                 opens it
``host_rst_n``      32 cycles of the slower of   may be applied alone, and reopens
                    host and core                a link closed by a core reset
``probeK_rst_n``    32 cycles of the slower of   may be applied alone, and keeps
                    probe K and core             the capture state, ring and
                                                 configuration
==================  ===========================  ==================================

At power-on the chip applies the resets in the following order:

1. Assert ``core_rst_n``, ``host_rst_n`` and ``probe0_rst_n`` to
   ``probe3_rst_n`` with every clock running.
2. Release ``core_rst_n`` and the four probe resets after their minimum
   lengths.
3. Release ``host_rst_n`` at least 32 host cycles after ``core_rst_n``.

``host_in_ready`` rises at the fourth host edge after ``host_rst_n`` rises.
Any later core reset must likewise be followed by a host reset. A two-clock
FIFO whose partner clock is stopped stays in hold-off, and its port accepts
nothing, until that clock runs again.

7. Scan
=======

The block has full scan in ten chains, one for each clock domain of each
partition and of the top, so that each chain shifts on one clock tree. The
chains are listed in the following table, with their lengths in the final
netlists of R10. The scan shift check, which shifts a pattern through every
chain of those netlists, passes on all ten (run C10).

=============  ==========  ===============  =========================  =========
chain          level       clock tree       partition pins             flops
=============  ==========  ===============  =========================  =========
2K             channel K   ``core_clk``     ``scan_in[0]``, north      4,401
                           behind gate K    edge
2K + 1         channel K   ``probeK_clk``   ``scan_in[1]``, south      360
                                            edge
8              top         ``core_clk``                                2,996
9              top         ``host_clk``                                523
total                                                                  22,563
=============  ==========  ===============  =========================  =========

For shift, ``scan_en`` is set to 1 and the tester drives every clock port
with the one scan clock at 100 MHz, so all domains shift together.
``scan_en`` opens all five regional gates through their test enables. A
load or unload takes 4,401 shift cycles (44.0 us), set by the partition's
core chain, and the tester pads the shorter chains at their inputs. ``scan_en``
is static and 0 in functional use. Only functional operation and scan shift
are signed off, so capture timing is not given. After a scan test the block
needs the power-on reset sequence of section 6 before functional use.

8. Supply
=========

The block has one supply net, ``VDD``, and one ground net, ``VSS``. Its
supply pins are the top's M9 straps, 2 um wide and 40 um apart for each
rail, which run over the full height of the die. Under them, M8 straps
2 um wide run east to west at a pitch of 20 um for each rail. The static
IR-drop analysis assumes one bump over each crossing of an M9 strap with an
M8 strap of its own rail, as the following table gives (bumps chosen by
``flow/top/bumps.tcl`` on the floorplan of release 1.1's top, run T7, and
not chosen again on R10, whose M8 and M9 straps stand in the same places).
Of the regular arrays that the full-length straps allow, the one whose
outer bumps stand nearest the die's edges is taken: the VSS rows stand from
26.08 um, not from 6.08 um, so that the host FIFOs at the north edge are
nearer a VSS row. One more row of each rail stands beyond the array by
the north edge, over the host FIFOs' register files (VDD at 236.08 um, VSS
at 241.08 um, on the full-width M8 row of ``flow/top/grid_eco.tcl``),
within the specification's bump pitch of 40 um or less. That script, which the
floorplan stage runs after the regular grid, also adds M8 and M9 straps over
the band's centre and M5 and M7 straps over both register files.

======  =====  ===========================  ==========================================
rail    bumps  x (um), 12 columns at 40 um  y (um), rows
======  =====  ===========================  ==========================================
VDD     84     31.08 to 471.08              16.08 to 216.08 at 40 um, and 236.08
VSS     84     11.08 to 451.08              26.08 to 226.08 at 40 um, and 241.08
======  =====  ===========================  ==========================================

The analysis holds only where the chip's bumps land on these places. The
drop is counted from them, and any drop ahead of them belongs to the chip. The
specification's limit of 3% per rail is shared as 0.5% inside each
partition, counted from its M5 supply pins, and 2.5% in the top
(Llanberis-TRB specification, section 8.2). The partition's share is met
at 0.466% on VDD and 0.479% on VSS (3.26 and 3.35 mV, run SR10). The top's
own drop check, which spreads each partition's current over its M5 straps,
reads 1.182% on VDD and 1.280% on VSS (8.27 and 8.96 mV, run C10), within
the top's share. Given the sign-off command's power of each instance,
the same check read 2.38% and 2.34% on the earlier top of run T6m. That form
of the check was not run on R10, because run C10 runs the check with its
default inputs only. The sign-off command draws each partition's whole
power at one node at its centre and reads over the share there and beside
those nodes, so its ir check stays open (section 12). The analysis takes
6 mW for each 256x128 RAM, 4 mW for each 256x64 RAM and 3 mW for each 64x64
register file, which are estimates.

9. Regional clock gates
=======================

Five ``ICGx4`` LVT gates stop the core clock of idle logic. Each channel gate
stands above its partition's ``core_clk`` pin and drives that pin alone. The
readout gate hangs on the centre tap behind a matched delay. Each enable
comes from a register in ``u_gate_control`` on the balanced tree, and every
gate stays open for two cycles after its last request, so that output
pulses behind it return to 0 before its clock stops. The following table
gives what opens each gate.

.. list-table::
   :header-rows: 1

   * - gate
     - clock to
     - opened by
   * - ``u_gate_channel0`` to ``u_gate_channel3``
     - channel K
     - the core reset pipeline, the arm, channel K enabled while the unit
       is ``ARMED``, ``FIRED`` or ``READOUT``, a register access to channel
       K with the cycles held after it, the probe K reset, or channel K's
       FIFO reset handshake
   * - ``u_gate_readout``
     - merge, staging, host-out FIFO write side
     - the core reset pipeline, a host reset, the unit in ``READOUT``, a
       pending read response, a busy packetizer, or the host-out FIFO reset
       handshake

The decoder opens a channel's gate and waits two cycles before any access
to it. In ``shift`` mode ``scan_en`` opens every gate. The count of core
flops behind the gates is 94.9% (19,541 of 20,600, with 1,059 ungated)
against the specification's 90%, counted in the synthesized netlists of
R10 (run C10).

10. Power
=========

The power of each level at the sign-off workload is given in the following
table. The workload is the testbench's sustained run (16,639.5 ns), and the
activity comes from its simulation without cell delays, so glitch power is
left out.

==========  ================  =========  ======  ==========  ====
scenario    level             instances  corner  power (mW)  run
==========  ================  =========  ======  ==========  ====
workload    ``trb_channel``   1          TT      64.52       SR10
workload    ``trb``           1          TT      309.85      ST10
==========  ================  =========  ======  ==========  ====

Of the partition's 64.52 mW, 53.00 mW is SRAM power from the typical
Liberty views and the specification's estimates, so the figure is an
estimate. The top's figure includes its four partitions at their own
sign-off figure each.

The regional gates' effect is given in the following table, from register
activity of the RTL testbench mapped onto the final netlists of both levels
(``make power-modes``), in Liberty power at TT without the SRAM estimates.
The figures were measured on release 1.1's layout (run W5, on the partition
of run R7 and the top of run T7) and not again on R10. In the idle scenario
the unit is armed with no trigger and the readout gate is closed. In the
gated scenario all five gates are closed. Run W4, on the earlier top of run
T6m, gave the same figures within 0.3 mW.

=========================  ========  ================
scenario                   trb (mW)  trb_channel (mW)
=========================  ========  ================
workload                   167.0     34.4
armed idle                 153.1     35.7
all gates closed           39.7      7.3
same, gates held open      167.9     34.7
=========================  ========  ================

The workload figures with the specification's SRAM estimates added (142 mW
at the top, 30 mW in the partition) are within 0.04% of the sign-off
figures of the same layouts.

11. Known-risk paths
====================

The paths that the specification names as risks are timed by
``checks/risk_paths.tcl`` (``make risk-paths``) in ``func`` mode at SS and
FF, on the extracted parasitics with propagated clocks. Each row is a path
set, and its worst setup and hold slack are given with their start and end.
The figures of the partition alone, under its own constraints, are listed in
the following table (run C10).

.. list-table::
   :header-rows: 1

   * - path set
     - corner
     - check
     - slack (ps)
     - startpoint
     - endpoint
   * - match register to the partition pin
     - SS
     - setup
     - +95.3
     - ``u_comparators/match[2]``
     - ``trig_match[2]``
   * -
     - FF
     - hold
     - +57.3
     - ``u_comparators/match[6]``
     - ``trig_match[6]``
   * - freeze and fire pins to the boundary register
     - SS
     - setup
     - +232.6
     - ``trig_fire``
     - ``fire``
   * -
     - FF
     - hold
     - +20.5
     - ``trig_fire``
     - ``fire``
   * - freeze boundary to ring write enable
     - SS
     - setup
     - +466.6
     - ``freeze``
     - ``u_ring/ram_enable[3]``
   * -
     - FF
     - hold
     - +89.8
     - ``freeze``
     - ``u_ring/ram_write``
   * - window-start arithmetic
     - SS
     - setup
     - +215.2
     - ``rst``
     - ``u_reader/window_length[2]``
   * -
     - FF
     - hold
     - +20.7
     - ``u_reader/trailing[8]``
     - ``u_reader/ring_low[8]``
   * - window read address to the bank enables and row
     - SS
     - setup
     - +668.2
     - ``u_reader/read_address[0]``
     - ``u_ring/ram_enable[0]``
   * -
     - FF
     - hold
     - +48.0
     - ``u_reader/read_address[9]``
     - ``u_ring/ram_row[7]``

Each set's worst setup slack is at SS and its worst hold slack at FF. The
partition's port budget (566 ps of the period outside) is the share of the
two loop crossings that the partition itself must meet.

At the top the script reads both levels flat, times the partition's sets
in every partition instance, and adds the following sets, each at SS and FF:

* the sequencer's next-state decision with its counter compare, into the
  ``u_trigger`` state registers from any start and from the match boundary
  registers,
* the match crossing from each channel to ``u_trigger/match_boundary``,
* the freeze and fire crossing from ``u_trigger`` into each channel,
* the five gate enables, from ``u_gate_control`` to each gate's enable pin,
* the host link ports, to and from their slice registers.

The top's figures, read flat (run C10, ``make risk-paths``), are listed in
the following table. Each row is the worst of its sets over the four
partitions where a set repeats for each. Every set meets setup at SS and
hold at FF.

.. list-table::
   :header-rows: 1

   * - path set
     - corner
     - check
     - slack (ps)
     - startpoint
     - endpoint
   * - sequencer next-state decision
     - SS
     - setup
     - +18.7
     - ``u_trigger/match_boundary[28]``
     - ``u_trigger/state_onehot[0]``
   * -
     - FF
     - hold
     - +46.2
     - ``u_trigger/state_onehot[4]``
     - ``u_trigger/state_onehot[4]``
   * - match crossing, worst channel
     - SS
     - setup
     - +374.5
     - ``u_channel3/u_comparators/match[2]``
     - ``u_trigger/match_boundary[26]``
   * -
     - FF
     - hold
     - +25.0
     - ``u_channel2/u_comparators/match[7]``
     - ``u_trigger/match_boundary[23]``
   * - freeze and fire crossing, worst channel
     - SS
     - setup
     - +376.2
     - ``u_trigger/trig_freeze``
     - ``u_channel3/freeze``
   * -
     - FF
     - hold
     - +33.5
     - ``u_trigger/trig_fire``
     - ``u_channel0/fire``
   * - partition gate enables
     - SS
     - setup
     - +256.0
     - ``u_gate_control/channel_gate_enable[0]``
     - ``u_gate_channel0/u_gate/ENA``
   * -
     - FF
     - hold
     - +174.0
     - ``u_gate_control/channel_gate_enable[2]``
     - ``u_gate_channel2/u_gate/ENA``
   * - readout gate enable
     - SS
     - setup
     - +386.5
     - ``u_gate_control/readout_gate_enable``
     - ``u_gate_readout/u_gate/ENA``
   * -
     - FF
     - hold
     - +241.7
     - ``u_gate_control/readout_gate_enable``
     - ``u_gate_readout/u_gate/ENA``
   * - host link inputs
     - SS
     - setup
     - +418.8
     - ``host_in_data[51]``
     - ``u_host_port/in_port_data[51]``
   * -
     - FF
     - hold
     - +21.2
     - ``host_in_data[21]``
     - ``u_host_port/in_port_data[21]``
   * - host_out_ready
     - SS
     - setup
     - +95.2
     - ``host_out_ready``
     - ``u_host_port/host_out_data[7]``
   * -
     - FF
     - hold
     - +121.7
     - ``host_out_ready``
     - ``u_host_port/host_out_data[52]``
   * - host link outputs
     - SS
     - setup
     - +313.2
     - ``u_host_port/host_out_data[27]``
     - ``host_out_data[27]``
   * -
     - FF
     - hold
     - +121.2
     - ``u_host_port/host_out_data[23]``
     - ``host_out_data[23]``
   * - window-start arithmetic, in every partition
     - SS
     - setup
     - +215.2
     - ``u_channel0/rst``
     - ``u_channel0/u_reader/window_length[2]``
   * -
     - FF
     - hold
     - +20.7
     - ``u_channel0/u_reader/trailing[8]``
     - ``u_channel0/u_reader/ring_low[8]``

The partition's own sets read flat in each instance at the top give the
partition's figures above, at SS and at FF.

12. Open items
==============

The top is not signed off. Its sign-off run on R10 (ST10) reads OPEN, with
the static IR drop as its one open item. The open items stand in
``signoff/pending`` with their figures and are listed in the following
table.

.. list-table::
   :header-rows: 1

   * - item
     - last figure
     - run
   * - top static IR drop at sign-off (2.5% share); the pending row gives
       a 'tool:' reason
     - 5.1661% on VDD and 6.2979% on VSS (36.2 and 44.1 mV) at the nodes
       where the command draws a whole partition's power (ST10). The own
       check reads 1.182% on VDD and 1.280% on VSS (C10), within the share
       (section 8)
     - ST10, C10
   * - core clock skew across partitions and top (100 ps at SS)
     - 104.4 ps: partitions 425.4 to 466.2 ps, the top's ungated tree from
       407.4 ps, its readout tree to 511.8 ps
     - C10

Setup and hold in both modes at SS, TT and FF (setup +18.7 ps at SS, hold
+9.9 ps at FF), routing, clock slew, electrical limits, DRC, LVS and the
partitions' own items pass at the top's sign-off (ST10), and the partition
passes its own (SR10). The core clock's latest insertion (511.8 ps against
595 ps) and the flat reads of both modes at SS and FF pass (C10).
