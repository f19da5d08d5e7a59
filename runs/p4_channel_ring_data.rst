.. ==========================================================================
.. p4_channel_ring_data.rst  Channel after the ring data and arm changes
.. ==========================================================================

=================================================
P4: channel placement after two boundary changes
=================================================

Commit 92c545b registers ``trig_arm`` before the frame FIFO's arm toggle,
and commit a4902c7 loads the ring's 128-bit write data register in every
cycle. In the channel flow run of a clean clone at ce2554c, which has the
first change only, the worst ``core_clk`` path ran from the reset register
through the FIFO's head-valid logic to the data register's enable (fanout
128 through three buffers)::

    Startpoint: rst$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_ring/ram_data[7]$_DFFE_PP_
       71   53.0  113.2   87.9  640.4 v u_ring/place3020/Y (BUFx5_ASAP7_75t_L)
                                88.6   slack (MET)

With the data register free of the enable (run P4, ``make -f
flow/channel/Makefile ci`` at a4902c7, four threads), the worst path is a
match register to its output port, against the 566 ps that the partition's
budget leaves outside::

    Startpoint: u_comparators/match[0]$_SDFF_PP0_
    Endpoint: trig_match[0] (output port clocked by core_clk)
                               112.3   slack (MET)

The figures before and after are given below.

=====================  ===============  ===============
figure                 clean clone      P4
=====================  ===============  ===============
synthesized cells      27,212           27,017
placed cells           26,236           26,018
placed WNS (ps)        +88.6            +112.3
=====================  ===============  ===============

The floorplan and scan checks passed (chain 0: 4,402 flops, chain 1: 359).
Not run: clock tree, routing, hold.
