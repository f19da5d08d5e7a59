# Llanberis-TRB

Llanberis-TRB is the four-channel trigger-gated trace buffer of the emulation
processor die, in ASAP7 at 1.06 GHz. Each channel partition (`trb_channel`,
placed four times) captures one 128-bit probe frame per probe clock through a
two-clock FIFO, compares it against value-and-mask comparators and writes it
into a 1,024-frame ring. The top (`trb`) runs an eight-state trigger
sequencer over the matches, freezes every ring, and sends each channel's
compressed window to the host over a 64-bit valid/ready link. Five regional
clock gates stop the core clock of idle logic.

<img src="doc/images/trb_final.png" width="480" alt="finished trb top">

The picture is the finished top (run R10): the four channel
partitions side by side along the south edge with the plain channels
between them, the top's band with its six SRAMs along the north edge, and
the probe and host pins on the south edge. The core clock tree alone is in
`doc/images/trb_clock_tree.png`, the routed channel partition in
`doc/images/trb_channel_final.png`.

Test command: `make -j3 ci`

## Status

The RTL holds eight mends of faults against the interface specification
made after release 1.1 (commits 7a1e967, 1674905, 2947d24 and 3fceafe;
records `runs/r9_fault_mends.rst` and `runs/r10_readout_end.rst`): the
trace window when the capture count passes a multiple of 4,096, the FIFO
reset handshake from any power-up phase without holding the partner beyond
the exchange, a probe reset right after an arm, the end of the readout
once the host has taken the last trace word, a read right behind a
`CONTROL` write, and an arm after a core reset with the probe clock
stopped. Each mend has a test that fails on the RTL before it, in the
testbench or in the FIFO power-on check (`make fifo-power-on`, in CI).

Both levels were laid out from this RTL by `make` in a clean clone (run
R10), and each level's whole sign-off ran there. The channel partition
reads `SIGNOFF PASS
trb_channel: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
levels, faults, record` (run SR10). The top reads
`SIGNOFF OPEN trb (not signed off): 28 passed; open: ir; not applicable:
lock, frozen, antenna, faults, record` (run ST10). Setup and hold pass in
both modes at SS, TT and FF (setup +18.7 ps at SS, hold +9.9 ps at FF),
and so do routing, clock slew, electrical limits, DRC, LVS, parasitics,
equivalence, crossings, gate-level simulation, bench, coverage, mutants
and power. Only the sign-off IR drop stays open, with a 'tool:' reason
(see "What is open"). Rebuilt by `make` on new machines (runs R11 and
R12), the partition repeated its figures and passed its sign-off on the
present testbench with the release bars as well (`SIGNOFF PASS
trb_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults`, run SR12r, the lock compared).

The project's own checks on the final databases of both levels (run C10)
pass but one: the core clock's skew, 104.4 ps against 100 ps at SS. The
top grid's drop with the partitions' current spread over their straps
reads 1.182% on VDD and 1.280% on VSS, within the top's 2.5%.

