#!/usr/bin/env python3
"""Hand-off views of every level from its routed database of one revision:
GDS, netlist, SPEF, SDC, LEF and one Liberty a corner. The SDC is the one that
the flow wrote with the database, at the flow's period of 0.943 ns."""

import argparse
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORNERS = ["slow", "typical", "fast"]
LEVELS = ["fce_lane", "fce_order", "fce_top"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work-home", required=True)
    parser.add_argument("--views", required=True, help="the partitions' views from the routed databases")
    parser.add_argument("--out", required=True)
    parser.add_argument("--lane-variant", default="base", help="flow variant of the signed-off lane")
    parser.add_argument("--order-variant", default="base", help="flow variant of the signed-off order partition")
    parser.add_argument("--top-variant", default="base", help="flow variant of the signed-off top")
    args = parser.parse_args()

    missing = []
    for level in LEVELS:
        variant = {"fce_lane": args.lane_variant, "fce_order": args.order_variant,
                   "fce_top": args.top_variant}[level]
        results = os.path.join(args.work_home, "results", "asap7", level, variant)
        target = os.path.join(args.out, level)
        os.makedirs(target, exist_ok=True)
        for suffix in ("gds", "v", "spef", "sdc"):
            source = os.path.join(results, f"6_final.{suffix}")
            if not os.path.isfile(source):
                missing.append(source)
                continue
            shutil.copyfile(source, os.path.join(target, f"{level}.{suffix}"))

        # the partitions' views are those the top was built on
        if level != "fce_top":
            for name in [f"{level}.lef"] + [f"{level}_{corner}.lib" for corner in CORNERS]:
                source = os.path.join(args.views, name)
                if not os.path.isfile(source):
                    missing.append(source)
                    continue
                shutil.copyfile(source, os.path.join(target, name))
            continue

        # the top's own views, one corner a session
        for corner in CORNERS:
            environment = dict(os.environ, FCE_PARTITION=level,
                               FCE_DB=os.path.join(results, "6_final.odb"),
                               FCE_SPEF=os.path.join(results, "6_final.spef"),
                               FCE_SDC=os.path.join(ROOT, "constraints", f"{level}.sdc"),
                               FCE_CORNER=corner, FCE_VIEWS=target, FCE_MACRO_VIEWS=args.views,
                               FCE_LEF="1" if corner == "slow" else "0")
            log = os.path.join(target, f"{level}_{corner}.log")
            with open(log, "w") as handle:
                status = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit",
                                         os.path.join(ROOT, "scripts", "top_abstract.tcl")],
                                        env=environment, stdout=handle, stderr=subprocess.STDOUT)
            if status.returncode != 0:
                sys.exit(f"handoff: the top's {corner} view failed, see {log}")

    if missing:
        sys.exit("handoff: missing " + " ".join(missing))
    print(f"handoff: {', '.join(LEVELS)} in {args.out}")


if __name__ == "__main__":
    main()
