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

The picture is the finished top (run T7): the four channel
partitions side by side along the south edge with the plain channels
between them, the top's band with its six SRAMs along the north edge, and
the probe and host pins on the south edge. The core clock tree alone is in
`doc/images/trb_clock_tree.png`, the routed channel partition in
`doc/images/trb_channel_final.png`.

Test command: `make -j3 ci`

## Status

The RTL holds eight mends of faults against the interface specification
made after release 1.1. Six came with run R9 (commits 7a1e967, 1674905 and
2947d24; record `runs/r9_fault_mends.rst`): the trace window when the
capture count passes a multiple of 4,096, the FIFO reset handshake from its
power-up phase, a probe reset right after an arm, a host reset after the
last packet but before the host had it, a read right behind a `CONTROL`
write, and an arm after a core reset with the probe clock stopped. Two mend
faults of those (commit 3fceafe; record `runs/r10_readout_end.rst`): read
responses that follow the last trace packet no longer hold the unit in
`READOUT`, and a FIFO side in reset no longer holds its partner until its
reset ends, so frames after a probe reset reach the compare stage with the
latency of section 4.4. Each mend has a test that fails on the RTL before
it, in the testbench or in the FIFO power-on check (`make fifo-power-on`,
in CI). On the final RTL the bench passes its twelve runs, coverage reads
99.30% of lines and 98.36% of branches, and 26 of 30 mutants (18 of 20 in
control logic) are caught (run M10).

Both levels are being laid out again from the final RTL by `make` in a
clean clone (run R10). The channel partition is rebuilt and signed off:
`SIGNOFF PASS trb_channel: 27 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, faults, record` (run SR10: setup +44.1 ps at SS,
hold +12.3 ps at FF, 64.52 mW at TT). The top's rebuild had finished two of its ECO rounds when this was written
(setup +19.0 ps at SS, hold +10.0 ps at FF, flow reports) and goes on from
the stage that make last wrote. The top's sign-off and
its own checks have not run on R10. Until they have, the top's figures
below are those of release 1.1's top (run T7, commit 3763cc2), whose layout
holds the RTL before the mends, and `views/` holds T7's views. R9's top,
on the RTL of 513370a, reached its views (setup +40.7 ps at SS, hold
+8.8 ps at FF) but was never signed off.

R10 met two stops, each now handled in the committed files. The top's
first global routing kept 147 overflow where the first buffer of the top's
delay chain had been legalized 23 um from the centre tap that feeds it
over the trunk's wide-rule net, so the clock-tree stage now fixes the
chains' buffers beside that tap (commit 663936e). The partition's first
sign-off run failed crossings because synthesis had merged two Gray pointer
bits into equal registers under other names, which the crossing lists of
both levels now name (commits 28c0c80 and fe1d54a).

The rest of this section describes release 1.1 (commit 3763cc2,
`doc/release_1.1.rst`), whose levels were rebuilt by `make` from a clean
clone (record `runs/t7_clean_rebuild.rst`).

The channel partition is signed off. Rebuilt from synthesis (run R7: the
same netlist, DEF, LEF and Liberty views as run R6), it reads `SIGNOFF PASS
trb_channel: 27 passed` in its whole sign-off run on the clone (run SR7e;
the lock check is not applicable outside the project's folder).

The top (run T7) is not signed off. It was rebuilt through five ECO rounds
and a last stage that mends what the fifth round's routing leaves: one
buffer on the one net over the slew limit, and two threshold swaps for
setup, which change no wire. Its whole sign-off run ST7d reads
`SIGNOFF OPEN trb (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, faults, record`. Setup and hold pass in both modes at SS, TT and FF (setup
+16.2 ps at SS, hold +10.0 ps at FF), and so do routing, clock slew,
electrical limits, DRC, LVS, parasitics, equivalence, crossings,
gate-level simulation, bench, coverage, mutants and power. The sign-off IR
drop stays open with a 'tool:' reason: the command draws each partition's
whole power at one node at its centre and reads 5.185% / 6.2844% there,
while the own check, which spreads that power over the partitions'
straps, reads 1.137% / 1.285% (run C7b). Among the project's own checks on
the same databases (run C7b) only the core clock's skew misses its target,
111.5 ps against 100 ps (139.9 ps on run T6m, the final top before T7).

The rebuild met stops that stage-by-stage runs had not shown, each now
handled in the flow: a variable that the trunk rule had added after T6's
clock tree was built (commit e7423f4); one overflowing gcell in an ECO
session's incremental global routing (commit 8b25b28); a pin without an
access point (DRT-1231); markers on the trunk's wide M6 wire left by the
later rounds' routing; a neighbouring trunk net extracting in pieces
(commits 7af8b0e, d662b82 and 9a452d3: the session runs again with the
nets named, all ten trunk nets when one of them is named); a round whose
only change was a pin swap, where the router did not run (commit
fe5c6c9); in the last stage, threshold swaps that took the wires of their
cells' nets (commit b027c2e: the swaps are chosen in the routing session
and applied in a session of their own) and a routed block kept after its
extraction had dropped the router's patches (commit bf2caa3); and six wire
ends that the GDS streamed 6 nm short (commit 9f5c3a1). The top's stages
judge the partition by a stamp of its content. Two of T7's sessions were
started by hand and four databases re-dated after script changes, as the
record says. The partition's sign-off runs again after its final stage
does, since the top's sign-off takes the partition's power from the
partition's run on the same GDS (run ST7b, on an older partition run,
found no partition power and was stopped).