| target (specification) | limit | measured | run |
|---|---|---|---|
| cells per channel (plan) | 8 to 16 comparators, about 24,000 cells | 8 comparators, 26,635 at synthesis, 25,846 placed | SR10, R10 |
| top cells (plan) | about 15,000 | 19,297 at synthesis, 19,546 placed; the plan's figure was an estimate (specification, section 2) | ST10 |
| whole design | about 111,000 placed cells | 122,930 placed (4 x 25,846 + 19,546, as counted by the place stages) | R10 |
| channel outline at 53% start | about 100 x 175 um; goal 18,963.1 um2 | 103.8 x 182.3 um, 18,915 um2 | SR10 |
| die outline | near 2:1, long side south; goal 117,120 um2 | 475.2 x 246.2 um (1.93:1), 117,013.2 um2 | R10, C10 |
| plain channels between partitions | at most 12 um, only wiring, repeaters and trunk | 9.8 to 10.3 um; 220 repeaters in the middle channel and no other cell | C10 |
| channel setup and hold, both modes, SS and FF | met | +44.1 ps setup, +12.3 ps hold, sign-off | SR10 |
| channel IR drop, DRC, LVS, equivalence, gate-level bench | pass | pass, IR drop 0.48% | SR10 |
| top setup and hold, both modes, SS, TT and FF | met | setup +18.7 ps at SS, hold +9.9 ps at FF (worst of both modes and three corners) | ST10 |
| top LVS, equivalence, crossings, gate-level bench | pass | pass | ST10 |
| top routing check (router's checker afresh) | no marker | no marker | ST10 |
| top DRC | pass | pass (240 of 1,200 windows), the grid straps included | ST10 |
| core clock trunk layers | M7 up the middle channel, M6 across the band | M7 up the channel, M6 across (routed afresh by the fifth ECO round and the last stage, three times the minimum width) | R10 |
| core insertion delay / skew at SS | 595 ps / 100 ps | 407.4 to 511.8 ps, 104.4 ps: insertion met, skew missed (partitions 425.4 to 466.2 ps; own clock report, flat; release 1.1: 111.5 ps) | C10 |
| probe insertion delay / skew | 350 ps / 80 ps | 126.7 to 160.8 ps, 34.0 ps at SS | C10 |
| host insertion delay / skew | 350 ps / 80 ps | 200.6 to 262.9 ps, 62.4 ps at SS | C10 |
| clock slew at register pins (sign-off) | 60 ps at TT | pass in both modes | ST10 |
| electrical slew and capacitance (sign-off) | Liberty and SDC limits | pass in both modes at SS, TT and FF | ST10 |
| gate enable setup and hold, SS and FF | met | met at both corners; smallest setup +256.0 ps at SS | C10 |
| core flops behind the five gates | at least 90% | 94.9% (19,541 of 20,600; 1,059 ungated, budget 1,400), synthesized netlists | C10 |
| SLVT share of cells | at most 32% | 44 of 146,573 cells (0.03%), final top with four final partitions | C10 |
| top static IR drop | 2.5% (top share) | sign-off 5.1661% VDD / 6.2979% VSS at the partitions' single nodes (open, 'tool:' row); own check 1.182% VDD / 1.280% VSS | ST10, C10 |
| power at TT, workload | estimate | 309.85 mW (four partitions at 64.52 mW each) | ST10 |
| power at TT: workload / armed idle / all gates closed | what the gates save | 167.0 / 153.1 / 39.7 mW, 167.9 mW with the gates held open (Liberty power without SRAM estimates; release 1.1's netlists, not run on R10) | W5 |
| captured frames, workload | at least 4,096 | 6,061 | ST10 |
| lost frames, workload | 0 | 0 | ST10 |
| compress rate while staging has room | 100% | 100% | ST10 |
| testbench coverage, lines / branches | 90% / 90% | 99.50% / 98.60% (top); 99.78% / 98.90% (partition) | M10e |
| mutants caught, all modules / control | 85% / 70% | 26 of 30 / 18 of 20 (top); 28 of 30 / 20 of 20 (partition) | M10e |

All figures above come from the runs listed in [runs/](runs/README.rst),
at the commit that the runs table gives for each run. Figures that pass
through an SRAM rest on its typical-only Liberty view and are estimates.

## Release

Release 1.2 is the commit that holds run R10's views and
`doc/release_1.2.rst` (tag `v1.2`): the final RTL, with both levels laid
out by `make` in a clean clone and signed off as above. The release bars
(`signoff run --release`) pass on the partition as rebuilt by `make` on
a new machine (runs R12 and SR12r, with R10's figures and the present
testbench) and were not run on the top, whose ir row is open.

Release 1.1 is commit 3763cc2 (tag `v1.1`, `doc/release_1.1.rst`), whose
top is run T7, on the RTL before the eight mends. Release 1.0 is commit
7851665 (tag `v1.0`, `doc/release_1.0.rst`), with run T6g as its top.

## RTL freeze

The RTL was frozen at commit f630b80. Two sets of changes have come since,
each with its reason from a report or a failing test: run ST5 missed setup
by 52.3 ps from the input port `host_out_ready` through eight gates into the
host-out register file's read enable, so every host link port now has a
register slice (commit f4a6a84, interface specification, section 6.1); and
the eight mends of faults against the interface specification after
release 1.1 (commits 7a1e967, 1674905, 2947d24 and 3fceafe; records
`runs/r9_fault_mends.rst` and `runs/r10_readout_end.rst`), each with a test
that fails on the RTL before it. Any further RTL change needs a reason from
a report, a review or a failing test. At the partitions' 53% starting
utilization the die is 475.2 x 246.2 um, 0.1170 mm2 (runs R9 and R10).

## What is open

The open items of the sign-off stand in `signoff/pending` with their
figures:

- IR drop at sign-off (row with a 'tool:' reason). The command draws each
  partition's whole power at one node at its centre and reads 5.1661% on
  VDD and 6.2979% on VSS there (run ST10, version 1.6d), as on release
  1.1's top (5.185% / 6.2844%, run ST7d). Tried again on the rebuilt
  tops' first ECO round (run IRP11) and route stage (run IRP12), it read
  the same figures at the same nodes. Since the command is the sign-off, the top is not signed off
  while this row stands.
- Core clock skew 104.4 ps against 100 ps at SS (own clock report, run
  C10). The latest insertion, 511.8 ps, meets 595 ps. The row lists the
  attempts of earlier layouts.

Also open:

- The testbench's test of the probe-reset latency allows a late
  synchronizer within 0.1 ns of a probe edge, an allowance of its own,
  since the specification gives none. Its cases that aim the matching
  frame at the fourth to sixtieth frame after the release seldom fail on
  the RTL before the mend, so the cases near the release carry the test
  (record `runs/r10_readout_end.rst`).
- The FIFO power-on check connects the host-out FIFO and its drain in its
  own bench as the top does, and takes words at the FIFO's read port in
  place of the host port. A fault in the top's own wiring of the drain is
  not in that check.
- The floorplan's grid has no via stack from the first row above each
  staging bank's halo to the M5 straps. The last ECO stage adds the 16
  missing stacks on R10 (commit 5c91c3d); the grid script itself does
  not.
- The top's sign-off run ST10 used the testbench before commits
  4a60291, f756190, 44dbca9 and a8e3d26, which add the cases that catch
  the partition's mutants 98, 99 and 103 and aim the probe-reset latency
  cases at later frames and other probe periods. On the top the present
  bench ran in the bench, coverage and mutants run M10e and in CI, not
  in a whole sign-off run. The partition's whole sign-off ran on it (runs
  SR12 and SR12r).
- Global placement can leave logic in the middle plain channel, whose rows
  are kept for the trunk and repeaters under a soft blockage (run R10: ten
  cells of the host port). The last ECO stage moves such cells out to the
  south strip; placement itself does not keep them out.
- `make signoff` has not run in one call on the final RTL. R10's steps
  ran one at a time in a clean clone (record `runs/r10_readout_end.rst`).
  The rebuilds R11 and R12 (records `runs/r11_rebuild.rst` and
  `runs/r12_rebuild.rst`) repeated R10's figures at every stage that they
  reached: R11 up to the top's third ECO round, R12 up to its first.
- The power-mode scenarios (`make power-modes`, run W5) were measured on
  release 1.1's netlists and not run on R10's.

Scripts kept for earlier layouts and not in make's chain: the ECO clock
stage `flow/top/eco_clock.tcl` (by hand, `make -f flow/top/Makefile
eco_clock`) last ran in run T6e at commit 9ec0108, and the leaf stage's
skew mode (`eco_leaves.tcl` with `ECO_SKEW=1`) in run T6n at commit
8b25b28. R10 needs neither.

The project's own checks run from `make checks`, outside CI, on the final
databases: flat timing across both levels, clock insertion delay and skew
with the trunk report for the top-level owner, gate-enable slack, the top
grid's drop with the partitions' current spread over their straps, scan
shift through every chain, four-state reset simulation, the FIFO power-on
check (also in CI), SLVT share, geometry and flops behind the gates, and
the known-risk paths' slack (`make risk-paths`); `make power-modes` gives
power at the workload, armed idle and with all gates closed. The
surviving mutants are listed with their reasons in the records
`runs/b_bench_and_mutants.rst` and `runs/r10_readout_end.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `trb_pkg.sv`, `common/` (wrappers, FIFO), `channel/`, `top/`, `trb.sv` |
| `sim/` | overwrite simulation models of the three SRAMs |
| `tb/` | self-checking top-level testbench (twelve runs) |
| `model/` | Python reference model, its tests and the vector generator |
| `tests/cases/` | vectors generated by `model/make_cases.py` |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | ORFS synthesis settings and the own Tcl stages of both levels |
| `signoff/` | sign-off configurations; `*.limits.toml` are the specification's limits |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
| `views/` | the top's committed hand-off views: LEF and Liberty at SS, TT and FF (generated by `make views-commit`, run R10) |

## Tools

The project needs the tools installed on this machine kind: `signoff`
(the sign-off command, version 1.6d), OpenROAD and OpenROAD-flow-scripts with
the ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout and Python 3. `.ci/run` checks that they are on `PATH` and installs the
Debian packages that the scripts call besides them.

## Make targets

| target | does |
|---|---|
| `make ci` | model tests, `signoff --only lock,design,bench`, coverage and mutants, the FIFO power-on check, the channel flow through placement with its checks, `signoff --early` on both levels |
| `make bench` | the testbench's twelve runs under `signoff` |
| `make channel` | channel synthesis, floorplan, scan, placement and the floorplan and flow checks |
| `make top-place` | top synthesis, partition views, floorplan, scan and placement |
| `make channel-backend` | the channel from synthesis to GDS and its views |
| `make top-backend` | both levels from synthesis to GDS and views |
| `make signoff` | both levels to GDS, then `signoff run --record` on each level and every own check; fails if any step fails |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF (one, for the kit's one extraction corner) and SDC of both levels and the clock and trunk reports in `build/handoff`; commits the top's views to `views/` |
| `make checks` | the project's own checks: flat timing, clock report, gate enables, top grid drop, scan shift through every chain, four-state reset simulation, FIFO power-on check, SLVT share, geometry, flops behind gates, trunk report, risk paths |
| `make fifo-power-on` | each two-clock FIFO, the host-out one with its drain, through the power-on sequence from all 16 pairs of handshake phases, the rest of its state random (Icarus, about 15 s) |
| `make power-modes` | power at TT in the workload, armed-idle and all-gates-closed scenarios, on the final netlists (about 20 minutes) |
| `make risk-paths` | worst setup and hold slack of the known-risk paths at SS and FF (also in `make checks`) |
| `make pictures` | copies the placed and routed layouts, scaled, to `doc/images/` |
| `make views-commit` | copies the top's LEF and Liberty from `build/trb/views` to `views/` (also run by `make handoff`) |
| `make path-excerpts` | writes the worst setup and hold path of each mode and level from the sign-off runs to `runs/final_reports/` |
