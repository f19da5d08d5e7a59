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

The channel partition is signed off: run S6 gave `SIGNOFF PASS trb_channel`
with every check of the command, including DRC, LVS, IR drop, equivalence,
gate-level simulation and mutants. The top went from its own core clock
trunk and leaf trees through routing, an ECO stage, fill and GDS to its
views (run T5). `signoff run signoff/trb.toml` ran on it once with every
check but DRC (`--only`): `SIGNOFF FAIL trb`, 24 checks passed, among them
LVS, equivalence, crossings, gate-level simulation and mutants; slack,
clock slew, electrical slew and IR drop failed. The DRC deck ran apart (`--only drc`) and passed
on the 240 windows of the die's 1,200 that the command draws. The design
is therefore not signed off. The RTL is frozen at commit f630b80 (see below).

| target (specification) | limit | measured | run |
|---|---|---|---|
| cells per channel (plan) | 8 to 16 comparators, about 24,000 cells | 8 comparators, 27,031 at synthesis | S6 |
| channel outline at 53% start | about 100 x 175 um | core 101.7 x 178.2 um, 53.3% at floorplan | R5 |
| die outline | near 2:1, long side south | 475.6 x 246.2 um (1.93:1) | T5 |
| plain channels between partitions | at most 12 um | 9.7 to 10.2 um; 2 top flops stand in one of them | T5 |
| channel setup and hold, both modes, SS and FF | met | +18.4 ps setup, +3.0 ps hold, sign-off | S6 |
| channel IR drop | 0.5% (partition share) | passes | S6 |
| channel DRC, LVS, equivalence, gate-level bench | pass | pass | S6 |
| top setup and hold, both modes, SS, TT and FF | met | setup -52.3 ps at SS (4 endpoints from `host_out_ready`), hold -2.7 ps at FF (1 endpoint), sign-off and flat timing | T5 |
| top LVS, equivalence, crossings, gate-level bench | pass | pass | T5 |
| top DRC | pass | pass, on the 240 of 1,200 windows that the command draws | T5 |
| core insertion delay / skew | 595 ps / 100 ps | 459.6 to 570.4 ps, skew 110.8 ps at SS (partitions 461.3 to 499.1 ps): skew over | T5 |
| probe insertion delay / skew | 350 ps / 80 ps | 126.8 to 156.8 ps, 29.9 ps at SS | T5 |
| host insertion delay / skew | 350 ps / 80 ps | 426.6 to 495.7 ps, 69.1 ps at SS: insertion over | T5 |
| clock slew at register pins (sign-off) | 60 ps at TT | 53 of 3,204 top pins over, worst 180.0 ps | T5 |
| gate enable setup and hold, SS and FF | met | met at both corners | T5 |
| core flops behind the five gates | at least 90% | 94.9% (1,059 ungated, budget 1,400) | T1 |
| SLVT share of cells | at most 32% | 27 of 144,008 cells (0.0%), final top with four final partitions | S6, T5 |
| top static IR drop | 2.5% (top share) | sign-off: 11.5% VDD, 16.6% VSS (each partition one point); own check with the partitions' power at their strap vias: 5.0% VDD, 12.2% VSS | T5 |
| captured frames, workload | at least 4,096 | 6,041 | S6 |
| lost frames, workload | 0 | 0 | S6 |
| compress rate while staging has room | 100% | 100% | S6 |
| testbench coverage, lines / branches | 90% / 90% | 99.6% / 98.9% (partition) | M4 |
| mutants caught, all modules / control | 85% / 70% | partition 28 of 30 / 18 of 20, top 26 of 30 / 18 of 20 | M4 |

All figures above come from the runs listed in [runs/](runs/README.rst),
at the commit that the runs table gives for each run. Figures that pass
through an SRAM rest on its typical-only Liberty view and are estimates.

## RTL freeze

The RTL is frozen at commit f630b80. The last two changes came from reports:
the regional gate became an `ICGx4` LVT cell, because the `ICGx1` RVT gate
drove the partition's clock pin with 166 ps of slew (run T3's development
run), and the channel's `probe_valid` now enters a register at its pin, as
the plan requires of every partition input. From here on an RTL change needs
a reason from a report, a review or a failing test. At the partitions' 53%
starting utilization the die is 475.6 x 246.2 um, 0.1171 mm2.

## What is open

The open items stand in `signoff/pending` with their figures, and
`runs/t5_top_final.rst` gives the cause of each and the next fix. At the
top: setup from `host_out_ready` and one hold endpoint; clock slew at the
pins of a few long leaf nets, whose routing also spreads the top's trees
(core skew 110.8 ps against 100); the host tree's insertion delay, which
the ECO stage's host balance raised over 350 ps (that balance is off in
the flow since run T5; without it the host skew was over 80 ps and
shift-mode hold missed at the host FIFOs' crossings in run T4b); 22 slew
pins over 0.32 ns; two top flops in a plain channel; the trunk's layers;
and the top grid's static drop. The sign-off command's drop run places
each partition's current at one point; `checks/ir_partitions.tcl` draws
it at the vias to the partition's straps instead, and the top grid still
misses its 2.5% share (5.0% on VDD, 12.2% on VSS).

The project's own checks run from `make checks`, outside CI, on the final
databases: flat timing across both levels, clock insertion delay and skew
with the trunk report for the top-level owner, gate-enable slack, the top
grid's drop with the partitions' current spread over their straps, scan
shift through every chain, four-state reset simulation, SLVT share,
geometry and flops behind the gates. Two partition mutants and four top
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
| `make pictures` | copies the placed and routed layouts, scaled, to `doc/images/` |
