.. ==========================================================================
.. p2_channel_eight_comparators.rst  Channel at eight comparators
.. ==========================================================================

============================================
P2: channel placement at eight comparators
============================================

Commit c495182 sets ``COMPARATORS`` to 8. The channel flow (``make -f
flow/channel/Makefile ci``, four threads, build folder of its own) gave
27,197 cells at synthesis and 26,249 placed standard cells, with 4,761 flops
(4,402 on ``core_clk`` in scan chain 0, 359 on ``probe_clk`` in chain 1).
From the placement report::

    core outline (um)          101.790 x 178.200
    utilization (%)                    54.7
    setup WNS slow (ps)               106.5
    setup TNS slow (ps)                 0.0
    slew violations                       0
    Unconstrained endpoints: 0

The before-and-after figures are given below.

=====================  ==============  ==============
figure                 P1 (12)         P2 (8)
=====================  ==============  ==============
synthesized cells      32,412          27,197
flops                  5,281           4,761
core outline (um)      104.9 x 183.6   101.8 x 178.2
placed WNS (ps)        +90.8           +106.5
=====================  ==============  ==============

The worst ``core_clk`` path starts at the input ``trig_arm`` (566 ps of
external delay, 60% of the period left to the top) and ends at the frame
FIFO's arm toggle through a buffer pair, an XNOR and an AND, with 106.5 ps of
slack. The input reaches two gates before its first register, which the
plan's rule for partition inputs does not allow; it is listed as open.

``signoff run signoff/trb_channel.toml --early`` on this placement (run E1)
passed lock, placement (taps), sdc, constrained and exceptions in both
modes: 21,050 timed endpoints, 10 exceptions.

Not run: clock tree, routing, hold at the fast corner.
