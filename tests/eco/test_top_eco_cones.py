import copy
import glob
import os
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPTS = os.path.join(ROOT, "scripts")
CONES = os.path.join(SCRIPTS, "top_eco_cones.py")
PYTHON = os.environ.get("PYTHON_EXE") or "python3"
NLDM = "/opt/orfs/flow/platforms/asap7/lib/NLDM"
LIBERTY = sorted(path for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE") for threshold in ("LVT", "RVT", "SLVT")
                 for path in glob.glob(os.path.join(NLDM, f"asap7sc7p5t_{group}_{threshold}_SS_nldm_*.lib*")))

sys.path.insert(0, SCRIPTS)
import top_eco_cones as cones  # noqa: E402

# the synthesized netlist
NETLIST = """module fce_top(clk, scan_en, scan_in, scan_out, enable, a, b, c, y);
  input clk;
  input scan_en;
  input [11:10] scan_in;
  output [11:10] scan_out;
  input enable;
  input a;
  input b;
  input c;
  output y;
  wire state_clk;
  wire _00_, _01_, _02_, _03_, _04_, _05_, _06_, _07_, _08_, _09_, _10_, _11_;
  ICGx1_ASAP7_75t_R \\u_state_gate.u_cell  (.CLK(clk), .ENA(enable), .GCLK(state_clk), .SE(scan_en));
  AND2x2_ASAP7_75t_R _20_ (.A(a), .B(b), .Y(_00_));
  OR2x2_ASAP7_75t_R _21_ (.A(_04_), .B(c), .Y(_01_));
  XOR2xp5_ASAP7_75t_R _22_ (.A(_05_), .B(a), .Y(_02_));
  NAND2xp5_ASAP7_75t_R _23_ (.A(_06_), .B(_04_), .Y(_03_));
  INVx1_ASAP7_75t_R _24_ (.A(_07_), .Y(y));
  TIELOx1_ASAP7_75t_L _25_ (.L(_08_));
  BUFx2_ASAP7_75t_L _26_ (.A(_08_), .Y(scan_out[10]));
  BUFx2_ASAP7_75t_L _27_ (.A(_08_), .Y(scan_out[11]));
{extra}  DFFHQNx1_ASAP7_75t_L \\state_q[0]$_DFF_P_  (.CLK(state_clk), .D({state_d}), .QN(_04_));
  DFFHQNx1_ASAP7_75t_L \\state_q[1]$_DFF_P_  (.CLK(state_clk), .D(_01_), .QN(_05_));
  DFFHQNx1_ASAP7_75t_L \\count_q$_DFF_P_  (.CLK(clk), .D(_02_), .QN(_06_));
  DFFHQNx1_ASAP7_75t_L \\flag_q$_DFF_P_  (.CLK(clk), .D(_03_), .QN(_07_));
endmodule
"""

# a new mode register that clears state_q[0]
PATCH = """  NOR2xp33_ASAP7_75t_R _28_ (.A(b), .B(c), .Y(_09_));
  DFFHQNx1_ASAP7_75t_L \\mode_q$_DFF_P_  (.CLK(clk), .D(_09_), .QN(_10_));
  AND2x2_ASAP7_75t_R _29_ (.A(_00_), .B(_10_), .Y(_11_));
"""

PORTS = {"clk": "INPUT", "scan_en": "INPUT", "scan_in[10]": "INPUT", "scan_in[11]": "INPUT",
         "scan_out[10]": "OUTPUT", "scan_out[11]": "OUTPUT", "enable": "INPUT", "a": "INPUT", "b": "INPUT",
         "c": "INPUT", "y": "OUTPUT"}
CLOCK_NETS = {"clk", "clknet_0_clk", "state_clk"}
OUTPUT_PINS = {"Y", "QN", "GCLK", "L", "H"}

