#!/usr/bin/env python3
# ============================================================================
# reset_four_state.py  Four-state reset simulation of the RTL (Icarus)
# ============================================================================

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

CHECKS_DIR  = Path(__file__).resolve().parent
PROJECT_DIR = CHECKS_DIR.parent
SEQUENCES   = ["power_on", "together", "staggered"]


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


def main():
    parser = argparse.ArgumentParser(description="Simulate the RTL from an all-X start through every reset.")
    parser.add_argument("--root", default=str(PROJECT_DIR), help="project root that the design JSON's paths start from")
    parser.add_argument("--design", default="design.json", help="design JSON, relative to the root")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--timeout", type=int, default=600, help="limit of each tool run in seconds")
    options = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} is not installed")
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.splitlines()
    print(f"{shutil.which('iverilog')}: {version[0] if version else 'no version'}")

    root = Path(options.root).resolve()
    design = json.loads((root / options.design).read_text())
    if design["top"] != "trb":
        raise CheckError(f"the testbench drives trb, not {design['top']}")
    sources = [root / name for name in design["files"]]
    sources += sorted((root / "sim").glob("*.v"))
    sources += [CHECKS_DIR / "ICGx4_ASAP7_75t_L.sv",
                CHECKS_DIR / "reset_four_state_channel.sv",
                CHECKS_DIR / "reset_four_state.sv"]
    for source in sources:
        if not source.is_file():
            raise CheckError(f"missing source {source}")

    out = Path(options.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    executable = out / "reset_four_state.vvp"
    compile_log = out / "compile.log"
    run(["iverilog", "-g2012", "-o", str(executable), "-s", "reset_four_state", *map(str, sources)],
        compile_log, options.timeout, root)

    # Icarus notes an always_comb that it makes sensitive to a whole vector
    # where a constant select would do. That only adds evaluations.
    notes = [line for line in compile_log.read_text().splitlines() if "sorry" in line]
    if notes:
        print(f"iverilog: {len(notes)} notes, see {compile_log}")

    failed = []
    for sequence in SEQUENCES:
        log = out / f"{sequence}.log"
        run(["vvp", "-n", str(executable), f"+sequence={sequence}"], log, options.timeout, root)
        lines = [line for line in log.read_text().splitlines() if line.strip()]
        print("\n".join(line for line in lines if "$finish called" not in line))
        verdicts = [line for line in lines if line.startswith("FOUR-STATE")]
        if len(verdicts) != 1 or not verdicts[0].startswith("FOUR-STATE PASS"):
            failed.append(sequence)

    if failed:
        raise CheckError(f"sequences {', '.join(failed)}")
    print(f"FOUR-STATE PASS: {len(SEQUENCES)} reset sequences")


if __name__ == "__main__":
    try:
        main()
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"FOUR-STATE FAIL: {error}")
        sys.exit(1)
