#!/usr/bin/env python3
# ============================================================================
# fifo_power_on.py  Two-clock FIFO power-on sweep (Icarus)
# ============================================================================

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CHECKS_DIR  = Path(__file__).resolve().parent
PROJECT_DIR = CHECKS_DIR.parent
BENCH       = CHECKS_DIR / "fifo_power_on_tb.sv"
RAM_MODEL   = "sim/fakeregfile_64x64.v"
PHASES      = ["IDLE", "REQUEST", "RELEASE", "DONE"]

# label, build, write and read clocks
KINDS = [
    ("trb_link_fifo host->core",                    "link",  "host_to_core"),
    ("trb_link_fifo and trb_fifo_drain core->host", "drain", "core_to_host"),
    ("trb_frame_fifo probe->core",                  "frame", "probe_to_core"),
]

# build, units under test and defines
BUILDS = {
    "link":  ("link FIFO",           []),
    "drain": ("link FIFO and drain", ["-DHOST_OUT_DRAIN"]),
    "frame": ("frame FIFO",          ["-DFRAME_FIFO"]),
}

VERDICT = re.compile(r"FIFO-CASE (PASS|FAIL) .*symptoms (\S+)$")


class CheckError(Exception):
    pass


def run(command, log, timeout, cwd):
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} ran past {timeout} s, see {log}")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log}")


# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

# Every variable of the FIFO in the dump taken before the first clock edge
# must hold a two-state value, or the bench has missed a flop.
def unknown_at_start(dump):
    names = {}
    scopes = []
    unknown = []
    in_values = False
    for line in dump.read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "$scope":
            scopes.append(fields[2])
        elif fields[0] == "$upscope":
            scopes.pop()
        elif fields[0] == "$var" and fields[1] != "parameter":
            names.setdefault(fields[3], []).append(".".join(scopes + [fields[4]]))
        elif fields[0] == "$dumpvars":
            in_values = True
        elif fields[0] == "$end" and in_values:
            break
        elif in_values:
            if fields[0][0] in "bBrR":
                value, code = fields[0][1:], fields[1]
            else:
                value, code = fields[0][0], fields[0][1:]
            if re.search(r"[xXzZ]", value):
                unknown += names.get(code, [code])
    if not in_values or not names:
        raise CheckError(f"{dump} holds no values")
    return len(names), sorted(unknown)


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def case_command(executable, direction, write_phase, read_phase, seed):
    return ["vvp", "-n", str(executable), f"+direction={direction}",
            f"+write_phase={write_phase}", f"+read_phase={read_phase}", f"+seed={seed}"]


def run_case(executable, direction, write_phase, read_phase, seed, timeout, cwd):
    command = case_command(executable, direction, write_phase, read_phase, seed)
    name = f"write {PHASES[write_phase]} read {PHASES[read_phase]} seed {seed}"
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=cwd)
    except subprocess.TimeoutExpired:
        return name, False, ["timeout"], [f"vvp ran past {timeout} s"]
    lines = [line for line in result.stdout.splitlines() if line.strip() and "$finish called" not in line]
    verdicts = [VERDICT.search(line) for line in lines if line.startswith("FIFO-CASE")]
    if result.returncode != 0:
        return name, False, ["crash"], lines[-5:] + [f"vvp exited with {result.returncode}"]
    errors = [line for line in lines + result.stderr.splitlines() if re.search(r"error", line, re.IGNORECASE)]
    if errors:
        return name, False, ["simulator error"], errors[:3]
    if len(verdicts) != 1 or verdicts[0] is None:
        return name, False, ["no verdict"], lines[-5:] or ["no output"]
    passed = verdicts[0].group(1) == "PASS"
    symptoms = [] if passed else verdicts[0].group(2).split(",")
    return name, passed, symptoms, lines


