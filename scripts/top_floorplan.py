#!/usr/bin/env python3
"""Die, core and partition origins of fce_top, sized from the partitions' LEFs.

Prints one of: die (DIE_AREA), core (CORE_AREA) or placement (instance x y ...)."""

import argparse
import math
import os
import re
import sys

# lanes and the order partition start on a 10.8 um grid in x, so their 5.4 um
# M5 strap pitch lines up with the top's and their south and north pins land on
# the top's M3 and M5 tracks. In y they start on the 2.16 um grid of rows and M4.
X_GRID = 10.8
Y_GRID = 2.16
STRAP_PITCH = 5.4
SITE = 0.054
ROW = 0.27
LANES = 4


def lef_size(path, macro):
    if not os.path.isfile(path):
        sys.exit(f"top_floorplan: no view {path}, run make top-views first")
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^MACRO {macro}\b.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M)
    if not match:
        sys.exit(f"top_floorplan: no SIZE for {macro} in {path}")
    return float(match.group(1)), float(match.group(2))


def up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def near(value, grid):
    return round(value / grid) * grid


def plan(args):
    lane_width, lane_height = lef_size(os.path.join(args.views, "fce_lane.lef"), "fce_lane")
    order_width, order_height = lef_size(os.path.join(args.views, "fce_order.lef"), "fce_order")

    # the narrowest gap on the 0.432 um track grid that keeps every lane on the strap pitch
    gap = None
    for steps in range(0, int(args.max_gap / 0.432) + 1):
        candidate = steps * 0.432
        if candidate >= args.min_gap and abs(near(lane_width + candidate, STRAP_PITCH)
                                             - (lane_width + candidate)) < 1e-6:
            gap = candidate
            break
    if gap is None:
        sys.exit(f"top_floorplan: no lane gap from {args.min_gap} to {args.max_gap} um "
                 f"keeps a {lane_width} um lane on the {STRAP_PITCH} um strap pitch")

    lane_x = up(args.west, X_GRID)
    lane_y = up(args.south, Y_GRID)
    lanes_width = LANES * lane_width + (LANES - 1) * gap

    order_y = up(lane_y + lane_height + args.min_channel, Y_GRID)
    channel = order_y - lane_y - lane_height
    if channel > args.max_gap + 1e-6:
        sys.exit(f"top_floorplan: channel of {channel:.2f} um exceeds {args.max_gap} um")

    # the order partition ends over lane 3's east edge, and the top's own logic
    # fills the north row west of it, beside the APB and cb_ pins
    order_x = math.floor(round((lane_x + lanes_width - order_width) / X_GRID, 6)) * X_GRID
    if order_x < lane_x:
        sys.exit(f"top_floorplan: a {order_width} um order partition is wider than the lane row")

    die_width = up(lane_x + lanes_width + args.east, SITE)
    die_height = up(order_y + order_height + args.north, ROW)
    placement = [(f"u_lane{index}", lane_x + index * (lane_width + gap), lane_y)
                 for index in range(LANES)] + [("u_order", order_x, order_y)]
    return die_width, die_height, placement


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("what", choices=["die", "core", "placement"])
    parser.add_argument("--views", required=True)
    parser.add_argument("--west", type=float, required=True, help="um west of lane 0")
    parser.add_argument("--east", type=float, required=True, help="um east of lane 3")
    parser.add_argument("--south", type=float, required=True, help="port buffer strip under the lanes")
    parser.add_argument("--north", type=float, required=True, help="port buffer strip over the north row")
    parser.add_argument("--min-gap", type=float, required=True, help="least um between lanes")
    parser.add_argument("--min-channel", type=float, required=True, help="least um between the rows")
    parser.add_argument("--max-gap", type=float, default=8.0)
    parser.add_argument("--core-margin", type=float, default=1.08)
    args = parser.parse_args()

    die_width, die_height, placement = plan(args)
    if args.what == "die":
        print(f"0 0 {die_width:.3f} {die_height:.3f}")
    elif args.what == "core":
        margin = args.core_margin
        print(f"{margin:.3f} {margin:.3f} {die_width - margin:.3f} {die_height - margin:.3f}")
    else:
        print(" ".join(f"{name} {x:.3f} {y:.3f}" for name, x, y in placement))


if __name__ == "__main__":
    main()
