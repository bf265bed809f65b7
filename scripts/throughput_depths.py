#!/usr/bin/env python3
"""Cycles per 1,000 RGBA8 tiles at a given TABLE_DEPTH for each sum of the lane ports' latencies."""
import argparse
import concurrent.futures
import csv
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPO / "model"))

import fce_model as fce
import generate_cases as cases

WIDTH = 1024
HEIGHT = 4
PERIOD_NS = 0.9804
META_READ = 19
META_WRITE = 18
HALF = WIDTH * HEIGHT // 2
# one tile's share over two cycles a tile
ALLOWANCE = 2

TEST_TASK = """
  task automatic test_depth_rate();
    int read = 19;
    int write = 18;
    void'($value$plusargs("read_latency=%d", read));
    void'($value$plusargs("write_latency=%d", write));
    set_timing(read, write, 0, 100, 1'b0);
    read_latency[0] = META_READ_LATENCY;
    write_latency[0] = META_WRITE_LATENCY;
    run_case(case_override, 400000);
    foreach (monitor.tiles[i])
      $display("TILE %0d %0d %0d %0d", i, monitor.tiles[i].compressed, monitor.tiles[i].sectors,
               monitor.tiles[i].write_last);
  endtask

""".replace("META_READ_LATENCY", str(META_READ)).replace("META_WRITE_LATENCY", str(META_WRITE))

TEST_HOOK = ('  initial forever begin @(test_start); if (current_test == "depth_rate") begin test_depth_rate(); '
             '->test_end; end end\n')


def replace_once(text, old, new, label):
    if text.count(old) != 1:
        raise SystemExit("%s: expected one match of %r, found %d" % (label, old, text.count(old)))
    return text.replace(old, new)


def prepare(depth, folder):
    """Scratch copy of the design and testbench at the given depth, built by tb/bench.sh."""
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    for name in ("rtl", "models", "tb", "tests/cases"):
        shutil.copytree(REPO / name, folder / name)

    package = folder / "rtl" / "fce_pkg.sv"
    text = package.read_text()
    pattern = r"localparam int TABLE_DEPTH = \d+;"
    if len(re.findall(pattern, text)) != 1:
        raise SystemExit("fce_pkg.sv: TABLE_DEPTH not found once")
    package.write_text(re.sub(pattern, "localparam int TABLE_DEPTH = %d;" % depth, text))

    bench = folder / "tb" / "fce_tb.sv"
    text = bench.read_text()
    text = replace_once(text, "  task automatic test_workload();", TEST_TASK + "  task automatic test_workload();",
                        "fce_tb.sv")
    text = replace_once(text, '"preset_clk_walk", "progress_start"', '"preset_clk_walk", "depth_rate", "progress_start"',
                        "fce_tb.sv")
    anchor = '  initial forever begin @(test_start); if (current_test == "workload")'
    text = replace_once(text, anchor, TEST_HOOK + anchor, "fce_tb.sv")
    bench.write_text(text)

    # one short run builds the simulator
    result = subprocess.run(["tb/bench.sh", "+test=regs"], cwd=folder, capture_output=True, text=True,
                            env=dict(os.environ, BENCH_DIR=str(folder / "bench")))
    if result.returncode != 0:
        raise SystemExit("depth %d: build or first run failed\n%s%s" % (depth, result.stdout, result.stderr))
    binary = folder / "bench" / "obj" / "fce_tb"
    if not binary.exists():
        raise SystemExit("depth %d: no simulator at %s" % (depth, binary))
    (folder / "built").write_text("TABLE_DEPTH %d\n" % depth)
    return binary


# surfaces

class StreamPool:
    """A few compressed RGBA8 streams of each length, reused across tiles."""

    def __init__(self, rng):
        self.streams = {n: [cases.shaped_tile(rng, fce.RGBA8, n)[1] for _ in range(8)] for n in (1, 2, 3)}

    def pick(self, rng, sectors):
        return rng.choice(self.streams[sectors])


