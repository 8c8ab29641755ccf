#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms" / "asap7"
STDCELL = PLATFORM / "verilog" / "stdcell"
SRAM_MODEL = ROOT / "tb" / "models" / "fakeram_256x64.sv"
CLOCK_GATE_MODEL = ROOT / "tb" / "models" / "ICGx1_ASAP7_75t_R.sv"
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.MULTILINE)


class CheckError(Exception):
    pass


def read_chains(path):
    if not path.is_file():
        raise CheckError(f"no chain description {path}")
    chains = []
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            chains.append({"index": int(words[1]), "length": int(words[3]), "inversions": int(words[5]),
                           "flops": [], "latches": []})
        elif chains and len(words) == 2:
            kind = "latches" if words[1].startswith(("DLL", "DHL")) else "flops"
            chains[-1][kind].append(words[0])
        else:
            raise CheckError(f"unreadable line in {path}: {line}")
    if [chain["index"] for chain in chains] != list(range(8)):
        raise CheckError(f"{path} describes chains {[chain['index'] for chain in chains]}, not 0 to 7")
    for chain in chains:
        if chain["length"] != len(chain["flops"]) or chain["inversions"] != len(chain["flops"]):
            raise CheckError(f"chain {chain['index']}: length {chain['length']} and inversions "
                             f"{chain['inversions']} against {len(chain['flops'])} flops listed")
    return chains


def read_instances(path):
    if not path.is_file():
        raise CheckError(f"no netlist {path}")
    text = path.read_text()
    instances = {name.lstrip("\\"): master for master, name in INSTANCE.findall(text)}
    if not instances:
        raise CheckError(f"no cell instances in {path}")
    return text, instances


# every threshold flavour simulates with the RVT model of the same cell
def simulation_netlist(text, work):
    path = work / "netlist.v"
    path.write_text(re.sub(r"_ASAP7_75t_(?:SL|L)\b", "_ASAP7_75t_R", text))
    return path


def platform_models(sequential):
    files = sorted(STDCELL.glob("asap7sc7p5t_*_RVT_*.v"))
    if not sequential:
        files = [path for path in files if "_SEQ_" not in path.name]
    if not files or not (STDCELL / "empty.v").is_file():
        raise CheckError(f"no cell models in {STDCELL}")
    return files + [STDCELL / "empty.v"]


# the platform's flop primitives update in the same pass as the gated clocks under Verilator and lose
# bits behind a clock gate, so flops and latches come from the SEQ Liberty instead, and clock gates from
# the project's model under each name used
def liberty_sequential_models(work, masters):
    libraries = sorted((PLATFORM / "lib" / "NLDM").glob("asap7sc7p5t_SEQ_RVT_TT_nldm_*.lib*"))
    if not libraries or not CLOCK_GATE_MODEL.is_file():
        raise CheckError("no SEQ Liberty or clock gate model")
    flops = work / "sequential_cells.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {libraries[0]}; write_verilog -noattr {flops}"],
        work / "yosys.log")
    template = CLOCK_GATE_MODEL.read_text()
    gates = work / "clock_gates.sv"
    names = sorted({re.sub(r"_ASAP7_75t_\w+$", "_ASAP7_75t_R", master) for master in masters
                    if master.startswith("ICG")})
    gates.write_text("\n".join(template.replace("ICGx1_ASAP7_75t_R", name) for name in names))
    return [flops, gates]


def run(command, log):
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = "\n".join(log.read_text().splitlines()[-20:])
        raise CheckError(f"{command[0]} stopped with status {result.returncode}, see {log}\n{tail}")


def main():
    parser = argparse.ArgumentParser(description="shift a pattern through every scan chain of a netlist")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("chains", type=Path)
    parser.add_argument("--work", type=Path, required=True)
    arguments = parser.parse_args()

    chains = read_chains(arguments.chains)
    text, instances = read_instances(arguments.netlist)

    # the chain description must name exactly the netlist's scan flops
    netlist_flops = {name for name, master in instances.items() if master.startswith("SDFH")}
    listed_flops = {name for chain in chains for name in chain["flops"]}
    if netlist_flops != listed_flops:
        missing = sorted(netlist_flops - listed_flops)[:3]
        unknown = sorted(listed_flops - netlist_flops)[:3]
        raise CheckError(f"{len(netlist_flops)} scan flops in the netlist, {len(listed_flops)} in the chains; "
                         f"unlisted {missing}, not in the netlist {unknown}")
    for chain in chains:
        for latch in chain["latches"]:
            if latch not in instances:
                raise CheckError(f"lockup latch {latch} is not in the netlist")

    work = arguments.work
    work.mkdir(parents=True, exist_ok=True)
    netlist = simulation_netlist(text, work)
    models = platform_models(sequential=False) + liberty_sequential_models(work, set(instances.values()))

    # no C++ optimization: the model builds in under 2 minutes instead of 11, and the shift still takes seconds
    started = time.time()
    run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
         "--timescale", "1ns/1ps", "--top-module", "scan_shift_tb", "--build-jobs", "2", "-Mdir", str(work / "obj"),
         "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", "-o", "scan_shift",
         str(ROOT / "tb" / "scan" / "scan_shift_tb.sv"), str(netlist), str(SRAM_MODEL)]
        + [str(path) for path in models], work / "build.log")
    built = time.time()

    plusargs = []
    for chain in chains:
        plusargs += [f"+length{chain['index']}={chain['length']}", f"+invert{chain['index']}={chain['inversions'] % 2}"]
    log = work / "simulation.log"
    with open(log, "w") as out:
        result = subprocess.run([str(work / "obj" / "scan_shift")] + plusargs, stdout=out, stderr=subprocess.STDOUT)
    finished = time.time()

    lines = log.read_text().splitlines()
    for line in lines:
        if line.startswith(("chain ", "SCAN SHIFT")):
            print(line)
    print(f"build {built - started:.0f} s, simulation {finished - built:.0f} s")
    passed = sum(1 for line in lines if re.match(r"chain \d+: PASS", line))
    if result.returncode != 0 or passed != len(chains) or "SCAN SHIFT PASS" not in lines:
        raise CheckError(f"{passed} of {len(chains)} chains passed, see {log}")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"SCAN SHIFT FAIL: {error}")
        sys.exit(1)