def main():
    parser = argparse.ArgumentParser(description="Start both FIFO reset handshakes in every phase pair from a random state.")
    parser.add_argument("--root", default=str(PROJECT_DIR), help="project root that the design JSON's paths start from")
    parser.add_argument("--design", default="design.json", help="design JSON, relative to the root")
    parser.add_argument("--out", default="build/checks/fifo_power_on", help="work folder")
    parser.add_argument("--seeds", type=int, default=16, help="seeds for each phase pair")
    parser.add_argument("--jobs", type=int, default=4, help="simulations at once")
    parser.add_argument("--timeout", type=int, default=60, help="limit of each tool run in seconds")
    options = parser.parse_args()
    started = time.monotonic()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} is not installed")
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.splitlines()
    print(f"{shutil.which('iverilog')}: {version[0] if version else 'no version'}")
    if options.seeds < 1 or options.jobs < 1:
        raise CheckError("--seeds and --jobs must be at least 1")

    # FIFO sources: the package and the common units
    root = Path(options.root).resolve()
    design = json.loads((root / options.design).read_text())
    sources = [root / name for name in design["files"]
               if name.startswith("rtl/common/") or name == "rtl/trb_pkg.sv"]
    sources += [root / RAM_MODEL, BENCH]
    for source in sources:
        if not source.is_file():
            raise CheckError(f"missing source {source}")

    out = Path(options.out)
    if not out.is_absolute():
        out = root / out
    out.mkdir(parents=True, exist_ok=True)

    # one build for each FIFO kind
    executables = {}
    for build, (_, defines) in BUILDS.items():
        executables[build] = out / f"{build}.vvp"
        run(["iverilog", "-g2012", *defines, "-o", str(executables[build]), "-s", "fifo_power_on_tb",
             *map(str, sources)], out / f"compile_{build}.log", options.timeout, root)

    # start state
    for build, executable in executables.items():
        units = BUILDS[build][0]
        dump = out / f"start_{build}.vcd"
        dump.unlink(missing_ok=True)
        run(["vvp", "-n", str(executable), f"+start_dump={dump}"], out / f"start_{build}.log", options.timeout, root)
        if not dump.is_file():
            raise CheckError(f"no start dump from the {build} build, see {out / f'start_{build}.log'}")
        count, unknown = unknown_at_start(dump)
        if unknown:
            raise CheckError(f"{len(unknown)} variables of the {units} start unknown: {', '.join(unknown[:8])}")
        print(f"start state, {units}: {count} variables, every one two-state before the first edge")

    # sweep
    failed_kinds = []
    total = 0
    for label, build, direction in KINDS:
        kind_started = time.monotonic()
        cases = [(write_phase, read_phase, seed)
                 for write_phase in range(4) for read_phase in range(4)
                 for seed in range(1, options.seeds + 1)]
        with ThreadPoolExecutor(max_workers=options.jobs) as pool:
            results = list(pool.map(lambda case: run_case(executables[build], direction, *case,
                                                          options.timeout, root), cases))
        total += len(results)

        log = out / f"cases_{direction}.log"
        with open(log, "w") as cases_log:
            for name, passed, symptoms, lines in results:
                cases_log.write("\n".join(lines) + "\n")

        failures = [(case, result) for case, result in zip(cases, results) if not result[1]]
        seconds = time.monotonic() - kind_started
        if not failures:
            print(f"FIFO-POWER-ON PASS {label}: {len(results)} of {len(results)} cases "
                  f"(16 phase pairs x {options.seeds} seeds), {seconds:.1f} s")
            continue

        failed_kinds.append(label)
        pairs = {}
        symptoms = {}
        for (write_phase, read_phase, seed), (name, passed, case_symptoms, lines) in failures:
            pair = f"{PHASES[write_phase]}/{PHASES[read_phase]}"
            pairs[pair] = pairs.get(pair, 0) + 1
            for symptom in case_symptoms:
                symptoms[symptom] = symptoms.get(symptom, 0) + 1
        print(f"FIFO-POWER-ON FAIL {label}: {len(failures)} of {len(results)} cases failed, {seconds:.1f} s")
        print("  write/read phase pairs: " + ", ".join(f"{pair} {count} of {options.seeds}" for pair, count in pairs.items()))
        print("  symptoms: " + ", ".join(f"{symptom} {count}" for symptom, count in sorted(symptoms.items())))
        for (write_phase, read_phase, seed), (name, passed, case_symptoms, lines) in failures[:3]:
            print(f"  {name}: " + " | ".join(lines[-2:]))

        # handshake trace of the first failure
        write_phase, read_phase, seed = failures[0][0]
        trace = out / f"trace_{direction}.log"
        with open(trace, "w") as trace_log:
            subprocess.run(case_command(executables[build], direction, write_phase, read_phase, seed) + ["+trace"],
                           stdout=trace_log, stderr=subprocess.STDOUT, timeout=options.timeout, cwd=root)
        print(f"  trace of the first: {trace}")

    seconds = time.monotonic() - started
    if failed_kinds:
        raise CheckError(f"{', '.join(failed_kinds)} ({seconds:.1f} s)")
    print(f"FIFO-POWER-ON PASS: {total} cases, {seconds:.1f} s")


if __name__ == "__main__":
    try:
        main()
    except (CheckError, OSError, KeyError, ValueError, subprocess.SubprocessError) as error:
        print(f"FIFO-POWER-ON FAIL: {error}")
        sys.exit(1)