# the routed database
DATABASE = {
    "clkbuf_0_clk": ("BUFx4_ASAP7_75t_R", 30000, 30000, {"A": "clk", "Y": "clknet_0_clk"}),
    "u_state_gate.u_cell": ("ICGx1_ASAP7_75t_R", 22000, 31000,
                            {"CLK": "clknet_0_clk", "ENA": "enable", "SE": "scan_en", "GCLK": "state_clk"}),
    "input1": ("BUFx2_ASAP7_75t_R", 5000, 12000, {"A": "a", "Y": "net1"}),
    "_20_": ("AND2x2_ASAP7_75t_R", 14000, 14000, {"A": "net1", "B": "b", "Y": "_00_"}),
    "_21_": ("OR2x2_ASAP7_75t_R", 18000, 20000, {"A": "_04_", "B": "c", "Y": "_01_"}),
    "_22_": ("XOR2xp5_ASAP7_75t_R", 26000, 18000, {"A": "_05_", "B": "net1", "Y": "_02_"}),
    "hold1": ("BUFx2_ASAP7_75t_R", 30000, 20000, {"A": "_02_", "Y": "net4"}),
    "_23_": ("NAND2xp5_ASAP7_75t_R", 34000, 24000, {"A": "_06_", "B": "_04_", "Y": "_03_"}),
    "_24_": ("INVx1_ASAP7_75t_R", 40000, 26000, {"A": "_07_", "Y": "net3"}),
    "output2": ("BUFx2_ASAP7_75t_R", 46000, 26000, {"A": "net3", "Y": "y"}),
    "state_q[0]$_DFF_P_": ("SDFHx1_ASAP7_75t_L", 16000, 24000,
                           {"CLK": "state_clk", "D": "_00_", "SE": "scan_en", "SI": "scan_in[10]", "QN": "_04_"}),
    "state_q[1]$_DFF_P_": ("SDFHx1_ASAP7_75t_L", 22000, 24000,
                           {"CLK": "state_clk", "D": "_01_", "SE": "scan_en", "SI": "_04_", "QN": "_05_"}),
    "output3": ("BUFx2_ASAP7_75t_L", 46000, 20000, {"A": "_05_", "Y": "scan_out[10]"}),
    "count_q$_DFF_P_": ("SDFHx1_ASAP7_75t_L", 32000, 16000,
                        {"CLK": "clknet_0_clk", "D": "net4", "SE": "scan_en", "SI": "scan_in[11]", "QN": "_06_"}),
    "flag_q$_DFF_P_": ("SDFHx1_ASAP7_75t_L", 38000, 22000,
                       {"CLK": "clknet_0_clk", "D": "_03_", "SE": "scan_en", "SI": "_06_", "QN": "_07_"}),
    "output4": ("BUFx2_ASAP7_75t_L", 46000, 22000, {"A": "_07_", "Y": "scan_out[11]"}),
    "TAP_0": ("TAPCELL_ASAP7_75t_L", 500, 1215, {}),
}


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def netlist(patched=False):
    return NETLIST.replace("{extra}", PATCH if patched else "").replace("{state_d}", "_11_" if patched else "_00_")


def dump(cells):
    lines = ["U 1000"]
    masters = {}
    for master, x, y, pins in cells.values():
        masters.setdefault(master, set()).update(pins)
    for master, pins in sorted(masters.items()):
        lines += [f"M {master} {pin} {'OUTPUT' if pin in OUTPUT_PINS else 'INPUT'} 0" for pin in sorted(pins)]
    nets = set(PORTS)
    for name, (master, x, y, pins) in cells.items():
        lines.append(f"I {escaped(name)} {master} {x} {y} {'LOCKED' if master.startswith('TAP') else 'PLACED'}")
        lines += [f"C {escaped(name)} {pin} {net}" for pin, net in pins.items()]
        nets.update(pins.values())
    lines += [f"P {port} {direction} {port}" for port, direction in PORTS.items()]
    lines += [f"N {net} {'CLOCK' if net in CLOCK_NETS else 'SIGNAL'} 1" for net in sorted(nets)]
    return "\n".join(lines) + "\n"


# planted faults

def gate_swapped(cells):
    master, x, y, pins = cells["_20_"]
    cells["_20_"] = ("OR2x2_ASAP7_75t_R", x, y, pins)


def clock_moved(cells):
    cells["state_q[1]$_DFF_P_"][3]["CLK"] = "clknet_0_clk"


def chain_broken(cells):
    cells["state_q[1]$_DFF_P_"][3]["SI"] = "net1"


def register_missing(cells):
    del cells["flag_q$_DFF_P_"]


FAULTS = {
    "gate_swapped": (gate_swapped, "FAIL not equivalent: next:state_q[0]/D"),
    "clock_moved": (clock_moved, "FAIL clock of state:state_q[1]: clk in the database, "
                                 "clock:u_state_gate.u_cell in the netlist"),
    "chain_broken": (chain_broken, "FAIL scan: chain 10 ends at no scan_out port, not scan_out[10]"),
    "register_missing": (register_missing, "FAIL missing in the database: next:flag_q/D"),
}


class Run:
    def __init__(self, folder, command):
        self.folder = folder
        self.log = folder / "run.log"
        with open(self.log, "w") as handle:
            self.process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)

    def wait(self):
        status = self.process.wait(timeout=900)
        return status, self.log.read_text()


