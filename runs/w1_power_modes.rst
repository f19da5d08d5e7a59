.. ==========================================================================
.. w1_power_modes.rst  Run W1: power with the regional gates
.. ==========================================================================

======================================
Run W1: power with the regional gates
======================================

Run W1 is ``make power-modes TOP_FINAL=build/trb_t5`` at commit 75d369d, on
the partition's final layout of run R6 and the top's of run T5 (the newer
top of run T6 stops the script, because two of its trunk nets are open).
The RTL testbench runs three scenarios under Verilator and dumps every
register bit: the workload (16,637.8 ns, the sign-off workload), the unit
armed with no trigger and the readout gate closed, and all five gates
closed (2,000 ns each). Each flop of the final netlists takes the activity
of its RTL bit, each gate output gets a clock at the simulated rate, and
``report_power`` reads the flow's SPEF at TT. A fourth row holds the gated
activity with every gate held open, which isolates what the gates save.

Registers annotated from the simulation: 4,762 of 4,762 in the partition,
22,250 of 22,252 over the top and its four partitions (``u_merge/state[2]``
and ``u_packetizer/phase[2]`` have no RTL bit of that name). Every clock pin
behind a closed gate saw no clock edge.

The power per scenario at TT, in mW, is given in the following table
(Liberty power only; sign-off adds the specification's SRAM estimates).

============  ===========  =======  =====  ==========  =============  ======  =======
level         scenario     total    clock  sequential  combinational  macro   leakage
============  ===========  =======  =====  ==========  =============  ======  =======
trb_channel   workload     34.40    4.72   6.21        0.57           22.89   0.82
trb_channel   idle         35.65    4.82   6.46        1.07           23.30   0.82
trb_channel   gated        7.33     0.41   0.50        0.26           6.15    0.82
trb_channel   gates open   34.72    4.82   6.36        0.26           23.27   0.82
trb           workload     166.66   22.24  28.88       4.34           111.23  4.07
trb           idle         152.84   20.93  27.46       4.41           100.07  4.08
trb           gated        39.51    3.25   3.63        1.15           31.47   4.10
trb           gates open   167.78   22.85  29.57       1.15           114.20  4.09
============  ===========  =======  =====  ==========  =============  ======  =======

With the unit idle, closing all five gates takes the whole design from
167.8 to 39.5 mW (76%) and one partition from 34.7 to 7.3 mW (79%). Armed
and idle, the channel gates stay open and only the readout gate closes,
which saves 13.8 mW at the top against the workload. What is left with the
gates closed is mostly the frame-FIFO register files, whose write clocks
are the ungated probe clocks (2.69 mW each, 21.5 mW for the eight), the
host FIFOs (6.1 mW) and SRAM leakage (3.9 mW).

The workload figures meet the sign-off power of runs SR6 and ST5 once the
specification's SRAM estimates are added: 64.40 against 64.37 mW for the
partition (+0.04%) and 308.66 against 308.68 mW for the top (-0.01%).
Combinational activity here is propagated from the flops, where sign-off
simulates every pin, so the groups differ by up to 0.05 mW.

Not run: corners other than TT, shift mode, and the idle and gated
scenarios as gate-level simulations. The share floor (95% of registers) was
not tried on a failing input; a missing SPEF was (exit 2).