def lane_of(x):
    return (x // 2) % 4


def random_mix(cleared_share):
    def choose(rng, x, y, position):
        if rng.random() < cleared_share:
            return 0
        return rng.randint(1, 3)
    return choose


def weighted_mix(cleared_share, sectors):
    """Cleared tiles at the given share, compressed ones of the listed sector counts."""
    def choose(rng, x, y, position):
        if rng.random() < cleared_share:
            return 0
        return rng.choice(sectors)
    return choose


def lane_skew(shares):
    """A cleared share of its own for each lane, compressed tiles of one to three sectors."""
    def choose(rng, x, y, position):
        if rng.random() < shares[lane_of(x)]:
            return 0
        return rng.randint(1, 3)
    return choose


def runs_of(length, sectors):
    """In each lane, runs of `length` cleared tiles and then `length` compressed ones."""
    def choose(rng, x, y, position):
        return 0 if (position // length) % 2 == 0 else sectors
    return choose


def uniform(sectors):
    def choose(rng, x, y, position):
        return sectors
    return choose


def surface_kinds(random_count):
    kinds = []
    for index in range(random_count):
        kinds.append(("random_%03d" % index, random_mix(0.5), 1000 + index))
    for share in (0.25, 0.75):
        for index in range(4):
            kinds.append(("random%02d_%d" % (share * 100, index), random_mix(share), 2000 + int(share * 100) + index))
    for length in (1, 2, 4, 8, 16, 32):
        for sectors in (1, 3):
            kinds.append(("runs%02d_c%d" % (length, sectors), runs_of(length, sectors), 3000 + length * 4 + sectors))
    for sectors in (0, 1, 2, 3):
        kinds.append(("uniform_c%d" % sectors, uniform(sectors), 4000 + sectors))
    seed = 5000
    for share in (10, 25, 40, 60, 75, 90):
        for sectors, label in (((1,), "c1"), ((3,), "c3"), ((1, 2, 3), "c123")):
            for index in range(8):
                kinds.append(("mix%02d_%s_%d" % (share, label, index), weighted_mix(share / 100.0, sectors), seed))
                seed += 1
    for index in range(8):
        shares = [0.0, 1.0 / 3, 2.0 / 3, 1.0]
        random.Random(6000 + index).shuffle(shares)
        kinds.append(("skew_%d" % index, lane_skew(shares), 6000 + index))
    return kinds


def write_surface(directory, name, choose, seed, pool):
    rng = random.Random(seed)
    config = fce.Config(
        surface_base=cases.window_address(0x010000),
        meta_base=cases.window_address(0x001000),
        pitch=WIDTH * 256,
        width=WIDTH,
        height=HEIGHT,
        fmt=fce.RGBA8,
        clear_lo=rng.getrandbits(32),
    )
    surface = cases.Surface(config)
    positions = [0, 0, 0, 0]
    census = [0, 0, 0, 0]
    for y in range(HEIGHT):
        for x in range(WIDTH):
            lane = lane_of(x)
            sectors = choose(rng, x, y, positions[lane])
            positions[lane] += 1
            census[sectors] += 1
            address = config.tile_address(x, y)
            if sectors == 0:
                surface.put(address, bytes(256))
                surface.set_code(x, y, fce.CODE_CLEARED)
            else:
                stream = pool.pick(rng, sectors)
                surface.put(address, stream + bytes(256 - len(stream)))
                surface.set_code(x, y, fce.compressed_code(sectors))
    cases.write_case(directory, name, config, surface.finish(), surface.errors,
                     "Throughput surface %s: %d cleared, %d, %d and %d compressed in 1, 2 and 3 sectors."
                     % (name, *census))
    return census


# runs

def measure(binary, folder, surface, read, write):
    command = [str(binary), "+test=depth_rate", "+case=" + surface, "+read_latency=%d" % read,
               "+write_latency=%d" % write, "+period_ns=%s" % PERIOD_NS, "+watchdog_us=2000"]
    result = subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=600)
    lines = result.stdout.splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    last = [tuple(int(v) for v in line.split()[1:]) for line in lines if line.startswith("TILE ")]
    if result.returncode != 0 or verdicts != ["BENCH PASS"]:
        failures = [line for line in lines if "FAIL" in line or "fail" in line][:5]
        return None, "bench did not pass: %s" % "; ".join(failures or lines[-3:])
    if len(last) != WIDTH * HEIGHT or any(tile[3] < 0 for tile in last):
        return None, "%d tiles reported, not every one written" % len(last)
    beats = sorted(tile[3] for tile in last)
    count = len(beats)
    return beats[3 * count // 4] - beats[count // 4], ""


def splits(total):
    reads = sorted({2, total // 4, total // 2, (3 * total) // 4, total - 2})
    return [(read, total - read) for read in reads]


def summarize(files):
    """Walks over the window and misses for each R + W, and the largest sum with no miss at or below it."""
    rows = []
    for name in files:
        found = list(csv.DictReader(open(name)))
        if not found:
            raise SystemExit("%s: no runs" % name)
        rows.extend(found)
    if len({row["depth"] for row in rows}) != 1:
        raise SystemExit("the files hold more than one depth")
    by_sum = {}
    for row in rows:
        by_sum.setdefault(int(row["sum"]), []).append(row)
    failed = [row for row in rows if row["error"] or not row["window"]]
    print("%5s %6s %8s %6s %6s %6s  %s" % ("R+W", "walks", "surfaces", "splits", "slow", "missed", "worst"))
    bound = None
    clean = True
    for total in sorted(by_sum):
        group = [row for row in by_sum[total] if row not in failed]
        slow = [row for row in group if int(row["window"]) > 2 * HALF]
        missed = [row for row in group if int(row["window"]) > 2 * HALF + ALLOWANCE]
        if not group:
            print("%5d %6d  no figure" % (total, 0))
            clean = False
            continue
        worst = max(group, key=lambda row: int(row["window"]))
        print("%5d %6d %8d %6d %6d %6d  %s (%s, %s / %s)" % (
            total, len(group), len({row["surface"] for row in group}),
            len({row["read"] for row in group}), len(slow), len(missed),
            worst["per_thousand"], worst["surface"], worst["read"], worst["write"]))
        if missed or len(group) != len(by_sum[total]):
            clean = False
        if clean:
            bound = total
    for row in failed[:10]:
        print("no figure: R %s, W %s, %s: %s" % (row["read"], row["write"], row["surface"], row["error"]))
    print("largest R + W with every walk at or below it within %d cycles of %d: %s"
          % (ALLOWANCE, 2 * HALF, bound if bound is not None else "none"))
    return 1 if failed else 0


def main():
    if len(sys.argv) >= 3 and sys.argv[1] == "--summary":
        return summarize(sys.argv[2:])
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=str(REPO / "build" / "throughput_depths"))
    parser.add_argument("--depth", type=int, required=True)
    parser.add_argument("--sums", required=True, help="R + W values, as A-B or a comma list")
    parser.add_argument("--random-surfaces", type=int, default=24)
    parser.add_argument("--surfaces", help="only these surfaces, comma separated")
    parser.add_argument("--results", help="CSV to append to (default: dDEPTH.csv beside the build)")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--rebuild", action="store_true")
    args = parser.parse_args()

    sums = []
    for part in args.sums.split(","):
        if "-" in part:
            low, high = (int(v) for v in part.split("-"))
            sums.extend(range(high, low - 1, -1))
        else:
            sums.append(int(part))

    folder = Path(args.out) / ("d%d" % args.depth)
    binary = folder / "bench" / "obj" / "fce_tb"
    if args.rebuild or not (folder / "built").exists():
        binary = prepare(args.depth, folder)

    kinds = surface_kinds(args.random_surfaces)
    if args.surfaces:
        wanted = args.surfaces.split(",")
        kinds = [kind for kind in kinds if kind[0] in wanted]
        if len(kinds) != len(wanted):
            raise SystemExit("unknown surface in %s" % args.surfaces)
    case_folder = folder / "tests" / "cases"
    pool = StreamPool(random.Random(7))
    for name, choose, seed in kinds:
        if not (case_folder / name / "memory_in.hex").exists():
            write_surface(case_folder, name, choose, seed, pool)

    jobs = [(total, read, write, name) for total in sums for read, write in splits(total) for name, _, _ in kinds]
    results = Path(args.results or Path(args.out) / ("d%d.csv" % args.depth))
    new_file = not results.exists()
    errors = 0
    with open(results, "a", newline="") as handle, \
            concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as executor:
        writer = csv.writer(handle)
        if new_file:
            writer.writerow(["depth", "sum", "read", "write", "surface", "window", "per_thousand", "error"])
        futures = {executor.submit(measure, binary, folder, name, read, write): (total, read, write, name)
                   for total, read, write, name in jobs}
        for future in concurrent.futures.as_completed(futures):
            total, read, write, name = futures[future]
            window, error = future.result()
            if window is None:
                errors += 1
                writer.writerow([args.depth, total, read, write, name, "", "", error])
            else:
                writer.writerow([args.depth, total, read, write, name, window, "%.1f" % (window * 1000.0 / HALF),
                                 error])
            handle.flush()
    print("%d runs, %d without a figure, in %s" % (len(jobs), errors, results))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
