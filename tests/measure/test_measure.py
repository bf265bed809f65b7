"""Each measurement under scripts/measure must fail on a bad input."""

import os
import re
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
MEASURE = os.path.join(ROOT, "scripts", "measure")
WORK_HOME = os.environ.get("MEASURE_WORK_HOME", os.path.join(ROOT, "build", "flow"))
TREE_WORK_HOME = os.environ.get("MEASURE_TREE_WORK_HOME", WORK_HOME)
OUT = os.path.join(os.environ.get("MEASURE_OUT", os.path.join(ROOT, "build", "measure")), "tests")
OPENROAD = ["openroad", "-no_init", "-no_splash", "-exit"]


def results(level, work_home=WORK_HOME):
    return os.path.join(work_home, "results", "asap7", level, "base")


def latest(level, tree=False):
    command = [sys.executable, os.path.join(MEASURE, "latest_db.py"),
               results(level, TREE_WORK_HOME if tree else WORK_HOME)]
    if tree:
        command.insert(2, "--tree")
    path = subprocess.run(command, capture_output=True, text=True, check=True).stdout.strip()
    assert os.path.isfile(path), f"no database to build the bad input from: {path}"
    return path


def run(tool, script, **settings):
    env = dict(os.environ)
    env.update(settings)
    return subprocess.run(tool + [os.path.join(MEASURE, script)], capture_output=True, text=True,
                          env=env, cwd=ROOT)


def failed(result, name):
    """The run exits non-zero with a FAIL line for the named check."""
    lines = [line for line in result.stdout.splitlines() if line.startswith("FAIL " + name)]
    return result.returncode != 0 and bool(lines)


def edited(source, name, edit):
    """A copy of a database with a Tcl edit applied to its block."""
    os.makedirs(OUT, exist_ok=True)
    target = os.path.join(OUT, name + ".odb")
    script = os.path.join(OUT, name + ".tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {{{source}}}\nset block [ord::get_db_block]\n{edit}\n"
                     f"write_db {{{target}}}\n")
    result = subprocess.run(OPENROAD + [script], capture_output=True, text=True)
    assert result.returncode == 0 and os.path.isfile(target), result.stdout[-2000:]
    return target


# utilization

def test_utilization_fails_without_hold_buffers():
    # the lane after the tree lies in its band, and about two points lower without them
    bad = edited(latest("fce_lane", tree=True), "no_hold_buffers", """
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
""")
    result = run(OPENROAD, "utilization.tcl", MEASURE_LEVEL="fce_lane", MEASURE_DB=bad)
    assert failed(result, "utilization"), result.stdout[-2000:]


def test_utilization_fails_on_wrong_level():
    result = run(OPENROAD, "utilization.tcl", MEASURE_LEVEL="fce_order", MEASURE_DB=latest("fce_lane"))
    assert failed(result, "setup"), result.stdout[-2000:]


def test_utilization_fails_without_database():
    result = run(OPENROAD, "utilization.tcl", MEASURE_LEVEL="fce_lane",
                 MEASURE_DB=os.path.join(OUT, "missing.odb"))
    assert failed(result, "setup"), result.stdout[-2000:]


# slvt share

def test_slvt_fails_when_every_cell_is_slvt():
    bad = edited(latest("fce_lane"), "slvt_everywhere", """
set db [ord::get_db]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_(L|R)$} $name _SL twin]} {
    set master [$db findMaster $twin]
    if {$master ne "NULL"} {
      $inst swapMaster $master
    }
  }
}
""")
    result = run(OPENROAD, "slvt.tcl", MEASURE_DB=bad)
    assert failed(result, "slvt"), result.stdout[-2000:]


# channels

def move_instance(name, dx, dy):
    return f"""
set inst [$block findInst {name}]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {{$x + [ord::microns_to_dbu {dx}]}}] [expr {{$y + [ord::microns_to_dbu {dy}]}}]
"""


def test_channels_fail_on_wide_lane_gap():
    bad = edited(latest("fce_top"), "lane_gap", move_instance("u_lane3", 10.0, 0.0))
    result = run(OPENROAD, "channels.tcl", MEASURE_DB=bad)
    assert failed(result, "channel/u_lane2-u_lane3"), result.stdout[-2000:]


def test_channels_fail_on_raised_order_partition():
    bad = edited(latest("fce_top"), "order_raised", move_instance("u_order", 0.0, 5.0))
    result = run(OPENROAD, "channels.tcl", MEASURE_DB=bad)
    assert failed(result, "channel/lanes-u_order"), result.stdout[-2000:]


# clock latency at the port registers

def test_port_clock_fails_without_tree():
    placed = os.path.join(results("fce_lane"), "3_place.odb")
    assert os.path.isfile(placed)
    result = run(OPENROAD, "port_clock.tcl", MEASURE_DB=placed, MEASURE_CORNER="SS")
    assert failed(result, "setup"), result.stdout[-2000:]


def test_port_clock_fails_on_late_port_register():
    # eight buffers in front of the clock pin of the register behind axi_awaddr[28]
    bad = edited(latest("fce_lane", tree=True), "late_port_register", """
set net [[$block findBTerm {axi_awaddr[28]}] getNet]
set flop NULL
for {set depth 0} {$depth < 6} {incr depth} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    break
  }
  set inst [$driver getInst]
  if {[$inst findITerm CLK] ne "NULL"} {
    set flop $inst
    break
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      break
    }
  }
}
if {$flop eq "NULL"} {
  error "no register behind axi_awaddr\\[28\\]"
}
set pin [$flop findITerm CLK]
set previous [$pin getNet]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
lassign [$flop getLocation] x y
for {set index 0} {$index < 8} {incr index} {
  set buffer [odb::dbInst_create $block $master late_clock_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  set previous [odb::dbNet_create $block late_clock_net_$index]
  [$buffer findITerm Y] connect $previous
}
$pin disconnect
$pin connect $previous
""")
    result = run(OPENROAD, "port_clock.tcl", MEASURE_DB=bad, MEASURE_CORNER="SS")
    assert failed(result, "port_skew/clk"), result.stdout[-2000:]


