#!/usr/bin/env python3
"""Functional ECO of the top's own logic on a routed top database, from the
patched RTL to the ECO'd database and GDS of one revision. Each stage reruns
only when the content of its inputs changed."""

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

import yaml

import eco_stage
import flow_stage
from flow_stage import FLOW_HOME, IGNORED, RESULTS_LISTINGS, ROOT, digest_file

CONES = os.path.join(ROOT, "scripts", "top_eco_cones.py")
DUMP_TCL = os.path.join(ROOT, "eco", "top_dump.tcl")
ECO_TCL = os.path.join(ROOT, "eco", "top_eco.tcl")
REPAIR_TCL = os.path.join(ROOT, "eco", "top_eco_repair.tcl")
TIMING_TCL = os.path.join(ROOT, "eco", "top_eco_timing.tcl")
IMAGE_TCL = os.path.join(ROOT, "eco", "top_eco_image.tcl")
SLVT_TCL = os.path.join(ROOT, "scripts", "measure", "slvt.tcl")
STAGES = ["synth", "plan", "layout", "repair", "final", "report"]

# the top's placed cells, apart from fill, taps and decaps, against which
# the ECO's added and moved cells are counted
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


class Stage:
    """A stage's stamp: the digest of its inputs, kept when its outputs exist."""

    def __init__(self, args, name):
        self.args = args
        self.name = name
        self.digest = hashlib.sha256(f"{name} {args.tools}".encode())
        self.stamp = os.path.join(args.stamps, f"{args.variant}.{name}")

    def text(self, *words):
        self.digest.update(" ".join(str(word) for word in words).encode() + b"\n")

    def files(self, *paths):
        for path in paths:
            if not os.path.isfile(path):
                sys.exit(f"top_eco: {self.name} misses its input {path}")
            digest_file(path, self.digest)

    def settings(self, settings, stages):
        for key in sorted(settings):
            if key in IGNORED or key in RESULTS_LISTINGS or key == "SDC_FILE_CLOCK_PERIOD":
                continue
            wanted = self.args.stages.get(key)
            if wanted is None or "All stages" in wanted or any(stage in wanted for stage in stages):
                self.text(f"{key}={settings[key]}")

    def kept(self, outputs):
        current = self.digest.hexdigest()
        if os.path.isfile(self.stamp) and open(self.stamp).read().strip() == current and \
                all(os.path.isfile(path) for path in outputs):
            print(f"fce_top {self.args.variant} {self.name}: inputs unchanged, kept", flush=True)
            return True
        if os.path.isfile(self.stamp):
            os.remove(self.stamp)
        print(f"fce_top {self.args.variant} {self.name}: running", flush=True)
        self.start = time.time()
        return False

    def done(self):
        with open(self.stamp, "w") as handle:
            handle.write(self.digest.hexdigest() + "\n")
        seconds = time.time() - self.start
        times = read_times(self.args)
        times[self.name] = round(seconds)
        with open(os.path.join(self.args.reports, "eco_times.json"), "w") as handle:
            json.dump(times, handle, indent=1)
        print(f"fce_top {self.args.variant} {self.name}: done in {seconds:.0f} s", flush=True)


def read_times(args):
    path = os.path.join(args.reports, "eco_times.json")
    return json.load(open(path)) if os.path.isfile(path) else {}


def run_logged(command, log, environment):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment).returncode


def openroad(args, script, log, environment, threads=None):
    command = ["openroad", "-threads", str(threads or args.cores), "-no_init", "-no_splash", "-exit", script]
    if run_logged(command, log, environment) != 0:
        sys.exit(f"top_eco: {os.path.basename(script)} failed, see {log}")


def orfs(args, targets, log, variant, extra=()):
    command = eco_stage.orfs_command(args.config, args.work_home, args.cores, args.dont_use, variant, targets)
    if run_logged(command + list(extra), log, flow_stage.ORFS_ENVIRONMENT) != 0:
        sys.exit(f"top_eco: ORFS {' '.join(targets)} failed, see {log}")


