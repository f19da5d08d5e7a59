#!/usr/bin/env python3
# ============================================================================
# scan_shift.py  Scan shift simulation of a placed netlist
# ============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

CHECKS_DIR  = Path(__file__).resolve().parent
PROJECT_DIR = CHECKS_DIR.parent
FLOW_HOME   = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_MODELS = FLOW_HOME / "platforms/asap7/verilog/stdcell"


class CheckError(Exception):
    pass


def run(command, log, timeout, env=None):
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT,
                                    env=env, timeout=timeout, cwd=PROJECT_DIR)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} ran past {timeout} s, see {log}")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log}")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_chains(path):
    lengths = {}
    names = set()
    with open(path) as chains:
        for number, line in enumerate(chains, 1):
            if not line.strip():
                continue
            match = re.fullmatch(r"(\d+) (\S+)", line.rstrip("\n"))
            if not match:
                raise CheckError(f"{path}:{number}: cannot read '{line.rstrip()}'")
            if match.group(2) in names:
                raise CheckError(f"{path}:{number}: {match.group(2)} is listed twice")
            names.add(match.group(2))
            chain = int(match.group(1))
            lengths[chain] = lengths.get(chain, 0) + 1
    if not lengths:
        raise CheckError(f"{path} lists no chain")
    return lengths


def module_ports(netlist, top):
    ports = {}
    inside = False
    with open(netlist) as text:
        for line in text:
            if re.match(rf"module {re.escape(top)}\s*\(", line):
                inside = True
            elif inside and line.startswith("endmodule"):
                break
            elif inside:
                match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", line)
                if match:
                    width = 1 if match.group(2) is None else int(match.group(2)) - int(match.group(3)) + 1
                    ports[match.group(4)] = (match.group(1), width)
    if not ports:
        raise CheckError(f"{netlist} has no module {top} with ports")
    return ports


def write_netlist(database, netlist, log, timeout):
    env = dict(os.environ, SCAN_DATABASE=str(database), SCAN_NETLIST=str(netlist))
    run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
         str(CHECKS_DIR / "scan_netlist.tcl")], log, timeout, env)

    # The kit ships behavioural models of the RVT cells only. The LVT and SLVT
    # cells of the same name have the same function, so they are simulated
    # as their RVT twins.
    text = netlist.read_text()
    text = re.sub(r"\b(\w+)_ASAP7_75t_(?:L|SL)\b", r"\1_ASAP7_75t_R", text)
    netlist.write_text(text)


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

