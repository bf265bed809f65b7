#!/usr/bin/env python3
"""Run one ECO round on a block's routed database and take it to GDS as the
flow variant eco, rerunning only when the content of its inputs changed."""

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time

import yaml

from flow_stage import FINAL_ONLY, FLOW_HOME, IGNORED, ORFS_ENVIRONMENT, RESULTS_LISTINGS, ROOT, digest_file

ROUTE_TCL = os.path.join(ROOT, "eco", "route.tcl")
TIMING_TCL = os.path.join(ROOT, "eco", "timing.tcl")
VT_SWAP_TCL = os.path.join(ROOT, "eco", "vt_swap.tcl")

# variables.yaml stages whose settings shape the round and its final step
STAGES = ("grt", "route", "final")

# ORFS settings that become detailed_route options, as in its own route step
ROUTE_OPTIONS = [("dbProcessNode", "-db_process_node"), ("OR_SEED", "-or_seed"), ("OR_K", "-or_k"),
                 ("VIA_IN_PIN_MIN_LAYER", "-via_in_pin_bottom_layer"),
                 ("VIA_IN_PIN_MAX_LAYER", "-via_in_pin_top_layer"),
                 ("REPAIR_PDN_VIA_LAYER", "-repair_pdn_vias"),
                 ("DETAILED_ROUTE_END_ITERATION", "-droute_end_iter")]


def orfs_command(config, work_home, cores, dont_use, variant, targets):
    return ["make", "--no-print-directory", "-C", FLOW_HOME, f"DESIGN_CONFIG={config}",
            f"WORK_HOME={work_home}", f"FLOW_VARIANT={variant}", f"NUM_CORES={cores}",
            f"DONT_USE_CELLS={dont_use}"] + targets


def read_settings(config, work_home, cores, dont_use, variant, design):
    """Settings as ORFS resolves them for the variant, from its vars.sh."""
    result = subprocess.run(orfs_command(config, work_home, cores, dont_use, variant, ["vars"]),
                            capture_output=True, text=True, env=ORFS_ENVIRONMENT)
    if result.returncode != 0:
        sys.exit(f"eco_stage: make vars failed for {design}:\n{result.stderr}")
    settings = {}
    with open(os.path.join(work_home, "objects", "asap7", design, variant, "vars.sh")) as handle:
        for line in handle:
            match = re.match(r'export ([A-Za-z_0-9]+)="?(.*?)"?$', line.strip())
            if match:
                settings[match.group(1)] = match.group(2).replace("${FLOW_HOME}", FLOW_HOME)
    return settings


def parasitics(folder):
    """Signoff's SPEF by corner, or the flow's one extraction for both."""
    for slow, fast in (("SS", "FF"), ("WC", "BC")):
        signoff = [os.path.join(folder, f"{corner}.spef") for corner in (slow, fast)]
        if all(os.path.isfile(path) for path in signoff):
            return signoff
    flow = os.path.join(folder, "6_final.spef")
    if os.path.isfile(flow):
        return [flow, flow]
    sys.exit(f"eco_stage: {folder} holds neither SS.spef and FF.spef (or WC and BC) nor 6_final.spef")


def route_arguments(settings):
    # as in the flow's route step, DETAILED_ROUTE_ARGS replaces the options
    # and may come from the environment
    given = settings.get("DETAILED_ROUTE_ARGS") or os.environ.get("DETAILED_ROUTE_ARGS")
    if given:
        return given
    words = []
    for name, option in ROUTE_OPTIONS:
        if settings.get(name):
            words += [option, settings[name]]
    if settings.get("DISABLE_VIA_GEN") == "1":
        words.append("-disable_via_gen")
    return " ".join(words)


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2:
                figures[words[0]] = words[1]
    return figures


def def_routes(path):
    """Routing text of every net in a DEF, by name without escapes."""
    routes = {}
    inside = False
    name = None
    text = []
    routing = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1].replace("\\", "")
                text = []
                routing = False
            if "+ ROUTED" in stripped or "+ FIXED" in stripped:
                routing = True
            if routing:
                text.append(stripped)
            if stripped.endswith(";") and name is not None:
                # the taper marks (TAPER, TAPERRULE and its rule) follow the
                # net's non-default rule, which a round takes off, and not
                # its wires
                words = " ".join(text).split()
                kept = []
                skip = False
                for word in words:
                    if skip:
                        skip = False
                    elif word == "TAPERRULE":
                        skip = True
                    elif word != "TAPER":
                        kept.append(word)
                routes[name] = " ".join(kept)
                name = None
    return routes