| target (specification) | limit | measured | run |
|---|---|---|---|
| cells per channel (plan) | 8 to 16 comparators, about 24,000 cells | 8 comparators, 26,635 at synthesis (final RTL; 27,031 in release 1.1) | SR10 |
| top cells (plan) | about 15,000 | 18,866 at synthesis; the plan's figure was an estimate (specification, section 2) | T6 |
| whole design | about 111,000 placed cells | 123,557 placed (4 x 26,058 + 19,325, as counted by the place stages); 126,990 at synthesis | R7, T7 |
| channel outline at 53% start | about 100 x 175 um; goal 18,963.1 um2 | 103.8 x 182.3 um, 18,915 um2 (final RTL) | SR10 |
| die outline | near 2:1, long side south; goal 117,120 um2 | 475.6 x 246.2 um (1.93:1), 117,119.6 um2 | T7, ST7d |
| plain channels between partitions | at most 12 um, only wiring, repeaters and trunk | 9.7 to 10.2 um; 236 repeaters in the middle channel and no other cell | C7b |
| channel setup and hold, both modes, SS and FF | met | +44.1 ps setup, +12.3 ps hold, sign-off (final RTL) | SR10 |
| channel IR drop, DRC, LVS, equivalence, gate-level bench | pass | pass, IR drop 0.48% (final RTL) | SR10 |
| top setup and hold, both modes, SS, TT and FF | met | setup +16.2 ps at SS, hold +10.0 ps at FF (worst of both modes and three corners) | ST7d |
| top LVS, equivalence, crossings, gate-level bench | pass | pass | ST7d |
| top routing check (router's checker afresh) | no marker | no marker (ST6j: 10 M6 spacing markers beside the trunk's wide wire, mended by routing the trunk afresh with its neighbours) | ST7d |
| top DRC | pass | pass (240 of 1,200 windows), the grid straps included | ST7d |
| core clock trunk layers | M7 up the middle channel, M6 across the band | M7 up the channel, M6 across (routed afresh by the last stage, three times the minimum width) | T7 |
| core insertion delay / skew at SS | 595 ps / 100 ps | 420.7 to 532.2 ps, 111.5 ps: insertion met, skew missed (partitions 427.2 to 460.0 ps; own clock report, flat; T6m: 139.9 ps) | C7b |
| probe insertion delay / skew | 350 ps / 80 ps | 126.8 to 156.8 ps, 29.9 ps at SS | C7b |
| host insertion delay / skew | 350 ps / 80 ps | 213.1 to 256.0 ps, 42.9 ps at SS | C7b |
| clock slew at register pins (sign-off) | 60 ps at TT | pass in both modes (T6g: 18 pins over on four leaves, split by the third ECO round) | ST7d |
| electrical slew and capacitance (sign-off) | Liberty and SDC limits | pass in both modes at SS, TT and FF (ST7: one pin at 0.351 ns, mended by the last stage's buffer) | ST7d |
| gate enable setup and hold, SS and FF | met | met at both corners; smallest setup +263.7 ps at SS | C7b |
| core flops behind the five gates | at least 90% | 94.9% (19,541 of 20,600; 1,059 ungated, budget 1,400), final RTL's netlists | C10 |
| SLVT share of cells | at most 32% | 99 of 146,066 cells (0.1%), final top with four final partitions | C7b |
| top static IR drop | 2.5% (top share) | sign-off 5.185% VDD / 6.2844% VSS at the partitions' single nodes (open, 'tool:' row; ST6m: 3.26% VSS beside them, at most 1.94% / 2.15% elsewhere); own check 1.137% / 1.285%, and 2.38% / 2.34% on T6m with the command's per-instance power | ST7d, C7b, T6m |
| power at TT, workload | estimate | 309.05 mW (four partitions at 64.37 mW each) | ST7d |
| power at TT: workload / armed idle / all gates closed | what the gates save | 167.0 / 153.1 / 39.7 mW, 167.9 mW with the gates held open (Liberty power without SRAM estimates; T7's netlists; W4 on T6m's: 167.3 / 153.1 / 39.8 mW) | W5 |
| captured frames, workload | at least 4,096 | 6,038 | ST7d |
| lost frames, workload | 0 | 0 | ST7d |
| compress rate while staging has room | 100% | 100% | ST7d |
| testbench coverage, lines / branches | 90% / 90% | 99.30% / 98.36% (top); 99.35% / 98.35% (partition), final RTL and bench | M10, SR10 |
| mutants caught, all modules / control | 85% / 70% | top 26 of 30 / 18 of 20; partition 28 of 30 / 17 of 20, final RTL and bench | M10, SR10 |

All figures above come from the runs listed in [runs/](runs/README.rst),
at the commit that the runs table gives for each run. Figures that pass
through an SRAM rest on its typical-only Liberty view and are estimates.

## Release

Release 1.1 is commit 3763cc2 (tag `v1.1`), whose top is run T7 and whose
channel partition is run R7's. `doc/release_1.1.rst` lists what 1.1
contains, its sign-off verdicts and its open items; the note and the
records of the release's runs (`runs/r8_release.rst`) came in the commits
after the release commit and change no file that the flow reads. Under the
release bars (`signoff run --release`, run once on each level, in a clean
clone of 3763cc2): `SIGNOFF PASS trb_channel: 28 passed; not applicable:
lock, frozen, antenna, rebuilt, levels, faults` (run SR7R) and
`SIGNOFF FAIL trb (not signed off): 29 passed; failed: ir; not applicable: lock, frozen, antenna, faults` (run ST7R).
`make signoff` from a clean clone of 3763cc2 (run R8, two working
sessions) has rebuilt both levels to GDS and views and run the
partition's sign-off (`SIGNOFF PASS trb_channel: 27 passed`, run SR8) and
the own checks (run C8: all pass but the core skew, 111.5 ps, as on T7);
the top's sign-off step of R8 (run ST8) fails rebuilt and electrical,
which pass on T7. See "What is open".

Release 1.0 is commit 7851665 (tag `v1.0`, `doc/release_1.0.rst`), with
run T6g as its top.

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

The top's layout on the final RTL is not finished (run R10, record
`runs/r10_readout_end.rst`), so the top's sign-off, its own checks, the
integration notes' top figures and the committed views still describe
release 1.1's top T7, and no release has been cut from the final RTL. Also
open on the final RTL:

- The partition's mutant survivor 98 (the probe side's handshake
  acknowledge stuck at 1) has no test; by reading it shows at no port, and
  it was not simulated.
- The testbench's test of the probe-reset latency aims the matching frame
  at the first to third frame after the release and runs 1 GHz probe
  clocks only; it allows a late synchronizer within 0.1 ns of a probe
  edge, an allowance of its own, since the specification gives none.
- The FIFO power-on check covers each FIFO alone, so the host-out drain's
  taken count, which the host side's reset check also reads, is tied to
  cleared there and is not in that check.
- `make signoff` has not run in one call on the final RTL. R10's steps ran
  one at a time in a clean clone, and two of them again after the commits
  named above.

The open items stand in `signoff/pending` with their figures; the record
`runs/t7_clean_rebuild.rst` gives release 1.1's top figures and
`doc/design_review.rst` (section 3) the fixes tried. Open at the top:

- IR drop at sign-off (row with a 'tool:' reason): the command draws each
  partition's whole power at one node at its centre and reads 5.185% /
  6.2844% there (run ST7d). On T6m's grid, which T7's floorplan has, its
  only other nodes over the top's 2.5% (VSS, up to 3.26%) lay in the
  middle channel beside those nodes, where the own check, which spreads
  that power over the partitions' straps, reads at most 1.09%; elsewhere
  the command read at most 1.94% / 2.15% (run ST6m). The own check reads
  1.137% / 1.285% on T7 (run C7b), and 2.38% / 2.34% on T6m with the
  command's per-instance power. Since the command is the sign-off, the top
  is not signed off while this row stands; the own check stands in for
  the top's share.