def without_sources(path):
    """A yosys netlist without its source attributes, which name the folder
    that synthesis ran in."""
    return re.sub(r'\(\* src = "[^"]*" \*\)', "", open(path).read())


def synthesis(args, settings, stage):
    """The patched RTL through the top's own synthesis, and the released RTL
    the same way against the released netlist."""
    netlist = os.path.join(args.results, "1_2_yosys.v")
    reference_variant = f"{args.variant}_released_rtl"
    reference = os.path.join(args.work_home, "results", "asap7", "fce_top", reference_variant, "1_2_yosys.v")
    report = os.path.join(args.reports, "eco_synthesis.txt")
    stage.settings(settings, ["synth"])
    stage.files(args.released_synthesis, *settings["VERILOG_FILES"].split())
    for path in os.listdir(os.path.join(ROOT, "rtl")):
        stage.files(os.path.join(ROOT, "rtl", path))
    if stage.kept([netlist, reference, report]):
        return
    for path in (netlist, reference):
        if os.path.isfile(path):
            os.remove(path)
    orfs(args, ["do-yosys-canonicalize", "do-yosys"], os.path.join(args.logs, "eco_synth.log"), args.variant,
         [f"RTL_DIR={args.rtl}"])
    orfs(args, ["do-yosys-canonicalize", "do-yosys"], os.path.join(args.logs, "eco_synth_released.log"),
         reference_variant, [f"RTL_DIR={os.path.join(ROOT, 'rtl')}"])
    same = without_sources(reference) == without_sources(args.released_synthesis)
    released = without_sources(args.released_synthesis).splitlines()
    patched = without_sources(netlist).splitlines()
    cells = lambda lines: sum(1 for line in lines if re.match(r"\s+\S+_ASAP7_75t_\S+ ", line))
    with open(report, "w") as handle:
        handle.write(f"released RTL ({os.path.join(ROOT, 'rtl')}) synthesized again: "
                     f"{'identical to' if same else 'DIFFERENT from'} {args.released_synthesis} "
                     "apart from source attributes\n")
        handle.write(f"patched RTL ({args.rtl}): {cells(patched)} cells against {cells(released)} released\n")
    print(open(report).read(), end="")
    if not same:
        sys.exit(f"top_eco: the released RTL no longer gives the released netlist, see {report}")
    stage.done()


def plan(args, settings, stage):
    dump = os.path.join(args.results, "eco_source.dump")
    edits = os.path.join(args.results, "eco.edits")
    report = os.path.join(args.reports, "eco_plan.txt")
    comparison = os.path.join(args.reports, "eco_compare.txt")
    netlist = os.path.join(args.results, "1_2_yosys.v")
    stage.text(args.libraries)
    stage.files(args.source_db, netlist, args.released_synthesis, CONES, DUMP_TCL)
    if stage.kept([dump, edits, report, comparison]):
        return
    environment = dict(os.environ, ECO_DB=args.source_db, ECO_DUMP=dump)
    openroad(args, DUMP_TCL, os.path.join(args.logs, "eco_dump_source.log"), environment, 1)
    work = os.path.join(args.objects, "eco_cones")
    cones = [args.python, CONES, "--dump", dump, "--new", netlist, "--work", work,
             "--liberty", *args.libraries.split()]
    if subprocess.run(cones[:2] + ["compare", "--old", args.released_synthesis, "--report", comparison] + cones[2:],
                      stdout=subprocess.DEVNULL).returncode != 0:
        sys.exit("top_eco: the comparison of the netlists failed")
    log = os.path.join(args.logs, "eco_plan.log")
    if run_logged(cones[:2] + ["plan", "--edits", edits, "--report", report] + cones[2:], log, os.environ) != 0:
        sys.exit(f"top_eco: the plan failed, see {log}")
    print(open(report).read().split("\n  added")[0])
    stage.done()