def write_includes(out, top, ports, clocks, lengths):
    chains = len(lengths)
    with open(out / "scan_shift_chains.svh", "w") as include:
        packed = ", ".join(f"32'd{lengths[chain]}" for chain in reversed(range(chains)))
        include.write(f"localparam int CHAINS  = {chains};\n")
        include.write(f"localparam int LONGEST = {max(lengths.values())};\n")
        include.write(f"localparam logic [CHAINS*32-1:0] LENGTHS = {{{packed}}};\n")

    hookups = []
    for name, (direction, width) in ports.items():
        if name in clocks:
            hookups.append((name, "shift_clk"))
        elif name == "scan_en":
            hookups.append((name, "1'b1"))
        elif name == "scan_in":
            hookups.append((name, "scan_in"))
        elif name == "scan_out":
            hookups.append((name, "scan_out"))
        elif direction == "input":
            hookups.append((name, f"{width}'d0"))
    column = max(len(name) for name, _ in hookups)
    with open(out / "scan_shift_dut.svh", "w") as include:
        include.write(f"{top} dut (\n")
        include.write(",\n".join(f"  .{name:<{column}} ({signal})" for name, signal in hookups))
        include.write("\n);\n")


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a placed design.")
    parser.add_argument("--design", required=True, help="design JSON with the top and its clock ports")
    parser.add_argument("--database", required=True, help="placed or routed database")
    parser.add_argument("--chains", required=True, help="chain order written by the scan stage")
    parser.add_argument("--partition-database", help="database of the hardened partition")
    parser.add_argument("--partition-chains", help="chain order of the hardened partition")
    parser.add_argument("--partition", default="trb_channel", help="module name of the hardened partition")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--timeout", type=int, default=14400, help="limit of each tool run in seconds")
    options = parser.parse_args()

    for tool in ("openroad", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} is not installed")
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.splitlines()
    print(f"{shutil.which('iverilog')}: {version[0] if version else 'no version'}")

    inputs = [options.design, options.database, options.chains]
    if options.partition_database or options.partition_chains:
        inputs += [options.partition_database, options.partition_chains]
    for path in inputs:
        if path is None or not Path(path).is_file():
            raise CheckError(f"missing input {path} (a partition needs both --partition-database and --partition-chains)")

    own = read_chains(options.chains)
    partition_lengths = read_chains(options.partition_chains) if options.partition_chains else {}

    cell_models = sorted(CELL_MODELS.glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if not cell_models:
        raise CheckError(f"no ASAP7 cell models in {CELL_MODELS}")
    sram_models = sorted((PROJECT_DIR / "sim").glob("*.v"))

    design = json.loads(Path(options.design).read_text())
    top = design["top"]
    clocks = {clock["port"] for clock in design["clocks"]}

    out = Path(options.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    # Netlists
    netlist = out / f"{top}.v"
    write_netlist(Path(options.database).resolve(), netlist, out / "netlist.log", options.timeout)
    netlists = [netlist]
    ports = module_ports(netlist, top)
    for name in ["scan_en", "scan_in", "scan_out", *sorted(clocks)]:
        if name not in ports:
            raise CheckError(f"{top} has no port {name}")

    if options.partition_database:
        partition_netlist = out / f"{options.partition}.v"
        write_netlist(Path(options.partition_database).resolve(), partition_netlist,
                      out / "partition_netlist.log", options.timeout)
        netlists.append(partition_netlist)

    # Chain lengths. A chain that the level's own file does not list must
    # pass through a partition: chain P * K + j is chain j of partition
    # instance K, where P is the partition's chain count.
    width = ports["scan_out"][1]
    lengths = {}
    origin = {}
    partition_instances = sorted(re.findall(rf"^\s*{re.escape(options.partition)}\s+(\S+)\s*\(",
                                            netlist.read_text(), re.MULTILINE))
    for chain in range(width):
        if chain in own:
            lengths[chain] = own[chain]
            origin[chain] = f"{top}"
        elif partition_lengths:
            count = len(partition_lengths)
            instance = chain // count
            if instance >= len(partition_instances) or chain % count not in partition_lengths:
                raise CheckError(f"scan_out[{chain}] has no chain in {options.chains} or in a partition")
            lengths[chain] = partition_lengths[chain % count]
            origin[chain] = f"{partition_instances[instance]} chain {chain % count}"
        else:
            raise CheckError(f"scan_out[{chain}] has no chain in {options.chains}")
    extra = sorted(set(own) - set(range(width)))
    if extra:
        raise CheckError(f"{options.chains} lists chains {extra} beyond scan_out[{width - 1}:0]")

    for chain in range(width):
        print(f"chain {chain}: {lengths[chain]} flops ({origin[chain]})")

    # Simulation
    write_includes(out, top, ports, clocks, lengths)
    executable = out / "scan_shift.vvp"
    run(["iverilog", "-g2012", "-o", str(executable), "-I", str(out), "-s", "scan_shift_tb",
         str(CHECKS_DIR / "scan_shift_tb.sv"), *map(str, netlists), *map(str, sram_models),
         *map(str, cell_models)], out / "compile.log", options.timeout)
    log = out / "simulation.log"
    run(["vvp", "-n", str(executable)], log, options.timeout)

    lines = [line.rstrip() for line in log.read_text().splitlines() if line.strip()]
    print("\n".join(line for line in lines if "$finish called" not in line))
    verdicts = [line for line in lines if line.startswith("SCAN SHIFT")]
    if len(verdicts) != 1 or not verdicts[0].startswith("SCAN SHIFT PASS"):
        raise CheckError(f"the simulation gave no pass, see {log}")


if __name__ == "__main__":
    try:
        main()
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"SCAN SHIFT FAIL: {error}")
        sys.exit(1)
