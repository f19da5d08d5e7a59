#!/usr/bin/env python3
# ============================================================================
# power_modes.py  Power at the workload, idle and with gates closed
# ============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

CHECKS_DIR  = Path(__file__).resolve().parent
PROJECT_DIR = CHECKS_DIR.parent
LEVELS      = ["trb_channel", "trb"]
SCENARIOS   = ["workload", "idle", "gated", "open"]
GROUPS      = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]
GATES       = ["channel0", "channel1", "channel2", "channel3", "readout"]


class CheckError(Exception):
    pass


def run(command, log, timeout, env=None):
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout,
                                    cwd=PROJECT_DIR, env=env)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} ran past {timeout} s, see {log}")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log}")


def require_file(path, what):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CheckError(f"{what}: cannot read {path}")
    return path


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def build_bench(name, sources, out, threads, timeout):
    binary = out / f"{name}_obj" / "bench"
    newest = max(source.stat().st_mtime for source in sources)
    if binary.is_file() and binary.stat().st_mtime > newest:
        print(f"{name} bench: up to date")
        return binary

    # Functions are split because Verilator 5.046 built with --binary stops
    # with an internal error in V3Localize on trb_tb.
    command = ["verilator", "--cc", "--main", "--exe", "--build", "--timing", "--timescale", "1ns/1ps",
               "--trace-saif", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP",
               "--output-split-cfuncs", "1000", "--output-groups", "4",
               "-CFLAGS", "-O1", "-j", str(threads), "--build-jobs", str(threads),
               "-Mdir", str(out / f"{name}_obj"), "-o", "bench"]
    command += [str(source) for source in sources]
    print(f"{name} bench: building")
    run(command, out / f"build_{name}.log", timeout)
    require_file(binary, f"{name} bench")
    return binary


def run_bench(binary, arguments, log, timeout, expect):
    run([str(binary)] + arguments, log, timeout)
    text = Path(log).read_text()
    if expect not in text or "BENCH FAIL" in text:
        raise CheckError(f"{binary.parent.name}: {' '.join(arguments)} did not print {expect}, see {log}")


NET_LINE = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ \d+\) \(TX (\d+)\) \(TB \d+\) \(TC (\d+)\)\)")


# Time at 1 and toggle count of every bit below root, with the duration
def read_saif(path, root):
    require_file(path, "activity dump")
    duration = None
    scope = []
    bits = {}
    root_prefix = root + "."
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("(INSTANCE "):
                scope.append(stripped[10:].replace("\\", ""))
                continue
            if stripped == "(NET":
                scope.append(None)
                continue
            if stripped == ")":
                if scope:
                    scope.pop()
                continue
            if stripped.startswith("(DURATION "):
                duration = int(stripped[10:-1])
                continue
            match = NET_LINE.match(line)
            if not match or not scope:
                continue
            instance = ".".join(name for name in scope if name is not None)
            if instance != root and not instance.startswith(root_prefix):
                continue
            relative = instance[len(root) + 1:]
            name = match.group(1).replace("\\", "")
            path_name = f"{relative}.{name}" if relative else name
            bits[path_name] = (int(match.group(3)), int(match.group(5)))
    if duration is None or not bits:
        raise CheckError(f"{path}: no duration or no signal below {root}")
    return duration, bits


# Activity of a window as the difference of two dumps from time 0
def window_activity(start, end):
    duration = end[0] - start[0]
    if duration <= 0:
        raise CheckError("the window of a scenario is empty")
    bits = {}
    for name, (high, toggles) in end[1].items():
        before = start[1].get(name, (0, 0))
        bits[name] = (high - before[0], toggles - before[1])
    return duration, bits


def write_activity(path, duration, bits):
    with open(path, "w") as handle:
        handle.write(f"# window_ns {duration / 1000.0:.3f}\n")
        for name, (high, toggles) in sorted(bits.items()):
            handle.write(f"{name}\t{toggles * 1000.0 / duration:.6g}\t{high / duration:.6g}\n")


# ----------------------------------------------------------------------------
# Power runs
# ----------------------------------------------------------------------------

ROW = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)")
SHARE = re.compile(r"^annotated registers (\d+) of (\d+) \(([\d.]+)%\)", re.MULTILINE)
MACRO = re.compile(r"^macro (\S+) (\d+)$", re.MULTILINE)
MACRO_PINS = re.compile(r"^annotated macro outputs (\d+), without activity (\d+)", re.MULTILINE)


