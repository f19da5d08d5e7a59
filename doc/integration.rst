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
gathers them in ``build/handoff``), and the views of each level are listed in
the following table.

================  ===============================================  ==========
view              content                                          levels
================  ===============================================  ==========
GDS               final layout                                     both
LEF               abstract with pins, blockages and supply pins    both
Liberty           timing model, one file each for SS, TT and FF    both
netlist           gate-level Verilog with scan chains stitched     both
SPEF              parasitics of the final layout, per corner       both
SDC               constraints of the ``func`` and ``shift`` modes  both
latency report    core, probe and host clock insertion delay and   ``trb``
                  skew at each corner
================  ===============================================  ==========

Every SRAM has a typical Liberty view only, so the Liberty arcs that pass
through an SRAM carry a 10% derate and are estimates (Llanberis-TRB
specification, section 2). In the SDC, probe inputs are timed against the
forwarded clock at its pin and host ports against the mean clock arrival at
their registers.

2. Pins
=======

Every port is on the south edge, in the processor array's order, and faces
the array. The host link is on the same edge, because it reaches the block
through the array's hub. The groups and their places are given in the
Llanberis-TRB specification, section 4.3. Probe K's pins lie under partition
K, and the core, host and scan pins lie at the mouth of the channel between
partitions 1 and 2.

Every host link port has a register slice behind it. The outputs
``host_out_valid``, ``host_out_data`` and ``host_in_ready`` come straight
from flops, and the inputs ``host_in_valid`` and ``host_in_data`` drive flop
inputs only. The block's share of each host path beyond the 880 ps budget
at the pin (786 ps of the 1.666 ns period) therefore holds only the wire
between the pin and one register. ``host_out_ready`` loads the output
register and clears its skid register through one gate. The added latency
is given in the Llanberis-TRB interface specification, section 6.1.

3. Core clock root
==================

The core clock enters at ``core_clk`` from the chip clock generator, at a
root shared with the host interface block. The trunk inside the block is
built to an insertion delay of at most 595 ps at the slow corner to any core
flop (Llanberis-TRB specification, section 5.2). The top-level owner balances
the host interface block's latency against the figures of the latency
report, which gives the shortest and longest insertion delay to the core
flops of each partition and of the top, and the skew across them, at each
corner.

4. Reset at power-on
====================

The resets and their minimum lengths are defined in the Llanberis-TRB
interface specification, section 9. At power-on the chip must apply them in
the following order, with every clock running:

1. Assert ``core_rst_n``, ``host_rst_n`` and ``probe0_rst_n`` to
   ``probe3_rst_n``.
2. Release ``core_rst_n`` and the four probe resets after their minimum
   lengths.
3. Release ``host_rst_n`` after the further delay that section 9 gives.

The host link stays closed after every core reset until a host reset that
ends after it. Any later core reset must therefore be followed by a host
reset. A FIFO whose partner clock is stopped stays in hold-off until that
clock runs again.

5. Scan
=======

The block has full scan in ten chains, one for each clock domain of each
partition and of the top, so that each chain shifts on one clock tree. The
chains are given in the following table.

=========  =========  ==============================
chain      level      flops
=========  =========  ==============================
2K         channel K  core flops of channel K
2K + 1     channel K  probe flops of channel K
8          top        core flops of the top
9          top        host flops of the top
=========  =========  ==============================

``scan_en`` is static, 0 in functional use. In shift the tester drives every
clock port at 100 MHz, and ``scan_en`` at 1 opens all five regional clock
gates through their test enables. Only functional operation and scan shift
are signed off. Capture timing is not.

6. Supply
=========

The block has one supply net, ``VDD``, and one ground net, ``VSS``. The
chip's bumps land on the top's M9 straps, with the bumps of each rail on the
pitch given in the Llanberis-TRB specification, section 8.1. The
specification's static IR-drop limit is counted from the bumps, so any drop
ahead of them belongs to the chip.

7. Status
=========

The figures in these documents are estimates made before synthesis and
layout. Measured figures come from the runs recorded in the runs table, which
is still to be filled.
