#!/usr/bin/env python3
"""Planted faults that the four-state reset check must reject."""

import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
OUT = ROOT / "build/xcheck/faults"
LANE_NETLIST = "build/flow/results/asap7/fce_lane/base/1_2_yosys.v"
ORDER_NETLIST = "build/flow/results/asap7/fce_order/base/1_2_yosys.v"


def plant(original, copy, old, new):
    text = (ROOT / original).read_text()
    if text.count(old) != 1:
        print(f"FAIL: the text to change occurs {text.count(old)} times in {original}")
        sys.exit(1)
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(text.replace(old, new))


def expect_failure(name, level, original, copy, output):
    result = subprocess.run([sys.executable, str(ROOT / "scripts/xcheck.py"), level, "--kind", "netlist",
                             "--out", str(OUT / name), "--source", f"{original}={copy}"],
                            capture_output=True, text=True, cwd=ROOT)
    text = result.stdout + result.stderr
    (OUT / f"{name}.log").write_text(text)
    caught = result.returncode != 0 and f"{output} is x" in text \
        and f"{output}: X in the four-state run, and the starts disagree or stay unknown" in text \
        and f"XCHECK FAIL: {level}" in text
    print(f"{'caught' if caught else 'MISSED'} {name}: {level}, {output}")
    return caught


def main():
    OUT.mkdir(parents=True, exist_ok=True)
    caught = []

    # the lane's axi_arvalid flop loads its own value, so it keeps whatever
    # it powers up with, as a register without reset would
    lane = OUT / "lane_held/fce_lane.v"
    text = (ROOT / LANE_NETLIST).read_text()
    flop = re.search(r"\\axi_arvalid\$_S?DFF\w*\s*\((.*?)\);", text, re.S)
    if not flop or flop.group(1).count(".D(") != 1:
        print(f"FAIL: no single axi_arvalid flop in {LANE_NETLIST}")
        sys.exit(1)
    held = re.sub(r"\.D\([^()]*\)", ".D(axi_arvalid)", flop.group(0))
    lane.parent.mkdir(parents=True, exist_ok=True)
    lane.write_text(text.replace(flop.group(0), held))
    caught.append(expect_failure("lane_held", "fce_lane", LANE_NETLIST, lane, "axi_arvalid"))

    # the order partition's axi_arvalid driven X, which the starts from known
    # values must not excuse as pessimism
    order = OUT / "order_forced_x/fce_order.v"
    plant(ORDER_NETLIST, order, "    .Y(axi_arvalid)\n", "    .Y(axi_arvalid_cut)\n")
    text = order.read_text()
    order.write_text(text.replace("\nendmodule", "\n  assign axi_arvalid = 1'bx;\nendmodule", 1))
    caught.append(expect_failure("order_forced_x", "fce_order", ORDER_NETLIST, order, "axi_arvalid"))

    if not all(caught):
        print("FAIL: the reset check passed a planted fault")
        sys.exit(1)
    print("PASS: the reset check rejected every planted fault")


if __name__ == "__main__":
    main()