def read_power(report):
    text = require_file(report, "power report").read_text()
    groups = {}
    for line in text.splitlines():
        match = ROW.match(line)
        if match and match.group(1) not in groups:
            try:
                groups[match.group(1)] = [float(match.group(n)) * 1000.0 for n in range(2, 6)]
            except ValueError:
                continue
    absent = [group for group in GROUPS if group not in groups]
    if absent:
        raise CheckError(f"{report}: no {', '.join(absent)} row in the power report")
    share = SHARE.search(text)
    if not share:
        raise CheckError(f"{report}: no count of annotated registers")
    pins = MACRO_PINS.search(text)
    if not pins:
        raise CheckError(f"{report}: no count of annotated macro outputs")
    if int(pins.group(2)):
        raise CheckError(f"{report}: {pins.group(2)} macro outputs have no simulated activity")
    macros = {name: int(count) for name, count in MACRO.findall(text)}
    return groups, int(share.group(1)), int(share.group(2)), macros


# The sign-off command adds the specification's SRAM power for IR analysis
# to each SRAM instance, on top of its Liberty power.
def sram_estimates():
    estimates = {}
    for level in LEVELS:
        limits = tomllib.loads((PROJECT_DIR / "signoff" / f"{level}.limits.toml").read_text())
        estimates.update(limits.get("power", {}).get("macro_mw", {}))
    return estimates


def reference_power():
    figures = {}
    table = PROJECT_DIR / "runs" / "signoff.csv"
    if table.is_file():
        for line in table.read_text().splitlines():
            fields = line.split(",")
            if len(fields) == 3 and fields[1] == "power_mw":
                figures[fields[0]] = float(fields[2])
    return figures


