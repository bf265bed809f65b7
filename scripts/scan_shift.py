#!/usr/bin/env python3
"""Scan chain trace and shift simulation of a level's netlist."""

import argparse
import os
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_MODELS = FLOW_HOME / "platforms/asap7/verilog/stdcell"
KIT_FILES = [
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
SRAM_MODELS = [ROOT / "models/fakeram_256x128.v", ROOT / "models/fakeram7_64x256.v"]
BENCH = ROOT / "tests/scan/scan_shift_tb.sv"

CHAIN_LIMIT = 4000
MARGIN = 64
CLOCK_PORTS = ("clk", "pclk")
RESET_PORTS = ("rst_n", "presetn")
# a chain must not end on the first stage of a reset or data synchronizer
SYNC_FIRST_STAGE = re.compile(r"(^|[./])u_[^./]*sync[^./]*\.(u_)?stage1(\b|_|\$|\[|$)")


def fail(message):
    print(f"SCAN FAIL: {message}")
    sys.exit(1)


def compile_error(line):
    return ": error" in line or "syntax error" in line


# netlist reader

TOKEN = re.compile(
    r"\\\S+"
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+"
    r"|\d+"
    r"|[()\[\]{}:;,.#=]"
)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = {}
        self.assigns = []


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)(^|\s)//.*$", " ", text)
    tokens = TOKEN.findall(text)
    return [t[1:] if t.startswith("\\") else t for t in tokens]


