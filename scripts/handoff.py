#!/usr/bin/env python3
"""Hand-off views of one revision from the databases that its sign-off
configurations name, and the read-back of a written SDC."""

import argparse
import os
import shutil
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEVELS = ["fce_lane", "fce_order", "fce_top"]
PARTITIONS = ["fce_lane", "fce_order"]
CORNERS = ["slow", "typical", "fast"]
CORNER_NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}
SHIFT_PERIOD = "10000.0"
SDC_SCRIPT = os.path.join(ROOT, "scripts", "handoff_sdc.tcl")
ABSTRACT_SCRIPT = os.path.join(ROOT, "scripts", "top_abstract.tcl")
OPENROAD = ["openroad", "-no_init", "-no_splash", "-exit"]
STA = ["sta", "-no_init", "-no_splash", "-exit"]
# settings of the caller's environment that would change what the
# constraints or the abstract sessions read
CLEARED = ["SIGNOFF_MODE", "SIGNOFF_CORNER", "SIGNOFF_ROLE", "CLK_PERIOD"]


class HandoffError(Exception):
    pass


# release 1.1 changes only the top, so its partitions are release 1.0's of the
# same period
PARTITION_REVISION = {"base": "base", "1g06": "1g06", "r11": "base", "r11_1g06": "1g06"}


def config_path(level, revision):
    if level != "fce_top":
        revision = PARTITION_REVISION[revision]
    name = level if revision == "base" else f"{level}_{revision}"
    return os.path.join(ROOT, "signoff", f"{name}.toml")


def read_config(level, revision):
    path = config_path(level, revision)
    if not os.path.isfile(path):
        raise HandoffError(f"no sign-off configuration {path}")
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    odb = config.get("files", {}).get("odb")
    if not odb:
        raise HandoffError(f"{path} names no routed database under [files]")
    modes = config.get("mode", [])
    names = [mode.get("name") for mode in modes]
    if names != ["func", "shift"]:
        raise HandoffError(f"{path} has modes {names}, not func and shift")
    for mode in modes:
        if mode.get("sdc") != [f"constraints/{level}.sdc"]:
            raise HandoffError(f"{path} mode {mode['name']} reads {mode.get('sdc')}, not constraints/{level}.sdc")
    views = config.get("vars", {}).get("views")
    return {
        "config": os.path.relpath(path, ROOT),
        "odb": os.path.join(ROOT, odb),
        "modes": modes,
        "views": os.path.join(ROOT, views) if views else None,
    }


def clean_environment(**settings):
    environment = {key: value for key, value in os.environ.items() if key not in CLEARED}
    environment.update(settings)
    return environment


def run(command, environment, log):
    with open(log, "w") as handle:
        status = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        lines = handle.read().splitlines()
    return status.returncode, lines


def read_back(level, sdc, netlist, period, case, views, log):
    """One written SDC in a fresh sta session: the line it printed and whether it passed."""
    environment = clean_environment(HANDOFF_ACTION="check", HANDOFF_LEVEL=level, HANDOFF_SDC=sdc,
                                    HANDOFF_NETLIST=netlist, HANDOFF_PERIOD=period, HANDOFF_CASE=case,
                                    HANDOFF_VIEWS=views or "")
    status, lines = run(STA + [SDC_SCRIPT], environment, log)
    verdicts = [line for line in lines if line.startswith(("PASS ", "FAIL "))]
    if status == 0 and len(verdicts) == 1 and verdicts[0].startswith("PASS "):
        return True, verdicts[0]
    if verdicts:
        return False, verdicts[-1]
    tail = lines[-1] if lines else "no output"
    return False, f"FAIL {os.path.basename(sdc)}: exit {status}, {tail} (see {log})"


# manifest

def describe(revision, period, name):
    if name == "README.rst":
        return "this list"
    if name == "readback.txt":
        return "the read-back line of every written SDC"
    if name.startswith("logs/"):
        stem, kind, _ = os.path.basename(name).rsplit(".", 2)
        if kind == "abstract":
            return f"log of the top's own views at {CORNER_NAMES[stem.rsplit('_', 1)[1]]}"
        level, mode = stem.split(".")
        return f"log of {'writing' if kind == 'write' else 'reading back'} the {mode} SDC of {level}"
    parts = name.split("/")
    if len(parts) == 3 and parts[1] == "partitions":
        base = parts[2]
        if base.endswith(".lef"):
            return "partition abstract the top was signed off over"
        corner = base.rsplit("_", 1)[1][:-4]
        return f"partition timing view at {CORNER_NAMES[corner]} the top was signed off over"
    level, base = parts
    if base.endswith(".sdc"):
        mode = base.split(".")[2]
        if mode == "func":
            return f"sign-off constraints, function (clk {period} ps, scan_en and scan_mode at 0)"
        return "sign-off constraints, scan shift (clk 10 ns, scan_en and scan_mode at 1)"
    if base.endswith(".lib"):
        corner = base.rsplit("_", 1)[1][:-4]
        return f"timing view at {CORNER_NAMES[corner]}"
    return {
        ".gds": "layout",
        ".odb": "routed OpenROAD database",
        ".v": "netlist",
        ".spef": "parasitics of the routed layout",
        ".lef": "abstract for placement and routing",
    }[os.path.splitext(base)[1]]


