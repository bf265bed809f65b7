#!/usr/bin/env python3
"""Run ORFS steps of one block up to a target step, rerunning a step only
when the content of its inputs changed since its last good run."""

import argparse
import hashlib
import os
import shlex
import subprocess
import sys
import time

import yaml

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# step, ORFS targets, output, stage of variables.yaml, hook variables, own helpers,
# own settings (FCE_*, which count only where listed)
STEPS = [
    ("1_synth", ["do-yosys-canonicalize", "do-yosys", "do-1_synth"], "1_synth.odb",
     "synth", ["VERILOG_FILES", "SDC_FILE"], [], []),
    ("2_1_floorplan", ["do-2_1_floorplan"], "2_1_floorplan.odb",
     "floorplan", ["POST_FLOORPLAN_TCL", "IO_CONSTRAINTS"], ["scan_swap.tcl"], []),
    ("2_2_floorplan_macro", ["do-2_2_floorplan_macro"], "2_2_floorplan_macro.odb",
     "floorplan", ["MACRO_PLACEMENT_TCL"], ["macro_place.tcl"], []),
    ("2_3_floorplan_tapcell", ["do-2_3_floorplan_tapcell"], "2_3_floorplan_tapcell.odb",
     "floorplan", ["TAPCELL_TCL"], [], []),
    ("2_4_floorplan_pdn", ["do-2_4_floorplan_pdn", "do-2_floorplan", "do-2_floorplan.sdc"],
     "2_floorplan.odb", "floorplan", ["PDN_TCL"], ["pdn.tcl"], []),
    ("3_1_place_gp_skip_io", ["do-3_1_place_gp_skip_io"], "3_1_place_gp_skip_io.odb",
     "place", ["POST_GLOBAL_PLACE_SKIP_IO_TCL"], ["scan_stitch.tcl"], []),
    ("3_2_place_iop", ["do-3_2_place_iop"], "3_2_place_iop.odb", "place", [], [], []),
    ("3_3_place_gp", ["do-3_3_place_gp"], "3_3_place_gp.odb",
     "place", ["POST_GLOBAL_PLACE_TCL"], ["scan_enable_tree.tcl"], []),
    ("3_4_place_resized", ["do-3_4_place_resized"], "3_4_place_resized.odb",
     "place", ["POST_RESIZE_TCL"], [], ["FCE_SETUP_MARGIN"]),
    ("3_5_place_dp", ["do-3_5_place_dp", "do-3_place", "do-3_place.sdc"], "3_place.odb",
     "place", ["POST_DETAIL_PLACE_TCL"], [], []),
    ("4_cts", ["do-4_1_cts", "do-4_cts"], "4_cts.odb",
     "cts", ["PRE_CTS_TCL", "POST_CTS_TCL", "FCE_CTS_SOURCES"], ["stage_report.tcl"], []),
    ("5_1_grt", ["do-5_1_grt"], "5_1_grt.odb",
     "grt", ["PRE_GLOBAL_ROUTE_TCL", "POST_GLOBAL_ROUTE_TCL"], ["stage_report.tcl"], []),
    ("5_2_route", ["do-5_2_route"], "5_2_route.odb",
     "route", ["PRE_DETAIL_ROUTE_TCL", "POST_DETAIL_ROUTE_TCL"], [], []),
    ("5_3_fillcell", ["do-5_3_fillcell", "do-5_route", "do-5_route.sdc"], "5_route.odb",
     "route", ["PRE_FILLCELL_TCL", "POST_FILLCELL_TCL"], [], []),
    ("6_final", ["do-6_1_fill", "do-6_1_fill.sdc", "do-6_final.sdc", "do-6_report", "do-gds"],
     "6_final.odb", "final", ["POST_FINAL_REPORT_TCL", "ADDITIONAL_GDS"], ["stage_report.tcl"], []),
]

# settings that ORFS derives from ADDITIONAL_GDS and reads only when it merges
# the GDS, which variables.yaml lists for no stage
FINAL_ONLY = {"GDS_FILES", "GDSOAS_FILES", "ADDITIONAL_GDSOAS"}

# settings that do not change a step's result
IGNORED = {"NUM_CORES", "OPENROAD_ARGS", "WORK_HOME", "LOG_DIR", "OBJECTS_DIR", "REPORTS_DIR", "RESULTS_DIR",
           "FLOW_HOME", "SCRIPTS_DIR", "UTILS_DIR", "PLATFORM_HOME"}
RESULTS_LISTINGS = ("RESULTS_ODB", "RESULTS_DEF", "RESULTS_GDS", "RESULTS_OAS", "RESULTS_V")


# the ORFS make must not inherit the calling make's command-line variables
# (CI_CORES, say), which would count as settings of every step
ORFS_ENVIRONMENT = {key: value for key, value in os.environ.items()
                    if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}