def constant_bits(token):
    size, _, value = token.partition("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value[1:] if value[0] not in "sS" else value[2:]
    digits = digits.replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(d, 16), "04b") if d not in "xXzZ" else d * 4 for d in digits)
    else:
        bits = format(int(digits), "b")
    width = int(size) if size else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return ["1'b" + b.lower() for b in bits]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.tokens[self.index]
        if expected is not None and token != expected:
            raise ValueError(f"expected '{expected}', found '{token}' at token {self.index}")
        self.index += 1
        return token

    def skip_to(self, token):
        while self.take() != token:
            pass

    def range_(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if token == ")":
            return []
        name = self.take()
        if "'" in name:
            return constant_bits(name)
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        if name in module.width:
            high, low = module.width[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]

    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.take()
            if token == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                width = self.range_() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if width:
                        module.width[name] = width
                    if token != "wire":
                        module.direction[name] = token
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns += list(zip(left, right))
            else:
                instance = Instance(token, None)
                if self.peek() == "#":
                    self.take()
                    self.take("(")
                    depth = 1
                    while depth:
                        t = self.take()
                        depth += {"(": 1, ")": -1}.get(t, 0)
                instance.name = self.take()
                self.take("(")
                while self.peek() != ")":
                    if self.take() == ",":
                        continue
                    pin = self.take()
                    self.take("(")
                    instance.pins[pin] = self.expression(module)
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances[instance.name] = instance


def read_netlists(paths):
    modules = {}
    for path in paths:
        modules.update(Parser(tokenize(Path(path).read_text())).modules())
    return modules


def cell_outputs():
    """Output pins of the kit's cells and of the SRAM models."""
    outputs = {}
    for name in KIT_FILES:
        text = (KIT_MODELS / name).read_text()
        for match in re.finditer(r"\bmodule\s+(\w+?)_ASAP7_75t_R\b(.*?)\bendmodule", text, re.S):
            pins = set()
            for declaration in re.findall(r"\boutput\b([^;]*);", match.group(2)):
                declaration = re.sub(r"\[[^\]]*\]|\breg\b|\bwire\b", " ", declaration)
                pins.update(p.strip() for p in declaration.split(",") if p.strip())
            outputs[match.group(1)] = pins
    for model in SRAM_MODELS:
        text = model.read_text()
        name = re.search(r"\bmodule\s+(\w+)", text).group(1)
        outputs[name] = set(re.findall(r"\boutput\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)", text))
    return outputs


def cell_base(master):
    match = re.match(r"(\w+?)_ASAP7_75t_(R|L|SL)$", master)
    return match.group(1) if match else None


# cell models for Icarus

def write_cell_models(path, start=None):
    """The kit's models for every threshold voltage, as a runtime copy.

    The kit ships RVT models only, so the LVT and SLVT cells are the same
    modules renamed. The flops get 10 ps from clock to output because the
    models have no delay: without it a flop behind a clock gate or clock
    buffer samples its neighbour's new value in the same time step.
    With start ("0", "1" or "random") the flops without set or reset are
    plain models that begin at that value instead of X.
    """
    primitives = {}
    modules = []
    for name in KIT_FILES:
        text = (KIT_MODELS / name).read_text()
        for primitive in re.findall(r"\bprimitive\b.*?\bendprimitive\b", text, re.S):
            primitives.setdefault(primitive.split()[1], primitive)
        text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", text, flags=re.S)
        modules.append(text)
    body = "\n".join(modules)

    flop_output = re.compile(r"(module\s+(?:SDF|DFF)\w+.*?)\bbuf \((QN?), (int_fwire_IQN?)\);", re.S)
    body, delayed = flop_output.subn(r"\1buf #0.01 (\2, \3);", body)
    flop_count = len(re.findall(r"\bmodule\s+(?:SDF|DFF)\w+", body))
    if delayed != flop_count:
        fail(f"kit flop models changed: {delayed} of {flop_count} outputs delayed")

    if start is not None:
        value = {"0": "1'b0", "1": "1'b1", "random": "$urandom"}[start]
        plain = []
        for match in re.finditer(r"`celldefine\s*module\s+(DFFHQNx\d)_ASAP7_75t_R\b.*?endmodule\s*`endcelldefine",
                                 body, re.S):
            plain.append(f"module {match.group(1)}_ASAP7_75t_R (QN, D, CLK);\n"
                         "  output reg QN;\n  input D, CLK;\n"
                         f"  initial QN = {value};\n"
                         "  always @(posedge CLK) QN <= #0.01 ~D;\nendmodule\n")
        if not plain:
            fail("no DFFHQN models in the kit")
        body = re.sub(r"`celldefine\s*module\s+DFFHQNx\d_ASAP7_75t_R\b.*?endmodule\s*`endcelldefine", "",
                      body, flags=re.S)
        body += "\n`timescale 1ns/10ps\n" + "".join(plain)

    with open(path, "w") as out:
        out.write("// generated by scripts/scan_shift.py from the ASAP7 kit's cell models\n")
        out.write("\n".join(primitives.values()) + "\n")
        for vt in ("R", "L", "SL"):
            out.write(body.replace("_ASAP7_75t_R", f"_ASAP7_75t_{vt}") + "\n")


# chain trace

class Design:
    def __init__(self, modules, top):
        self.modules = modules
        self.top = top
        self.outputs = cell_outputs()
        self.loads = {}
        self.drivers = {}
        self.chain_cache = {}

    def is_output(self, instance, pin):
        if instance.master in self.modules:
            return self.modules[instance.master].direction.get(pin) == "output"
        key = cell_base(instance.master) or instance.master
        if key not in self.outputs:
            fail(f"no model for {instance.master} ({instance.name})")
        return pin in self.outputs[key]

    def index(self, module_name):
        if module_name in self.loads:
            return
        module = self.modules[module_name]
        loads = defaultdict(list)
        drivers = {}
        for instance in module.instances.values():
            block = self.modules.get(instance.master)
            for pin, bits in instance.pins.items():
                output = self.is_output(instance, pin)
                for position, net in enumerate(bits):
                    pin_bit = pin_name(block, pin, position)
                    if output:
                        drivers[net] = (instance, pin_bit)
                    else:
                        loads[net].append((instance, pin_bit))
        for left, right in module.assigns:
            loads[right].append((None, left))
            drivers[left] = (None, right)
        self.loads[module_name] = loads
        self.drivers[module_name] = drivers

    def port_bits(self, module, name):
        bits = []
        for port in module.ports:
            if port != name:
                continue
            if port in module.width:
                high, low = module.width[port]
                bits += [f"{port}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
            else:
                bits.append(port)
        return bits

    def follow(self, module_name, net):
        """Scan stops reachable from a net through buffers and inverters."""
        module = self.modules[module_name]
        loads = self.loads[module_name]
        stops = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.split("[")[0] == "scan_out" and module.direction.get("scan_out") == "output":
                stops.append(("port", net, inversions))
            for instance, pin in loads.get(net, []):
                if instance is None:
                    pending.append((pin, inversions))
                    continue
                base = cell_base(instance.master)
                if base and (base.startswith("BUF") or base.startswith("HB")) and pin == "A":
                    pending.append((instance.pins["Y"][0], inversions))
                elif base and base.startswith("INV") and pin == "A":
                    pending.append((instance.pins["Y"][0], inversions + 1))
                elif base and base.startswith("SDFH") and pin == "SI":
                    stops.append(("flop", instance, inversions))
                elif instance.master in self.modules and pin.startswith("scan_in"):
                    stops.append(("block", (instance, pin), inversions))
        return stops

    def clock_root(self, module_name, net):
        """Port or cell that a clock net comes from, through buffers and gates."""
        drivers = self.drivers[module_name]
        for _ in range(64):
            if net.split("[")[0] in self.modules[module_name].direction:
                return net
            if net not in drivers:
                return f"undriven {net}"
            instance, pin = drivers[net]
            if instance is None:
                net = pin
                continue
            base = cell_base(instance.master) or instance.master
            if base.startswith(("BUF", "HB", "INV")):
                net = instance.pins["A"][0]
            elif base.startswith("ICG"):
                net = instance.pins["CLK"][0]
            else:
                return f"{instance.name} ({instance.master})"
        return f"deep clock net {net}"

    def chain(self, module_name, start):
        """Trace one chain from an input port bit of a module.

        Returns the end port bit, the flops (hierarchical names), the count
        of inverters on the way, the clock roots (this module's nets) and
        the problems found.
        """
        key = (module_name, start)
        if key in self.chain_cache:
            return self.chain_cache[key]
        self.index(module_name)
        module = self.modules[module_name]
        flops = []
        inverters = 0
        roots = set()
        problems = []
        end = None
        net = start
        visited = set()
        while True:
            stops = self.follow(module_name, net)
            if not stops:
                last = flops[-1] if flops else start
                problems.append(f"broken after {last}: its output reaches no SI, partition or port")
                break
            if len(stops) > 1:
                names = ", ".join(describe(stop) for stop in stops[:4])
                problems.append(f"forks after {flops[-1] if flops else start}: {names}")
                break
            kind, target, inversions = stops[0]
            inverters += inversions
            if kind == "port":
                end = target
                break
            if kind == "flop":
                if target.name in visited:
                    problems.append(f"loops at {target.name}")
                    break
                visited.add(target.name)
                flops.append(target.name)
                roots.add(self.clock_root(module_name, target.pins["CLK"][0]))
                net = target.pins["QN"][0]
                continue
            instance, pin = target
            sub_end, sub_flops, sub_inverters, sub_roots, sub_problems = \
                self.chain(instance.master, pin)
            flops += [f"{instance.name}/{flop}" for flop in sub_flops]
            inverters += sub_inverters
            problems += [f"{instance.name}: {problem}" for problem in sub_problems]
            for root in sub_roots:
                if root in self.modules[instance.master].direction:
                    roots.add(self.clock_root(module_name, instance.pins[root][0]))
                else:
                    roots.add(f"{instance.name}/{root}")
            if sub_end is None:
                break
            block = self.modules[instance.master]
            sub_pin = sub_end.split("[")[0]
            net = next(bit for position, bit in enumerate(instance.pins[sub_pin])
                       if pin_name(block, sub_pin, position) == sub_end)
        result = (end, flops, inverters, roots, problems)
        self.chain_cache[key] = result
        return result

    def scan_flops(self, module_name, prefix=""):
        names = []
        for instance in self.modules[module_name].instances.values():
            if instance.master in self.modules:
                names += self.scan_flops(instance.master, f"{prefix}{instance.name}/")
            elif (cell_base(instance.master) or "").startswith("SDFH"):
                names.append(prefix + instance.name)
        return names


def pin_name(block, pin, position):
    """Name of one bit of an instance pin, as the block's own port bit."""
    if block is None or pin not in block.width:
        return pin
    high, low = block.width[pin]
    return f"{pin}[{high - position if high >= low else high + position}]"


def describe(stop):
    kind, target, _ = stop
    if kind == "flop":
        return target.name
    if kind == "block":
        return f"{target[0].name}.{target[1]}"
    return target


def trace(design):
    top = design.modules[design.top]
    scan_inputs = design.port_bits(top, "scan_in")
    scan_outputs = set(design.port_bits(top, "scan_out"))
    if not scan_inputs:
        fail(f"{design.top} has no scan_in port")
    chains = []
    problems = []
    for port in sorted(scan_inputs, key=lambda p: int(p.split("[")[1].rstrip("]")) if "[" in p else 0):
        number = int(port.split("[")[1].rstrip("]")) if "[" in port else 0
        end, flops, inverters, roots, chain_problems = design.chain(design.top, port)
        problems += [f"chain {number}: {p}" for p in chain_problems]
        expected_end = f"scan_out[{number}]" if "[" in port else "scan_out"
        if end is not None and end != expected_end:
            problems.append(f"chain {number} ends on {end}, not {expected_end}")
        if end is not None and not flops:
            problems.append(f"chain {number} has no flop")
        if len(flops) > CHAIN_LIMIT:
            problems.append(f"chain {number} has {len(flops)} flops, over {CHAIN_LIMIT}")
        if flops and SYNC_FIRST_STAGE.search(flops[-1].split("/")[-1]):
            problems.append(f"chain {number} ends on a synchronizer's first stage, {flops[-1]}")
        if len(roots) > 1:
            problems.append(f"chain {number} crosses clock domains: {', '.join(sorted(roots))}")
        scan_outputs.discard(end)
        chains.append({"number": number, "flops": flops, "inverters": inverters,
                       "domain": ", ".join(sorted(roots)) or "-", "complete": end is not None})

    all_flops = design.scan_flops(design.top)
    traced = [flop for chain in chains for flop in chain["flops"]]
    if len(set(traced)) != len(traced):
        problems.append("a flop sits on more than one chain")
    unreached = sorted(set(all_flops) - set(traced))
    if unreached:
        shown = ", ".join(unreached[:5])
        problems.append(f"{len(unreached)} of {len(all_flops)} scan flops on no chain: {shown}"
                        + (" ..." if len(unreached) > 5 else ""))
    return chains, len(all_flops), problems


# simulation

def write_design_include(path, design, chains):
    top = design.modules[design.top]
    count = max(chain["number"] for chain in chains) + 1
    lengths = ", ".join(f"16'd{len(chain['flops'])}" for chain in reversed(chains))
    parities = "".join(str((len(chain["flops"]) + chain["inverters"]) % 2) for chain in reversed(chains))
    shifts = max(len(chain["flops"]) for chain in chains) + MARGIN
    lines = [
        f"// generated by scripts/scan_shift.py for {design.top}",
        f"localparam int CHAINS = {count};",
        f"localparam int SHIFTS = {shifts};",
        f"localparam logic [16*CHAINS-1:0] LENGTHS = {{{lengths}}};",
        f"localparam logic [CHAINS-1:0] PARITIES = {count}'b{parities};",
    ]
    Path(path, "scan_shift_chains.svh").write_text("\n".join(lines) + "\n")

    lines = [f"// generated by scripts/scan_shift.py for {design.top}", f"{design.top} dut ("]
    connections = []
    for port in top.ports:
        direction = top.direction.get(port)
        if port in CLOCK_PORTS:
            connections.append(f"  .{port}(shift_clk)")
        elif port in RESET_PORTS:
            connections.append(f"  .{port}(1'b1)")
        elif port in ("scan_en", "scan_mode", "scan_in", "scan_out"):
            connections.append(f"  .{port}({port})")
        elif direction == "input":
            connections.append(f"  .{port}('0)")
        else:
            connections.append(f"  .{port}()")
    lines.append(",\n".join(connections))
    lines.append(");")
    Path(path, "scan_shift_dut.svh").write_text("\n".join(lines) + "\n")


def simulate(out, netlists, plusargs):
    models = out / "cells.v"
    write_cell_models(models)
    build = out / "sim.vvp"
    build.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-o", str(build), "-I", str(out), "-s", "scan_shift_tb",
               str(BENCH), str(models)] + [str(m) for m in SRAM_MODELS] + [str(n) for n in netlists]
    started = time.time()
    result = subprocess.run(command, capture_output=True, text=True)
    (out / "compile.log").write_text(result.stdout + result.stderr)
    errors = [line for line in (result.stdout + result.stderr).splitlines()
              if "sorry: ifnone" not in line and line.strip()]
    # iverilog's exit status counts errors modulo 256
    if result.returncode != 0 or any(compile_error(line) for line in errors) or not build.is_file():
        print("\n".join(errors[:20]))
        fail(f"iverilog failed, see {out / 'compile.log'}")
    compiled = time.time()
    log = out / "sim.log"
    with open(log, "w") as handle:
        result = subprocess.run(["vvp", "-n", str(build)] + plusargs, stdout=handle,
                                stderr=subprocess.STDOUT, text=True)
    finished = time.time()
    lines = log.read_text().splitlines()
    print(f"simulation: compile {compiled - started:.0f} s, run {finished - compiled:.0f} s, log {log}")
    for line in lines:
        if line.startswith(("FAIL", "shifts")):
            print(line)
    verdict = [line for line in lines if line.startswith("SCAN ")]
    if result.returncode != 0 or not verdict or verdict[-1] != "SCAN PASS" \
            or any(line.startswith("FAIL") for line in lines):
        fail("simulation")


def write_netlists(out, databases):
    netlists = []
    for entry in databases:
        module, _, database = entry.partition("=")
        if not Path(database).is_file():
            fail(f"no database {database}")
        netlist = out / f"{module}.v"
        environment = dict(os.environ, SCAN_DB=database, SCAN_NETLIST=str(netlist))
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1",
                                 str(ROOT / "scripts/scan_shift.tcl")],
                                env=environment, capture_output=True, text=True)
        if result.returncode != 0 or not netlist.is_file():
            print(result.stdout + result.stderr)
            fail(f"openroad could not write the netlist of {database}")
        print(f"netlist {netlist} from {database}")
        netlists.append(netlist)
    return netlists


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--db", action="append", default=[], help="MODULE=DATABASE, the top's first")
    parser.add_argument("--netlist", action="append", default=[], type=Path)
    parser.add_argument("--plusarg", action="append", default=[])
    parser.add_argument("--trace-only", action="store_true")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    netlists = write_netlists(args.out, args.db) + args.netlist
    if not netlists:
        fail("no database or netlist given")
    for netlist in netlists:
        if not netlist.is_file():
            fail(f"no netlist {netlist}")

    started = time.time()
    modules = read_netlists(netlists)
    if args.top not in modules:
        fail(f"no module {args.top} in {', '.join(map(str, netlists))}")
    design = Design(modules, args.top)
    chains, flop_count, problems = trace(design)
    print(f"trace: {len(chains)} chains, {flop_count} scan flops, {time.time() - started:.0f} s")
    print(f"{'chain':>5} {'flops':>6} {'inversions':>10}  domain")
    for chain in chains:
        inversions = len(chain["flops"]) + chain["inverters"]
        state = "" if chain["complete"] else "  (incomplete)"
        print(f"{chain['number']:>5} {len(chain['flops']):>6} {inversions:>10}  {chain['domain']}{state}")
    for problem in problems:
        print(f"FAIL trace: {problem}")
    if problems:
        fail(f"{len(problems)} trace problems")
    if args.trace_only:
        print("SCAN TRACE PASS")
        return

    write_design_include(args.out, design, chains)
    simulate(args.out, netlists, [f"+{p.lstrip('+')}" for p in args.plusarg])
    print("SCAN PASS")


if __name__ == "__main__":
    main()
