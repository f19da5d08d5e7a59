.. ==========================================================================
.. p1_channel_first_pass.rst  First channel synthesis and placement
.. ==========================================================================

==============================================
P1: first channel synthesis and placement
==============================================

The first ORFS synthesis of ``trb_channel`` at ``COMPARATORS`` = 12 (commit
be75cc0, ``make -f flow/channel/Makefile ci``, four threads) gave 32,412
cells including 4,336 synthesis buffers and six macros, and 5,281 flops. The
specification plans about 24,000 cells a channel. The hierarchy report of
synthesis shows where they go::

    32412 1.01E+04 trb_channel
    11992 1.47E+03 trb_channel_registers
     3131   348.52 trb_comparators
     4585  571.084 trb_compressor
      817  115.619   trb_dictionary (eight copies)

The channel registers hold the value and mask of every comparator. ASAP7
has no flip-flop with an enable, so each configuration bit costs a flip-flop
and a multiplexer, and the read-back multiplexer comes on top. Each
comparator with its registers therefore costs about 800 cells, and the count
moves by that much per comparator.

The stages reached the following figures.

=========  ======  ===========  ==========
stage      cells   utilization  WNS (ps)
=========  ======  ===========  ==========
floorplan  32,534  53.3%        +235.5
scan       32,532  55.3%        +216.5
global     30,124  54.1%        +42.7
place      30,265  54.4%        +90.8
=========  ======  ===========  ==========

The core came out at 104.9 x 183.6 um, larger than the plan's 100 x 175 um
because of the larger cell count. Decision: ``COMPARATORS`` = 8, which comes
nearest 24,000 cells (run P2). Not run: clock tree, routing, hold.
