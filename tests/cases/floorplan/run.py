#!/usr/bin/env python3
"""The floorplan check must reject bad_lane.def, and for each planted fault."""

import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

# planted faults and the check that must name each
PLANTED = {
    "outline": "a die of 82.08 x 108 um against 112.32 x 125.01",
    "utilization": "ten cells in a full-size core",
    "macro_facing/u_sector_lo.u_macro": "west SRAM unmirrored, pins toward the die edge",
    "keepout/u_sector_lo.u_macro": "a buffer inside the west SRAM's halo",
    "pin_edges": "axi_arvalid on the north edge",
    "routing_layers": "disp_valid pin and a signal wire on M7",
    "chain/0": "chain 0 ends on a synchronizer's first stage",
    "chain_count": "one chain incomplete",
    "chain_coverage": "a scan flop left off the chains",
    "chain_synchronizers": "a reset-synchronizer flop on chain 0",
    "scan_enable": "loose_d's SE not on scan_en",
}

env = dict(os.environ, FCE_BLOCK="fce_lane", FCE_STAGE="placed",
           FCE_DB=os.path.join(HERE, "bad_lane.def"),
           PLATFORM_DIR=os.path.join(FLOW_HOME, "platforms", "asap7"))
run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit",
                      os.path.join(ROOT, "scripts", "check_floorplan.tcl")],
                     capture_output=True, text=True, env=env, timeout=600)
print(run.stdout)
failed_checks = {line.split()[1].rstrip(":") for line in run.stdout.splitlines()
                 if line.startswith("FAIL ")}

passed = failed = 0
if run.returncode != 0 and "passed," in run.stdout:
    passed += 1
    print("PASS the check exits non-zero on the bad floorplan")
else:
    failed += 1
    print(f"FAIL the check exited {run.returncode} on the bad floorplan")
for check, fault in PLANTED.items():
    if check in failed_checks:
        passed += 1
        print(f"PASS {check} caught: {fault}")
    else:
        failed += 1
        print(f"FAIL {check} missed: {fault}")
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
