#!/usr/bin/env python3
"""The CI gate must reject a lane with planted constraint and layout faults."""

import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
WORK_HOME = os.environ.get("WORK_HOME", os.path.join(ROOT, "build", "flow"))
RESULTS = os.path.join(WORK_HOME, "results", "asap7", "fce_lane", "base")

# planted faults and the gate item that must name each
PLANTED = {
    "sdc": "done_ready matches no port",
    "unconstrained": "axi_wdata left without an output delay",
    "macros": "u_sector_hi moved onto u_sector_lo",
    "supply": "VSS of u_sector_lo cut after placement",
    "grid": "VSS of u_sector_lo cut in the floorplan",
}

good = os.path.join(RESULTS, "3_3_place_gp.odb")
if not os.path.isfile(good):
    print(f"FAIL no globally placed lane at {good}: run make lane-gp first")
    print("0 passed, 1 failed")
    sys.exit(1)
bad = {}
for name in ("3_3_place_gp", "2_floorplan"):
    bad[name] = os.path.join(WORK_HOME, "tests", f"ci_flow_bad_{name}.odb")
    os.makedirs(os.path.dirname(bad[name]), exist_ok=True)
    subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", os.path.join(HERE, "break_layout.tcl")],
                   env=dict(os.environ, FCE_GOOD_DB=os.path.join(RESULTS, f"{name}.odb"),
                            FCE_BAD_DB=bad[name]), check=True, capture_output=True)

env = dict(os.environ, FCE_BLOCK="fce_lane", WORK_HOME=WORK_HOME, FCE_GATE_DB=bad["3_3_place_gp"],
           FCE_GRID_DB=bad["2_floorplan"], FCE_SDC=os.path.join(HERE, "bad_lane.sdc"))
run = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "ci_flow_check.py")],
                     capture_output=True, text=True, env=env, timeout=1800)
print(run.stdout)
failed_items = {line.split()[1].rstrip(":") for line in run.stdout.splitlines() if line.startswith("FAIL ")}

passed = failed = 0
if run.returncode != 0:
    passed += 1
    print("PASS the gate exits non-zero on the bad lane")
else:
    failed += 1
    print("FAIL the gate passed the bad lane")
for item, fault in PLANTED.items():
    if item in failed_items:
        passed += 1
        print(f"PASS {item} caught: {fault}")
    else:
        failed += 1
        print(f"FAIL {item} missed: {fault}")
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