def orfs_command(block, work_home, cores, dont_use, targets):
    return ["make", "--no-print-directory", "-C", FLOW_HOME,
            f"DESIGN_CONFIG={ROOT}/flow/{block}/config.mk", f"WORK_HOME={work_home}",
            f"NUM_CORES={cores}", f"DONT_USE_CELLS={dont_use}"] + targets


def read_settings(block, work_home, cores, dont_use):
    """Settings as ORFS resolves them, from its vars.sh."""
    objects = os.path.join(work_home, "objects", "asap7", block, "base")
    result = subprocess.run(orfs_command(block, work_home, cores, dont_use, ["vars"]),
                            capture_output=True, text=True, env=ORFS_ENVIRONMENT)
    if result.returncode != 0:
        sys.exit(f"flow_stage: make vars failed for {block}:\n{result.stderr}")
    settings = {}
    with open(os.path.join(objects, "vars.sh")) as handle:
        for line in handle:
            line = line.strip()
            if not line.startswith("export ") or "=" not in line:
                continue
            name, value = line[len("export "):].split("=", 1)
            words = shlex.split(value.replace("${FLOW_HOME}", FLOW_HOME))
            settings[name] = " ".join(words)
    # ORFS lists the files already in the results folder (RESULTS_V and the
    # like), which is no setting: hashed as on a fresh build, a step's stamp
    # holds from the first invocation to the next
    for name in RESULTS_LISTINGS:
        if name in settings:
            settings[name] = ""
    return settings


def digest_file(path, digest):
    digest.update(path.encode())
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)


def step_hash(step, settings, stages, upstream, tools):
    name, targets, output, stage, hooks, helpers, own = step
    digest = hashlib.sha256()
    digest.update(f"{name} {targets} {tools}".encode())
    for key in sorted(settings):
        if key in IGNORED or (key.startswith("FCE_") and key not in own):
            continue
        wanted = ["final"] if key in FINAL_ONLY else stages.get(key)
        if wanted is None or "All stages" in wanted or stage in wanted:
            digest.update(f"{key}={settings[key]}\n".encode())
    for hook in hooks:
        for path in settings.get(hook, "").split():
            if not os.path.isfile(path):
                sys.exit(f"flow_stage: {hook} names a missing file {path}")
            digest_file(path, digest)
    for helper in helpers:
        digest_file(os.path.join(ROOT, "flow", "common", helper), digest)
    # every step reads the constraints that synthesis copied forward, so a
    # change to them reruns the steps after synthesis too
    if "SDC_FILE" not in hooks and os.path.isfile(settings.get("SDC_FILE", "")):
        digest_file(settings["SDC_FILE"], digest)
    if upstream:
        digest_file(upstream, digest)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("block")
    parser.add_argument("target", help="last step to run, e.g. 3_3_place_gp")
    parser.add_argument("--cores", default=os.environ.get("NUM_CORES", "4"))
    parser.add_argument("--work-home", default=os.path.join(ROOT, "build", "flow"))
    parser.add_argument("--dont-use", required=True)
    args = parser.parse_args()

    names = [step[0] for step in STEPS]
    if args.target not in names:
        sys.exit(f"flow_stage: unknown step {args.target}, one of {' '.join(names)}")

    with open(os.path.join(FLOW_HOME, "scripts", "variables.yaml")) as handle:
        stages = {key: value.get("stages") for key, value in yaml.safe_load(handle).items()}
    tools = " ".join(subprocess.run([tool, "-version" if tool == "openroad" else "-V"],
                                    capture_output=True, text=True).stdout.strip()
                     for tool in ("openroad", "yosys"))
    settings = read_settings(args.block, args.work_home, args.cores, args.dont_use)
    results = os.path.join(args.work_home, "results", "asap7", args.block, "base")
    stamps = os.path.join(args.work_home, "stamps", args.block)
    os.makedirs(stamps, exist_ok=True)

    upstream = None
    for step in STEPS[:names.index(args.target) + 1]:
        name, targets, output = step[0], step[1], step[2]
        stamp = os.path.join(stamps, name)
        current = step_hash(step, settings, stages, upstream, tools)
        done = os.path.isfile(stamp) and open(stamp).read().strip() == current
        if done and os.path.isfile(os.path.join(results, output)):
            print(f"{args.block} {name}: inputs unchanged, kept")
        else:
            if os.path.isfile(stamp):
                os.remove(stamp)
            print(f"{args.block} {name}: running", flush=True)
            start = time.time()
            result = subprocess.run(orfs_command(args.block, args.work_home, args.cores,
                                                 args.dont_use, targets), env=ORFS_ENVIRONMENT)
            if result.returncode != 0:
                sys.exit(f"{args.block} {name}: failed, see {args.work_home}/logs/asap7/{args.block}/base")
            with open(stamp, "w") as handle:
                handle.write(current + "\n")
            print(f"{args.block} {name}: done in {time.time() - start:.0f} s", flush=True)
        upstream = os.path.join(results, output)


if __name__ == "__main__":
    main()
