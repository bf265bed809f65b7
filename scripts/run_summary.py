#!/usr/bin/env python3
"""Figures of one block's run for its record: cells, times, slack, overflow."""

import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def main():
    block = sys.argv[1]
    work_home = os.environ.get("WORK_HOME", os.path.join(ROOT, "build", "flow"))
    base = os.path.join("asap7", block, "base")
    logs = os.path.join(work_home, "logs", base)
    reports = os.path.join(work_home, "reports", base)
    results = os.path.join(work_home, "results", base)

    with open(os.path.join(reports, "synth_stat.txt")) as handle:
        stat = handle.read()
    cells = int(re.search(r"^\s+(\d+)\s+\S+\s+cells$", stat, re.M).group(1))
    counts = {}
    for count, name in re.findall(r"^\s+(\d+)\s+\S+\s+(\S+_ASAP7_75t_\w+)$", stat, re.M):
        flavour = name.rsplit("_", 1)[1]
        counts[flavour] = counts.get(flavour, 0) + int(count)
    print(f"synthesis: {cells} cells, SLVT {100.0 * counts.get('SL', 0) / cells:.1f}%, "
          f"LVT {100.0 * counts.get('L', 0) / cells:.1f}%, RVT {100.0 * counts.get('R', 0) / cells:.1f}%")

    total = 0
    for log in sorted(os.listdir(logs)):
        if not log.endswith(".log") or not log[0].isdigit():
            continue
        with open(os.path.join(logs, log), errors="replace") as handle:
            text = handle.read()
        for stamp in re.findall(r"Elapsed time: ([\d:.]+)", text):
            seconds = 0.0
            for part in stamp.split(":"):
                seconds = seconds * 60 + float(part)
            total += seconds
            print(f"  {log[:-4]:28s} {seconds:6.0f} s")
    print(f"flow time: {total / 60:.1f} min")

    gpl = os.path.join(logs, "3_3_place_gp.log")
    if os.path.isfile(gpl):
        with open(gpl, errors="replace") as handle:
            overflows = re.findall(r"^\s*\d+\s*\|\s*([0-9.]+)\s*\|", handle.read(), re.M)
        if overflows:
            print(f"global placement: final overflow {overflows[-1]}")

    summary = os.path.join(reports, "fce_place.txt")
    if os.path.isfile(summary):
        with open(summary) as handle:
            print("placement: " + ", ".join(line.strip().replace(" ", " = ") for line in handle))
    if os.path.isfile(os.path.join(results, "3_place.odb")):
        print(f"placed database: {os.path.join(results, '3_place.odb')}")


if __name__ == "__main__":
    main()