def eco_environment(args, settings):
    environment = dict(flow_stage.ORFS_ENVIRONMENT)
    environment.update(settings)
    slow = settings.get("SLOW_LIB_FILES")
    fast = settings.get("FAST_LIB_FILES")
    environment.update({
        "ECO_SLOW_LIBS": slow, "ECO_FAST_LIBS": fast, "ECO_SDC": args.sdc,
        "ECO_LAYER_RC": settings.get("LAYER_PARASITICS_FILE") or os.path.join(settings["PLATFORM_DIR"], "setRC.tcl"),
        "ECO_THREADS": str(args.cores), "CLK_PERIOD": args.period, "ECO_PYTHON": args.python, "ECO_CONES": CONES})
    environment.pop("SIGNOFF_MODE", None)
    return environment


def layout(args, settings, stage):
    edits = os.path.join(args.results, "eco.edits")
    out = os.path.join(args.results, "eco_placed.odb" if args.stop == "place" else "eco_routed.odb")
    figures = os.path.join(args.reports, "eco_layout.txt")
    nets = os.path.join(args.reports, "eco_nets.txt")
    cells = os.path.join(args.reports, "eco_cells.txt")
    stage.settings(settings, ["grt", "route"])
    stage.text(args.period, args.cores, args.hold_margin, args.setup_margin, args.hold_buffer, args.repair_rounds, args.stop,
               args.placement_hold, eco_stage.route_arguments(settings))
    stage.files(args.source_db, args.source_spef, args.source_def, edits, args.sdc, ECO_TCL, CONES,
                *settings["SLOW_LIB_FILES"].split(), *settings["FAST_LIB_FILES"].split())
    for hook in ("PRE_GLOBAL_ROUTE_TCL", "FASTROUTE_TCL"):
        for path in settings.get(hook, "").split():
            stage.files(path)
    if stage.kept([out, figures, nets, cells]):
        return
    for path in (out, os.path.join(args.results, "6_1_fill.odb"), os.path.join(args.results, "6_final.odb"),
                 os.path.join(args.results, "6_final.gds")):
        if os.path.isfile(path):
            os.remove(path)
    # the source database and DEF are copied first, and openroad runs a copy
    # of the script that an edit of the checkout cannot change under it
    start_db = os.path.join(args.results, "eco_start.odb")
    shutil.copyfile(args.source_db, start_db)
    shutil.copyfile(args.source_def, os.path.join(args.results, "eco_start.def"))
    scripts = os.path.join(args.logs, "scripts")
    os.makedirs(scripts, exist_ok=True)
    shutil.copyfile(ECO_TCL, os.path.join(scripts, "top_eco.tcl"))
    work = os.path.join(args.objects, "eco_layout")
    os.makedirs(work, exist_ok=True)
    environment = eco_environment(args, settings)
    environment.update({
        "ECO_DB_IN": start_db, "ECO_DB_OUT": out, "ECO_EDITS": edits, "ECO_SPEF": args.source_spef,
        "ECO_ROUTE_ARGS": eco_stage.route_arguments(settings), "ECO_DRC_REPORT": os.path.join(args.reports, "eco_drc.rpt"),
        "ECO_FIGURES": figures, "ECO_NETS": nets, "ECO_CELLS": cells, "ECO_WORK": work,
        "ECO_HOLD_MARGIN": args.hold_margin, "ECO_SETUP_MARGIN": args.setup_margin,
        "ECO_HOLD_BUFFER": args.hold_buffer, "ECO_REPAIR_ROUNDS": str(args.repair_rounds), "ECO_STOP": args.stop,
        "ECO_PLACEMENT_HOLD": "1" if args.placement_hold == "yes" else "0"})
    openroad(args, os.path.join(scripts, "top_eco.tcl"), os.path.join(args.logs, "eco_layout.log"), environment)
    values = eco_stage.read_figures(figures)
    if args.stop != "place" and (values.get("drc_violations") != "0" or values.get("antenna_nets") != "0"):
        sys.exit(f"top_eco: routing is not clean, see {figures}")
    stage.done()


