#!/usr/bin/env python3
"""Planted faults that the four-state reset check must reject."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
OUT = ROOT / "build/xcheck/faults"
ORDER_NETLIST = "build/flow/results/asap7/fce_order/base/1_2_yosys.v"


def plant(original, copy, old, new):
    text = (ROOT / original).read_text()
    if text.count(old) != 1:
        print(f"FAIL: the text to change occurs {text.count(old)} times in {original}")
        sys.exit(1)
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(text.replace(old, new))


def expect_failure(name, level, original, copy, output):
    result = subprocess.run([sys.executable, str(ROOT / "scripts/xcheck.py"), level,
                             "--out", str(OUT / name), "--source", f"{original}={copy}"],
                            capture_output=True, text=True, cwd=ROOT)
    text = result.stdout + result.stderr
    (OUT / f"{name}.log").write_text(text)
    caught = result.returncode != 0 and f"{output} is x" in text \
        and f"XCHECK FAIL: {level}" in text
    print(f"{'caught' if caught else 'MISSED'} {name}: {level}, {output}")
    return caught


def main():
    OUT.mkdir(parents=True, exist_ok=True)
    caught = []

    # the lane's RTL without the reset of axi_arvalid
    lane = OUT / "lane_no_reset/fce_lane.sv"
    plant("rtl/fce_lane.sv", lane,
          "      axi_arvalid <= 1'b0;\n      axi_awvalid <= 1'b0;\n",
          "      axi_awvalid <= 1'b0;\n")
    caught.append(expect_failure("lane_no_reset", "fce_lane", "rtl/fce_lane.sv", lane, "axi_arvalid"))

    # the order partition's netlist with axi_arvalid driven X, which the
    # starts from known values must not excuse as pessimism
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
