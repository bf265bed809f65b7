#!/usr/bin/env python3
"""top_check.tcl must pass the placed top and fail each planted fault on its own check."""

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "scripts", "top_check.tcl")

# fault name, check that must fail, odb edit
FAULTS = [
    ("lane_gap", "south_row", """
set inst [$block findInst u_lane3]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 10000}] $y
"""),
    ("pin_off_track", "axi_pins", """
set pin [lindex [[$block findBTerm {lane2_axi_wdata[5]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set moved [list [expr {[$box xMin] + 144}] [$box yMin] [expr {[$box xMax] + 144}] [$box yMax]]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer {*}$moved
"""),
    ("buffer_bypassed", "axi_pins", """
set port [$block findBTerm {lane1_axi_awaddr[20]}]
set outer [$port getNet]
set buffer [[lindex [$outer getITerms] 0] getInst]
set inner [[$buffer findITerm A] getNet]
odb::dbInst_destroy $buffer
$port disconnect
odb::dbNet_destroy $outer
$port connect $inner
"""),
    ("buffer_in_channel", "axi_buffers", """
set net [[$block findBTerm {lane1_axi_rdata[0]}] getNet]
set buffer [[lindex [$net getITerms] 0] getInst]
lassign [$buffer getLocation] x y
$buffer setLocation $x [expr {[[[$block findInst u_lane1] getBBox] yMax] + 2000}]
"""),
    ("clock_pin_north", "edge_pins", """
set pin [lindex [[$block findBTerm clk] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set die [$block getDieArea]
set moved [list [$box xMin] [expr {[$die yMax] - 2000}] [$box xMax] [expr {[$die yMax] - 2000 + [$box getDY]}]]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer {*}$moved
"""),
    ("gate_enable_tied", "scan_enable", """
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set enable [$inst findITerm SE]
    $enable disconnect
    $enable connect [[$block findBTerm scan_mode] getNet]
    break
  }
}
"""),
    ("flop_on_pclk", "chain/10", """
set pclk [[$block findBTerm pclk] getNet]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [string match *u_table* [$inst getName]]} {
    set clock [$inst findITerm CLK]
    $clock disconnect
    $clock connect $pclk
    break
  }
}
"""),
    ("partition_chain_cut", "chain/4", """
set net [[$block findBTerm {scan_out[4]}] getNet]
while 1 {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
    }
  }
  if {![string match BUF* [[$inst getMaster] getName]]} {
    break
  }
  set net [[$inst findITerm A] getNet]
}
[$inst findITerm SI] disconnect
"""),
    ("flop_north_east", "own_logic", """
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set die [$block getDieArea]
    $inst setLocation [expr {[$die xMax] - 20000}] [expr {[$die yMax] - 20000}]
    break
  }
}
"""),
    ("lane_unpowered", "supply/VDD", """
set box [[$block findInst u_lane2] getBBox]
foreach swire [[$block findNet VDD] getSWires] {
  foreach wire [$swire getWires] {
    if {[$wire isVia] && [$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax]
        && [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
      odb::dbSBox_destroy $wire
    }
  }
}
"""),
]


def run_check(database):
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", CHECK],
                            env=dict(os.environ, FCE_DB=database), capture_output=True, text=True)
    return result.returncode, result.stdout


def main():
    database = sys.argv[1]
    scratch = os.path.join(ROOT, "build", "top_views", "check_faults")
    os.makedirs(scratch, exist_ok=True)

    code, output = run_check(database)
    clean = code == 0 and "FAIL" not in output and "top_check fce_top:" in output
    print(f"{'PASS' if clean else 'FAIL'} clean: the placed top passes")
    if not clean:
        print(output)
    failures = 0 if clean else 1

    for name, check, edit in FAULTS:
        faulty = os.path.join(scratch, f"{name}.odb")
        script = os.path.join(scratch, f"{name}.tcl")
        with open(script, "w") as handle:
            handle.write(f"read_db {database}\nset block [ord::get_db_block]\n{edit}\nwrite_db {faulty}\n")
        planted = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                                 capture_output=True, text=True)
        if planted.returncode != 0 or not os.path.isfile(faulty):
            print(f"FAIL {name}: the fault could not be planted\n{planted.stdout}{planted.stderr}")
            failures += 1
            continue
        code, output = run_check(faulty)
        caught = code != 0 and any(line.startswith(f"FAIL {check}:") for line in output.splitlines())
        print(f"{'PASS' if caught else 'FAIL'} {name}: {check} "
              f"{'rejects' if caught else 'does not reject'} it")
        if not caught:
            failures += 1
            print(output)
        os.remove(faulty)

    print(f"top_check_test: {len(FAULTS) + 1 - failures} of {len(FAULTS) + 1} as expected")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
