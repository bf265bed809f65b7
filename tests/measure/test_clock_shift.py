"""scripts/measure/clock_shift.py on small arrival files written here: it
finds the stage that a shift comes from, and fails on each bad input."""

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "measure", "clock_shift.py")

# a port, a root buffer, two leaves and three registers, reg_b on a port path;
# after the change the wire into leaf_b is 3 ps slower and reg_z is added
BEFORE = """# arrivals
register\tclk\treg_a\t100.000\t0\treg_a/CLK
pin\treg_a/CLK\t100.000\tleaf_a/Y\t-
pin\tleaf_a/Y\t99.000\tleaf_a/A\t1
pin\tleaf_a/A\t80.000\troot/Y\t-
pin\troot/Y\t60.000\troot/A\t2
pin\troot/A\t1.000\tclk\t-
pin\tclk\t0.000\t-\t-
register\tclk\treg_b\t110.000\t1\treg_b/CLK
pin\treg_b/CLK\t110.000\tleaf_b/Y\t-
pin\tleaf_b/Y\t109.000\tleaf_b/A\t2
pin\tleaf_b/A\t82.000\troot/Y\t-
register\tclk\treg_c\t110.000\t0\treg_c/CLK
pin\treg_c/CLK\t110.000\tleaf_b/Y\t-
end
"""

AFTER = """# arrivals
register\tclk\treg_a\t100.000\t0\treg_a/CLK
pin\treg_a/CLK\t100.000\tleaf_a/Y\t-
pin\tleaf_a/Y\t99.000\tleaf_a/A\t1
pin\tleaf_a/A\t80.000\troot/Y\t-
pin\troot/Y\t60.000\troot/A\t2
pin\troot/A\t1.000\tclk\t-
pin\tclk\t0.000\t-\t-
register\tclk\treg_b\t113.000\t1\treg_b/CLK
pin\treg_b/CLK\t113.000\tleaf_b/Y\t-
pin\tleaf_b/Y\t112.000\tleaf_b/A\t3
pin\tleaf_b/A\t85.000\troot/Y\t-
register\tclk\treg_c\t113.000\t0\treg_c/CLK
pin\treg_c/CLK\t113.000\tleaf_b/Y\t-
register\tclk\treg_z\t113.000\t0\treg_z/CLK
pin\treg_z/CLK\t113.000\tleaf_b/Y\t-
end
"""


def run(tmp_path, before, after):
    paths = []
    for name, text in (("before.tsv", before), ("after.tsv", after)):
        path = tmp_path / name
        if text is not None:
            path.write_text(text)
        paths.append(str(path))
    return subprocess.run([sys.executable, SCRIPT, "--before", paths[0], "--after", paths[1]],
                          capture_output=True, text=True)


def failed(result):
    return result.returncode != 0 and any(line.startswith("FAIL clock_shift")
                                          for line in result.stdout.splitlines())


def test_reports_the_stage_of_a_shift(tmp_path):
    result = run(tmp_path, BEFORE, AFTER)
    assert result.returncode == 0, result.stdout + result.stderr
    lines = result.stdout.splitlines()
    assert "clk: 3 registers in both, 1 added, 0 removed" in lines
    assert "clk: latency shift of the registers in both +0.0 / +2.0 / +3.0 ps (min / mean / max)" in lines
    stages = lines[lines.index(next(line for line in lines if "own share of the shift" in line)) + 1]
    assert stages.split() == ["+3.00", "leaf_b/A", "(from", "root/Y)"]
    # stages with no share of their own are left out
    assert not any("leaf_a" in line for line in lines), result.stdout
    # the port register reg_b, 3 ps later from leaf_b/A down
    assert "clk after: mean of all registers 109.8 ps, port registers +3.2 to +3.2 ps from it, " \
        "furthest reg_b (+3.2 ps)" in lines, result.stdout
    assert lines[-3].split() == ["82.0", "85.0", "+3.0", "+3.0", "leaf_b/A"], result.stdout
    assert lines[-1].split() == ["110.0", "113.0", "+3.0", "+0.0", "reg_b/CLK"], result.stdout


def test_fails_on_an_unfinished_file(tmp_path):
    assert failed(run(tmp_path, BEFORE, AFTER.replace("end\n", "")))


def test_fails_on_an_unread_line(tmp_path):
    assert failed(run(tmp_path, BEFORE, AFTER.replace("pin\treg_c/CLK\t113.000", "pin\treg_c/CLK\tlate")))


def test_fails_on_a_missing_file(tmp_path):
    assert failed(run(tmp_path, BEFORE, None))


def test_fails_without_a_register_in_both(tmp_path):
    assert failed(run(tmp_path, BEFORE, AFTER.replace("reg_", "other_")))


def test_fails_when_a_clock_pin_has_no_network(tmp_path):
    assert failed(run(tmp_path, BEFORE, AFTER.replace("pin\treg_z/CLK\t113.000\tleaf_b/Y\t-\n", "")))


def test_fails_when_the_network_breaks_off(tmp_path):
    assert failed(run(tmp_path, BEFORE, AFTER.replace("pin\tleaf_b/A\t85.000\troot/Y\t-\n", "")))