- core clock skew 111.5 ps against 100 ps at SS (own clock report, run
  C7b; five attempts recorded in the pending row). The latest insertion,
  532.2 ps, meets 595 ps. The top's ungated tree ends 72.2 ps after the
  partitions' latest flops.
- `make signoff` from a clean clone of the release commit does not give
  the top's verdict stated above. Run R8 (`make signoff NUM_CORES=12
  SIGNOFF_J=12` in a fresh clone of 3763cc2, record `runs/r8_release.rst`)
  took two working sessions, since the whole command needs about eleven
  hours at twelve threads; make went on from the first stage not yet
  written. The partition's files equal R7's byte for byte, and its
  sign-off step reads `SIGNOFF PASS trb_channel: 27 passed` (run SR8). The
  top's databases through the route stage equal T7's (the route
  database's DEF), but its ECO rounds routed differently from the first
  ECO session on (cause not traced: T7 ran them at eleven threads, R8 at
  twelve, and the two route databases differ in 182 bytes), so R8's final top is a layout of its own: setup +10.5 ps at SS
  (T7: +16.2 ps), hold +10.0 ps at FF, core skew 111.5 ps, LEF equal to
  the committed one, Liberty views differing in about 500 lines each. The
  own checks on it (run C8) read as on T7: all pass but the core skew.
  The top's sign-off step ran first with the partition's report missing
  (run ST8x: make signoff was stopped at its partition step after that
  step had emptied its folder, so the IR check drew no power at the
  partitions); it is not a valid run, and the steps ran again in order.
  The partition again reads PASS (SR8b). The top's run ST8 fails two
  checks that pass on T7, so `make signoff` from a clean clone does not
  give the README's verdict for the top: rebuilt (the committed Liberty
  views are T7's, and R8's differ beyond 1% in 24 to 34 entries) and
  electrical (slew over 0.32 ns at TT and FF on 13 and 26 pins, worst
  `u_packetizer/_3146_/A2`, 0.3455 ns at FF). The flow's last stage
  looks for slew misses at the slow corner only, so a rebuild whose
  routing differs from T7's can end with slew misses at TT and FF that
  no stage repairs; that weakness is open. The ir row reads as on T7
  (5.185% / 6.2844%).

The project's own checks run from `make checks`, outside CI, on the final
databases: flat timing across both levels, clock insertion delay and skew
with the trunk report for the top-level owner, gate-enable slack, the top
grid's drop with the partitions' current spread over their straps, scan
shift through every chain, four-state reset simulation, the FIFO power-on
check (also in CI), SLVT share, geometry and flops behind the gates, and
the known-risk paths' slack
(`make risk-paths`); `make power-modes` gives power at the workload, armed
idle and with all gates closed (run W5, on T7's netlists). On the final
top (run C7b on T7) all pass but the clock report at SS, which is the core
skew item above. Two partition mutants and four top mutants survive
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
| `views/` | the top's committed hand-off views: LEF and Liberty at SS, TT and FF (generated by `make views-commit`, run T7) |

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
| `make fifo-power-on` | each two-clock FIFO through the power-on sequence from all 16 pairs of handshake phases, the rest of its state random (Icarus, about 15 s) |
| `make power-modes` | power at TT in the workload, armed-idle and all-gates-closed scenarios, on the final netlists (about 20 minutes) |
| `make risk-paths` | worst setup and hold slack of the known-risk paths at SS and FF (also in `make checks`) |
| `make pictures` | copies the placed and routed layouts, scaled, to `doc/images/` |
| `make views-commit` | copies the top's LEF and Liberty from `build/trb/views` to `views/` (also run by `make handoff`) |
| `make path-excerpts` | writes the worst setup and hold path of each mode and level from the sign-off runs to `runs/final_reports/` |
