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

The picture is the finished top (run T6m, after release 1.0): the four channel
partitions side by side along the south edge with the plain channels
between them, the top's band with its six SRAMs along the north edge, and
the probe and host pins on the south edge. The core clock tree alone is in
`doc/images/trb_clock_tree.png`, the routed channel partition in
`doc/images/trb_channel_final.png`.

Test command: `make -j3 ci`

## Status

The state described here comes after release 1.0 (commit 7851665,
`doc/release_1.0.rst`): the top has gone through three more ECO rounds
and a grid ECO. The
channel partition is signed off: rebuilt from a clean checkout (run R6) and
signed off from the project's checkout (run SR6), it gives `SIGNOFF PASS
trb_channel` with all applicable checks, DRC, LVS, IR drop, equivalence,
gate-level simulation and mutants included, and passes under the release
bars too (run SR6R: `SIGNOFF PASS trb_channel`, 29 passed). The top is not
signed off. Its final layout (run T6m: run T6's route through five ECO
rounds, the third of which split the clock leaves that routing had left
over the slew limit and the fifth routed the trunk afresh with the nets
beside it, and a grid ECO with supply straps over the band's centre and the
host FIFOs) reads, in the whole sign-off run ST6m, `SIGNOFF OPEN trb (not signed off): 29 passed; open: ir`.
Setup and hold pass in both modes at SS, TT and FF, and so do routing,
clock slew, electrical limits, DRC, LVS, parasitics, equivalence,
crossings, gate-level simulation, bench, coverage, mutants and power. The
sign-off IR drop stays open with a 'tool:' reason: the command draws each
partition's whole power at one node at its centre, and its figures over
the top's 2.5% stand at those nodes and beside them, where the own check,
which spreads that power over the partitions' straps, reads about 1%; the
own check with the command's power reads within the share. Among the
project's own checks only the core clock's skew (139.9 ps against 100 ps)
misses its target. `runs/t6m_top_trunk_grid.rst` has the record.

Both levels have been rebuilt by `make` from a clean clone (record
`runs/t7_clean_rebuild.rst`). The partition rebuilt byte for byte from
synthesis (run R7: the same netlist, DEF, LEF and Liberty views as the
partition under T6m), came out with the same content each time its ECO,
final and view stages ran again under a changed ECO script, and signs off
there (runs SR7, SR7b, SR7c: `SIGNOFF PASS trb_channel: 27 passed`, the
lock check N/A outside the project's folder). The top's rebuild (run T7)
met six stops that stage-by-stage runs had not shown, each now handled in
the flow: a variable that the trunk rule had added after T6's clock tree
was built (commit e7423f4); one overflowing gcell in an ECO session's
incremental global routing (commit 8b25b28); a pin without an access
point (DRT-1231); markers on the trunk's wide M6 wire left by the second,
third and fourth rounds' routing, which had taken up pieces of trunk nets
that the rounds did not list; a neighbouring trunk net extracting in
pieces (commits 7af8b0e, d662b82 and 9a452d3: the session runs again with
the nets named, all ten trunk nets when one of them is named); and a
round whose only change was a pin swap, where the router did not run
(commit fe5c6c9: nets that a pin of an unchanged cell joined or left, and
nets without wires, are routed). The top's stages judge the partition by
a stamp of its content. T7 reached its final stage and views (chain ended
2026-12-27 23:45), with two of its sessions started by hand and four
databases re-dated after script changes, as the record says. Its whole sign-off run ST7 and the
own checks on it (run C7) are in the record; T7 does not replace T6m: it
misses setup at SS by 4.4 ps (3 endpoints, `u_merge/written_words`, after
the fifth round's fresh trunk routing with no repair after it) and the
slew limit at one pin (`u_host_port/in_port_data[57]`, 0.351 ns against
0.32 ns), while its core skew, 111.5 ps, is 28.4 ps better than T6m's.
A last stage after the fifth round (`eco6`,
`flow/top/eco_trim.tcl` and `flow/top/eco_swap.tcl`: one buffer on the
net over the slew limit, two threshold swaps that change no wire) mends
both on T7: setup +16.2 ps at SS, hold +10.0 ps at FF, no pin over the
slew limit. Its sign-off run ST7c passes slack and electrical but found
six wire ends 6 nm short in the GDS and the router's patches lost from
the stage's database, both fixed in the flow (commits 9f5c3a1 and
bf2caa3), and the stage is being run again. So `make signoff` from a
clean checkout has not yet given a top that signs off. The floorplan stage adds the grid straps that T6m got as an
ECO stage.

| target (specification) | limit | measured | run |
|---|---|---|---|
| cells per channel (plan) | 8 to 16 comparators, about 24,000 cells | 8 comparators, 27,031 at synthesis | R6 |
| top cells (plan) | about 15,000 | 18,866 at synthesis; the plan's figure was an estimate (specification, section 2) | T6 |
| whole design | about 111,000 placed cells | 123,554 placed (4 x 26,058 + 19,322, as counted by the place stages); 126,990 at synthesis | R6, T6 |
| channel outline at 53% start | about 100 x 175 um; goal 18,963.1 um2 | 103.9 x 182.5 um, 18,963 um2 | SR6 |
| die outline | near 2:1, long side south; goal 117,120 um2 | 475.6 x 246.2 um (1.93:1), 117,119.6 um2 | T6, ST6m |
| plain channels between partitions | at most 12 um, only wiring, repeaters and trunk | 9.7 to 10.2 um; 192 repeaters in the middle channel and no other cell | T6m |
| channel setup and hold, both modes, SS and FF | met | +18.4 ps setup, +12.1 ps hold, sign-off | SR6, SR6R |
| channel IR drop, DRC, LVS, equivalence, gate-level bench | pass | pass | SR6, SR6R |
| top setup and hold, both modes, SS, TT and FF | met | setup +12.3 ps at SS, hold +4.7 ps at FF (worst of both modes and three corners) | ST6m |
| top LVS, equivalence, crossings, gate-level bench | pass | pass | ST6m |
| top routing check (router's checker afresh) | no marker | no marker (ST6j: 10 M6 spacing markers beside the trunk's wide wire, mended by routing the trunk afresh with its neighbours) | ST6m |
| top DRC | pass | pass (240 of 1,200 windows), grid ECO's straps included | ST6m |
| core clock trunk layers | M7 up the middle channel, M6 across the band | M7 up the channel, M6 across (routed afresh by the fifth ECO round, three times the minimum width) | T6m |
| core insertion delay / skew at SS | 595 ps / 100 ps | 439.1 to 579.0 ps, 139.9 ps: insertion met, skew missed (partitions 466.9 to 510.9 ps; own clock report, flat) | T6m |
| probe insertion delay / skew | 350 ps / 80 ps | 126.8 to 156.8 ps, 29.9 ps at SS | T6m |
| host insertion delay / skew | 350 ps / 80 ps | 209.2 to 261.3 ps, 52.1 ps at SS | T6m |
| clock slew at register pins (sign-off) | 60 ps at TT | pass in both modes (T6g: 18 pins over on four leaves, split by the third ECO round) | ST6m |
| electrical slew and capacitance (sign-off) | Liberty and SDC limits | pass in both modes at SS, TT and FF | ST6m |
| gate enable setup and hold, SS and FF | met | met at both corners; smallest setup +255.7 ps at SS | T6m |
| core flops behind the five gates | at least 90% | 94.9% (1,059 ungated, budget 1,400) | T6m |
| SLVT share of cells | at most 32% | 96 of 146,235 cells (0.1%), final top with four final partitions | T6m |
| top static IR drop | 2.5% (top share) | sign-off 5.19% VDD / 6.28% VSS at the partitions' single nodes, 3.26% VSS beside them, at most 1.94% / 2.15% elsewhere (open, 'tool:' row); own check 1.24% / 1.41%, and 2.38% / 2.34% with the command's per-instance power | ST6m, T6m |
| power at TT, workload | estimate | 309.29 mW (four partitions at 64.37 mW each) | ST6m |
| power at TT: workload / armed idle / all gates closed | what the gates save | 167.3 / 153.1 / 39.8 mW, 168.2 mW with the gates held open (Liberty power without SRAM estimates; T6m's netlists, as W3 on T6j's) | W4 |
| captured frames, workload | at least 4,096 | 6,038 | ST6m |
| lost frames, workload | 0 | 0 | ST6m |
| compress rate while staging has room | 100% | 100% | ST6m |
| testbench coverage, lines / branches | 90% / 90% | 99.38% / 98.54% (top); 99.6% / 98.9% (partition) | ST6m, M4 |
| mutants caught, all modules / control | 85% / 70% | top 26 of 30 / 18 of 20; partition 28 of 30 / 18 of 20 | ST6m, SR6 |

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
in `views/` and its figures above are those of run T6m.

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
`runs/t6m_top_trunk_grid.rst` gives the cause of each and
`doc/design_review.rst` (section 3) the fixes tried. Open at the top:

- IR drop at sign-off (row with a 'tool:' reason): the command draws each
  partition's whole power at one node at its centre and reads 5.19% /
  6.28% there; its only other nodes over the top's 2.5% (VSS, up to
  3.26%) lie in the middle channel beside those nodes, where the own check,
  which spreads that power over the partitions' straps, reads at most
  1.09%. Elsewhere the command reads at most 1.94% / 2.15%, and the own
  check with the command's per-instance power reads 2.38% / 2.34% (run
  T6m). Since the command is the sign-off, the top is not signed off while
  this row stands; the own check stands in for the top's share.
- core clock skew 139.9 ps against 100 ps (own clock report; five attempts
  recorded in the pending row). The latest insertion, 579.0 ps, now meets
  595 ps. The late end hangs below one net of the ungated tree that the
  third ECO round left mostly on M2 to M5; a fifth attempt on T6m's route
  (run T6n: cutting the slow nets of the core trees) made it worse, 173.4
  ps, and is not in the flow's chain.
- the final top is not make-reproducible: T6's route came from an older
  clock-tree stage, and T6m's grid straps were added by a stage on the
  routed database. The rebuild by `make` from a clean clone (run T7)
  reached its final stage and its sign-off run (ST7), but misses setup at
  SS by 4.4 ps at three `u_merge/written_words` endpoints and the slew
  limit at one host-port flop input (0.351 ns against 0.32 ns, behind a
  wire buffer that each ECO round's repair left as it was); its core skew
  is 111.5 ps. The chain's last round routes the ten trunk nets afresh
  after its repair and nothing repairs after it, and the ECO's detailed
  routing takes up pieces of trunk nets in every later round, so that
  each round ends with the trunk routed afresh after its repair (record
  `t7_clean_rebuild`). The partition was rebuilt so in runs R6 and R7.

The project's own checks run from `make checks`, outside CI, on the final
databases: flat timing across both levels, clock insertion delay and skew
with the trunk report for the top-level owner, gate-enable slack, the top
grid's drop with the partitions' current spread over their straps, scan
shift through every chain, four-state reset simulation, SLVT share,
geometry and flops behind the gates, and the known-risk paths' slack
(`make risk-paths`); `make power-modes` gives power at the workload, armed
idle and with all gates closed (run W4, on T6m's netlists). On the final
top (T6m) all pass but the
clock report at SS, which is the core skew item above; the flat shift-mode
read at FF, which missed by 13.0 ps at 25 scan outputs on T6j, passes on
T6m. Two partition mutants and four top mutants survive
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
| `views/` | the top's committed hand-off views: LEF and Liberty at SS, TT and FF (generated, run T6m) |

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
