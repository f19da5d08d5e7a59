.. ==========================================================================
.. t5_top_final.rst  Top with the trunk's parasitics read, to GDS and sign-off
.. ==========================================================================

===============================================================
T4b and T5: the top to GDS, its first sign-off and clock report
===============================================================

T4b: the routed top of T4 with its trunk read
=============================================

The route stage's SPEF of run T4 named the inner nodes of the 11 trunk
nets like pins of the trunk buffers, which had the same names
(``core_clk_centre:107`` and so on), and sta dropped them (STA-1652, a
thousand warnings). The trunk's nets were therefore partly unannotated in
every report of T4: its 485 hold misses and its clock latencies were read
with the trunk's wires missing. Run T4b is T4's routed database with those
11 nets renamed (``_y`` appended, as ``flow/top/trunk.tcl`` now names them)
by a session of its own, extracted again, and taken on by the flow's ECO
(the ECO stage of commit b07eeb4, four threads), fill, GDS and views. It is
not what the committed flow builds from a clean checkout; it served to see
the sign-off command's findings on a whole top before run T5.

Read with the trunk annotated, the same routed top has 12 hold misses
(worst -23.0 ps at FF), not 485, and setup +13.2 ps at SS. The flat clock
report (``checks/clock_report.tcl``, netlist written from ``route.odb``,
route stage SPEF) ran for the first time on a routed top::

    clock                        registers      min     mean      max     skew     limits  verdict
    core_clk                        20566    440.1    465.0    590.3    150.2    595/100  FAIL
    host_clk                          246    193.7    237.8    278.6     84.9     350/80  FAIL
    core flops                      count      min     mean      max   spread
    u_channel0                       4402    442.3    457.0    472.7     30.4
    u_channel1                       4402    440.1    454.8    470.5     30.4
    u_channel2                       4402    451.3    466.0    481.7     30.4
    u_channel3                       4402    449.4    464.1    479.8     30.4
    top, readout gate                1899    446.3    473.5    522.9     76.6
    top, ungated                     1059    498.3    523.8    590.3     92.1

The partition pins saw the clock at 264 to 275 ps (285 ps on the placement
estimate), and the partitions' own trees add 176 to 207 ps from the pin,
not the 199 to 229 ps of the partition's report, which times them behind
the SDC's driving cell. The top's ungated flops therefore sat about 80 ps
after the partitions'. Within the top's trees, a few leaf nets came out
long after routing: ``clknet_leaf_18`` of the ungated tree carries 197 um
of wire, 120 um of it on M2 and M3, for 16 flops, two of which see the
clock 60 ps before the other 14; ``clknet_leaf_37`` hangs 65 um away from
its siblings. The host tree had one half 75 ps after the other (leaf
buffers at 198 ps against 272 ps), and one host flop sat directly on a
level-1 branch net at 213 ps.

The ECO stage found 39 slew and 2 hold misses, rerouted 549 nets and took
100 minutes at four threads, most of it in detailed routing. It ended at
setup +14.7 ps. After fill and extraction: setup +14.7 ps at SS, hold
-15.0 ps at FF on two endpoints.

``signoff run`` on a copy of ``signoff/trb.toml`` naming T4b's files
(``-j 5``, about 40 minutes without the DRC deck's end):

- pass: lock, size, design, structure, equiv, bench, parasitics, corners,
  grid, placement, gatesim, coverage, power, exceptions, constrained, lvs,
  macros, rtl, routing (antenna N/A: the kit has no antenna rules).
- crossings: 48 crossings without a ``[[crossing]]`` entry, because the
  top's configuration had none. The six entries now in
  ``signoff/trb.toml`` pass (``--only crossings`` on T4b).
- electrical: 11 pins over the 0.32 ns slew limit (worst 0.372 ns at
  ``u_decoder/_1873_/A``) in both modes at SS.
- slack: hold in functional mode at TT and FF on two scan-input pins
  (worst -15.0 ps, ``u_decoder/rdata_boundary[124]`` to
  ``u_registers/state_match[242]/SI``); hold in shift mode at every corner
  on 9 to 11 host-FIFO crossing endpoints (worst -87.7 ps at FF,
  ``u_host_in_fifo/u_write/write_gray[5]`` to its synchronizer on
  core_clk); output hold in shift mode on 4 ``host_out_data`` ports (worst
  -9.7 ps). In shift mode one scan clock drives every clock port, so the
  host FIFOs' crossings become timed paths from the host tree (about
  260 ps) to the core tree (about 460 ps). The flow repairs shift-mode hold
  only before routing (``cts_shift``), and its later repairs read the
  functional SDC with ``scan_en`` free, where the two clocks are
  asynchronous.
- clocks: clock slew over 60 ps at TT at 54 of 3,204 clock pins (worst
  181.7 ps at ``u_host_port/host_out_data[10]/CLK``, the host flop on the
  level-1 branch net); the others hang on the long leaf nets named above.
- sdc: the shift SDC timed the probe inputs against the ideal scan clock,
  454 ps before the routed top's mean arrival. ``constraints/trb_shift.sdc``
  now times them against the mean arrival, as it does the host ports.
