"""The hand-off's SDC sessions must pass correct files and fail bad ones."""

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HANDOFF = os.path.join(ROOT, "scripts", "handoff.py")
SDC_SCRIPT = os.path.join(ROOT, "scripts", "handoff_sdc.tcl")
# the routed lane of the base revision, for the write session
LANE_RESULTS = os.path.join(ROOT, "build", "flow", "results", "asap7", "fce_lane", "eco")

NETLIST = """module fce_lane (clk, scan_en, scan_mode, d, q);
  input clk, scan_en, scan_mode, d;
  output q;
  wire gated;
  AND3x1_ASAP7_75t_R u_gate (.A(d), .B(scan_en), .C(scan_mode), .Y(gated));
  DFFHQNx1_ASAP7_75t_R u_reg (.CLK(clk), .D(gated), .QN(q));
endmodule
"""


def constraints(period="980.4000", scan_en="0", scan_mode="0", extra=""):
    lines = [
        "current_design fce_lane",
        f"create_clock -name clk -period {period} [get_ports {{clk}}]",
        "set_propagated_clock [get_clocks {clk}]",
        "set_input_delay 100.0000 -clock [get_clocks {clk}] -max -reference_pin [get_pins {u_reg/CLK}]"
        " [get_ports {d}]",
        "set_output_delay 100.0000 -clock [get_clocks {clk}] -max [get_ports {q}]",
    ]
    if scan_en is not None:
        lines.append(f"set_case_analysis {scan_en} [get_ports {{scan_en}}]")
    if scan_mode is not None:
        lines.append(f"set_case_analysis {scan_mode} [get_ports {{scan_mode}}]")
    return "\n".join(lines) + "\n" + extra


def read_back(tmp_path, text, mode="func", period="980.4", level="fce_lane", views=None, netlist=None):
    if netlist is None:
        netlist = tmp_path / "fce_lane.v"
        netlist.write_text(NETLIST)
    sdc = tmp_path / f"fce_lane.base.{mode}.sdc"
    if text is not None:
        sdc.write_text(text)
    command = [sys.executable, HANDOFF, "check", "--level", level, "--sdc", str(sdc), "--netlist", str(netlist),
               "--mode", mode, "--period", period, "--log", str(tmp_path / "check.log")]
    if views:
        command += ["--views", views]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def failed(result, words):
    status, output = result
    return status != 0 and "FAIL" in output and words in output


# correct files

def test_function_mode_passes(tmp_path):
    status, output = read_back(tmp_path, constraints())
    assert status == 0, output
    assert "PASS fce_lane.base.func.sdc: clk 980.4" in output and "scan_en 0, scan_mode 0" in output, output


def test_shift_mode_passes(tmp_path):
    status, output = read_back(tmp_path, constraints("10000.0000", "1", "1"), mode="shift", period="10000.0")
    assert status == 0, output
    assert "scan_en 1, scan_mode 1" in output, output


# wrong period or mode

def test_wrong_period_fails(tmp_path):
    # the flow's period in place of the base revision's
    result = read_back(tmp_path, constraints(period="943.0000"))
    assert failed(result, "clk period 943"), result[1]


def test_function_period_in_shift_fails(tmp_path):
    result = read_back(tmp_path, constraints("980.4000", "1", "1"), mode="shift", period="10000.0")
    assert failed(result, "not 10000.0"), result[1]


def test_scan_enable_high_in_function_fails(tmp_path):
    result = read_back(tmp_path, constraints(scan_en="1"))
    assert failed(result, "scan_en case value '1', not 0"), result[1]


def test_free_scan_mode_fails(tmp_path):
    # the flow's own mode leaves both enables free
    result = read_back(tmp_path, constraints(scan_mode=None))
    assert failed(result, "scan_mode case value"), result[1]


def test_missing_clock_fails(tmp_path):
    text = constraints().replace("-name clk", "-name core_clk").replace("get_clocks {clk}", "get_clocks {core_clk}")
    result = read_back(tmp_path, text)
    assert failed(result, "no clock clk"), result[1]


# files that cannot be read as they stand

def test_unknown_name_fails(tmp_path):
    result = read_back(tmp_path, constraints(extra="set_load 4.0000 [get_ports {nowhere}]\n"))
    assert failed(result, "not found"), result[1]


def test_unknown_command_fails(tmp_path):
    result = read_back(tmp_path, constraints(extra="set_port_budget 0.5 [get_ports {d}]\n"))
    assert failed(result, "invalid command name"), result[1]


def test_sourced_helper_fails(tmp_path):
    helper = tmp_path / "helper.tcl"
    helper.write_text("set outside {-clock clk}\n")
    result = read_back(tmp_path, f"source {helper}\n" + constraints())
    assert failed(result, "not self-contained"), result[1]


def test_missing_sdc_fails(tmp_path):
    result = read_back(tmp_path, None)
    assert failed(result, "no file"), result[1]


def test_missing_netlist_fails(tmp_path):
    result = read_back(tmp_path, constraints(), netlist=tmp_path / "missing.v")
    assert failed(result, "no file"), result[1]


def test_top_without_partition_views_fails(tmp_path):
    result = read_back(tmp_path, constraints(), level="fce_top", views=str(tmp_path / "no_views"))
    assert failed(result, "no view"), result[1]


# writing

def test_write_fails_on_name_that_matches_nothing(tmp_path):
    # write_sdc would drop the constraint without a word
    database = os.path.join(LANE_RESULTS, "6_final.odb")
    assert os.path.isfile(database), f"no routed lane to write from: {database}"
    with open(os.path.join(ROOT, "constraints", "fce_lane.sdc")) as handle:
        text = handle.read()
    constraints = tmp_path / "fce_lane.sdc"
    constraints.write_text(text + "set_load 4 [get_ports {nowhere}]\n")
    sdc = tmp_path / "fce_lane.base.func.sdc"
    environment = dict(os.environ, HANDOFF_ACTION="write", HANDOFF_LEVEL="fce_lane", HANDOFF_DB=database,
                       HANDOFF_SPEF=os.path.join(LANE_RESULTS, "6_final.spef"), HANDOFF_CONSTRAINTS=str(constraints),
                       HANDOFF_SDC=str(sdc), SIGNOFF_MODE="func", CLK_PERIOD="980.4")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", SDC_SCRIPT], capture_output=True,
                            text=True, env=environment, cwd=ROOT)
    assert result.returncode != 0 and "FAIL fce_lane.sdc in func: warnings while read" in result.stdout, \
        result.stdout[-2000:]
    assert not sdc.exists()
