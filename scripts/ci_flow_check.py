#!/usr/bin/env python3
"""Gate a globally placed partition on its constraints, macros and supplies."""

import os
import re
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SECTIONS = ["sdc", "unconstrained", "macros", "supply", "grid"]


def flow_settings(objects):
    settings = {}
    with open(os.path.join(objects, "vars.sh")) as handle:
        for line in handle:
            if line.startswith("export ") and "=" in line:
                name, value = line[len("export "):].strip().split("=", 1)
                flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
                settings[name] = " ".join(shlex.split(value.replace("${FLOW_HOME}", flow_home)))
    return settings


def sections(text):
    found = {}
    for name in SECTIONS:
        match = re.search(rf"^SECTION {name}\n(.*?)^END {name}$", text, re.S | re.M)
        if match:
            found[name] = match.group(1).splitlines()
    return found


def main():
    block = os.environ["FCE_BLOCK"]
    work_home = os.environ["WORK_HOME"]
    base = os.path.join("asap7", block, "base")
    results = os.path.join(work_home, "results", base)
    logs = os.path.join(work_home, "logs", base)
    settings = flow_settings(os.path.join(work_home, "objects", base))

    env = dict(os.environ)
    env.update({
        "FCE_GATE_DB": os.environ.get("FCE_GATE_DB", os.path.join(results, "3_3_place_gp.odb")),
        "FCE_RESULTS": results,
        "FCE_SDC": os.environ.get("FCE_SDC", settings["FCE_SDC"]),
        "PLATFORM_DIR": settings["PLATFORM_DIR"],
        "SLOW_LIB_FILES": settings["SLOW_LIB_FILES"],
        "FAST_LIB_FILES": settings["FAST_LIB_FILES"],
    })
    verdicts = []

    def verdict(ok, name, detail):
        verdicts.append(ok)
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")

    output = ""
    for part, database in (("placed", env["FCE_GATE_DB"]),
                           ("grid", os.environ.get("FCE_GRID_DB", os.path.join(results, "2_floorplan.odb")))):
        log_path = os.path.join(logs, f"ci_flow_check_{part}.log")
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit",
                              os.path.join(ROOT, "scripts", "ci_flow_check.tcl")],
                             capture_output=True, text=True, timeout=1800,
                             env=dict(env, FCE_GATE_PART=part, FCE_GATE_DB=database))
        with open(log_path, "w") as handle:
            handle.write(run.stdout + run.stderr)
        verdict(run.returncode == 0, f"openroad_{part}", f"exit {run.returncode}, log {log_path}")
        output += run.stdout
    found = sections(output)
    for name in SECTIONS:
        if name not in found:
            verdict(False, name, "section missing from the report")

    # flow errors in the stage logs
    errors = []
    for log in sorted(os.listdir(logs)):
        if log.endswith(".log") and log[0].isdigit():
            with open(os.path.join(logs, log), errors="replace") as handle:
                errors += [f"{log}: {line.strip()}" for line in handle if "[ERROR" in line]
    verdict(not errors, "flow_errors", f"{len(errors)} errors in the stage logs {errors[:3]}")

    if "sdc" in found:
        messages = [line for line in found["sdc"] if re.search(r"warning|error", line, re.I)]
        verdict(not messages, "sdc", f"{len(messages)} messages while reading the SDC {messages[:5]}")

    if "unconstrained" in found:
        lines = found["unconstrained"]
        finished = "check_setup finished" in lines
        messages = [line for line in lines if line.strip() and line != "check_setup finished"]
        verdict(finished and not messages, "unconstrained",
                f"check_setup {'finished' if finished else 'did not finish'}, "
                f"{len(messages)} lines of findings {messages[:5]}")

    if "macros" in found:
        lines = found["macros"]
        counts = [int(m.group(1)) for line in lines for m in [re.match(r"macro_count (\d+)$", line)] if m]
        rows = [re.match(r"macro (\S+) (\S+) problems (\d+)(.*)$", line) for line in lines if line.startswith("macro ")]
        bad = [f"{row.group(1)}:{row.group(4).strip()}" for row in rows if not row or int(row.group(3))]
        verdict(counts == [2] and len(rows) == 2 and not bad, "macros",
                f"{counts} macros, {len(rows)} reported, problems {bad}")

    if "supply" in found:
        lines = found["supply"]
        loose = [int(m.group(1)) for line in lines for m in [re.match(r"unconnected_supply_pins (\d+)", line)] if m]
        verdict(loose == [0], "supply", f"supply pins without a net {loose}")

    if "grid" in found:
        lines = found["grid"]
        grids = {m.group(1): m.group(2) for line in lines for m in [re.match(r"grid (\S+) (passed|failed)", line)] if m}
        pins = [m.groups() for line in lines for m in [re.match(r"macro_supply (\S+) (\S+)$", line)] if m]
        wrong = [pin for pin, net in pins if net != pin.rsplit("/", 1)[1]]
        verdict(grids == {"VDD": "passed", "VSS": "passed"} and len(pins) == 4 and not wrong, "grid",
                f"grids {grids}, {len(pins)} macro supply pins, {len(wrong)} off their net {wrong}")

    failed = verdicts.count(False)
    print(f"ci-flow: {verdicts.count(True)} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