def write_manifest(target, revision, period, sources):
    names = []
    for folder, _, files in os.walk(target):
        for file in files:
            names.append(os.path.relpath(os.path.join(folder, file), target))
    names.append("README.rst")
    names = sorted(set(names))
    rows = [(name, describe(revision, period, name)) for name in names]
    width = max(len(name) + 4 for name, _ in rows)
    lines = [
        f"Hand-off views, revision {revision}",
        "=" * len(f"Hand-off views, revision {revision}"),
        "",
        "Written by scripts/handoff.py (make handoff) from the databases that these sign-off",
        "configurations name:",
        "",
    ]
    lines += [f"- {config}: {odb}" for config, odb in sources]
    lines += [
        "",
        f"The function mode runs clk at {period} ps. Every SDC was written from the committed",
        "constraints on the routed database with its SPEF and the kit's SS Liberty, and",
        "its port budgets count from the register whose SS clock arrival lies nearest",
        "the mean of all the level's registers.",
        "",
        "=" * width + " " + "=" * 60,
        "File".ljust(width) + " Use",
        "=" * width + " " + "=" * 60,
    ]
    lines += [f"``{name}``".ljust(width) + " " + use for name, use in rows]
    lines.append("=" * width + " " + "=" * 60)
    with open(os.path.join(target, "README.rst"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


# hand-off of one revision

def write(args):
    revision = args.revision
    target = os.path.join(os.path.abspath(args.out), revision)
    configs = {level: read_config(level, revision) for level in LEVELS}
    views = configs["fce_top"]["views"]
    if not views:
        raise HandoffError(f"{configs['fce_top']['config']} names no partition views under [vars]")

    # every source before anything is written
    copies = []
    for level in LEVELS:
        results = os.path.dirname(configs[level]["odb"])
        for suffix in ("gds", "odb", "v", "spef"):
            copies.append((os.path.join(results, f"6_final.{suffix}"), f"{level}/{level}.{suffix}"))
        if level == "fce_top":
            for partition in PARTITIONS:
                for name in [f"{partition}.lef"] + [f"{partition}_{corner}.lib" for corner in CORNERS]:
                    copies.append((os.path.join(views, name), f"fce_top/partitions/{name}"))
        else:
            for name in [f"{level}.lef"] + [f"{level}_{corner}.lib" for corner in CORNERS]:
                copies.append((os.path.join(views, name), f"{level}/{name}"))
    constraints = [os.path.join(ROOT, "constraints", f"{level}.sdc") for level in LEVELS]
    missing = [source for source, _ in copies if not os.path.isfile(source)]
    missing += [path for path in constraints + [SDC_SCRIPT, ABSTRACT_SCRIPT] if not os.path.isfile(path)]
    if missing:
        raise HandoffError("missing " + " ".join(missing))

    if os.path.isdir(target):
        shutil.rmtree(target)
    logs = os.path.join(target, "logs")
    os.makedirs(logs)
    for source, name in copies:
        os.makedirs(os.path.dirname(os.path.join(target, name)), exist_ok=True)
        shutil.copyfile(source, os.path.join(target, name))

    # the top's own views, one corner a session, in the flow's mode
    def abstract(corner):
        results = os.path.dirname(configs["fce_top"]["odb"])
        environment = clean_environment(
            FCE_PARTITION="fce_top", FCE_DB=configs["fce_top"]["odb"],
            FCE_SPEF=os.path.join(results, "6_final.spef"),
            FCE_SDC=os.path.join(ROOT, "constraints", "fce_top.sdc"), FCE_CORNER=corner,
            FCE_VIEWS=os.path.join(target, "fce_top"), FCE_MACRO_VIEWS=views,
            FCE_LEF="1" if corner == "slow" else "0")
        log = os.path.join(logs, f"fce_top_{corner}.abstract.log")
        status, _ = run(OPENROAD + [ABSTRACT_SCRIPT], environment, log)
        if status != 0:
            return f"the top's {corner} view failed, see {log}"
        return None

    # sign-off constraints of each mode, with the mode's variables as sign-off sets them
    def write_sdc(level, mode):
        results = os.path.dirname(configs[level]["odb"])
        settings = {name: str(value) for name, value in mode.get("vars", {}).items()}
        sdc = os.path.join(target, level, f"{level}.{revision}.{mode['name']}.sdc")
        environment = clean_environment(
            HANDOFF_ACTION="write", HANDOFF_LEVEL=level, HANDOFF_DB=configs[level]["odb"],
            HANDOFF_SPEF=os.path.join(results, "6_final.spef"),
            HANDOFF_CONSTRAINTS=os.path.join(ROOT, "constraints", f"{level}.sdc"),
            HANDOFF_SDC=sdc, HANDOFF_VIEWS=views, SIGNOFF_MODE=mode["name"], **settings)
        log = os.path.join(logs, f"{level}.{mode['name']}.write.log")
        status, _ = run(OPENROAD + [SDC_SCRIPT], environment, log)
        if status != 0 or not os.path.isfile(sdc):
            return f"{os.path.basename(sdc)} was not written, see {log}"
        return None

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(abstract, corner) for corner in CORNERS]
        futures += [pool.submit(write_sdc, level, mode) for level in LEVELS for mode in configs[level]["modes"]]
        failures = [future.result() for future in futures]
    failures = [failure for failure in failures if failure]

    # read back on the hand-off's own netlists and partition views
    def check(level, mode):
        sdc = os.path.join(target, level, f"{level}.{revision}.{mode}.sdc")
        if not os.path.isfile(sdc):
            return False, f"FAIL {os.path.basename(sdc)}: not written"
        period = args.period if mode == "func" else SHIFT_PERIOD
        case = "0" if mode == "func" else "1"
        partition_views = os.path.join(target, "fce_top", "partitions") if level == "fce_top" else None
        return read_back(level, sdc, os.path.join(target, level, f"{level}.v"), period, case, partition_views,
                         os.path.join(logs, f"{level}.{mode}.check.log"))

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(check, level, mode) for level in LEVELS for mode in ("func", "shift")]
        checks = [future.result() for future in futures]
    with open(os.path.join(target, "readback.txt"), "w") as handle:
        handle.write("\n".join(line for _, line in checks) + "\n")
    for passed, line in checks:
        print(line)
        if not passed:
            failures.append(line)

    expected = [name for _, name in copies]
    expected += ["fce_top/fce_top.lef"] + [f"fce_top/fce_top_{corner}.lib" for corner in CORNERS]
    expected += [f"{level}/{level}.{revision}.{mode}.sdc" for level in LEVELS for mode in ("func", "shift")]
    missing = [name for name in expected if not os.path.isfile(os.path.join(target, name))]
    if missing:
        failures.append("not written: " + " ".join(missing))
    if failures:
        raise HandoffError("; ".join(failures))

    write_manifest(target, revision, args.period,
                   [(configs[level]["config"], os.path.relpath(configs[level]["odb"], ROOT)) for level in LEVELS])
    print(f"handoff: {revision} in {target}")


