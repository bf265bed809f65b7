#!/usr/bin/env python3
"""Stages of the top level: the partitions' abstract views, then the ORFS steps
of fce_top through flow_stage.py, each rerun only when its inputs changed."""

import argparse
import hashlib
import os
import subprocess
import sys
import time

import flow_stage

ROOT = flow_stage.ROOT
CORNERS = ["slow", "typical", "fast"]

# every step of the top times against the partitions' views, whose content a
# step's settings (their paths) do not show, and the pin script places the
# partitions before it lines the die pins up under theirs
VIEW_HOOKS = ["FCE_VIEW_FILES"]
EXTRA_HOOKS = {
    "2_1_floorplan": ["MACRO_PLACEMENT_TCL"],
}
EXTRA_SETTINGS = {
    "2_1_floorplan": ["FCE_PLACEMENT"],
    "2_2_floorplan_macro": ["FCE_PLACEMENT"],
}


def digest_files(paths, extra=""):
    digest = hashlib.sha256(extra.encode())
    for path in paths:
        flow_stage.digest_file(path, digest)
    return digest.hexdigest()


def views(args):
    """LEF and one Liberty a corner of each partition, from its placed, globally routed or
    routed database."""
    os.makedirs(args.views, exist_ok=True)
    stamps = os.path.join(args.views, "stamps")
    os.makedirs(stamps, exist_ok=True)
    script = os.path.join(ROOT, "scripts", "top_abstract.tcl")
    tool = subprocess.run(["openroad", "-version"], capture_output=True, text=True).stdout.strip()
    for partition in ("fce_lane", "fce_order"):
        # placed views come from the base flow; globally routed and routed
        # ones from the given variants (the lane's ECO round edits its
        # global-route database, the order partition's its routed one)
        variant = {"fce_lane": args.lane_variant, "fce_order": args.order_variant}[partition] \
            if args.source != "place" else "base"
        results = os.path.join(args.partition_work_home, "results", "asap7", partition, variant)
        database = os.path.join(results, {"place": "3_place.odb", "grt": "5_1_grt.odb",
                                          "final": "6_final.odb"}[args.source])
        parasitics = os.path.join(results, "6_final.spef") if args.source == "final" else ""
        sdc = os.path.join(ROOT, "constraints", f"{partition}.sdc")
        for path in (database, parasitics):
            if path and not os.path.isfile(path):
                sys.exit(f"top_stage: no {args.source} view source {path}")
        outputs = [os.path.join(args.views, f"{partition}.lef")] + \
            [os.path.join(args.views, f"{partition}_{corner}.lib") for corner in CORNERS]
        current = digest_files([path for path in (database, parasitics, sdc, script) if path], tool)
        stamp = os.path.join(stamps, partition)
        if os.path.isfile(stamp) and open(stamp).read().strip() == current \
                and all(os.path.isfile(path) for path in outputs):
            print(f"{partition} views: inputs unchanged, kept")
            continue
        if os.path.isfile(stamp):
            os.remove(stamp)
        start = time.time()
        # one session a corner, side by side
        threads = max(1, int(args.cores) // len(CORNERS))
        sessions = []
        for corner in CORNERS:
            environment = dict(os.environ, FCE_PARTITION=partition, FCE_DB=database, FCE_SDC=sdc,
                               FCE_CORNER=corner, FCE_VIEWS=args.views, FCE_SPEF=parasitics,
                               FCE_ESTIMATE="global_routing" if args.source == "grt" else "placement",
                               FCE_LEF="1" if corner == "slow" else "0")
            log = os.path.join(args.views, f"{partition}_{corner}.log")
            handle = open(log, "w")
            sessions.append((corner, log, handle, subprocess.Popen(
                ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads), script],
                env=environment, stdout=handle, stderr=subprocess.STDOUT)))
        failed = []
        for corner, log, handle, session in sessions:
            if session.wait() != 0:
                failed.append(log)
            handle.close()
        if failed:
            sys.exit(f"{partition} views: failed, see {' '.join(failed)}")
        with open(stamp, "w") as handle:
            handle.write(current + "\n")
        print(f"{partition} views: written in {time.time() - start:.0f} s", flush=True)


def flow(args):
    steps = []
    for name, targets, output, stage, hooks, helpers, own in flow_stage.STEPS:
        steps.append((name, targets, output, stage, hooks + VIEW_HOOKS + EXTRA_HOOKS.get(name, []),
                      helpers, own + EXTRA_SETTINGS.get(name, [])))
    flow_stage.STEPS = steps
    # under make -j the ORFS make would run a step's targets side by side, and
    # its copy of the result could start before the step has written it
    for name in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL"):
        os.environ.pop(name, None)
    sys.argv = [sys.argv[0], "fce_top", args.target, "--cores", str(args.cores),
                "--work-home", args.work_home, "--dont-use", args.dont_use]
    flow_stage.main()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage", choices=["views", "flow"])
    parser.add_argument("target", nargs="?", help="last ORFS step, for the flow stage")
    parser.add_argument("--cores", default="6")
    parser.add_argument("--work-home", default=os.path.join(ROOT, "build", "flow"))
    parser.add_argument("--partition-work-home", help="where the placed partitions are")
    parser.add_argument("--views", default=os.path.join(ROOT, "build", "top_views"))
    parser.add_argument("--dont-use", default="")
    parser.add_argument("--lane-variant", default="base",
                        help="flow variant of the lane's database, for the globally routed and final views")
    parser.add_argument("--order-variant", default="base",
                        help="flow variant of the order partition's database, for the globally routed and final views")
    parser.add_argument("--source", choices=["place", "grt", "final"], default="place",
                        help="the partitions' placed, globally routed or routed databases; the "
                             "first two are timed on placement estimates")
    args = parser.parse_args()
    if args.partition_work_home is None:
        args.partition_work_home = args.work_home
    if args.stage == "views":
        views(args)
    else:
        if not args.target:
            sys.exit("top_stage: the flow stage needs a target step")
        flow(args)


if __name__ == "__main__":
    main()