# flat timing

LEVELS = ["fce_top", "fce_lane", "fce_order"]
VARIABLES = {"fce_top": "TOP", "fce_lane": "LANE", "fce_order": "ORDER"}


@pytest.fixture(scope="module")
def placed_netlists():
    """Netlists and estimated parasitics of the placed levels."""
    folder = os.path.join(OUT, "netlists")
    files = {}
    for level in LEVELS:
        netlist = os.path.join(folder, level + ".v")
        spef = os.path.join(folder, level + ".spef")
        result = run(OPENROAD, "write_netlist.tcl", MEASURE_DB=os.path.join(results(level), "3_place.odb"),
                     MEASURE_NETLIST=netlist, MEASURE_SPEF_OUT=spef, MEASURE_CORNER="SS")
        assert result.returncode == 0, result.stdout[-2000:]
        files[level] = (netlist, spef)
    return files


def flat(files, spefs, **settings):
    values = {"FLAT_MODE": "func", "FLAT_CORNER": "SS", "FLAT_CLOCK_TREE": "0"}
    for level in LEVELS:
        values[f"FLAT_{VARIABLES[level]}_NETLIST"] = files[level][0]
        values[f"FLAT_{VARIABLES[level]}_SPEF"] = spefs.get(level, "")
    values.update(settings)
    return run(["sta", "-no_init", "-no_splash", "-exit"], "flat_timing.tcl", **values)


def test_flat_fails_on_missing_parasitics(placed_netlists):
    spefs = {level: placed_netlists[level][1] for level in LEVELS}
    spefs["fce_order"] = os.path.join(OUT, "missing.spef")
    assert failed(flat(placed_netlists, spefs), "parasitics")


def test_flat_fails_when_a_level_has_no_parasitics(placed_netlists):
    spefs = {"fce_top": placed_netlists["fce_top"][1]}
    assert failed(flat(placed_netlists, spefs), "parasitics")


def test_flat_fails_on_unannotated_instance(placed_netlists):
    # the lane's header and one net that the lane lacks annotate nothing inside the lanes
    empty = os.path.join(OUT, "fce_lane_header.spef")
    with open(placed_netlists["fce_lane"][1]) as source, open(empty, "w") as target:
        for line in source:
            if line.startswith(("*NAME_MAP", "*PORTS", "*D_NET")):
                break
            target.write(line)
        target.write("\n*D_NET no_such_net 0.1\n*CONN\n*P no_such_port I\n*CAP\n1 no_such_port 0.1\n*END\n")
    spefs = {level: placed_netlists[level][1] for level in LEVELS}
    spefs["fce_lane"] = empty
    result = flat(placed_netlists, spefs)
    assert failed(result, "parasitics/u_lane0"), result.stdout[-3000:]


def test_flat_fails_on_negative_slack(placed_netlists):
    result = flat(placed_netlists, {}, CLK_PERIOD="600")
    assert failed(result, "setup/func/SS"), result.stdout[-3000:]


def without_boundary_nets(source, target, instances=None):
    """A copy of a SPEF without the nets that touch a partition: in the top's
    file those on a partition's pin, in a partition's file those on a port."""
    ids = set()
    with open(source) as handle, open(target, "w") as out:
        block = []
        in_map = False
        for line in handle:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith(("*PORTS", "*D_NET")):
                in_map = False
            if in_map and instances:
                fields = line.split()
                if len(fields) == 2 and fields[1] in instances:
                    ids.add(fields[0])
            if line.startswith("*D_NET"):
                block = [line]
                continue
            if block:
                block.append(line)
                if line.startswith("*END"):
                    text = "".join(block)
                    touches = any(f"*I {key}:" in text for key in ids) if instances else "\n*P " in text
                    if not touches:
                        out.write(text)
                    block = []
                continue
            out.write(line)


def test_flat_fails_on_boundary_nets_without_wire(placed_netlists):
    # the nets that cross a partition's edge lose their wires in every file
    spefs = {}
    for level in LEVELS:
        target = os.path.join(OUT, f"{level}_no_boundary.spef")
        instances = {"u_lane0", "u_lane1", "u_lane2", "u_lane3", "u_order"} if level == "fce_top" else None
        without_boundary_nets(placed_netlists[level][1], target, instances)
        spefs[level] = target
    result = flat(placed_netlists, spefs)
    assert failed(result, "parasitics/boundary"), result.stdout[-3000:]


def test_flat_fails_on_unclocked_register(placed_netlists):
    # one register of the top has its clock pin on a constant
    source, _ = placed_netlists["fce_top"]
    target = os.path.join(OUT, "fce_top_unclocked.v")
    with open(source) as handle:
        text = handle.read()
    text, count = re.subn(r"(\n\s*(?:DFF|SDF)\w+\s+\S+\s*\([^;]*?)\.CLK\([^)]*\)", r"\1.CLK(1'b0)", text, count=1)
    assert count == 1, "no register in the top's netlist"
    with open(target, "w") as handle:
        handle.write(text)
    files = dict(placed_netlists)
    files["fce_top"] = (target, placed_netlists["fce_top"][1])
    result = flat(files, {})
    assert failed(result, "clocked/func/SS"), result.stdout[-3000:]