- ir: 11.48% on VDD and 16.63% on VSS against 2.5%. The voltage map
  (``ir/VDD.voltage.csv``) has one node for each partition, on M1 at the
  partition's centre (``u_channel1,VDD,M1,180.2580,95.5800,0.619638``),
  which carries that partition's whole 64.4 mW; no other node of the top
  lies below 0.67 V. The partition's LEF gives 39 M5 straps for each
  supply. The drop is that of one point source per partition.

T5: the committed flow from the clock tree on
=============================================

Run T5 is the top of commits e31f882 (clock tree and routing) and 3f095f3 (ECO and later) (the ECO stage's setup
repair came in after the route stage had shown the miss below, and the
ECO stage was started again), from the clock-tree stage on, against the
partition of run S6, at eight threads. New against T4: trunk nets named
``NAME_y``; each leaf tree balanced within itself before the chains are
set; the partition's tree latency measured from its pin on the routed
partition; the ECO stage balances the host tree on the extracted wires,
repairs setup as well, and legalizes only new and resized cells.

Clock tree stage::

    host_clk balance: latest 262.6 ps, 2 delay buffers kept
    core_clk_ungated: 52 delay buffers, latest subtree 414.5 ps, earliest 393.3 ps
    core_clk_readout: 50 delay buffers, latest subtree 485.2 ps, earliest 463.5 ps
    Partition pins at 285.4 - 286.1 ps (transition up to 38.5 ps), partition trees
      178.4 - 207.4 ps over 4402 flops, target middle 478.7 ps
    core_clk_top_delay: 3 buffers, flops at 446.7 - 490.8 ps, middle -9.9 ps from target
    core_clk_readout_delay: 1 buffers, flops at 459.7 - 498.9 ps, middle +0.7 ps from target
    cts: WNS 14.3 ps, hold WNS fast 1.5 ps, core_clk insertion slow 448.4 - 496.3 ps,
      host_clk insertion slow 211.6 - 290.2 ps (skew 78.7)
    cts_shift: hold WNS 9.0 ps fast, 26.0 ps slow in shift mode

The first version of the subtree balance put a buffer in front of every
branch more than 12 ps early, although one buffer delays a branch by about
27 ps: each round made another branch the latest, and the host tree grew to
401 ps in twelve rounds. That run was stopped; a buffer that makes its
branch the latest now comes out again.

Routing (77 minutes, no DRC markers, no antenna nets)::

    global_repair: setup WNS -85.9 ps, hold WNS fast -27.5 ps (on global routes)
    route: setup WNS -37.4 ps, TNS -157.1 ps at SS, hold WNS fast -24.1 ps (6 misses),
      core_clk insertion slow 444.5 - 556.7 ps (top flops), host_clk 221.6 - 315.3 ps

The worst setup path runs between two top flops whose clocks differ by
104 ps after extraction (launch 522.7 ps, capture 418.6 ps), through an
``INVx1`` driving eight loads over a long wire (180 ps). The flat clock
report on the route stage::

    core_clk                        20566    444.5    467.3    556.7    112.2    595/100  FAIL
    host_clk                          246    221.6    259.7    315.3     93.8     350/80  FAIL
    u_channel0                       4402    448.8    463.5    479.2     30.4
    u_channel1                       4402    453.5    468.2    483.9     30.4
    u_channel2                       4402    447.8    462.5    478.2     30.4
    u_channel3                       4402    447.0    461.8    477.5     30.4
    top, readout gate                1899    444.5    480.1    532.4     87.9
    top, ungated                     1059    461.1    499.0    556.7     95.6

The partitions and the top now meet in the middle, and the core insertion
delay is under 595 ps; the skew of 112 ps comes from the top's own trees,
whose spread grew from about 40 ps on the placement estimate to 88 and 96
ps after routing, at the same leaf nets as in T4 (``clknet_leaf_18``: 495
to 554 ps within one leaf).

The ECO stage (its setup repair was added once the route stage had shown
the miss, and the stage started again) found 60 slew, 10 setup and 3 hold
misses, balanced the host tree with 94 delay buffers, rerouted 304 nets
with the unchanged cells locked, and left no DRC marker::

    eco: setup WNS -56.8 ps, TNS -132.8 ps at SS, hold WNS fast -2.7 ps (1 miss),
      core_clk insertion slow 459.6 - 570.4 ps (top flops), host_clk 426.6 - 495.7 ps (skew 69.1)
    final: setup WNS -52.3 ps, TNS -114.6 ps at SS, hold WNS fast -2.7 ps (1 miss),
      fill cells 889,525, utilization without fill 71.2%

The host balance judged its buffers before their nets had wires, at about
13 ps each; routed, they raised the whole host tree by 180 to 200 ps, over
the specification's 350 ps, and the host input ``host_out_ready``, timed
against the host clock's mean arrival, now misses setup by 52.3 ps at the
host-out FIFO's read enable. The ECO's host balance is therefore switched
off in the flow after this run (``eco_balance_clocks`` empty); the host
tree's skew has to be met in the clock-tree stage.

Sign-off of T5
==============