def check(args):
    passed, line = read_back(args.level, os.path.abspath(args.sdc), os.path.abspath(args.netlist), args.period,
                             "0" if args.mode == "func" else "1",
                             os.path.abspath(args.views) if args.views else None, os.path.abspath(args.log))
    print(line)
    return passed


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    views = commands.add_parser("write", help="every view of one revision, with its SDC read back")
    views.add_argument("--revision", required=True, choices=sorted(PARTITION_REVISION))
    views.add_argument("--period", required=True, help="the function mode's clk period in ps")
    views.add_argument("--out", required=True, help="folder that gets one subfolder a revision")
    views.add_argument("--jobs", type=int, default=4)

    readback = commands.add_parser("check", help="read one written SDC back on a netlist")
    readback.add_argument("--level", required=True, choices=LEVELS)
    readback.add_argument("--sdc", required=True)
    readback.add_argument("--netlist", required=True)
    readback.add_argument("--mode", required=True, choices=["func", "shift"])
    readback.add_argument("--period", required=True, help="the clk period in ps that the SDC must set")
    readback.add_argument("--views", help="the partitions' Liberty views, for the top")
    readback.add_argument("--log", required=True)
    args = parser.parse_args()

    try:
        if args.command == "write":
            write(args)
        elif not check(args):
            sys.exit(1)
    except HandoffError as error:
        sys.exit(f"handoff: {error}")


if __name__ == "__main__":
    main()