def main():
    parser = argparse.ArgumentParser(description="Power of both levels at the workload, armed idle and with every gate closed.")
    parser.add_argument("--top-final", required=True, help="folder with the top's final.v and final.spef")
    parser.add_argument("--channel-final", required=True, help="folder with the partition's final.v and final.spef")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--levels", nargs="+", default=LEVELS, choices=LEVELS)
    parser.add_argument("--scenarios", nargs="+", default=SCENARIOS, choices=SCENARIOS)
    parser.add_argument("--floor", type=float, default=95.0, help="least share of registers with simulated activity, in percent")
    parser.add_argument("--window-ns", type=float, default=2000.0, help="window of the idle and gated scenarios")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="limit of each tool run in seconds")
    options = parser.parse_args()

    for tool in ("verilator", "sta"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} is not installed")

    # Inputs
    inputs = {
        "TOP_NETLIST":     Path(options.top_final) / "final.v",
        "TOP_SPEF":        Path(options.top_final) / "final.spef",
        "CHANNEL_NETLIST": Path(options.channel_final) / "final.v",
        "CHANNEL_SPEF":    Path(options.channel_final) / "final.spef",
    }
    for name, path in inputs.items():
        require_file(PROJECT_DIR / path, name)
    design = json.loads((PROJECT_DIR / "design.json").read_text())
    rtl = [PROJECT_DIR / name for name in design["files"]]
    models = sorted((PROJECT_DIR / "sim").glob("*.v")) + [CHECKS_DIR / "ICGx4_ASAP7_75t_L.sv"]
    bench = [PROJECT_DIR / name for name in design["bench"]["files"]]
    for source in rtl + models + bench:
        require_file(source, "source")

    out = Path(options.out).resolve()
    simulation = out / "sim"
    simulation.mkdir(parents=True, exist_ok=True)

    # Simulation
    workload_bench = build_bench("workload", models + rtl + bench + [CHECKS_DIR / "power_modes.sv"],
                                 simulation, options.threads, options.timeout)
    scenario_bench = build_bench("scenario", models + rtl + [PROJECT_DIR / "tb" / "trb_tb_pkg.sv",
                                 PROJECT_DIR / "tb" / "trb_tb_probe.sv", PROJECT_DIR / "tb" / "trb_power_tb.sv"],
                                 simulation, options.threads, options.timeout)

    saif = simulation / "workload.saif"
    run_bench(workload_bench, ["+test=workload", "+period_ns=0.943", f"+saif={saif}"],
              simulation / "run_workload.log", options.timeout, "BENCH PASS")
    activity = {"workload": read_saif(saif, "trb_tb.dut")}
    for scenario in ("idle", "gated"):
        dumps = []
        for stop in ("start", "end"):
            saif = simulation / f"{scenario}_{stop}.saif"
            run_bench(scenario_bench, [f"+scenario={scenario}", f"+stop={stop}", f"+window_ns={options.window_ns}",
                                       f"+saif={saif}"],
                      simulation / f"run_{scenario}_{stop}.log", options.timeout, f"POWER_WINDOW {scenario} {stop}_ns")
            dumps.append(read_saif(saif, "trb_power_tb.dut"))
        activity[scenario] = window_activity(*dumps)

    # Gate openings, as the share of core clock edges that each gate passed
    openings = {}
    for scenario, (duration, bits) in activity.items():
        write_activity(out / f"activity_{scenario}.tsv", duration, bits)
        core = bits["core_clk"][1]
        openings[scenario] = [100.0 * bits[f"u_gate_{gate}.u_gate.GCLK"][1] / core for gate in GATES]

    # Power of each level in each scenario
    results = {}
    for level in options.levels:
        for scenario in options.scenarios:
            folder = out / f"{level}_{scenario}"
            folder.mkdir(parents=True, exist_ok=True)
            report = folder / "power.rpt"
            if report.exists():
                report.unlink()
            env = dict(os.environ)
            env.update({name: str(PROJECT_DIR / path) for name, path in inputs.items()})
            # The open scenario is the gated one with every gate's clock running.
            source = "gated" if scenario == "open" else scenario
            env.update({"FLOW_HOME": options.flow_home, "TIMING_OUT": str(folder), "POWER_LEVEL": level,
                        "POWER_SCENARIO": scenario, "POWER_ACTIVITY": str(out / f"activity_{source}.tsv"),
                        "POWER_REPORT": str(report), "POWER_CLOCKS": "open" if scenario == "open" else "simulated"})
            print(f"{level} {scenario}: sta")
            run(["sta", "-no_init", "-no_splash", "-threads", str(options.threads), "-exit",
                 str(CHECKS_DIR / "power_modes.tcl")], folder / "sta.log", options.timeout, env)
            results[(level, scenario)] = read_power(report)

    # Summary
    reference = reference_power()
    lines = ["Power at TT with extracted parasitics and simulated register activity (mW)", ""]
    lines.append(f"{'scenario':<10} {'window ns':>10}  gates open, % of core edges (channel 0-3, readout)")
    for scenario in activity:
        lines.append(f"{scenario:<10} {activity[scenario][0] / 1000.0:>10.1f}  "
                     + "  ".join(f"{value:6.1f}" for value in openings[scenario]))
    lines.append(f"{'open':<10} {activity['gated'][0] / 1000.0:>10.1f}  "
                 + "  ".join(f"{100.0:6.1f}" for gate in GATES) + "  (gated activity, gates held open)")
    lines.append("")
    header = f"{'level':<12} {'scenario':<10} {'total':>9} {'clock':>9} {'sequential':>10} {'combinational':>13} {'macro':>9} {'leakage':>9} {'registers annotated':>22}"
    lines.append(header)
    failures = []
    for (level, scenario), (groups, annotated, count, macros) in results.items():
        share = 100.0 * annotated / count
        lines.append(f"{level:<12} {scenario:<10} {groups['Total'][3]:9.3f} {groups['Clock'][3]:9.3f} "
                     f"{groups['Sequential'][3]:10.3f} {groups['Combinational'][3]:13.3f} {groups['Macro'][3]:9.3f} "
                     f"{groups['Total'][2]:9.3f} {annotated:>9} of {count:<6} {share:5.2f}%")
        if share < options.floor:
            failures.append(f"{level} {scenario}: {share:.2f}% of registers annotated, floor {options.floor}%")
    lines.append("")
    estimates = sram_estimates()
    lines.append("Workload against the recorded sign-off power, which adds the specification's SRAM estimates")
    lines.append(f"{'level':<12} {'workload':>9} {'SRAM estimates':>15} {'sum':>9} {'sign-off':>9} {'difference':>11}")
    for level in options.levels:
        if level in reference and (level, "workload") in results:
            groups, _, _, macros = results[(level, "workload")]
            own = groups["Total"][3]
            added = sum(estimates.get(name, 0.0) * count for name, count in macros.items())
            lines.append(f"{level:<12} {own:9.3f} {added:15.3f} {own + added:9.3f} {reference[level]:9.3f} "
                         f"{100.0 * ((own + added) / reference[level] - 1.0):+10.2f}%")
    text = "\n".join(lines) + "\n"
    (out / "power_modes.rpt").write_text(text)
    print(text)

    if failures:
        print("POWER MODES FAIL: " + "; ".join(failures))
        return 1
    print(f"POWER MODES PASS, report in {out / 'power_modes.rpt'}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"POWER MODES FAIL: {error}")
        sys.exit(1)
