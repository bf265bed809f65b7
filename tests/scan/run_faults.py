#!/usr/bin/env python3
"""Planted faults that the scan shift check must reject."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import scan_shift  # noqa: E402

OUT = ROOT / "build/scan/faults"


def instance_span(text, name):
    """Start and end of one instance's text in an OpenROAD netlist."""
    written = name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "
    match = re.search(r"\s" + re.escape(written) + r"\s*\(", text)
    if not match:
        sys.exit(f"FAIL: no instance {name} in the netlist")
    return match.start(), text.index(");", match.end()) + 2


def change_pin(text, name, pin, net):
    start, end = instance_span(text, name)
    block, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({net})", text[start:end])
    if count != 1:
        sys.exit(f"FAIL: {name} has {count} {pin} connections")
    return text[:start] + block + text[end:]


def run_case(name, netlist, expected, plusargs=()):
    out = OUT / name
    command = [sys.executable, str(ROOT / "scripts/scan_shift.py"), "--top", "fce_lane",
               "--out", str(out), "--netlist", str(netlist)]
    for plusarg in plusargs:
        command += ["--plusarg", plusarg]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    text = result.stdout + result.stderr
    (OUT / f"{name}.log").write_text(text)
    caught = result.returncode != 0 and re.search(expected, text) is not None
    print(f"{'caught' if caught else 'MISSED'} {name}")
    if not caught:
        print("\n".join("    " + line for line in text.splitlines()[-12:]))
    return caught


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True, help="a lane database with scan chains")
    args = parser.parse_args()

    OUT.mkdir(parents=True, exist_ok=True)
    (OUT / "good").mkdir(parents=True, exist_ok=True)
    good = scan_shift.write_netlists(OUT / "good", [f"fce_lane={args.db}"])[0]
    text = good.read_text()

    design = scan_shift.Design(scan_shift.read_netlists([good]), "fce_lane")
    chains, _, problems = scan_shift.trace(design)
    if problems:
        sys.exit(f"FAIL: the lane's own chains do not trace: {problems[0]}")
    flops = chains[0]["flops"]
    middle = len(flops) // 2
    module = design.modules["fce_lane"]
    upstream_output = module.instances[flops[middle - 2]].pins["QN"][0]

    # the trace sees chain 0 fork where a flop's SI takes the output of the
    # flop two places up
    caught = []
    moved = OUT / "si_moved.v"
    moved.write_text(change_pin(text, flops[middle], "SI", upstream_output))
    caught.append(run_case("si_moved", moved, r"FAIL trace: chain 0: forks after"))

    # only the simulation sees a flop that captures its D while shifting
    tied = OUT / "se_tied.v"
    tied.write_text(change_pin(text, flops[middle], "SE", "1'b0"))
    caught.append(run_case("se_tied", tied, r"FAIL chain 0: shift \d+"))

    # scan_en rises half a shift period before a clock edge
    caught.append(run_case("early_scan_en", good, r"FAIL protocol", ["early_scan_en"]))

    if not all(caught):
        print("FAIL: the scan shift check passed a planted fault")
        sys.exit(1)
    print("PASS: the scan shift check rejected every planted fault")


if __name__ == "__main__":
    main()
