.. ==========================================================================
.. t2_top_channel_blockages.rst  Top placement with plain-channel blockages
.. ==========================================================================

=================================================
T2: top placement with plain-channel blockages
=================================================

The project's geometry check (``make geometry``, ``checks/partition_geometry.tcl``)
on run T1's placement found 40 top cells in the plain channel between
partitions 0 and 1 and 571 in the one between partitions 1 and 2, flops of
the decoder and the merge among them. The specification keeps the plain
channels for top wiring, repeaters and the clock trunk.

The floorplan now puts a placement blockage over each plain channel, from the
south edge to the top band. A hard blockage stopped detailed placement
(``[ERROR DPL-0036] Detailed placement failed.``), because repair_design had
buffered long wires inside the channels and 18 buffers could not be moved
out. A soft blockage keeps global placement out and lets repair buffers in.
Run T2 (``make -f flow/top/Makefile place check gated_flops``, four threads,
with the partition of run P4) gave::

    place: 18324 cells, 3204 flops, utilization 72.2%, WNS 42.5 ps, TNS 0.0 ps at slow

    channel                    width (um)  repeaters other cells
    u_channel0 to u_channel1        9.720          0          0
    u_channel1 to u_channel2       10.152        217          1
    u_channel2 to u_channel3       10.152          2          2

The figures before and after are given below.

==========================  ==========  ==========
figure                      T1          T2
==========================  ==========  ==========
cells in plain channels     611         3
repeaters in channels       n/r         219
placed WNS (ps)             +116.1      +42.5
==========================  ==========  ==========

Three flops still stand in the channels, at their north ends beside the
band, where detailed placement put them after global placement. The WNS
fell because the host link's and the merge's registers now sit in the band
rather than at the channel mouths; it stays within 5% of the period. Not
run: clock trunk, routing, hold.
