#!/usr/bin/env python3
import argparse
import subprocess
import sys
import time
from pathlib import Path

from scan_shift import ROOT, SRAM_MODEL, CheckError, platform_models, read_instances, run, simulation_netlist


def main():
    parser = argparse.ArgumentParser(description="four-state netlist simulation through reset")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--work", type=Path, required=True)
    arguments = parser.parse_args()

    text, _ = read_instances(arguments.netlist)
    work = arguments.work
    work.mkdir(parents=True, exist_ok=True)
    netlist = simulation_netlist(text, work)

    # the platform's own models, whose flops start unknown and pass X on
    started = time.time()
    run(["iverilog", "-g2012", "-s", "four_state_tb", "-o", str(work / "four_state.vvp"),
         str(ROOT / "tb" / "scan" / "four_state_tb.sv"), str(netlist), str(SRAM_MODEL)]
        + [str(path) for path in platform_models(sequential=True)], work / "build.log")
    built = time.time()

    log = work / "simulation.log"
    with open(log, "w") as out:
        result = subprocess.run(["vvp", "-n", str(work / "four_state.vvp")], stdout=out, stderr=subprocess.STDOUT)
    finished = time.time()

    lines = log.read_text().splitlines()
    for line in lines:
        if not line.startswith(("VCD", "WARNING")) and "$finish" not in line:
            print(line)
    print(f"build {built - started:.0f} s, simulation {finished - built:.0f} s")
    if result.returncode != 0 or not any(line.startswith("FOUR STATE PASS") for line in lines):
        raise CheckError(f"see {log}")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"FOUR STATE FAIL: {error}")
        sys.exit(1)