def repair(args, settings, stage):
    routed = os.path.join(args.results, "eco_routed.odb")
    out = os.path.join(args.results, "6_1_fill.odb")
    figures = os.path.join(args.reports, "eco_repair.txt")
    repairs = os.path.join(args.reports, "eco_repairs.txt")
    stage.settings(settings, ["grt", "route"])
    stage.text(args.period, args.cores, args.hold_margin, args.setup_margin, args.hold_buffer, args.hold_step_ss,
               args.hold_step_ff, eco_stage.route_arguments(settings))
    stage.files(routed, args.sdc, REPAIR_TCL, *settings["SLOW_LIB_FILES"].split(), *settings["FAST_LIB_FILES"].split())
    for hook in ("PRE_GLOBAL_ROUTE_TCL", "FASTROUTE_TCL"):
        for path in settings.get(hook, "").split():
            stage.files(path)
    if stage.kept([out, figures, repairs]):
        return
    for path in (out, os.path.join(args.results, "6_final.odb"), os.path.join(args.results, "6_final.gds")):
        if os.path.isfile(path):
            os.remove(path)
    scripts = os.path.join(args.logs, "scripts")
    os.makedirs(scripts, exist_ok=True)
    shutil.copyfile(REPAIR_TCL, os.path.join(scripts, "top_eco_repair.tcl"))
    work = os.path.join(args.objects, "eco_repair")
    os.makedirs(work, exist_ok=True)
    environment = eco_environment(args, settings)
    environment.update({
        "ECO_DB_IN": routed, "ECO_DB_OUT": out, "ECO_WORK": work, "ECO_FIGURES": figures, "ECO_REPAIRS": repairs,
        "ECO_ROUTE_ARGS": eco_stage.route_arguments(settings),
        "ECO_DRC_REPORT": os.path.join(args.reports, "eco_repair_drc.rpt"),
        "ECO_HOLD_MARGIN": args.hold_margin, "ECO_SETUP_MARGIN": args.setup_margin,
        "ECO_HOLD_BUFFER": args.hold_buffer, "ECO_HOLD_STEP_SS": args.hold_step_ss,
        "ECO_HOLD_STEP_FF": args.hold_step_ff})
    openroad(args, os.path.join(scripts, "top_eco_repair.tcl"), os.path.join(args.logs, "eco_extract.log"),
             dict(environment, ECO_EXTRACT_ONLY="1"))
    openroad(args, os.path.join(scripts, "top_eco_repair.tcl"), os.path.join(args.logs, "eco_repair.log"),
             dict(environment, ECO_EXTRACT_ONLY="0"))
    values = eco_stage.read_figures(figures)
    if values.get("repair_drc_violations") != "0" or values.get("repair_antenna_nets") != "0":
        sys.exit(f"top_eco: routing after the repair is not clean, see {figures}")
    stage.done()


def final(args, settings, stage):
    outputs = [os.path.join(args.results, f"6_final.{suffix}") for suffix in ("odb", "gds", "v", "spef", "sdc", "def")]
    stage.settings(settings, ["final"])
    stage.text(args.period)
    stage.files(os.path.join(args.results, "6_1_fill.odb"), args.source_sdc,
                *settings.get("ADDITIONAL_GDS", "").split())
    for path in settings.get("POST_FINAL_REPORT_TCL", "").split():
        stage.files(path)
    if stage.kept(outputs):
        return
    for name in ("6_1_fill.sdc", "6_final.sdc"):
        shutil.copyfile(args.source_sdc, os.path.join(args.results, name))
    orfs(args, ["do-6_report", "do-gds"], os.path.join(args.logs, "eco_final.log"), args.variant)
    stage.done()


