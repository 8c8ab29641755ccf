#!/usr/bin/env python3
"""Wall time and peak memory of each flow stage, from the GNU time reports that make writes as
LOG/STAGE.time. A report that lacks either figure stops the table with an error."""
import argparse
import pathlib
import re
import sys

ORDER = ["synth", "floorplan", "pdn", "global_place", "place", "cts", "route", "eco", "eco_route_1",
         "eco_route_2", "eco_route_3", "slew_eco", "finish", "stream", "views_ss", "views_tt", "views_ff",
         "pin_order"]


def seconds(text):
    parts = [float(p) for p in text.split(":")]
    total = 0.0
    for part in parts:
        total = total * 60 + part
    return total


def read(path):
    text = path.read_text()
    wall = re.search(r"Elapsed \(wall clock\) time \(h:mm:ss or m:ss\): (\S+)", text)
    peak = re.search(r"Maximum resident set size \(kbytes\): (\d+)", text)
    status = re.search(r"Exit status: (\d+)", text)
    if not wall or not peak or not status:
        raise ValueError(f"{path}: no wall time, peak memory or exit status")
    return seconds(wall.group(1)), int(peak.group(1)) / 1024 / 1024, int(status.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log_dir", type=pathlib.Path)
    args = parser.parse_args()
    files = {p.stem: p for p in args.log_dir.glob("*.time")}
    if not files:
        sys.exit(f"no .time reports in {args.log_dir}")
    names = [n for n in ORDER if n in files] + sorted(n for n in files if n not in ORDER)
    total = 0.0
    print(f"{'stage':<16} {'wall':>9} {'peak memory':>12} exit")
    for name in names:
        wall, peak, status = read(files[name])
        total += wall
        print(f"{name:<16} {wall / 60:7.1f} m {peak:9.2f} GB {status:4d}")
    print(f"{'all stages':<16} {total / 60:7.1f} m")


if __name__ == "__main__":
    try:
        main()
    except ValueError as error:
        sys.exit(f"stage_times: {error}")
