#!/usr/bin/env python3
import re
import shutil
import subprocess
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parents[2]
ROOT = REPO / "build" / "model" / "mutants"

# single changes to the model, each of which some test must catch
MUTANTS = {
    "no_clamp": ("min(field(width_start + c * spec.width_bits, spec.width_bits), bits)", "field(width_start + c * spec.width_bits, spec.width_bits)"),
    "no_zero_fill": ("stream &= (1 << (256 * sectors)) - 1", "stream = int.from_bytes(bytes(tile_bytes), 'little')"),
    "fit_off": ("if stream_length(widths, fmt) > spec.fit_bits:", "if stream_length(widths, fmt) >= spec.fit_bits:"),
    "no_fit": ("if stream_length(widths, fmt) > spec.fit_bits:", "if False:"),
    "no_sign": ("if width and delta >> (width - 1):", "if False:"),
    "block_order": ("    left = 4 * (block % 2)\n    top = 4 * (block // 2)", "    left = 4 * (block // 2)\n    top = 4 * (block % 2)"),
    "header_bits": ("return self.channels * (self.channel_bits + self.width_bits)", "return self.channels * self.channel_bits + self.width_bits"),
    "max_plus1": ("if sectors > FORMATS[fmt].max_sectors:", "if sectors > FORMATS[fmt].max_sectors + 1:"),
    "rewrite_always": ("if dispatched and not write(line_address", "if not write(line_address"),
    "progress_skip": ("            progress += 1\n            if failed:\n                report(META_READ_ERROR, line_address)\n                continue\n",
                      "            if failed:\n                report(META_READ_ERROR, line_address)\n                continue\n            progress += 1\n"),
    "clear_swap": ('pixel = clear_lo.to_bytes(4, "little") + clear_hi.to_bytes(4, "little")', 'pixel = clear_hi.to_bytes(4, "little") + clear_lo.to_bytes(4, "little")'),
    "clear_endian": ('        pixel = clear_lo.to_bytes(4, "little")\n    return', '        pixel = clear_lo.to_bytes(4, "big")\n    return'),
    "no_mask16": ("return address & (2**64 - 1) & ~(spec.tile_bytes - 1)", "return address & (2**64 - 1) & ~0xFF"),
    "lane_bits": ("return (address >> 9) & 3", "return (address >> 8) & 3"),
    "write_error_ignored": ("        if sector_of(address) in write_errors:\n            return False\n", ""),
    "format_check": ("if config.fmt not in FORMATS:", "if False:"),
}



def run(name, change):
    folder = ROOT / name
    shutil.rmtree(folder, ignore_errors=True)
    (folder / "tests").mkdir(parents=True)
    shutil.copytree(REPO / "model", folder / "model", ignore=shutil.ignore_patterns("__pycache__"))
    shutil.copytree(REPO / "tests" / "model", folder / "tests" / "model", ignore=shutil.ignore_patterns("__pycache__"))
    (folder / "tests" / "cases").symlink_to(REPO / "tests" / "cases")
    if change:
        path = folder / "model" / "fce_model.py"
        text = path.read_text()
        if text.count(change[0]) != 1:
            sys.exit("mutant %s: the text to change is not found exactly once" % name)
        path.write_text(text.replace(change[0], change[1]))
    result = subprocess.run([sys.executable, "-m", "pytest", "-q", "-rf", "-p", "no:cacheprovider",
                             "--basetemp", str(folder / "tmp"), "tests/model"],
                            cwd=folder, capture_output=True, text=True)
    failed = set(re.findall(r"^FAILED (\S+)", result.stdout, re.M))
    lines = result.stdout.strip().splitlines()
    summary = lines[-1] if lines else "no pytest output"
    return result.returncode, failed, summary


def main():
    collect = subprocess.run([sys.executable, "-m", "pytest", "-q", "--collect-only", "-p", "no:cacheprovider",
                              "tests/model"], cwd=REPO, capture_output=True, text=True)
    every = {line for line in collect.stdout.splitlines() if "::" in line}
    if collect.returncode or not every:
        sys.exit("test collection failed")

    code, failed, summary = run("clean", None)
    print("%-20s %s" % ("clean", summary))
    if code:
        sys.exit("the unchanged model fails its tests")

    caught = set()
    survivors = []
    for name, change in MUTANTS.items():
        code, failed, summary = run(name, change)
        print("%-20s %s" % (name, summary), flush=True)
        if code != 1 or not failed:
            survivors.append(name)
        caught |= failed

    missed = sorted(every - caught)
    print("%d tests, %d failed on some mutant" % (len(every), len(every & caught)))
    for test in missed:
        print("never failed:", test)
    for name in survivors:
        print("mutant not caught (or pytest crashed):", name)
    sys.exit(1 if missed or survivors else 0)


if __name__ == "__main__":
    main()