def report(args, settings, stage):
    final_db = os.path.join(args.results, "6_final.odb")
    final_spef = os.path.join(args.results, "6_final.spef")
    nets = os.path.join(args.reports, "eco_nets.txt")
    summary = os.path.join(args.reports, "eco.rpt")
    check = os.path.join(args.reports, "eco_check.txt")
    image = os.path.join(args.reports, "eco.png")
    stage.text(args.period, args.libraries)
    stage.files(final_db, final_spef, os.path.join(args.results, "6_final.def"), args.source_db, args.source_spef,
                args.source_def, os.path.join(args.results, "1_2_yosys.v"), nets, args.sdc, CONES, DUMP_TCL,
                TIMING_TCL, IMAGE_TCL, SLVT_TCL, os.path.join(args.reports, "eco_layout.txt"),
                os.path.join(args.reports, "eco_plan.txt"), os.path.join(args.reports, "eco_cells.txt"),
                os.path.join(args.reports, "eco_repair.txt"), os.path.join(args.reports, "eco_repairs.txt"))
    if stage.kept([summary, check, image]):
        return

    # the ECO'd database against the patched netlist
    dump = os.path.join(args.results, "eco_final.dump")
    environment = dict(os.environ, ECO_DB=final_db, ECO_DUMP=dump)
    openroad(args, DUMP_TCL, os.path.join(args.logs, "eco_dump_final.log"), environment, 1)
    checked = subprocess.run([args.python, CONES, "check", "--dump", dump, "--new",
                              os.path.join(args.results, "1_2_yosys.v"), "--work",
                              os.path.join(args.objects, "eco_check"), "--report", check,
                              "--liberty", *args.libraries.split()], stdout=subprocess.DEVNULL)

    # timing before and after in both modes, one session each, side by side
    environment = eco_environment(args, settings)
    sessions = []
    threads = max(1, int(args.cores) // 4)
    for label, database, spef in (("before", args.source_db, args.source_spef), ("after", final_db, final_spef)):
        for mode in ("func", "shift"):
            figures = os.path.join(args.reports, f"eco_timing_{label}_{mode}.txt")
            log = os.path.join(args.logs, f"eco_timing_{label}_{mode}.log")
            session_environment = dict(environment, SIGNOFF_MODE=mode, ECO_DB=database, ECO_SPEF=spef,
                                       ECO_FIGURES=figures, ECO_NETS=nets if label == "after" else "")
            handle = open(log, "w")
            sessions.append((log, handle, subprocess.Popen(
                ["openroad", "-threads", str(threads), "-no_init", "-no_splash", "-exit", TIMING_TCL],
                stdout=handle, stderr=subprocess.STDOUT, env=session_environment)))
    for label, database in (("before", args.source_db), ("after", final_db)):
        log = os.path.join(args.logs, f"eco_slvt_{label}.log")
        handle = open(log, "w")
        sessions.append((log, handle, subprocess.Popen(
            ["openroad", "-threads", "1", "-no_init", "-no_splash", "-exit", SLVT_TCL], stdout=handle,
            stderr=subprocess.STDOUT, env=dict(os.environ, MEASURE_DB=database,
                                               MEASURE_REPORT=os.path.join(args.reports, f"eco_slvt_{label}.rpt")))))
    image_log = os.path.join(args.logs, "eco_image.log")
    handle = open(image_log, "w")
    sessions.append((image_log, handle, subprocess.Popen(
        ["openroad", "-threads", "1", "-no_init", "-no_splash", "-exit", IMAGE_TCL], stdout=handle,
        stderr=subprocess.STDOUT, env=dict(os.environ, QT_QPA_PLATFORM="offscreen", FCE_DB=final_db,
                                           FCE_IMAGE=image, ECO_CELLS=os.path.join(args.reports, "eco_cells.txt")))))
    failed = []
    for log, handle, session in sessions:
        if session.wait() != 0:
            failed.append(log)
        handle.close()
    if failed:
        sys.exit(f"top_eco: report sessions failed, see {' '.join(failed)}")

    # nets whose routing changed, against the source's DEF
    before = eco_stage.def_routes(args.source_def)
    after = eco_stage.def_routes(os.path.join(args.results, "6_final.def"))
    rerouted = {name for name in after if before.get(name) != after[name]}
    released = set()
    for line in open(nets):
        words = line.split(maxsplit=1)
        if len(words) == 2:
            released.add(words[1].strip().replace("\\", ""))
    disturbed = sorted(rerouted - released)

    # placed cells of the source
    placed = 0
    blocks = set()
    with open(os.path.join(args.results, "eco_source.dump")) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "M" and words[4] == "1":
                blocks.add(words[1])
            elif words[0] == "I" and not PHYSICAL.match(words[2]) and words[2] not in blocks:
                placed += 1
    counts = {"added": 0, "resized": 0, "moved": 0, "removed": 0}
    kinds = {}
    for line in open(os.path.join(args.reports, "eco_cells.txt")):
        words = line.split()
        if words:
            counts[words[0]] += 1
            kinds[words[1]] = words[0]
    # the routed repair's hold buffers are added cells, and its flavours
    # resize the cells of the source that they touch
    for line in open(os.path.join(args.reports, "eco_repairs.txt")):
        words = line.split()
        if words and words[0] == "hold":
            counts["added"] += int(words[2])
        elif words and words[0] == "flavour" and words[1] not in kinds:
            kinds[words[1]] = "resized"
            counts["resized"] += 1
    layout_figures = eco_stage.read_figures(os.path.join(args.reports, "eco_layout.txt"))
    repair_figures = eco_stage.read_figures(os.path.join(args.reports, "eco_repair.txt"))
    timing = {}
    for label in ("before", "after"):
        for mode in ("func", "shift"):
            timing[(label, mode)] = eco_stage.read_figures(os.path.join(args.reports, f"eco_timing_{label}_{mode}.txt"))
    slvt = {}
    for label in ("before", "after"):
        text = open(os.path.join(args.logs, f"eco_slvt_{label}.log")).read()
        match = re.search(r"([\d.]+)% SLVT", text)
        slvt[label] = match.group(1) + "%" if match else "not measured"
    plan_text = open(os.path.join(args.reports, "eco_plan.txt")).read()
    check_text = open(check).read() if os.path.isfile(check) else ""
    verdict = [line for line in check_text.splitlines() if line.startswith(("PASS", "FAIL"))]
    disturbed_count = counts["added"] + counts["moved"]
    limit = placed / 100.0

    times = read_times(args)
    with open(summary, "w") as handle:
        handle.write(f"Functional ECO of fce_top, {args.source_variant}/6_final.odb to {args.variant}/6_final.gds "
                     f"at {float(args.period) / 1000:.4g} ns\n\n")
        handle.write(f"patched netlist: {os.path.join(args.results, '1_2_yosys.v')} (RTL {args.rtl})\n")
        handle.write(f"equivalence: {verdict[-1] if verdict else 'FAIL no verdict'}\n\n")
        handle.write("| Count | Value |\n| --- | --- |\n")
        for label, value in (
                ("placed cells of the source", placed),
                ("cells added (hold buffers among them)",
                 f"{counts['added']} ({int(layout_figures.get('hold_buffers', 0)) + int(repair_figures.get('repair_hold_buffers', 0))})"),
                ("cells removed", counts["removed"]),
                ("cells resized", counts["resized"]),
                ("cells moved", counts["moved"]),
                ("added and moved against 1% of the placed cells",
                 f"{disturbed_count} of {limit:.0f} ({100.0 * disturbed_count / placed:.2f}%)"),
                ("registers renamed", layout_figures.get("registers_renamed")),
                ("nets released", layout_figures.get("nets_released")),
                ("nets rerouted (DEF against the source)", len(rerouted)),
                ("of those not released", len(disturbed)),
                ("router violations left", repair_figures.get("repair_drc_violations")),
                ("antenna nets", repair_figures.get("repair_antenna_nets")),
                ("routed repair: faster flavours", repair_figures.get("repair_flavours")),
                ("routed repair: hold buffers (endpoints)",
                 f"{repair_figures.get('repair_hold_buffers')} ({repair_figures.get('repair_hold_endpoints')})"),
                ("routed repair: nets released", repair_figures.get("repair_nets_released"))):
            handle.write(f"| {label} | {value} |\n")
        handle.write("\n| Timing (ps) | Before | After |\n| --- | --- | --- |\n")
        for mode in ("func", "shift"):
            for key, label in (("setup_wns_ps", "setup WNS at SS"), ("setup_tns_ps", "setup TNS at SS"),
                               ("hold_wns_ps", "hold WNS at FF"), ("hold_tns_ps", "hold TNS at FF")):
                handle.write(f"| {mode}: {label} | {timing[('before', mode)].get(key)} | "
                             f"{timing[('after', mode)].get(key)} |\n")
            for key, label in (("new_setup", "new paths, setup at SS"), ("new_hold", "new paths, hold at FF")):
                handle.write(f"| {mode}: {label} | | {timing[('after', mode)].get(key + '_ps')} "
                             f"({timing[('after', mode)].get(key + '_end')}) |\n")
        handle.write(f"| SLVT share | {slvt['before']} | {slvt['after']} |\n")
        handle.write("\n| Estimate in the layout session (ps, flow mode) | Setup | Hold |\n| --- | --- | --- |\n")
        for key, label in (("start", "start, whole design"), ("edited", "edited, whole design"),
                           ("edited_new", "edited, new paths"), ("repaired", "repaired, whole design"),
                           ("repaired_new", "repaired, new paths")):
            if key.endswith("_new"):
                handle.write(f"| {label} | {layout_figures.get(key + '_setup_ps')} | "
                             f"{layout_figures.get(key + '_hold_ps')} |\n")
            else:
                handle.write(f"| {label} | {layout_figures.get(key + '_setup_wns_ps')} | "
                             f"{layout_figures.get(key + '_hold_wns_ps')} |\n")
        handle.write("\n| Routed, before the repair (ps) | Value |\n| --- | --- |\n")
        for key, label in (("routed_setup_ss_ps", "setup WNS at SS"), ("routed_hold_ss_ps", "hold WNS at SS"),
                           ("routed_hold_ff_ps", "hold WNS at FF")):
            handle.write(f"| {label} | {repair_figures.get(key)} |\n")
        handle.write("\nrun times: " + ", ".join(f"{name} {seconds} s" for name, seconds in times.items()) + "\n\n")
        handle.write(plan_text.split("\n  added")[0].split("\n  changed")[0] + "\n")
        if disturbed:
            handle.write("\nrerouted without being released:\n")
            for name in disturbed:
                handle.write(f"  {name}\n")
    print(open(summary).read(), end="")
    if checked.returncode != 0:
        sys.exit(f"top_eco: the ECO'd database is not equivalent to the patched netlist, see {check}")
    stage.done()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--variant", required=True, help="flow variant to write, e.g. r11")
    parser.add_argument("--source-variant", required=True, help="the released variant, base or 1g06")
    parser.add_argument("--period", required=True, help="clk period in ps")
    parser.add_argument("--views", required=True, help="the partitions' routed views")
    parser.add_argument("--partition-variant", required=True, help="the partitions' variant for the merged GDS")
    parser.add_argument("--rtl", required=True, help="the patched RTL folder")
    parser.add_argument("--released-synthesis", required=True, help="the released top's 1_2_yosys.v")
    parser.add_argument("--work-home", default=os.path.join(ROOT, "build", "flow"))
    parser.add_argument("--cores", default="4")
    parser.add_argument("--dont-use", required=True)
    parser.add_argument("--hold-margin", default="5", help="ps at FF, for the new paths on placement estimates")
    parser.add_argument("--setup-margin", default="10", help="ps at SS, for the new paths")
    parser.add_argument("--hold-buffer", default="BUFx2_ASAP7_75t_R")
    parser.add_argument("--repair-rounds", type=int, default=6)
    parser.add_argument("--placement-hold", choices=["yes", "no"], default="no",
                        help="repair hold on the layout's estimates too, ahead of the routed repair")
    parser.add_argument("--hold-step-ss", default="18", help="ps of one hold buffer at SS, for the routed repair")
    parser.add_argument("--hold-step-ff", default="10", help="ps of one hold buffer at FF, for the routed repair")
    parser.add_argument("--through", choices=STAGES, default="report", help="last stage to run")
    parser.add_argument("--stop", choices=["route", "place"], default="route",
                        help="place: the layout stage ends before detailed routing (a trial)")
    args = parser.parse_args()

    args.python = sys.executable
    args.config = os.path.join(ROOT, "flow", "fce_top", "config.mk")
    args.work_home = os.path.abspath(args.work_home)
    args.rtl = os.path.abspath(args.rtl)
    args.views = os.path.abspath(args.views)
    # the top's settings read the views, the partitions' layouts and the
    # period from the environment
    flow_stage.ORFS_ENVIRONMENT.update({"FCE_VIEWS": args.views, "FCE_LANE_VARIANT": args.partition_variant,
                                        "FCE_ORDER_VARIANT": args.partition_variant, "CLK_PERIOD": args.period,
                                        "RTL_DIR": args.rtl})
    flow_stage.ORFS_ENVIRONMENT.pop("SIGNOFF_MODE", None)
    for name in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL"):
        flow_stage.ORFS_ENVIRONMENT.pop(name, None)
    settings = eco_stage.read_settings(args.config, args.work_home, args.cores, args.dont_use, args.variant, "fce_top")
    args.sdc = settings["SDC_FILE"]
    args.libraries = settings["WC_NLDM_LIB_FILES"]
    top = os.path.join(args.work_home, "results", "asap7", "fce_top")
    source = os.path.join(top, args.source_variant)
    args.source_db = os.path.join(source, "6_final.odb")
    args.source_spef = os.path.join(source, "6_final.spef")
    args.source_sdc = os.path.join(source, "6_final.sdc")
    args.source_def = os.path.join(source, "6_final.def")
    args.results = os.path.join(top, args.variant)
    args.logs = os.path.join(args.work_home, "logs", "asap7", "fce_top", args.variant)
    args.reports = os.path.join(args.work_home, "reports", "asap7", "fce_top", args.variant)
    args.objects = os.path.join(args.work_home, "objects", "asap7", "fce_top", args.variant)
    args.stamps = os.path.join(args.work_home, "stamps", "fce_top")
    for folder in (args.results, args.logs, args.reports, args.objects, args.stamps):
        os.makedirs(folder, exist_ok=True)
    with open(os.path.join(FLOW_HOME, "scripts", "variables.yaml")) as handle:
        args.stages = {key: value.get("stages") for key, value in yaml.safe_load(handle).items()}
    args.tools = " ".join(subprocess.run([tool, "-version" if tool == "openroad" else "-V"], capture_output=True,
                                         text=True).stdout.strip() for tool in ("openroad", "yosys"))

    for name in STAGES[:STAGES.index(args.through) + 1]:
        stage = Stage(args, name)
        {"synth": synthesis, "plan": plan, "layout": layout, "repair": repair, "final": final, "report": report}[name](
            args, settings, stage)
        if name == "layout" and args.stop == "place":
            print(f"fce_top {args.variant}: placed and repaired, routing left out (--stop place)")
            return


if __name__ == "__main__":
    main()
