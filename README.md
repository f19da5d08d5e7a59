# Llanberis-TRB

Llanberis-TRB is the four-channel trigger-gated trace buffer of the emulation
processor die, in ASAP7 at 1.06 GHz. Each channel partition (`trb_channel`,
placed four times) captures one 128-bit probe frame per probe clock through a
two-clock FIFO, compares it against value-and-mask comparators and writes it
into a 1,024-frame ring. The top (`trb`) runs an eight-state trigger
sequencer over the matches, freezes every ring, and sends each channel's
compressed window to the host over a 64-bit valid/ready link. Five regional
clock gates stop the core clock of idle logic.

<img src="doc/images/trb_channel_final.png" width="160" alt="routed trb_channel">

The picture is the routed channel partition (run S6): ring banks on the west
and east edges with their pins facing the centre, the two frame-FIFO
register files at the south edge beside the probe pins. The finished top of
run T5, with fill, is in `doc/images/trb_final.png`, and its routed layout
before the ECO stage in `doc/images/trb_route.png`.

Test command: `make -j3 ci`

## Status

The channel partition is signed off: rebuilt from a clean checkout (run
R6) and signed off again from the project's checkout (run SR6), it gives
`SIGNOFF PASS trb_channel` with all 28 applicable checks, including DRC,
LVS, IR drop, equivalence, gate-level simulation and mutants, and meets the
new die-area goal. The top is not signed off. Its second finished layout
(run T6, with the fixes for run ST5's misses) reads `SIGNOFF FAIL trb` in
the whole sign-off run ST6: the ECO's detailed routing left two trunk nets
open (routing, lvs, parasitics), the trunk's double-width wire breaks the
deck's M6/M7 width rule (drc), and slack, clock slew, electrical slew and
IR drop stay open. The flow now routes the trunk's nets afresh in the ECO
with a wire three times the minimum width, repairs slew with the scan
enable free, and balances the core clock on the extracted route before the
ECO. On T6's route that clock stage brought the top's flops to 497.7 to
525.4 ps and each partition's flops' middle to within 10.4 ps of the
top's (run T6c), but both of its runs ended on faults of the script, fixed
since, before its ECO. Run T6d, the ECO's fixes alone on T6's route,
routed with no marker and every trunk net extracted whole (setup +3.2 ps,
hold -39.9 ps at FF at 100 endpoints, without the clock stage); it has not
been signed off. The table gives T6's figures with their
runs; `runs/t6_top_closure.rst` has the record. The RTL freeze of commit
f630b80 was lifted once, for the host link's register slices, whose reason
is run ST5's setup miss.

| target (specification) | limit | measured | run |
|---|---|---|---|
| cells per channel (plan) | 8 to 16 comparators, about 24,000 cells | 8 comparators, 27,031 at synthesis | R6 |
| top cells (plan) | about 15,000 | 18,866 at synthesis; the plan's figure was an estimate (specification, section 2) | T6 |
| whole design | about 111,000 placed cells | 123,554 placed (4 x 26,058 + 19,322, as counted by the place stages); 126,990 at synthesis | R6, T6 |
| channel outline at 53% start | about 100 x 175 um; goal 18,963.1 um2 | 103.9 x 182.5 um, 18,963 um2 | SR6 |
| die outline | near 2:1, long side south; goal 117,120 um2 | 475.6 x 246.2 um (1.93:1), 117,119.6 um2 | T6 |
| plain channels between partitions | at most 12 um, only wiring, repeaters and trunk | 9.7 to 10.2 um; routed T6: 189 repeaters and no other cell (T5: 2 flops) | T6 route |
| channel setup and hold, both modes, SS and FF | met | +18.4 ps setup, +12.1 ps hold, sign-off | SR6 |
| channel IR drop, DRC, LVS, equivalence, gate-level bench | pass | pass | SR6 |
| top setup and hold, both modes, SS, TT and FF | met | setup -0.38 ps at SS (2 endpoints, sequencer next state); hold -14.8 ps at FF (288 endpoints, from the partitions behind the open trunk net) | ST6 |
| top LVS, equivalence, crossings, gate-level bench | pass | LVS fails on the two open trunk nets; equivalence, crossings and gate-level bench pass | ST6 |
| top DRC | pass | fail: M6.W.3 and M7.W.3 on the trunk's double-width wire (14 markers on 240 of 1,200 windows) | ST6 |
| core clock trunk layers | M7 up the middle channel, M6 across the band | routed T6: M7 up the channel (91 and 94 um), M6 across (229 um from the centre, 114 um to each node) | T6 route |
| core insertion delay / skew | 595 ps / 100 ps | T6 routed: top flops 450.4 to 572.6 ps, partitions 438 to 481 ps (134.6 ps); after the ECO's clock stage on T6's route: top 497.7 to 525.4 ps, partitions' middles within 10.4 ps of the top's (not yet routed) | T6 route, T6c |
| probe insertion delay / skew | 350 ps / 80 ps | 126.8 to 156.8 ps, 29.9 ps at SS | T5 |
| host insertion delay / skew | 350 ps / 80 ps | 209.2 to 260.9 ps, 51.7 ps at SS (T5: 426.6 to 495.7 ps) | T6 eco |
| clock slew at register pins (sign-off) | 60 ps at TT | 18 of 3,468 pins over, worst 156.3 ps (one 60 um leaf) (T5: 53 pins, 180.0 ps) | ST6 |
| gate enable setup and hold, SS and FF | met | met at both corners (T5); not measured on T6, whose open trunk nets stop the flat read | T5 |
| core flops behind the five gates | at least 90% | 94.9% (1,059 ungated, budget 1,400) | T1 |
| SLVT share of cells | at most 32% | 27 of 144,008 cells (0.0%), final top with four final partitions | T5 |
| top static IR drop | 2.5% (top share) | sign-off 5.19% VDD / 6.22% VSS (T5: 11.5% / 16.6%); own check 1.19% / 1.39% | ST6 |
| power at TT: workload / armed idle / all gates closed | what the gates save | 166.7 / 152.8 / 39.5 mW, 167.8 mW with the gates held open (Liberty power; T5 top with four R6 partitions) | W1 |
| captured frames, workload | at least 4,096 | 6,038 | B5 |
| lost frames, workload | 0 | 0 | B5 |
| compress rate while staging has room | 100% | 100% | B5 |
| testbench coverage, lines / branches | 90% / 90% | 99.38% / 98.54% (top); 99.6% / 98.9% (partition) | M5, M4 |
| mutants caught, all modules / control | 85% / 70% | top 26 of 30 / 18 of 20; partition 28 of 30 / 18 of 20 | M5, SR6 |

All figures above come from the runs listed in [runs/](runs/README.rst),
at the commit that the runs table gives for each run. Figures that pass
through an SRAM rest on its typical-only Liberty view and are estimates.

## RTL freeze

The RTL was frozen at commit f630b80. One change has come since, with its
reason from a report: run ST5 missed setup by 52.3 ps from the input port
`host_out_ready` through eight gates into the host-out register file's read
enable, so every host link port now has a register slice (commit f4a6a84,
interface specification, section 6.1). Any further RTL change needs a
reason from a report, a review or a failing test. At the partitions' 53%
starting utilization the die is 475.6 x 246.2 um, 0.1171 mm2.

## What is open

The open items stand in `signoff/pending` with their figures from run
ST6; `runs/t6_top_closure.rst` gives the cause of each and
`doc/design_review.rst` (section 3) the fix. Open at the top: the finished
layout of run T6c and its sign-off run, which carry the fixes for ST6's
routing, lvs, parasitics and drc failures; setup, hold, electrical slew and
clock slew until then; the sign-off drop (5.19% and 6.22%) against the own
check's 1.19% and 1.39%, whose M8 and M9 resistances are not yet compared
with the command's. The own checks that read both levels flat (flat timing,
clock report, gate enables, trunk report, risk paths, power in the gate
scenarios) stop on T6's open trunk nets, so they have run on T5 or on the
partition only.

The project's own checks run from `make checks`, outside CI, on the final
databases: flat timing across both levels, clock insertion delay and skew
with the trunk report for the top-level owner, gate-enable slack, the top
grid's drop with the partitions' current spread over their straps, scan
shift through every chain, four-state reset simulation, SLVT share,
geometry and flops behind the gates, and the known-risk paths' slack
(`make risk-paths`); `make power-modes` gives power at the workload, armed
idle and with all gates closed (run W1). Two partition mutants and four top
mutants survive without a port-visible difference, and
`runs/b_bench_and_mutants.rst` gives each one with its reason.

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
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels and the clock reports in `build/handoff` |
| `make checks` | the project's own checks: flat timing, clock report, gate enables, top grid drop, scan shift through every chain, four-state reset simulation, SLVT share, geometry, flops behind gates |
| `make power-modes` | power at TT in the workload, armed-idle and all-gates-closed scenarios, on the final netlists (about 20 minutes) |
| `make risk-paths` | worst setup and hold slack of the known-risk paths at SS and FF (also in `make checks`) |
| `make pictures` | copies the placed and routed layouts, scaled, to `doc/images/` |
