#!/usr/bin/env python3
"""The floorplan check must reject each bad floorplan, and name each planted fault."""

import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

# planted faults of each bad floorplan and the check that must name each
CASES = {
    "bad_lane.def": ("fce_lane", {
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
    }),
    "bad_order.def": ("fce_order", {
        "outline": "a die of 200.016 x 49.41 um against 234.36 x 49.41",
        "utilization": "nine cells in the core",
        "macro_facing/u_ram_west": "west SRAM unmirrored, pins toward the die edge",
        "keepout/u_ram_west": "a buffer inside the west SRAM's halo",
        "pin_edges": "axi_arvalid south, lreq_valid north and done east",
        "pin_names": "a port with no edge rule",
        "chain_count": "chain 1 ends without scan_out[1]",
    }),
}

passed = failed = 0
for case, (block, planted) in CASES.items():
    env = dict(os.environ, FCE_BLOCK=block, FCE_STAGE="placed",
               FCE_DB=os.path.join(HERE, case),
               PLATFORM_DIR=os.path.join(FLOW_HOME, "platforms", "asap7"))
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit",
                          os.path.join(ROOT, "scripts", "check_floorplan.tcl")],
                         capture_output=True, text=True, env=env, timeout=600)
    print(run.stdout)
    failed_checks = {line.split()[1].rstrip(":") for line in run.stdout.splitlines()
                     if line.startswith("FAIL ")}

    if run.returncode != 0 and "passed," in run.stdout:
        passed += 1
        print(f"PASS {case}: the check exits non-zero")
    else:
        failed += 1
        print(f"FAIL {case}: the check exited {run.returncode}")
    for check, fault in planted.items():
        if check in failed_checks:
            passed += 1
            print(f"PASS {case}: {check} caught: {fault}")
        else:
            failed += 1
            print(f"FAIL {case}: {check} missed: {fault}")
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