``signoff run signoff/trb.toml --only`` every check but drc, ``--record``,
``-j 5`` (the DRC deck ran apart with ``--only drc -j 7``). Its last
line: ``SIGNOFF FAIL trb (not signed off): 24 passed; failed: ir, slack,
clocks, electrical; not applicable: frozen, antenna, rebuilt, faults,
record; not run: drc``. The pending rows for these checks were written
after the run had started, which is why it reads FAIL and not OPEN.
``--record`` wrote the top's 16 figures to ``runs/signoff.csv`` (setup
slack -0.052 ns, hold -0.0027 ns, power 308.7 mW, die 0.1171 mm2).


- pass: lock, size, design, structure, equiv, placement, bench, grid,
  parasitics, crossings (the six entries of ``signoff/trb.toml``), corners,
  coverage, gatesim, power, exceptions, constrained, sdc (with the shift
  SDC's probe windows against the mean arrival), lvs, routing, rtl, macros,
  mutants, levels, goals; antenna N/A.
- slack: setup -52.3 ps at SS in func mode, ``host_out_ready`` to
  ``u_host_out_fifo/u_ram/u_ram/ren_in`` (4 endpoints). The port is timed
  against the host clock's mean arrival (464.4 ps), but the FIFO's SRAM
  read clock hangs on an early host branch that the balance does not
  judge (SRAM pins are not flops), so it is clocked about 460 ps before the
  port's reference. Hold -2.7 ps at FF in both modes at one scan input
  (``u_host_port/host_out_data[54]/SI``). The shift-mode hold misses of
  T4b at the host FIFOs' crossings are gone, because the host tree now
  sits as late as the core tree; that is a side effect of the host
  balance, not a repair.
- electrical: 22 pins over 0.32 ns at SS in both modes (worst 0.4346 ns at
  ``u_merge/bank_write_data[111]/SI``).
- clocks: clock slew over 60 ps at TT at 53 of 3,204 pins, worst 179.96 ps
  at ``u_decoder/cfg_wdata[23]/CLK`` (``clknet_leaf_18`` of the ungated
  tree).
- ir: 11.481% on VDD and 16.634% on VSS, at the same single node per
  partition as in T4b.
- drc (``signoff run signoff/trb.toml --only drc -j 7``, 62 minutes):
  PASS, 3 of 3 items, on 240 of the die's 1,200 windows that the command
  draws; 96,785 markers lie in 17 rules that stock blocks break too and
  are not judged.

The worst failing paths are in ``t5_reports/``, with the clock, flat
timing and gate-enable reports.

Own checks on the final top (``make checks`` targets, ``CHECKS_OUT=build/checks``)
===================================================================================

- clock report: FAIL at SS (core skew 110.8 ps, host insertion 495.7 ps),
  PASS at FF.
- flat timing: func SS FAIL (setup -52.3 ps at the host FIFO's read
  enable, 4 endpoints), func FF FAIL (hold -2.7 ps, 1 endpoint), shift SS
  PASS, shift FF FAIL (the same hold endpoint). Flat timing agrees with
  the sign-off command, which times the partitions by their views.
- gate enable: PASS at SS and FF.
- SLVT share: 27 of 144,008 cells (0.0%), PASS.
- geometry: FAIL, two top flops (``u_decoder/rdata_boundary[211]``,
  ``u_merge/data_boundary[755]``) in the plain channel between
  ``u_channel2`` and ``u_channel3``; channels 9.72, 10.15 and 10.15 um wide.
- top grid drop (``checks/ir_partitions.tcl``, new in this run's record):
  each partition taken out of a copy of the final database and its
  64.38 mW drawn in equal parts at the 1,254 to 1,322 vias that join the
  top's M6 straps to its M5 straps; the top's cells at the timer's default
  activity, typical corner; bumps as sources. FAIL: VDD 35.1 mV (5.01%),
  VSS 85.6 mV (12.23%) against 2.5%, worst at the south ends of the
  partitions' straps (``ir_load_u_channel2_VSS_823`` at 279.3, 17.8 um).
  So the sign-off command's single node per partition overstates the
  drop, but the top grid misses its share without it too, on VSS by more
  than twice as much as on VDD. Seen to fail on a bad input as well (an
  absent partition master stops it).
- four-state: PASS in three reset orders.
- scan shift: PASS on all ten chains of the final top, through the final
  partition netlist (4,658 cycles; chains of 4,402, 360, 2,958 and 246
  flops).

Next
====

In order of what the runs showed: give the ECO stage a shift-mode hold
repair read from the shift SDC in a session of its own before detailed
routing (the crossings that one scan clock makes timed); balance the host
tree in the clock-tree stage, with flops on branch nets and the SRAM clock
pins counted, instead of in the ECO; shorten the long leaf nets (smaller
clusters, or a second leaf buffer in the ECO for a leaf whose flops lie
apart) and keep clock wires off M2 and M3, for clock slew and the top's
skew; repair the 22 slew pins with a margin; keep the two flops out of the
plain channel; trace the top grid's VSS connections from the bumps to the
partitions' straps, where the drop is twice VDD's.
