#!/usr/bin/env python3
"""Print the latest stage database of a block's results folder, or with
--tree the latest one after the clock tree. A later stage older than the
placement is left over from an earlier run and is passed over."""

import argparse
import os

STAGES = ["6_final", "5_route", "5_2_route", "5_1_grt", "4_cts", "3_place"]
TREE_STAGES = STAGES[:-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("results")
    parser.add_argument("--tree", action="store_true")
    args = parser.parse_args()

    placed = os.path.join(args.results, "3_place.odb")
    placed_time = os.path.getmtime(placed) if os.path.isfile(placed) else 0.0
    for stage in TREE_STAGES if args.tree else STAGES:
        path = os.path.join(args.results, stage + ".odb")
        if os.path.isfile(path) and os.path.getmtime(path) >= placed_time:
            print(path)
            return
    # no such file, so that the measurement fails and names what it lacks
    wanted = "a stage after 3_place" if args.tree else "3_place"
    print(os.path.join(args.results, f"no current {wanted}.odb"))


if __name__ == "__main__":
    main()