def write_case(folder, cells, patched=False):
    folder.mkdir()
    (folder / "eco_source.dump").write_text(dump(cells))
    (folder / "1_2_yosys.v").write_text(netlist(patched))
    return ["--dump", str(folder / "eco_source.dump"), "--new", str(folder / "1_2_yosys.v"),
            "--work", str(folder / "work"), "--liberty", *LIBERTY]


@pytest.fixture(scope="module")
def runs(tmp_path_factory):
    assert shutil.which("yosys-abc"), "yosys-abc is not on PATH"
    assert shutil.which(PYTHON), f"no {PYTHON}"
    assert len(LIBERTY) == 15, f"ASAP7 SS liberty incomplete under {NLDM}: {LIBERTY}"

    # start every run at once: each one spends about ten seconds reading the liberty
    home = tmp_path_factory.mktemp("cones")
    started = {}
    cases = {"matching": DATABASE}
    for fault, (plant, _) in FAULTS.items():
        cells = copy.deepcopy(DATABASE)
        plant(cells)
        cases[fault] = cells
    for case, cells in cases.items():
        folder = home / case
        options = write_case(folder, cells)
        started[case] = Run(folder, [PYTHON, CONES, "check", "--report", str(folder / "check.txt")] + options)
    folder = home / "plan"
    options = write_case(folder, DATABASE, patched=True)
    started["plan"] = Run(folder, [PYTHON, CONES, "plan", "--edits", str(folder / "eco.edits"),
                                   "--report", str(folder / "eco_plan.txt")] + options)
    yield started
    for run in started.values():
        if run.process.poll() is None:
            run.process.kill()


@pytest.fixture(scope="module")
def library():
    return cones.read_liberty(LIBERTY)


def fail_lines(output):
    return [line.strip() for line in output.splitlines() if line.strip().startswith("FAIL")]


# matching database

def test_matching_database_passes(runs):
    status, output = runs["matching"].wait()
    assert status == 0, output
    assert any(line.startswith("PASS equivalence") for line in output.splitlines()), output
    assert "endpoints compared 7" in output, output
    assert "scan chain 10: 2 members, ends at scan_out[10]" in output, output
    assert "scan chain 11: 2 members, ends at scan_out[11]" in output, output
    assert not fail_lines(output), output


# faults planted in the database

@pytest.mark.parametrize("fault", sorted(FAULTS))
def test_planted_fault_fails(runs, fault):
    status, output = runs[fault].wait()
    assert status != 0, output
    assert FAULTS[fault][1] in fail_lines(output), output
    assert any(line.startswith("FAIL equivalence") for line in output.splitlines()), output


# plan of a patch and a spoilt edit list

def test_plan_gives_the_patched_netlist(runs):
    status, output = runs["plan"].wait()
    assert status == 0, output
    assert "changed endpoints 1\n  changed next:state_q[0]/D" in output, output
    assert "new endpoints 1\n  new next:mode_q/D" in output, output
    assert "planned netlist against the patched synthesis: 8 endpoints, 0 failures, " \
           "0 endpoints of the database alone" in output, output
    assert not fail_lines(output), output
    edits = (runs["plan"].folder / "eco.edits").read_text().splitlines()
    assert any(line.startswith("cell mode_q$_DFF_P_ SDFHx1_ASAP7_75t_L ") for line in edits), edits


def test_altered_edit_fails(runs, library, tmp_path):
    status, output = runs["plan"].wait()
    assert status == 0, output
    folder = runs["plan"].folder
    edits = (folder / "eco.edits").read_text().splitlines()
    database = cones.read_dump(str(folder / "eco_source.dump"), library)
    new = cones.read_verilog(str(folder / "1_2_yosys.v"), library, database.block_pins)

    # the plan as written
    failures, extra, shared = cones.functional_check(new, cones.apply_edits(database, edits), str(tmp_path), "plan")
    assert failures == [] and shared == 8, failures

    # the patch fed from the mode register's D in place of its QN
    mode = {line.split()[2]: line.split()[3] for line in edits if line.startswith("connect mode_q$_DFF_P_ ")}
    patch = [index for index, line in enumerate(edits) if line.startswith("connect ")
             and line.split()[3] == mode["QN"] and line.split()[2] != "SI"
             and not line.startswith("connect mode_q$_DFF_P_ ")]
    assert len(patch) == 1, edits
    edits[patch[0]] = " ".join(edits[patch[0]].split()[:3] + [mode["D"]])
    failures, extra, shared = cones.functional_check(new, cones.apply_edits(database, edits), str(tmp_path),
                                                     "altered")
    assert "not equivalent: next:state_q[0]/D" in failures, failures