def run_logged(command, log, environment):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment)
    return result.returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("block")
    parser.add_argument("--cores", default=os.environ.get("NUM_CORES", "4"))
    parser.add_argument("--work-home", default=os.path.join(ROOT, "build", "flow"))
    parser.add_argument("--dont-use", required=True)
    parser.add_argument("--config", help="ORFS design config, by default flow/BLOCK/config.mk")
    parser.add_argument("--sdc", help="constraints, by default the config's SDC_FILE")
    parser.add_argument("--spef-dir", required=True,
                        help="signoff's parasitics folder (SS.spef, FF.spef), the flow's results, or "
                             "global-route with --from-global-route: the source was never routed and "
                             "timing comes from its global routes")
    parser.add_argument("--setup-margin", default="0", help="ps, empty for no setup repair")
    parser.add_argument("--vt-margin", default="",
                        help="ps, setup repair by threshold-voltage swaps alone ahead of the round; empty for none")
    parser.add_argument("--hold-margin", help="ps, none for no hold repair, by default the config's HOLD_SLACK_MARGIN")
    parser.add_argument("--edits", default="", help="resize, swap and insert lines")
    parser.add_argument("--source-variant", default="base")
    parser.add_argument("--from-global-route", action="store_true",
                        help="edit the source's global-route database, then run the flow's own detailed "
                             "routing, fill and final steps on it")
    parser.add_argument("--variant", default="eco")
    parser.add_argument("--round-only", action="store_true",
                        help="with --from-global-route, stop after the round has written the edited "
                             "global-route database, for views that the top builds on while the "
                             "block routes; a later call without it keeps the round")
    args = parser.parse_args()

    config = os.path.abspath(args.config or os.path.join(ROOT, "flow", args.block, "config.mk"))
    work_home = os.path.abspath(args.work_home)
    settings = read_settings(config, work_home, args.cores, args.dont_use, args.variant, args.block)
    design = settings["DESIGN_NICKNAME"]
    source = os.path.join(work_home, "results", "asap7", design, args.source_variant)
    results = os.path.join(work_home, "results", "asap7", design, args.variant)
    logs = os.path.join(work_home, "logs", "asap7", design, args.variant)
    reports = os.path.join(work_home, "reports", "asap7", design, args.variant)
    stamps = os.path.join(work_home, "stamps", design)
    for folder in (results, logs, reports, stamps):
        os.makedirs(folder, exist_ok=True)

    start_stage = "5_1_grt" if args.from_global_route else "6_final"
    source_db = os.path.join(source, f"{start_stage}.odb")
    source_sdc = os.path.join(source, f"{start_stage}.sdc")
    source_def = os.path.join(source, "6_final.def")
    sdc = os.path.abspath(args.sdc or settings["SDC_FILE"])
    # a round on a global-route database that was never routed has no
    # routed parasitics and no routed DEF to compare against
    unrouted = args.spef_dir == "global-route"
    if unrouted and not args.from_global_route:
        sys.exit("eco_stage: --spef-dir global-route needs --from-global-route")
    spef_slow, spef_fast = ("", "") if unrouted else parasitics(os.path.abspath(args.spef_dir))
    edits = os.path.abspath(args.edits) if args.edits else ""
    hold_margin = args.hold_margin if args.hold_margin is not None else settings.get("HOLD_SLACK_MARGIN", "0")
    if hold_margin == "none":
        hold_margin = ""
    slow_libs = settings.get("SLOW_LIB_FILES") or " ".join(
        [settings["WC_NLDM_LIB_FILES"], settings.get("ADDITIONAL_LIBS", "")]).strip()
    fast_libs = settings.get("FAST_LIB_FILES") or " ".join(
        [settings["BC_NLDM_LIB_FILES"], settings.get("ADDITIONAL_LIBS", "")]).strip()
    for path in [source_db, source_sdc, sdc] + ([] if unrouted else [source_def, spef_slow, spef_fast]) + \
            ([edits] if edits else []):
        if not os.path.isfile(path):
            sys.exit(f"eco_stage: missing input {path}")

    # inputs
    with open(os.path.join(FLOW_HOME, "scripts", "variables.yaml")) as handle:
        stages = {key: value.get("stages") for key, value in yaml.safe_load(handle).items()}
    tools = " ".join(subprocess.run([tool, "-version" if tool == "openroad" else "-v"],
                                    capture_output=True, text=True).stdout.strip()
                     for tool in ("openroad", "klayout"))
    # the block's SDC reads the period and the mode from the environment
    digest = hashlib.sha256()
    digest.update(f"{tools} {start_stage} {args.vt_margin} {args.setup_margin} {hold_margin} {slow_libs} {fast_libs} "
                  f"{route_arguments(settings)} {os.environ.get('CLK_PERIOD')} "
                  f"{os.environ.get('SIGNOFF_MODE')}".encode())
    for key in sorted(settings):
        if key in IGNORED or key in RESULTS_LISTINGS or key.startswith("FCE_") or key == "SDC_FILE_CLOCK_PERIOD":
            continue
        wanted = ["final"] if key in FINAL_ONLY else stages.get(key)
        if wanted is None or "All stages" in wanted or any(stage in wanted for stage in STAGES):
            digest.update(f"{key}={settings[key]}\n".encode())
    for hook in ("PRE_GLOBAL_ROUTE_TCL", "FASTROUTE_TCL", "POST_FINAL_REPORT_TCL"):
        for path in settings.get(hook, "").split():
            digest_file(path, digest)
    # a top's partitions: their views' and layouts' content, which the paths
    # in the settings do not show; the kit's compressed libraries are
    # named by version
    for path in (slow_libs + " " + fast_libs).split() + settings.get("ADDITIONAL_LEFS", "").split() + \
            settings.get("ADDITIONAL_GDS", "").split():
        if not path.endswith(".gz") and os.path.isfile(path):
            digest_file(path, digest)
    for path in [ROUTE_TCL, VT_SWAP_TCL, TIMING_TCL, source_db, source_sdc, sdc] + \
            ([] if unrouted else [spef_slow, spef_fast]) + ([edits] if edits else []):
        digest_file(path, digest)
    current = digest.hexdigest()

    if args.round_only and not args.from_global_route:
        sys.exit("eco_stage: --round-only needs --from-global-route")
    stamp = os.path.join(stamps, args.variant)
    # the round's own stamp, for a round from global routing whose edited
    # database is kept while its routing is still to run
    round_stamp = stamp + ".round"
    report = os.path.join(reports, "eco.rpt")
    outputs = [os.path.join(results, name) for name in ("6_final.odb", "6_final.gds")] + [report]
    if os.path.isfile(stamp) and open(stamp).read().strip() == current and \
            all(os.path.isfile(path) for path in outputs):
        print(f"{design} {args.variant}: inputs unchanged, kept")
        return
    figures_file = os.path.join(reports, "eco_round.txt")
    nets_file = os.path.join(reports, "eco_nets.txt")
    round_outputs = [os.path.join(results, "5_1_grt.odb"), figures_file, nets_file]
    round_kept = args.from_global_route and os.path.isfile(round_stamp) and \
        open(round_stamp).read().strip() == current and all(os.path.isfile(path) for path in round_outputs)
    if round_kept and args.round_only:
        print(f"{design} {args.variant}: round inputs unchanged, kept")
        return
    for path in [stamp, os.path.join(results, "6_1_fill.odb")] + outputs + \
            ([] if round_kept else [round_stamp, os.path.join(results, "5_1_grt.odb")]):
        if os.path.isfile(path):
            os.remove(path)

    # round
    # the source database and DEF are copied first, because the flow may
    # write new ones into their folder while the round runs
    start_db = os.path.join(results, "eco_start.odb")
    start_def = os.path.join(results, "eco_start.def")
    if not round_kept:
        shutil.copyfile(source_db, start_db)
        if not unrouted:
            shutil.copyfile(source_def, start_def)
    environment = dict(ORFS_ENVIRONMENT)
    environment.update(settings)
    environment.update({
        "ECO_DB_IN": start_db,
        "ECO_DB_OUT": os.path.join(results, "5_1_grt.odb" if args.from_global_route else "6_1_fill.odb"),
        "ECO_FROM_GRT": "1" if args.from_global_route else "0",
        "ECO_SDC": sdc, "ECO_SPEF_SLOW": spef_slow, "ECO_SPEF_FAST": spef_fast,
        "ECO_SLOW_LIBS": slow_libs, "ECO_FAST_LIBS": fast_libs,
        "ECO_LAYER_RC": settings.get("LAYER_PARASITICS_FILE") or os.path.join(settings["PLATFORM_DIR"], "setRC.tcl"),
        "ECO_VT_MARGIN": args.vt_margin, "ECO_VT_PASSES": "8", "ECO_SETUP_MARGIN": args.setup_margin, "ECO_HOLD_MARGIN": hold_margin, "ECO_EDITS": edits,
        "ECO_THREADS": str(args.cores), "ECO_ROUTE_ARGS": route_arguments(settings),
        "ECO_DRC_REPORT": os.path.join(reports, "eco_drc.rpt"),
        "ECO_FIGURES": figures_file, "ECO_NETS": nets_file})
    times = {}
    start = time.time()
    round_log = os.path.join(logs, "eco_route.log")
    # openroad reads a script as it runs it, so the round runs a copy that an
    # edit of the checkout cannot change under it
    scripts = os.path.join(logs, "scripts")
    os.makedirs(scripts, exist_ok=True)
    for path in (ROUTE_TCL, VT_SWAP_TCL, TIMING_TCL):
        shutil.copyfile(path, os.path.join(scripts, os.path.basename(path)))
    if round_kept:
        print(f"{design} {args.variant}: round inputs unchanged, its global-route database kept", flush=True)
    else:
        print(f"{design} {args.variant}: round running", flush=True)
        if run_logged(["openroad", "-threads", str(args.cores), "-no_init", "-no_splash", "-exit",
                       os.path.join(scripts, "route.tcl")],
                      round_log, environment) != 0:
            sys.exit(f"{design} {args.variant}: round failed, see {round_log}")
        if args.from_global_route:
            with open(round_stamp, "w") as handle:
                handle.write(current + "\n")
    times["round"] = time.time() - start
    if args.round_only:
        print(f"{design} {args.variant}: round done, routing left to a later call", flush=True)
        return

    # final report and GDS, after the flow's detailed routing and fill when
    # the round started from global routing
    if args.from_global_route:
        shutil.copyfile(source_sdc, os.path.join(results, "5_1_grt.sdc"))
        targets = ["do-5_2_route", "do-5_3_fillcell", "do-5_route", "do-5_route.sdc", "do-6_1_fill",
                   "do-6_1_fill.sdc", "do-6_final.sdc", "do-6_report", "do-gds"]
    else:
        for name in ("6_1_fill.sdc", "6_final.sdc"):
            shutil.copyfile(source_sdc, os.path.join(results, name))
        targets = ["do-6_report", "do-gds"]
    print(f"{design} {args.variant}: {'detailed routing, ' if args.from_global_route else ''}final report and GDS",
          flush=True)
    start = time.time()
    final_log = os.path.join(logs, "eco_final.log")
    if run_logged(orfs_command(config, work_home, args.cores, args.dont_use, args.variant,
                               targets), final_log, ORFS_ENVIRONMENT) != 0:
        sys.exit(f"{design} {args.variant}: final step failed, see {final_log}")
    times["final"] = time.time() - start

    # timing on the new extraction
    start = time.time()
    timing_file = os.path.join(reports, "eco_timing.txt")
    environment.update({"ECO_DB": os.path.join(results, "6_final.odb"),
                        "ECO_SPEF": os.path.join(results, "6_final.spef"), "ECO_FIGURES": timing_file})
    timing_log = os.path.join(logs, "eco_timing.log")
    if run_logged(["openroad", "-threads", str(args.cores), "-no_init", "-no_splash", "-exit",
                   os.path.join(scripts, "timing.tcl")],
                  timing_log, environment) != 0:
        sys.exit(f"{design} {args.variant}: timing failed, see {timing_log}")
    times["timing"] = time.time() - start

    # nets whose routing changed
    # (none to compare when the source was never routed: the flow routed
    # every net)
    released = set()
    with open(nets_file) as handle:
        for line in handle:
            released.add(line.split(maxsplit=1)[1].strip().replace("\\", ""))
    if unrouted:
        rerouted = None
        disturbed = []
    else:
        before = def_routes(start_def)
        after = def_routes(os.path.join(results, "6_final.def"))
        rerouted = {name for name in after if before.get(name) != after[name]}
        disturbed = sorted(rerouted - released)

    # report
    figures = read_figures(figures_file)
    figures.update(read_figures(timing_file))
    route_log = os.path.join(logs, "5_2_route.log") if args.from_global_route else round_log
    passes = re.findall(r"Number of violations = (\d+)", open(route_log).read())
    if args.from_global_route:
        with open(os.path.join(reports, "5_route_drc.rpt")) as handle:
            figures["drc_violations"] = str(sum(line.startswith("violation type") for line in handle))
    with open(report, "w") as handle:
        handle.write(f"ECO round on {design}, {args.source_variant}/{start_stage}.odb to {args.variant}/6_final.gds\n\n")
        handle.write(f"parasitics: {spef_slow} (SS), {spef_fast} (FF)\n" if not unrouted else
                     "parasitics: the source's global routes, estimated (it was never routed)\n")
        handle.write(f"constraints: {sdc}\n")
        handle.write(f"threshold-voltage margin {args.vt_margin or 'none'} ps, setup margin {args.setup_margin or 'none'} ps, hold margin {hold_margin or 'none'} ps, "
                     f"edits {edits or 'none'}, {args.cores} threads\n\n")
        handle.write("| Figure | Start | After threshold-voltage swaps | Before edits (global routes) "
                     "| After edits (estimated) | Routed (extracted) |\n")
        handle.write("| --- | --- | --- | --- | --- | --- |\n")
        for name, label in (("setup_wns_ps", "setup WNS at SS (ps)"), ("setup_tns_ps", "setup TNS at SS (ps)"),
                            ("hold_wns_ps", "hold WNS at FF (ps)")):
            handle.write(f"| {label} | {figures.get('start_' + name, 'none')} | {figures.get('vt_' + name, 'none')} | "
                         f"{figures.get('before_' + name)} | {figures.get('edited_' + name)} | "
                         f"{figures.get('routed_' + name)} |\n")
        handle.write("\n| Count | Value |\n| --- | --- |\n")
        for name in ("cells_vt_swapped", "cells_resized", "cells_swapped_in_place", "cells_inserted",
                     "cells_removed", "cells_moved", "nets_released", "nets_unwired", "nets_released_again",
                     "non_default_rule_nets", "antenna_repair_rounds", "antenna_nets", "drc_violations"):
            handle.write(f"| {name.replace('_', ' ')} | {figures.get(name)} |\n")
        if rerouted is None:
            handle.write(f"| nets rerouted (DEF against {args.source_variant}) | all: the flow routed the block |\n\n")
        else:
            handle.write(f"| nets rerouted (DEF against {args.source_variant}) | {len(rerouted)} |\n")
            handle.write(f"| of those not released | {len(disturbed)} |\n\n")
        handle.write(f"router violations by pass: {' '.join(passes) or 'none reported'}\n")
        handle.write(f"runtime: round {times['round']:.0f} s, final report and GDS {times['final']:.0f} s, "
                     f"timing {times['timing']:.0f} s\n")
        if disturbed:
            handle.write("\nrerouted without being released:\n")
            for name in disturbed:
                handle.write(f"  {name}\n")
    print(open(report).read(), end="")

    if figures.get("drc_violations") != "0" or figures.get("antenna_nets") != "0":
        sys.exit(f"{design} {args.variant}: routing is not clean, see {report}")
    with open(stamp, "w") as handle:
        handle.write(current + "\n")
    print(f"{design} {args.variant}: done", flush=True)


if __name__ == "__main__":
    main()
