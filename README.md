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

The picture is the finished top (run T6j, after release 1.0): the four channel
partitions side by side along the south edge with the plain channels
between them, the top's band with its six SRAMs along the north edge, and
the probe and host pins on the south edge. The core clock tree alone is in
`doc/images/trb_clock_tree.png`, the routed channel partition in
`doc/images/trb_channel_final.png`.

Test command: `make -j3 ci`

## Status

The state described here comes after release 1.0 (commit 7851665,
`doc/release_1.0.rst`): the top has gone through two more ECO rounds. The
channel partition is signed off: rebuilt from a clean checkout (run R6) and
signed off from the project's checkout (run SR6), it gives `SIGNOFF PASS
trb_channel` with all applicable checks, DRC, LVS, IR drop, equivalence,
gate-level simulation and mutants included, and passes under the release
bars too (run SR6R: `SIGNOFF PASS trb_channel`, 29 passed). The top is not
signed off. Its final layout (run T6j: run T6's route through four ECO
rounds, the third of which split the clock leaves that routing had left
over the slew limit) reads, in the whole sign-off run ST6j, `SIGNOFF OPEN
trb (not signed off): 28 passed; open: routing, ir`.
Setup and hold pass in both modes at SS, TT and FF, and so do clock slew,
electrical limits, DRC, LVS, parasitics, equivalence, crossings, gate-level
simulation, bench, coverage, mutants and power. Open: routing, ten M6
spacing markers between the trunk's wide wire and five signal nets of the
ECO rounds, and the sign-off IR drop, which the top's grid misses by itself
at the host FIFOs' register files. Among the project's own checks the core
clock's skew (144.5 ps) and latest insertion (597.2 ps) miss their targets,
and the flat read of shift mode finds 25 scan outputs 13.0 ps short of hold
against the scan clock's mean arrival. `runs/t6i_top_leaves.rst` has the
record.

| target (specification) | limit | measured | run |
|---|---|---|---|
| cells per channel (plan) | 8 to 16 comparators, about 24,000 cells | 8 comparators, 27,031 at synthesis | R6 |
| top cells (plan) | about 15,000 | 18,866 at synthesis; the plan's figure was an estimate (specification, section 2) | T6 |
| whole design | about 111,000 placed cells | 123,554 placed (4 x 26,058 + 19,322, as counted by the place stages); 126,990 at synthesis | R6, T6 |
| channel outline at 53% start | about 100 x 175 um; goal 18,963.1 um2 | 103.9 x 182.5 um, 18,963 um2 | SR6 |
| die outline | near 2:1, long side south; goal 117,120 um2 | 475.6 x 246.2 um (1.93:1), 117,119.6 um2 | T6, ST6j |
| plain channels between partitions | at most 12 um, only wiring, repeaters and trunk | 9.7 to 10.2 um; 192 repeaters in the middle channel and no other cell | T6j |
| channel setup and hold, both modes, SS and FF | met | +18.4 ps setup, +12.1 ps hold, sign-off | SR6, SR6R |
| channel IR drop, DRC, LVS, equivalence, gate-level bench | pass | pass | SR6, SR6R |
| top setup and hold, both modes, SS, TT and FF | met | setup +11.4 ps at SS, hold +8.5 ps at FF (worst of both modes and three corners) | ST6j |
| top LVS, equivalence, crossings, gate-level bench | pass | pass | ST6j |
| top routing check (router's checker afresh) | no marker | 10 M6 spacing markers at the trunk net core_clk_centre_y, on five nets | ST6j |
| top DRC | pass | pass (240 of 1,200 windows) | ST6j |
| core clock trunk layers | M7 up the middle channel, M6 across the band | M7 up the channel, M6 across (routed afresh by the ECO, three times the minimum width) | T6d, T6j |
| core insertion delay / skew at SS | 595 ps / 100 ps | 452.7 to 597.2 ps, 144.5 ps (partitions 488.8 to 528.8 ps; own clock report, flat) | T6j |
| probe insertion delay / skew | 350 ps / 80 ps | 126.8 to 156.8 ps, 29.9 ps at SS | T6j |
| host insertion delay / skew | 350 ps / 80 ps | 209.3 to 261.2 ps, 51.9 ps at SS | T6j |
| clock slew at register pins (sign-off) | 60 ps at TT | pass in both modes (T6g: 18 pins over on four leaves, split by the third ECO round) | ST6j |
| electrical slew and capacitance (sign-off) | Liberty and SDC limits | pass in both modes at SS, TT and FF | ST6j |
| gate enable setup and hold, SS and FF | met | met at both corners; smallest setup +249.3 ps at SS | T6j |
| core flops behind the five gates | at least 90% | 94.9% (1,059 ungated, budget 1,400) | T6j |
| SLVT share of cells | at most 32% | 96 of 146,232 cells (0.1%), final top with four final partitions | T6j |
| top static IR drop | 2.5% (top share) | sign-off 5.19% VDD / 6.28% VSS at the partitions' single nodes; own check 2.32% / 2.08% at the host-out register file, but 3.06% / 2.83% with the command's per-instance power | ST6j, T6j, T6g |
| power at TT, workload | estimate | 309.28 mW (four partitions at 64.37 mW each) | ST6j |
| power at TT: workload / armed idle / all gates closed | what the gates save | 167.3 / 153.1 / 39.8 mW, 168.2 mW with the gates held open (Liberty power without SRAM estimates; final netlists) | W2 |
| captured frames, workload | at least 4,096 | 6,038 | ST6j |
| lost frames, workload | 0 | 0 | ST6j |
| compress rate while staging has room | 100% | 100% | ST6j |
| testbench coverage, lines / branches | 90% / 90% | 99.38% / 98.54% (top); 99.6% / 98.9% (partition) | ST6j, M4 |
| mutants caught, all modules / control | 85% / 70% | top 26 of 30 / 18 of 20; partition 28 of 30 / 18 of 20 | ST6j, SR6 |

All figures above come from the runs listed in [runs/](runs/README.rst),
at the commit that the runs table gives for each run. Figures that pass
through an SRAM rest on its typical-only Liberty view and are estimates.

## Release

Release 1.0 is commit 7851665 (tag `v1.0`). `doc/release_1.0.rst` lists what 1.0
contains, its sign-off verdicts and its open items. Under the release bars
(`signoff run --release`, run once on each level): `SIGNOFF PASS
trb_channel: 29 passed` (run SR6R) and `SIGNOFF FAIL trb (not signed off):
28 passed; failed: routing, ir, clocks` (run ST6gR). `make signoff` from a
clean clone of the release commit has not been run (it rebuilds both levels
from synthesis over several hours), so the verdicts above are those of the
runs named, on layouts built stage by stage (records `t6_top_closure` and
`t6e_top_eco_rounds`). Since the release the top's final layout, its views
in `views/` and its figures above are those of run T6j.

## RTL freeze

The RTL was frozen at commit f630b80. One change has come since, with its
reason from a report: run ST5 missed setup by 52.3 ps from the input port
`host_out_ready` through eight gates into the host-out register file's read
enable, so every host link port now has a register slice (commit f4a6a84,
interface specification, section 6.1). Any further RTL change needs a
reason from a report, a review or a failing test. At the partitions' 53%
starting utilization the die is 475.6 x 246.2 um, 0.1171 mm2.

## What is open

The open items stand in `signoff/pending` with their figures; the record
`runs/t6i_top_leaves.rst` gives the cause of each and
`doc/design_review.rst` (section 3) the fixes tried. Open at the top:

- routing: ten M6 spacing markers between the trunk's wide wire
  (`core_clk_centre_y`) and five signal nets that the ECO rounds routed
  0.048 to 0.064 um from it, where the LEF asks 0.072 um; the ECO's router
  reports none, even with the trunk rule's spacing raised. Freeing those
  nets and routing them again put them back in the same places (run T6k).
- IR drop at sign-off: 5.19% / 6.28% at the nodes where the command draws
  each partition's whole power. With the command's per-instance power the
  own check reads 3.06% / 2.83% at the host-out register file, north of the
  last bump rows, so the top's grid misses by itself there and no 'tool:'
  reason is claimed; the fix (bumps further north, straps over the register
  files) belongs to the next floorplan.
- core clock skew 144.5 ps against 100 ps and latest insertion 597.2 ps
  against 595 ps (own clock report; four attempts recorded in the pending
  row).
- shift-mode hold at 25 scan outputs read flat (own check, -13.0 ps against
  the scan clock's mean arrival over both levels); the sign-off run passes
  them.
- the final top is not make-reproducible: T6's route came from an older
  clock-tree stage. `make signoff` has not been run from a clean checkout
  of the top; the partition was rebuilt so in run R6.

The project's own checks run from `make checks`, outside CI, on the final
databases: flat timing across both levels, clock insertion delay and skew
with the trunk report for the top-level owner, gate-enable slack, the top
grid's drop with the partitions' current spread over their straps, scan
shift through every chain, four-state reset simulation, SLVT share,
geometry and flops behind the gates, and the known-risk paths' slack
(`make risk-paths`); `make power-modes` gives power at the workload, armed
idle and with all gates closed (run W2). On the final top all pass but the
clock report at SS and the flat shift-mode read at FF, which are the last
two items above. Two partition mutants and four top mutants survive
without a port-visible difference, and `runs/b_bench_and_mutants.rst` gives
each one with its reason.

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
| `views/` | the top's committed hand-off views: LEF and Liberty at SS, TT and FF (generated, run T6j) |

## Tools

The project needs the tools installed on this machine kind: `signoff`
(the sign-off command, version 1.6d), OpenROAD and OpenROAD-flow-scripts with
the ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout and Python 3. `.ci/run` checks that they are on `PATH` and installs the
Debian packages that the scripts call besides them.

## Make targets

| target | does |
|---|---|
| `make ci` | model tests, `signoff --only lock,design,bench`, coverage and mutants, the channel flow through placement with its checks, `signoff --early` on both levels |
| `make bench` | the testbench's twelve runs under `signoff` |
| `make channel` | channel synthesis, floorplan, scan, placement and the floorplan and flow checks |
| `make top-place` | top synthesis, partition views, floorplan, scan and placement |
| `make channel-backend` | the channel from synthesis to GDS and its views |
| `make top-backend` | both levels from synthesis to GDS and views |
| `make signoff` | both levels to GDS, then `signoff run --record` on each level and every own check; fails if any step fails |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF (one, for the kit's one extraction corner) and SDC of both levels and the clock and trunk reports in `build/handoff`; commits the top's views to `views/` |
| `make checks` | the project's own checks: flat timing, clock report, gate enables, top grid drop, scan shift through every chain, four-state reset simulation, SLVT share, geometry, flops behind gates, trunk report, risk paths |
| `make power-modes` | power at TT in the workload, armed-idle and all-gates-closed scenarios, on the final netlists (about 20 minutes) |
| `make risk-paths` | worst setup and hold slack of the known-risk paths at SS and FF (also in `make checks`) |
| `make pictures` | copies the placed and routed layouts, scaled, to `doc/images/` |
| `make views-commit` | copies the top's LEF and Liberty from `build/trb/views` to `views/` (also run by `make handoff`) |
| `make path-excerpts` | writes the worst setup and hold path of each mode and level from the sign-off runs to `runs/final_reports/` |
