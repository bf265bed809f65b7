#!/usr/bin/env python3
"""Cones of the top's own logic between a synthesized netlist and a routed
database: which registers, clock gates, ports and partition pins changed
function, the cells and connections that carry the patched cones into the
database, and the proof that a database computes the patched netlist."""

import argparse
import gzip
import hashlib
import os
import re
import subprocess
import sys
import tempfile
import threading
import traceback
from collections import defaultdict

# patterns a value, for the random simulation
WIDTH = 1 << 14
MASK = (1 << WIDTH) - 1

# yosys names a register after its RTL signal and its cell type
REGISTER_SUFFIX = re.compile(r"\$_[A-Z]+_[A-Z0-9]+_$")

# ports and partition pins that only scan uses: the RTL ties scan_out low and
# the flow's chains drive it
SCAN_PORTS = re.compile(r"^scan_out\[\d+\]$")
SCAN_PINS = {"scan_in", "scan_out", "scan_en", "scan_mode"}


def register_key(name):
    return REGISTER_SUFFIX.sub("", name)


def plain(name):
    return name.replace("\\", "")


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# patterns that counterexamples fix for some leaves: key -> value and mask
FIXED = {}
# leaf names of the miters by their hash, for counterexamples
LEAF_KEYS = {}


def pattern(key):
    fixed = FIXED.get(key)
    value = random_pattern(key)
    if fixed is not None:
        value = (value & ~fixed[1]) | fixed[0]
    return value


def random_pattern(key):
    """Random value of a leaf, the same for every netlist that names it. A
    quarter of the patterns is uniform, a quarter has ones at 7/8, a quarter
    at 1/8, and the last a probability of the leaf's own, so that wide ANDs
    and ORs, which uniform patterns leave constant, toggle too."""
    quarter = WIDTH // 4
    digest = hashlib.shake_256(key.encode()).digest(12 * quarter // 8 + 1)
    words = [int.from_bytes(digest[index * quarter // 8:(index + 1) * quarter // 8], "little")
             for index in range(12)]
    choice = digest[-1] % 5
    own = [words[9] & words[10], words[9], words[9] | words[10], words[9] & words[10] & words[11],
           words[9] | words[10] | words[11]][choice]
    parts = [words[0], words[1] | words[2] | words[3], words[4] & words[5] & words[6], own]
    value = 0
    for index, part in enumerate(parts):
        value |= part << (index * quarter)
    return value


# liberty

class LibCell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.kind = "comb"


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!'*&+|^]|[01]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def disjunction():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def conjunction():
        node = unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, unary())
        return node

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        node = primary()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def primary():
        token = take()
        if token == "(":
            node = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        return ("var", token)

    node = disjunction()
    if position[0] != len(tokens):
        raise ValueError(f"cannot parse function {text}")
    return node


def python_expression(node):
    kind = node[0]
    if kind == "var":
        return f"v_{node[1]}"
    if kind == "const":
        return "MASK" if node[1] else "0"
    if kind == "not":
        return f"(~{python_expression(node[1])})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({python_expression(node[1])} {operator} {python_expression(node[2])})"


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        direction = None
        depth = 0
        cell_depth = pin_depth = -1
        with opener(path, "rt") as handle:
            for line in handle:
                stripped = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", stripped)
                if match and cell is None:
                    cell = LibCell(match.group(1))
                    cell_depth = depth
                elif cell is not None:
                    match = re.match(r"pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)", stripped)
                    if match and pin is None:
                        pin = match.group(1)
                        pin_depth = depth
                        direction = None
                    elif pin is not None and stripped.startswith("direction"):
                        direction = stripped.split(":")[1].strip(" ;")
                        if direction == "input":
                            cell.inputs.append(pin)
                        elif direction == "output":
                            cell.outputs.setdefault(pin, None)
                    elif pin is not None and re.match(r"function\s*:", stripped):
                        cell.outputs[pin] = stripped.split(":", 1)[1].strip(" ;\"")
                    elif re.match(r"(ff|ff_bank)\s*\(", stripped):
                        cell.kind = "flop"
                    elif re.match(r"latch\s*\(", stripped) and cell.kind == "comb":
                        cell.kind = "latch"
                    elif stripped.startswith("clock_gating_integrated_cell"):
                        cell.kind = "gate"
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cells.setdefault(cell.name, cell)
                    cell = None
    for cell in cells.values():
        cell.evaluators = {}
        if cell.kind != "comb":
            continue
        for pin, function in cell.outputs.items():
            if function is None:
                continue
            tree = parse_function(function)
            arguments = ", ".join(f"v_{name}" for name in cell.inputs)
            code = f"lambda {arguments}: ({python_expression(tree)}) & MASK"
            cell.evaluators[pin] = eval(code, {"MASK": MASK})
        if not cell.inputs and all(function in ("0", "1") for function in cell.outputs.values()):
            cell.kind = "tie"
    return cells


# netlists

class Netlist:
    """Flat netlist with bit-level nets: instances, ports and, for a database,
    locations."""

    def __init__(self):
        self.insts = {}
        self.masters = {}
        self.ports = {}
        self.location = {}
        self.status = {}
        self.raw = {}
        self.net_type = {}
        self.net_raw = {}
        self.block_pins = {}
        self.dbu = 1000

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, pins in self.insts.items():
            for pin, net in pins.items():
                if self.direction(name, pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, (direction, net) in self.ports.items():
            if direction == "INPUT":
                self.driver[net] = ("", port)
            else:
                self.loads[net].append(("", port))

    def direction(self, inst, pin):
        master = self.masters[inst]
        if master in self.block_pins:
            return self.block_pins[master].get(pin, "INPUT")
        cell = self.library[master]
        return "OUTPUT" if pin in cell.outputs else "INPUT"


def read_dump(path, library):
    netlist = Netlist()
    netlist.library = library
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            tag = words[0]
            if tag == "C":
                netlist.insts[plain(words[1])][words[2]] = plain(words[3])
            elif tag == "I":
                name = plain(words[1])
                netlist.raw[name] = words[1]
                netlist.insts[name] = {}
                netlist.masters[name] = words[2]
                netlist.location[name] = (int(words[3]), int(words[4]))
                netlist.status[name] = words[5]
            elif tag == "P":
                netlist.ports[plain(words[1])] = (words[2], plain(words[3]))
            elif tag == "N":
                netlist.net_type[plain(words[1])] = words[2]
                netlist.net_raw[plain(words[1])] = words[1]
            elif tag == "M" and words[4] == "1":
                netlist.block_pins.setdefault(words[1], {})[words[2]] = words[3]
            elif tag == "U":
                netlist.dbu = int(words[1])
    # physical-only cells take no part
    for name in [name for name, master in netlist.masters.items()
                 if master not in library and master not in netlist.block_pins]:
        if netlist.insts[name]:
            sys.exit(f"top_eco_cones: {name} is a {netlist.masters[name]}, which no library describes")
        del netlist.insts[name]
    netlist.index()
    return netlist


def verilog_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.findall(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|[\[\](){}:;,.=#]", text)


def read_verilog(path, library, block_pins):
    netlist = Netlist()
    netlist.library = library
    netlist.block_pins = block_pins
    tokens = verilog_tokens(open(path).read())
    ranges = {}
    alias = {}
    position = 0

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def bits(index):
        """Bits of the expression at tokens[index], most significant first."""
        token = tokens[index]
        if token == "{":
            result = []
            index += 1
            while tokens[index] != "}":
                part, index = bits(index)
                result += part
                if tokens[index] == ",":
                    index += 1
            return result, index + 1
        match = re.match(r"(\d+)'([bhdoBHDO])([0-9a-fA-FxXzZ_]+)", token)
        if match:
            width = int(match.group(1))
            digits = match.group(3).replace("_", "")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()]
            value = int(re.sub(r"[xXzZ]", "0", digits), base)
            return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)], index + 1
        name = name_of(token)
        index += 1
        if index < len(tokens) and tokens[index] == "[":
            high = int(tokens[index + 1])
            if tokens[index + 2] == ":":
                low = int(tokens[index + 3])
                index += 5
            else:
                low = high
                index += 3
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)], index
        if name in ranges:
            high, low = ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)], index
        return [name], index

    def find(net):
        while net in alias:
            net = alias[net]
        return net

    # a partition's bus may start above bit 0 (lreq_meta_addr[63:6])
    bus_low = defaultdict(dict)
    for master, pins in block_pins.items():
        for pin in pins:
            match = re.match(r"(.*)\[(\d+)\]$", pin)
            if match:
                low = bus_low[master].get(match.group(1))
                bus_low[master][match.group(1)] = int(match.group(2)) if low is None else min(low, int(match.group(2)))

    port_directions = {}
    while position < len(tokens):
        token = tokens[position]
        if token in ("module", "endmodule"):
            while position < len(tokens) and tokens[position] != ";" and token == "module":
                position += 1
            position += 1
            continue
        if token in ("input", "output", "inout", "wire"):
            position += 1
            declared = None
            if tokens[position] == "signed":
                position += 1
            if tokens[position] == "[":
                declared = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = name_of(tokens[position])
                    if declared:
                        ranges[name] = declared
                    if token != "wire":
                        port_directions[name] = token
                position += 1
            position += 1
            continue
        if token == "assign":
            left, position = bits(position + 1)
            right, position = bits(position + 1)
            position += 1
            for target, source in zip(left, right):
                if find(target) != find(source):
                    alias[find(target)] = find(source)
            continue
        # a cell instance
        master = name_of(token)
        position += 1
        if tokens[position] == "#":
            depth = 0
            position += 1
            while True:
                if tokens[position] == "(":
                    depth += 1
                elif tokens[position] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            position += 1
        inst = name_of(tokens[position])
        position += 2
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ".":
                pin = name_of(tokens[position + 1])
                position += 3
                if tokens[position] == ")":
                    connected = []
                else:
                    connected, position = bits(position)
                position += 1
                if master in block_pins:
                    if len(connected) == 1 and pin in block_pins[master]:
                        pins[pin] = connected[0]
                    else:
                        low = bus_low[master].get(pin, 0)
                        for offset, net in enumerate(reversed(connected)):
                            pins[f"{pin}[{low + offset}]"] = net
                elif connected:
                    pins[pin] = connected[0]
            else:
                position += 1
        position += 2
        netlist.insts[inst] = pins
        netlist.masters[inst] = master
    for name, direction in port_directions.items():
        if name in ranges:
            high, low = ranges[name]
            step = -1 if high >= low else 1
            names = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        else:
            names = [name]
        for bit in names:
            netlist.ports[bit] = (direction.upper(), bit)
    # aliases resolved, the nets named by their representative
    for pins in netlist.insts.values():
        for pin in pins:
            pins[pin] = find(pins[pin])
    for port, (direction, net) in list(netlist.ports.items()):
        netlist.ports[port] = (direction, find(net))
    for name, master in netlist.masters.items():
        if master not in library and master not in block_pins:
            sys.exit(f"top_eco_cones: {name} in {path} is a {master}, which no library describes")
    netlist.index()
    return netlist


# simulation

class Simulation:
    """Values of every net over random patterns of the leaves: ports, register
    states, partition outputs and clock-gate outputs."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.values = {"1'b0": 0, "1'b1": MASK}
        self.undriven = set()
        self.library = netlist.library

    def kind(self, inst):
        master = self.netlist.masters[inst]
        if master in self.netlist.block_pins:
            return "block"
        return self.library[master].kind

    def leaf(self, inst, pin):
        kind = self.kind(inst)
        if kind == "block":
            return pattern(f"pin:{inst}/{pin}")
        if kind == "flop":
            state = pattern(f"state:{register_key(inst)}")
            function = self.library[self.netlist.masters[inst]].outputs.get(pin) or ""
            return (~state) & MASK if re.search(r"QN|^!", function) or pin.endswith("N") else state
        if kind == "gate":
            return pattern(f"clock:{inst}")
        return pattern(f"latch:{inst}/{pin}")

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.undriven.add(current)
                self.values[current] = pattern(f"undriven:{current}")
                stack.pop()
                continue
            inst, pin = driver
            if inst == "":
                self.values[current] = pattern(f"port:{pin}")
                stack.pop()
                continue
            kind = self.kind(inst)
            if kind not in ("comb", "tie"):
                self.values[current] = self.leaf(inst, pin)
                stack.pop()
                continue
            cell = self.library[self.netlist.masters[inst]]
            pins = self.netlist.insts[inst]
            missing = [pins[name] for name in cell.inputs if name in pins and pins[name] not in self.values]
            if missing:
                if len(stack) > 200000:
                    sys.exit(f"top_eco_cones: combinational loop through {inst}")
                stack.extend(missing)
                continue
            arguments = [self.values[pins[name]] if name in pins else 0 for name in cell.inputs]
            self.values[current] = cell.evaluators[pin](*arguments)
            stack.pop()
        return self.values[net]


def endpoints(netlist):
    """Every functional endpoint, by a name that both netlists share: the next
    state of each register, the enables of each clock gate, the output ports
    and the partitions' input pins; and the clock that reaches each one."""
    library = netlist.library
    found = {}
    clocks = {}
    for inst, pins in netlist.insts.items():
        master = netlist.masters[inst]
        if master in netlist.block_pins:
            for pin, net in pins.items():
                if netlist.direction(inst, pin) != "INPUT" or pin.split("[")[0] in SCAN_PINS:
                    continue
                if pin == "clk":
                    clocks[f"{inst}/{pin}"] = net
                    continue
                found[f"pin:{inst}/{pin}"] = net
            continue
        cell = library[master]
        if cell.kind == "flop":
            key = register_key(inst)
            for pin, net in pins.items():
                if pin == "CLK":
                    clocks[f"state:{key}"] = net
                elif pin not in ("SE", "SI") and pin not in cell.outputs:
                    found[f"next:{key}/{pin}"] = net
        elif cell.kind == "gate":
            for pin, net in pins.items():
                if pin == "CLK":
                    clocks[f"clock:{inst}"] = net
                elif pin not in cell.outputs:
                    found[f"enable:{inst}/{pin}"] = net
    for port, (direction, net) in netlist.ports.items():
        if direction == "OUTPUT" and not SCAN_PORTS.match(port):
            found[f"port:{port}"] = net
    return found, clocks


def register_enables(netlist, found, clocks):
    """The enable net of the clock gate in front of each register's next
    state: a gated register loads its D only while the enable is high, so
    its D is compared under that enable."""
    enables = {}
    for key, net in clocks.items():
        if not key.startswith("state:"):
            continue
        source = clock_source(netlist, net)
        if not source.startswith("clock:") or source.endswith("inverted"):
            continue
        gate = source[len("clock:"):]
        enable = netlist.insts.get(gate, {}).get("ENA")
        endpoint = f"next:{key[len('state:'):]}/D"
        if enable is not None and endpoint in found:
            enables[endpoint] = (gate, enable)
    return enables


def clock_source(netlist, net):
    """The port or clock gate behind a clock net, through buffers and
    inverters, with its polarity."""
    inverted = 0
    for _ in range(64):
        driver = netlist.driver.get(net)
        if driver is None:
            return f"undriven {net}"
        inst, pin = driver
        if inst == "":
            return pin + (" inverted" if inverted else "")
        cell = netlist.library.get(netlist.masters[inst])
        if cell is None or cell.kind == "gate":
            return f"clock:{inst}" + (" inverted" if inverted else "")
        if cell.kind != "comb" or len(cell.inputs) != 1:
            return f"cell {inst}"
        function = cell.outputs[pin]
        if function.strip("() ") not in (cell.inputs[0], "!" + cell.inputs[0]):
            return f"cell {inst}"
        inverted ^= function.strip("() ").startswith("!")
        net = netlist.insts[inst][cell.inputs[0]]
    return f"deep {net}"


# BLIF and ABC

def blif_cone(netlist, outputs, leaf_name, model, prefix="n"):
    """The combinational cones of the given nets as a BLIF model, its leaves
    named by leaf_name(net), its outputs by the keys of outputs."""
    lines = []
    inputs = set()
    written = set()
    library = netlist.library
    simulation = Simulation(netlist)

    def signal(net):
        return f"{prefix}_" + hashlib.md5(net.encode()).hexdigest()

    stack = []
    for value in outputs.values():
        if isinstance(value, tuple):
            stack.extend(value[1:] if value[0] == "mux" else value)
        else:
            stack.append(value)
    while stack:
        net = stack.pop()
        if net in written:
            continue
        written.add(net)
        if net in ("1'b0", "1'b1"):
            lines.append(f".names {signal(net)}" + ("\n1" if net == "1'b1" else ""))
            continue
        driver = netlist.driver.get(net)
        if driver is not None and driver[0] != "" and simulation.kind(driver[0]) in ("comb", "tie"):
            inst, pin = driver
            cell = library[netlist.masters[inst]]
            pins = netlist.insts[inst]
            used = [name for name in cell.inputs if name in pins]
            rows = []
            function = cell.evaluators[pin]
            for assignment in range(1 << len(used)):
                arguments = []
                for name in cell.inputs:
                    arguments.append((assignment >> used.index(name)) & 1 if name in pins else 0)
                # one pattern: MASK makes constants all ones, so the low bit alone counts
                if function(*arguments) & 1:
                    rows.append("".join(str((assignment >> k) & 1) for k in range(len(used))) + " 1"
                                if used else "1")
            lines.append(f".names {' '.join(signal(pins[name]) for name in used)} {signal(net)}")
            lines.extend(rows)
            stack.extend(pins[name] for name in used)
        else:
            name = leaf_name(net)
            inputs.add(name)
            lines.append(f".names {name} {signal(net)}\n1 1")
    text = [f".model {model}", ".inputs " + " ".join(sorted(inputs)) if inputs else "",
            ".outputs " + " ".join(sorted(outputs))]
    for key, net in outputs.items():
        if isinstance(net, tuple) and net[0] == "mux":
            lines.append(f".names {signal(net[1])} {signal(net[2])} {signal(net[3])} {key}\n11- 1\n0-1 1")
        elif isinstance(net, tuple):
            lines.append(f".names {signal(net[0])} {signal(net[1])} {key}\n11 1")
        else:
            lines.append(f".names {signal(net)} {key}\n1 1")
    return "\n".join(text + lines + [".end"]) + "\n", inputs


def leaf_namer(netlist):
    simulation = Simulation(netlist)

    def name(net):
        driver = netlist.driver.get(net)
        if driver is None:
            return "u_" + hashlib.md5(net.encode()).hexdigest()
        inst, pin = driver
        if inst == "":
            key = f"port:{pin}"
        else:
            kind = simulation.kind(inst)
            if kind == "flop":
                function = netlist.library[netlist.masters[inst]].outputs.get(pin) or ""
                inverted = "QN" in function or pin.endswith("N")
                key = f"state:{register_key(inst)}" + ("~" if inverted else "")
            elif kind == "block":
                key = f"pin:{inst}/{pin}"
            else:
                key = f"clock:{inst}/{pin}"
        digest = hashlib.md5(key.rstrip("~").encode()).hexdigest()
        LEAF_KEYS["l_" + digest] = key.rstrip("~")
        return "l_" + digest + ("_n" if key.endswith("~") else "")
    return name


def inverted_leaves(text):
    """A register seen through QN is its state inverted: the leaf l_X_n
    becomes an inverter on l_X, so that both sides share one input."""
    names = set(re.findall(r"\bl_[0-9a-f]{32}_n\b", text))
    if not names:
        return text
    text = re.sub(r"\b(l_[0-9a-f]{32}_n)\b", r"\1x", text)
    lines = text.split("\n")
    states = set(name[:-2] for name in names)
    for index, line in enumerate(lines):
        if line.startswith(".inputs"):
            words = [word[:-3] if word.endswith("_nx") else word for word in line.split()[1:]]
            lines[index] = ".inputs " + " ".join(sorted(set(words) | states))
            break
    end = lines.index(".end")
    lines[end:end] = [f".names {name[:-2]} {name}x\n0 1" for name in sorted(names)]
    return "\n".join(lines)


def abc_miter(first_netlist, first, second_netlist, second, conditions, folder, label):
    """Outputs of two netlists compared in one miter, each only where its
    condition (a net of the first netlist) is high, by ABC's SAT sweep:
    the keys whose miter output is not proved constant 0."""
    keys = sorted(first)
    names = {key: f"m{index}" for index, key in enumerate(keys)}
    left = {f"a{index}": first[key] for index, key in enumerate(keys)}
    right = {f"b{index}": second[key] for index, key in enumerate(keys)}
    for index, key in enumerate(keys):
        condition = conditions.get(key)
        if isinstance(condition, list):
            for part, (net, polarity) in enumerate(condition):
                left[f"e{index}_{part}"] = net
        elif condition is not None:
            left[f"e{index}"] = condition
    text_left, inputs_left = blif_cone(first_netlist, left, leaf_namer(first_netlist), "left", "p")
    text_right, inputs_right = blif_cone(second_netlist, right, leaf_namer(second_netlist), "right", "q")
    body = []
    for text in (text_left, text_right):
        body += [line for line in text.split("\n")
                 if line and not line.startswith((".model", ".inputs", ".outputs", ".end"))]
    for index, key in enumerate(keys):
        condition = conditions.get(key)
        if isinstance(condition, list):
            parts = " ".join(f"e{index}_{part}" for part in range(len(condition)))
            body.append(f".names {parts} e{index}\n" + "".join(str(polarity) for net, polarity in condition) + " 1")
        if key in conditions:
            body.append(f".names a{index} b{index} e{index} m{index}\n101 1\n011 1")
        else:
            body.append(f".names a{index} b{index} m{index}\n10 1\n01 1")
    inputs = sorted(inputs_left | inputs_right)
    text = "\n".join([".model miter", ".inputs " + " ".join(inputs),
                      ".outputs " + " ".join(names[key] for key in keys)] + body + [".end"]) + "\n"
    path = os.path.join(folder, f"{label}_miter.blif")
    swept = os.path.join(folder, f"{label}_swept.blif")
    with open(path, "w") as handle:
        handle.write(inverted_leaves(text))
    if label.startswith("cex"):
        return path
    if os.path.isfile(swept):
        os.remove(swept)
    result = subprocess.run(["yosys-abc", "-c", f"read {path}; strash; &get; &sat -a -z -C 1000000; &put; "
                             f"write_blif {swept}"], capture_output=True, text=True, timeout=7200)
    if result.returncode != 0 or not os.path.isfile(swept):
        sys.exit(f"top_eco_cones: ABC failed on {path}:\n{(result.stdout + result.stderr)[-2000:]}")
    # the outputs keep their order; one proved equal is a constant 0
    lines = open(swept).read().replace("\\\n", " ").split("\n")
    outputs = []
    for line in lines:
        if line.startswith(".outputs"):
            outputs = line.split()[1:]
    if len(outputs) != len(keys):
        sys.exit(f"top_eco_cones: ABC returned {len(outputs)} outputs for {len(keys)}")
    constant = set()
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) == 2 and words[0] == ".names" and words[1] in outputs:
            following = lines[index + 1].strip() if index + 1 < len(lines) else ""
            if following in ("0", "") or following.startswith("."):
                constant.add(words[1])
    return [key for key, output in zip(keys, outputs) if output not in constant]


def counterexamples(new, database, keys, folder):
    """Leaf values under which each endpoint's new function differs from the
    database's, from a SAT call on its own miter, for the endpoints that the
    random patterns did not tell apart; {key: {leaf key: bit}}."""
    new_found, new_clocks = endpoints(new)
    base_found = endpoints(database)[0]
    enables = {key: enable for key, (gate, enable) in register_enables(new, new_found, new_clocks).items()}
    found = {}
    for index, key in enumerate(keys):
        conditions = {key: enables[key]} if key in enables else {}
        path = abc_miter(new, {key: new_found[key]}, database, {key: base_found[key]}, conditions, folder,
                         f"cex{index}")
        cex = os.path.join(folder, f"cex{index}.txt")
        if os.path.isfile(cex):
            os.remove(cex)
        result = subprocess.run(["yosys-abc", "-c", f"read {path}; strash; sat; write_cex -n {cex}"],
                                capture_output=True, text=True, timeout=600)
        if "SATISFIABLE" not in result.stdout or "UNSATISFIABLE" in result.stdout or not os.path.isfile(cex):
            continue
        values = {}
        for line in open(cex):
            match = re.match(r"(\S+)=([01])$", line.strip())
            if match and match.group(1) in LEAF_KEYS:
                values[LEAF_KEYS[match.group(1)]] = int(match.group(2))
        found[key] = values
    return found


def fix_patterns(found):
    """The last patterns take each counterexample and variants of it with a
    sixteenth of its leaves flipped, so that simulation sees the
    differences that only rare inputs show."""
    FIXED.clear()
    position = WIDTH - 1
    for key in sorted(found):
        values = found[key]
        for variant in range(16):
            for leaf, bit in sorted(values.items()):
                if variant and hashlib.md5(f"{leaf}/{variant}".encode()).digest()[0] < 16:
                    bit ^= 1
                value, mask = FIXED.get(leaf, (0, 0))
                FIXED[leaf] = (value | (bit << position), mask | (1 << position))
            position -= 1
            if position < WIDTH - 4096:
                return


# comparison

def compare(new, database, old=None):
    """Endpoints whose function differs, by simulation."""
    results = {}
    for label, netlist in (("new", new), ("database", database), ("old", old)):
        if netlist is None:
            continue
        simulation = Simulation(netlist)
        found, clocks = endpoints(netlist)
        values = {key: simulation.value(net) for key, net in found.items()}
        sources = {key: clock_source(netlist, net) for key, net in clocks.items()}
        enables = {key: simulation.value(net) for key, (gate, net) in register_enables(netlist, found, clocks).items()}
        results[label] = (simulation, found, values, clocks, sources, enables)
    return results


def differing(results, left, right):
    """Endpoints of both whose values differ, a gated register's D only
    while the right side's gate is enabled."""
    left_values = results[left][2]
    right_values = results[right][2]
    enables = results[right][5]
    return sorted(key for key in right_values if key in left_values and
                  (left_values[key] ^ right_values[key]) & enables.get(key, MASK))


def functional_check(new, database, folder, label, exclude=()):
    """Every endpoint of the new netlist against the database's, by ABC, a
    gated register's D only while its gate in the new netlist is enabled;
    the clock source of every register and partition pin; returns failures."""
    new_found, new_clocks = endpoints(new)
    base_found, base_clocks = endpoints(database)
    failures = []
    for key in sorted(set(new_found) - set(base_found)):
        failures.append(f"missing in the database: {key}")
    extra = sorted(set(base_found) - set(new_found))
    shared = sorted((set(new_found) & set(base_found)) - set(exclude))
    enables = {key: enable for key, (gate, enable) in register_enables(new, new_found, new_clocks).items()}
    differing = abc_miter(new, {key: new_found[key] for key in shared}, database,
                          {key: base_found[key] for key in shared},
                          {key: enables[key] for key in shared if key in enables}, folder, label)
    for key in differing:
        failures.append(f"not equivalent: {key}")
    for key in sorted(set(new_clocks) | set(base_clocks)):
        if key not in base_clocks:
            failures.append(f"no clock in the database: {key}")
            continue
        if key not in new_clocks:
            continue
        wanted = clock_source(new, new_clocks[key])
        got = clock_source(database, base_clocks[key])
        if wanted != got:
            failures.append(f"clock of {key}: {got} in the database, {wanted} in the netlist")
    return failures, extra, len(shared)


def next_scan_step(netlist, net, si_loads):
    """The next chain member from a net: the nearest scan input, partition
    scan input or scan_out port, through single-input cells."""
    level = [net]
    seen = {net}
    # hold repair strung up to a dozen buffers between a port and its head
    for _ in range(40):
        found = []
        following = []
        for current in level:
            found += [("flop", inst) for inst in si_loads.get(current, [])]
            for inst, pin in netlist.loads.get(current, []):
                if inst == "":
                    if SCAN_PORTS.match(pin):
                        found.append(("end", pin))
                    continue
                master = netlist.masters[inst]
                if master in netlist.block_pins:
                    if pin.startswith("scan_in"):
                        found.append(("block", inst, pin))
                    continue
                cell = netlist.library.get(master)
                if cell is not None and cell.kind == "comb" and len(cell.inputs) == 1:
                    output = netlist.insts[inst].get(next(iter(cell.outputs)))
                    if output is not None and output not in seen:
                        seen.add(output)
                        following.append(output)
        if found:
            return found
        level = following
    return []


def scan_chains(netlist):
    """Chains from each scan_in port through SI and QN to a scan_out port,
    through buffers, inverters and the partitions' scan pins."""
    chains = {}
    problems = []
    on_chain = {}
    si_loads = defaultdict(list)
    for inst, pins in netlist.insts.items():
        if "SI" in pins:
            si_loads[pins["SI"]].append(inst)
    for port, (direction, net) in sorted(netlist.ports.items()):
        match = re.match(r"scan_in\[(\d+)\]$", port)
        if not match or direction != "INPUT":
            continue
        chain = int(match.group(1))
        members = []
        current = net
        end = None
        for _ in range(100000):
            steps = next_scan_step(netlist, current, si_loads)
            if len(steps) != 1:
                if len(steps) > 1:
                    problems.append(f"chain {chain} forks after {members[-1] if members else port}")
                break
            step = steps[0]
            if step[0] == "end":
                end = step[1]
                break
            if step[0] == "flop":
                inst = step[1]
                if inst in on_chain:
                    problems.append(f"chain {chain} meets {inst} again")
                    break
                members.append(inst)
                on_chain[inst] = chain
                current = netlist.insts[inst].get("QN") or netlist.insts[inst].get("Q")
            else:
                inst, pin = step[1], step[2]
                members.append(f"{inst}/{pin}")
                current = netlist.insts[inst].get(pin.replace("scan_in", "scan_out"))
            if current is None:
                break
        chains[chain] = (members, end)
        if end != f"scan_out[{chain}]":
            problems.append(f"chain {chain} ends at {end or 'no scan_out port'}, not scan_out[{chain}]")
    for inst, master in netlist.masters.items():
        cell = netlist.library.get(master)
        if cell is not None and cell.kind == "flop" and "SI" in cell.inputs and inst not in on_chain:
            problems.append(f"{inst} is on no chain")
    return chains, problems


# the plan

class Planner:
    def __init__(self, new, database, library, folder):
        self.new = new
        self.database = database
        self.library = library
        self.folder = folder
        self.new_simulation = Simulation(new)
        self.base_simulation = Simulation(database)
        self.excluded = set()
        self.new_cells = {}
        self.new_nets = set()
        self.claims = {}
        self.counter = 0
        # database nets by value, clock nets and undriven nets left out
        self.by_value = defaultdict(list)
        for net in database.driver:
            if database.net_type.get(net) == "CLOCK":
                continue
            inst, pin = database.driver[net]
            if inst and self.base_simulation.kind(inst) == "gate":
                continue
            self.by_value[self.base_simulation.value(net)].append(net)
        for value, nets in self.by_value.items():
            nets.sort(key=lambda net: (self.rank(net), net))

        # database cells by function and inputs, the inputs taken above any
        # buffers, for the structural match
        self.signatures = {}
        self.by_structure = {}
        self.base_registers = {register_key(inst): inst for inst in database.insts
                               if self.base_simulation.kind(inst) == "flop"}
        for inst, pins in database.insts.items():
            if self.base_simulation.kind(inst) not in ("comb", "tie"):
                continue
            cell = library[database.masters[inst]]
            if self.is_buffer(cell):
                continue
            for pin in cell.outputs:
                if pin in pins:
                    key = self.structure_key(cell, pin, [self.root(pins.get(name)) for name in cell.inputs])
                    self.by_structure.setdefault(key, pins[pin])
        self.structural_memo = {}
        self.masks = {}
        self.inverters = {}
        self.no_patch = set()
        self.patch_keys = {}
        self.prefer = None
        self.stale_nets = set()
        self.taken = set()
        self.excluded_rewires = set()
        self.rewire_claims = {}
        self.forward_memo = {}
        self.level = self.levels()
        self.endpoint_keys = self.endpoint_pins()

    @staticmethod
    def is_buffer(cell):
        return cell.kind == "comb" and len(cell.inputs) == 1 and len(cell.outputs) == 1 and \
            next(iter(cell.outputs.values())).strip("() ") == cell.inputs[0]

    def root(self, net):
        """A database net above the buffers that drive it."""
        for _ in range(64):
            driver = self.database.driver.get(net)
            if driver is None or driver[0] == "":
                return net
            cell = self.library.get(self.database.masters[driver[0]])
            if cell is None or not self.is_buffer(cell):
                return net
            net = self.database.insts[driver[0]][cell.inputs[0]]
        return net

    def signature(self, cell, pin):
        """A function's truth table and the groups of its inputs that may be
        swapped, the first invariant under every swap within a group."""
        key = (cell.name, pin)
        if key not in self.signatures:
            count = len(cell.inputs)
            function = cell.evaluators[pin]
            table = 0
            for assignment in range(1 << count):
                if function(*[(assignment >> index) & 1 for index in range(count)]) & 1:
                    table |= 1 << assignment
            groups = list(range(count))
            for first in range(count):
                for second in range(first + 1, count):
                    swapped = 0
                    for assignment in range(1 << count):
                        bits = [(assignment >> index) & 1 for index in range(count)]
                        bits[first], bits[second] = bits[second], bits[first]
                        if function(*bits) & 1:
                            swapped |= 1 << assignment
                    if swapped == table and groups[second] == second:
                        groups[second] = groups[first]
            self.signatures[key] = (count, table, tuple(groups))
        return self.signatures[key]

    def structure_key(self, cell, pin, inputs):
        count, table, groups = self.signature(cell, pin)
        ordered = {}
        for index, net in enumerate(inputs):
            ordered.setdefault(groups[index], []).append(net or "")
        return (count, table, tuple(tuple(sorted(ordered[group])) for group in sorted(ordered)))

    def structural(self, net):
        """The database net that computes the new netlist's net by the same
        cells from the same leaves, or None."""
        if net in self.structural_memo:
            return self.structural_memo[net]
        self.structural_memo[net] = None
        found = None
        driver = self.new.driver.get(net)
        if net in ("1'b0", "1'b1"):
            found = self.by_structure.get((0, int(net == "1'b1"), ()))
        elif driver is not None:
            inst, pin = driver
            database = self.database
            if inst == "":
                found = database.ports.get(pin, (None, None))[1]
            else:
                kind = self.new_simulation.kind(inst)
                if kind == "block":
                    found = database.insts.get(inst, {}).get(pin)
                elif kind == "flop":
                    base = self.base_registers.get(register_key(inst))
                    if base is not None:
                        found = database.insts[base].get(pin)
                elif kind == "comb" and self.is_buffer(self.library[self.new.masters[inst]]):
                    cell = self.library[self.new.masters[inst]]
                    found = self.structural(self.new.insts[inst][cell.inputs[0]])
                elif kind in ("comb", "tie"):
                    cell = self.library[self.new.masters[inst]]
                    pins = self.new.insts[inst]
                    inputs = []
                    for name in cell.inputs:
                        mapped = self.structural(pins[name]) if name in pins else ""
                        if mapped is None:
                            break
                        inputs.append(self.root(mapped) if mapped else "")
                    else:
                        found = self.by_structure.get(self.structure_key(cell, pin, inputs))
        if found is not None and (self.database.net_type.get(found) == "CLOCK" or self.stale(found)):
            found = None
        self.structural_memo[net] = found
        return found

    def rare(self, net):
        ones = bin(self.new_simulation.value(net)).count("1")
        return ones < 64 or ones > WIDTH - 64

    def rank(self, net):
        """A cell's own output first, then a buffer's, then a port's."""
        inst, pin = self.database.driver[net]
        if inst == "":
            return 2
        cell = self.library.get(self.database.masters[inst])
        return int(cell is not None and cell.kind == "comb" and len(cell.inputs) == 1
                   and cell.outputs[pin].strip("() ") == cell.inputs[0])

    def match(self, net, inverted=False):
        # simulation cannot tell nets that are almost constant apart
        if self.rare(net):
            return None
        value = self.new_simulation.value(net)
        if inverted:
            value = (~value) & MASK
        if self.prefer is not None and self.base_simulation.value(self.prefer) == value and \
                (net, self.prefer, inverted) not in self.excluded and not self.stale(self.prefer):
            return self.prefer
        for candidate in self.by_value.get(value, []):
            if (net, candidate, inverted) not in self.excluded and not self.stale(candidate):
                return candidate
        return None

    def cost(self, net, memo, depth=0):
        if net in memo:
            return memo[net]
        if net in ("1'b0", "1'b1") or self.structural(net) is not None or self.match(net) is not None:
            memo[net] = 0
            return 0
        memo[net] = 10 ** 6
        driver = self.new.driver.get(net)
        if driver is None or driver[0] == "":
            sys.exit(f"top_eco_cones: {net} of the patched netlist has no counterpart in the database")
        inst, pin = driver
        kind = self.new_simulation.kind(inst)
        if kind in ("flop", "gate"):
            total = 1
        elif kind == "block":
            sys.exit(f"top_eco_cones: partition pin {inst}/{pin} has no net in the database")
        else:
            pins = self.new.insts[inst]
            total = 1 + sum(self.cost(pins[name], memo, depth + 1)
                            for name in self.library[self.new.masters[inst]].inputs if name in pins)
        if total > 1 and self.match(net, inverted=True) is not None:
            total = 1
        memo[net] = total
        return total

    def name(self, prefix):
        self.counter += 1
        return f"{prefix}{self.counter}"

    def resolve(self, net, memo):
        """The database net that carries the new netlist's net, creating the
        cells and nets that it needs."""
        if net in memo:
            return memo[net]
        if net in ("1'b0", "1'b1"):
            tie = "TIEHIx1_ASAP7_75t_L" if net == "1'b1" else "TIELOx1_ASAP7_75t_L"
            cell = self.name("eco_tie_")
            target = self.name("eco_net_")
            self.new_nets.add(target)
            self.new_cells[cell] = (tie, {next(iter(self.library[tie].outputs)): target})
            memo[net] = target
            return target
        found = self.structural(net)
        if found is not None:
            memo[net] = found
            return found
        found = self.match(net)
        if found is not None:
            self.claims[(net, found, False)] = True
            memo[net] = found
            return found
        driver = self.new.driver[net]
        inst, pin = driver
        kind = self.new_simulation.kind(inst)
        if kind == "flop":
            memo[net] = self.flop(inst)[pin]
            return memo[net]
        if kind == "gate":
            memo[net] = self.gate(inst)
            return memo[net]
        pins = self.new.insts[inst]
        cell = self.library[self.new.masters[inst]]
        inputs = [name for name in cell.inputs if name in pins]
        copy_cost = 1 + sum(self.cost(pins[name], self.costs) for name in inputs)
        complement = self.match(net, inverted=True)
        target = self.name("eco_net_")
        self.new_nets.add(target)
        memo[net] = target
        if complement is not None and copy_cost > 1:
            self.claims[(net, complement, True)] = True
            self.new_cells[self.name("eco_inv_")] = ("INVx1_ASAP7_75t_R", {"A": complement, "Y": target})
            return target
        # a net that the database has only in part: a select of the new
        # netlist's cone chooses between two nets of the database
        if copy_cost > 3:
            found = self.resubstitute(net)
            if found is not None:
                select, first, second = found
                self.claims[(net, ("mux", select, first, second), False)] = True
                inverse = self.inverse(select)
                self.new_cells[self.name("eco_mux_")] = ("AO22x1_ASAP7_75t_R", {
                    "A1": select, "A2": first, "B1": inverse, "B2": second, "Y": target})
                return target
        connections = {pin: target}
        for name in inputs:
            connections[name] = self.resolve(pins[name], memo)
        self.new_cells["eco" + inst if inst.startswith("_") else "eco_" + inst] = (self.new.masters[inst], connections)
        return target

    def gated_patch(self, net, old, care, enable, memo):
        """An endpoint whose new function is its old one wherever a new
        register is low, and a part of it where the register is high:
        new = old & (~register | keep), two cells, with keep a database net
        or a small cone of the new netlist (nothing when it is zero). The
        claims that prove it go to ABC with the rest."""
        value = self.new_simulation.value(net)
        previous = self.base_simulation.value(old)
        care_pins = [(enable, 1)] if enable is not None else []
        for inst in sorted(self.new.insts):
            if self.new_simulation.kind(inst) != "flop" or register_key(inst) in self.base_registers:
                continue
            state = pattern(f"state:{register_key(inst)}")
            if (value ^ previous) & ~state & care & MASK or value & state & ~previous & care:
                continue
            mask = state & previous & care
            inverted = self.new.insts[inst].get("QN")
            if not mask or inverted is None:
                continue
            low_claim = (net, old, ("when", tuple([(inverted, 1)] + care_pins)))
            if low_claim in self.excluded:
                continue
            claims = [low_claim]
            keep = None
            if value & mask:
                for candidate in self.masked_by(mask)[1].get(hash(value & mask), []):
                    if self.stale(candidate):
                        continue
                    claim = (net, ("mux", old, candidate, "1'b0"), ("when", tuple([(inverted, 0)] + care_pins)))
                    if claim not in self.excluded:
                        keep = candidate
                        claims.append(claim)
                        break
                if keep is None:
                    for candidate in self.new_masked(mask).get(hash(value & mask), []):
                        first = (net, old, ("when", tuple([(inverted, 0), (candidate, 1)] + care_pins)))
                        second = (net, "1'b0", ("when", tuple([(inverted, 0), (candidate, 0)] + care_pins)))
                        if first in self.excluded or second in self.excluded or \
                                self.cost(candidate, self.costs) > 6:
                            continue
                        keep = self.resolve(candidate, memo)
                        claims += [first, second]
                        break
                if keep is None:
                    continue
            else:
                claims.append((net, "1'b0", ("when", tuple([(inverted, 0)] + care_pins))))
            for claim in claims:
                self.claims[claim] = True
            low = self.resolve(inverted, memo)
            gate = low
            if keep is not None:
                gate = self.name("eco_net_")
                self.new_nets.add(gate)
                self.new_cells[self.name("eco_keep_")] = ("OR2x2_ASAP7_75t_R", {"A": low, "B": keep, "Y": gate})
            target = self.name("eco_net_")
            self.new_nets.add(target)
            self.new_cells[self.name("eco_patch_")] = ("AND2x2_ASAP7_75t_R", {"A": old, "B": gate, "Y": target})
            return target
        return None

    def masked_by(self, mask):
        key = ("mask", mask)
        if key not in self.masks:
            # indexed by the hash of the masked value, which takes a
            # fraction of the memory of the values themselves
            index = {}
            for value, nets in self.by_value.items():
                index.setdefault(hash(value & mask), []).extend(nets[:1])
            self.masks[key] = (mask, index)
        return self.masks[key]

    def new_masked(self, mask):
        key = ("new", mask)
        if key not in self.masks:
            index = {}
            for candidate in self.new.driver:
                driver = self.new.driver[candidate]
                if driver[0] and self.new_simulation.kind(driver[0]) == "comb":
                    index.setdefault(hash(self.new_simulation.value(candidate) & mask), []).append(candidate)
            self.masks[key] = index
        return self.masks[key]

    def inverse(self, database_net):
        """A database net of the complement of a database net, or a new
        inverter on it."""
        if database_net in self.inverters:
            return self.inverters[database_net]
        value = (~self.base_simulation.value(database_net)) & MASK
        found = None
        for candidate in self.by_value.get(value, []):
            if self.stale(candidate):
                continue
            driver = self.database.driver.get(candidate)
            # an inverter on the net itself needs no proof
            if driver and driver[0] and self.database.insts[driver[0]].get("A") == database_net and \
                    self.base_simulation.kind(driver[0]) == "comb" and \
                    len(self.library[self.database.masters[driver[0]]].inputs) == 1:
                found = candidate
                break
        if found is None:
            found = self.name("eco_net_")
            self.new_nets.add(found)
            self.new_cells[self.name("eco_inv_")] = ("INVx1_ASAP7_75t_R", {"A": database_net, "Y": found})
        self.inverters[database_net] = found
        return found

    def masked(self, select, polarity):
        """Database nets by their values where a select is at the polarity."""
        key = (select, polarity)
        if key not in self.masks:
            mask = self.base_simulation.value(select)
            if not polarity:
                mask = (~mask) & MASK
            index = {}
            for value, nets in self.by_value.items():
                index.setdefault(hash(value & mask), nets[0])
            self.masks[key] = (mask, index)
        return self.masks[key]

    def resubstitute(self, net):
        """(select, first, second) of the database such that the net is first
        where select is high and second where it is low, the select taken
        from the matched nets of the net's cone two cells deep."""
        value = self.new_simulation.value(net)
        selects = []
        level = [net]
        for _ in range(2):
            following = []
            for current in level:
                driver = self.new.driver.get(current)
                if driver is None or driver[0] == "" or self.new_simulation.kind(driver[0]) != "comb":
                    continue
                cell = self.library[self.new.masters[driver[0]]]
                for pin in cell.inputs:
                    source = self.new.insts[driver[0]].get(pin)
                    if source is None:
                        continue
                    following.append(source)
                    mapped = self.structural(source)
                    if mapped is None and not self.rare(source):
                        mapped = self.match(source)
                        if mapped is not None and (source, mapped, False) not in self.claims:
                            # the select's own match is checked with the rest
                            self.claims[(source, mapped, False)] = True
                    if mapped is not None and mapped not in selects:
                        selects.append(mapped)
            level = following
        for select in selects:
            ones = bin(self.base_simulation.value(select)).count("1")
            if ones < 64 or ones > WIDTH - 64:
                continue
            high_mask, high = self.masked(select, True)
            low_mask, low = self.masked(select, False)
            first = high.get(hash(value & high_mask))
            second = low.get(hash(value & low_mask))
            # the endpoint's old net keeps its hold buffers for the branch it serves
            if self.prefer is not None:
                previous = self.base_simulation.value(self.prefer)
                if previous & high_mask == value & high_mask:
                    first = self.prefer
                elif previous & low_mask == value & low_mask:
                    second = self.prefer
            if first is None or second is None or len({select, first, second}) < 3 or \
                    self.stale(select) or self.stale(first) or self.stale(second):
                continue
            claim = (net, ("mux", select, first, second), False)
            if claim in self.excluded:
                continue
            return select, first, second
        return None

    # rewiring of the released cones: an endpoint whose new function is a
    # released cone with one input taken from elsewhere takes that cone over,
    # and endpoints that differ from their released function only while a new
    # register is high get that register into their cones at the nets where
    # it matters, so that the released read and address paths stay in place

    def stale(self, net):
        return net in self.stale_nets

    def evaluate(self, inst, overrides, values):
        """A cell's outputs with some of its input pins given other values."""
        cell = self.library[self.database.masters[inst]]
        pins = self.database.insts[inst]
        arguments = []
        for name in cell.inputs:
            if (inst, name) in overrides:
                arguments.append(overrides[(inst, name)])
            elif name in pins:
                net = pins[name]
                arguments.append(values[net] if net in values else self.base_simulation.value(net))
            else:
                arguments.append(0)
        return {pin: cell.evaluators[pin](*arguments) for pin in cell.outputs if pin in pins and pin in cell.evaluators}

    def single_load(self, net):
        loads = self.database.loads.get(net, [])
        return len(loads) == 1 and loads[0][0] != ""

    def comb_driver(self, net):
        driver = self.database.driver.get(net)
        if driver is None or driver[0] == "" or self.base_simulation.kind(driver[0]) != "comb":
            return None
        return driver

    def takeover_chain(self, net):
        """The cells that compute a net for its one load: the first cell
        above any buffers, and the cells that drive its inputs for it alone."""
        chain = []
        current = net
        for _ in range(16):
            if not self.single_load(current):
                return []
            driver = self.comb_driver(current)
            if driver is None:
                return []
            cell = self.library[self.database.masters[driver[0]]]
            if self.is_buffer(cell):
                current = self.database.insts[driver[0]][cell.inputs[0]]
                continue
            break
        else:
            return []
        top = driver[0]
        chain.append((top, None))
        for name in self.library[self.database.masters[top]].inputs:
            source = self.database.insts[top].get(name)
            if source is None or not self.single_load(source):
                continue
            driver = self.comb_driver(source)
            if driver is not None and not self.is_buffer(self.library[self.database.masters[driver[0]]]):
                chain.append((driver[0], (top, name, driver[1])))
        return chain

    def cone_candidates(self, net, depth=4):
        """Database nets that carry nets of the new netlist's cone of a net."""
        found = []
        level = [net]
        seen = set()
        for _ in range(depth):
            following = []
            for current in level:
                driver = self.new.driver.get(current)
                if driver is None or driver[0] == "" or self.new_simulation.kind(driver[0]) != "comb":
                    continue
                for pin in self.library[self.new.masters[driver[0]]].inputs:
                    source = self.new.insts[driver[0]].get(pin)
                    if source is None or source in seen:
                        continue
                    seen.add(source)
                    following.append(source)
                    mapped = self.structural(source)
                    if mapped is None and not self.rare(source):
                        mapped = self.match(source)
                    if mapped is not None and not self.stale(mapped) and mapped not in found:
                        found.append(mapped)
            level = following
        return found

    def takeover(self, key, net, care):
        """(net of the database, rewire) for an endpoint whose new function a
        released cone computes with one input rewired, or None; the rewire is
        (cell, pin, source, inverted)."""
        value = self.new_simulation.value(net)
        candidates = None
        order = [key] + sorted((other for other in self.old_nets if other != key and other not in self.taken),
                               key=lambda other: (bin((self.old_values[other] ^ value) & care).count("1"), other))[:4]
        for other in order:
            old = self.old_nets[other]
            if other in self.taken or other in self.no_patch or self.stale(old):
                continue
            chain = self.takeover_chain(old)
            if not chain:
                continue
            if candidates is None:
                candidates = self.cone_candidates(net)
            for inst, parent in chain:
                cell = self.library[self.database.masters[inst]]
                for pin in cell.inputs:
                    current = self.database.insts[inst].get(pin)
                    if current is None:
                        continue
                    # an input that a cell of the cone drives for it alone
                    # stays: rewiring it would leave that cell's cone dead
                    if self.single_load(current) and self.comb_driver(current) is not None:
                        continue
                    for source in candidates:
                        if source == current:
                            continue
                        for inverted in (False, True):
                            claim = (key, inst, pin, source, inverted)
                            if claim in self.excluded_rewires:
                                continue
                            given = self.base_simulation.value(source)
                            if inverted:
                                given = (~given) & MASK
                            output = self.evaluate(inst, {(inst, pin): given}, {})
                            if parent is None:
                                result = next(iter(output.values()))
                            else:
                                top, top_pin, out_pin = parent
                                result = self.evaluate(top, {(top, top_pin): output[out_pin]}, {})
                                result = next(iter(result.values()))
                            if (result ^ value) & care == 0:
                                return old, other, (inst, pin, source, inverted)
        return None

    def endpoint_pins(self):
        pins = {}
        for register, inst in self.base_registers.items():
            for pin in self.database.insts[inst]:
                if pin not in ("CLK", "SE", "SI") and pin not in self.library[self.database.masters[inst]].outputs:
                    pins[(inst, pin)] = f"next:{register}/{pin}"
        for inst, cellpins in self.database.insts.items():
            kind = self.base_simulation.kind(inst)
            if kind == "gate":
                for pin in cellpins:
                    if pin != "CLK" and pin not in self.library[self.database.masters[inst]].outputs:
                        pins[(inst, pin)] = f"enable:{inst}/{pin}"
            elif kind == "block":
                for pin in cellpins:
                    if self.database.direction(inst, pin) == "INPUT" and pin.split("[")[0] not in SCAN_PINS \
                            and pin != "clk":
                        pins[(inst, pin)] = f"pin:{inst}/{pin}"
        for port, (direction, net) in self.database.ports.items():
            if direction == "OUTPUT":
                pins[("", port)] = f"port:{port}"
        return pins

    def forward(self, inst):
        """The combinational cells that a cell's output reaches, in order, and
        the endpoint pins where they end."""
        if inst in self.forward_memo:
            return self.forward_memo[inst]
        cells = []
        ends = []
        seen = {inst}
        queue = [inst]
        while queue and len(cells) < 400:
            current = queue.pop(0)
            cells.append(current)
            for pin, net in self.database.insts[current].items():
                if self.database.direction(current, pin) != "OUTPUT":
                    continue
                for load in self.database.loads.get(net, []):
                    if load in self.endpoint_keys:
                        ends.append(load)
                    elif load[0] and load[0] not in seen and self.base_simulation.kind(load[0]) == "comb":
                        seen.add(load[0])
                        queue.append(load[0])
        if queue:
            cells = None
        else:
            cells.sort(key=lambda name: self.level[name])
        self.forward_memo[inst] = (cells, sorted(set(ends)))
        return self.forward_memo[inst]

    def levels(self):
        level = {}
        for inst in self.database.insts:
            if self.base_simulation.kind(inst) != "comb" or inst in level:
                continue
            stack = [(inst, False)]
            while stack:
                current, done = stack.pop()
                if current in level:
                    continue
                pins = self.database.insts[current]
                sources = []
                for name in self.library[self.database.masters[current]].inputs:
                    driver = self.comb_driver(pins[name]) if name in pins else None
                    if driver is not None and driver[0] not in level:
                        sources.append(driver[0])
                if done or not sources:
                    level[current] = 1 + max([level.get(self.comb_driver(pins[name])[0], 0)
                                              for name in self.library[self.database.masters[current]].inputs
                                              if name in pins and self.comb_driver(pins[name]) is not None] or [0])
                    continue
                stack.append((current, True))
                stack.extend((source, False) for source in sources)
        return level

    def mismatch(self, ends, values, targets):
        result = {}
        for end in ends:
            inst, pin = end
            net = self.database.ports[pin][1] if inst == "" else self.database.insts[inst][pin]
            have = values.get(net, None)
            if have is None:
                have = self.base_simulation.value(net)
            want, care = targets[end]
            result[end] = (have ^ want) & care
        return result

    def trial(self, overrides, inst, values):
        """Values of the nets downstream of a cell with its pins overridden."""
        cells, ends = self.forward(inst)
        changed = dict(values)
        for current in cells:
            outputs = self.evaluate(current, overrides, changed)
            for pin, value in outputs.items():
                changed[self.database.insts[current][pin]] = value
        return changed, ends

    def internal_patches(self, keys, new_found, cares):
        """Patches of released cones by the new registers: (net, form,
        register, loads) each, and the endpoints that they make right."""
        fixed = set()
        patches = []
        targets = {}
        # an endpoint behind a clock gate counts only while its gate is open
        enables = self.results["new"][5]
        for pin, key in self.endpoint_keys.items():
            net = self.database.ports[pin[1]][1] if pin[0] == "" else self.database.insts[pin[0]][pin[1]]
            targets[pin] = (self.base_simulation.value(net), enables.get(key, MASK))
        point_of = {}
        for key in keys:
            point = self.points[key]
            point_of[key] = point
        for inst in sorted(self.new.insts):
            if self.new_simulation.kind(inst) != "flop" or register_key(inst) in self.base_registers:
                continue
            inverted = self.new.insts[inst].get("QN")
            if inverted is None:
                continue
            state = pattern(f"state:{register_key(inst)}")
            group = []
            for key in keys:
                if key in fixed or key in self.taken or key in self.no_patch:
                    continue
                value = self.new_simulation.value(new_found[key])
                old = self.base_simulation.value(self.old_nets[key])
                care = cares[key]
                if (value ^ old) & ~state & care & MASK == 0 and (value ^ old) & care:
                    group.append(key)
            if not group:
                continue
            local = dict(targets)
            for key in group:
                local[point_of[key]] = (self.new_simulation.value(new_found[key]), cares[key])
            # the cones of the group, six cells deep
            cone = set()
            level = [self.old_nets[key] for key in group]
            for _ in range(6):
                following = []
                for net in level:
                    driver = self.comb_driver(net)
                    if driver is None or driver[0] in cone:
                        continue
                    cone.add(driver[0])
                    following += [self.database.insts[driver[0]][name] for name in
                                  self.library[self.database.masters[driver[0]]].inputs
                                  if name in self.database.insts[driver[0]]]
                level = following
            nets = sorted(set(self.database.insts[cell][name] for cell in cone
                              for name in self.library[self.database.masters[cell]].inputs
                              if name in self.database.insts[cell]))
            values = {}
            overrides = {}
            accepted = defaultdict(list)
            forms = {"or": lambda value: value | state, "andn": lambda value: value & ~state & MASK}
            for _ in range(64):
                best = None
                for net in nets:
                    if self.database.net_type.get(net) == "CLOCK":
                        continue
                    loads = [load for load in self.database.loads.get(net, []) if load[0] in cone
                             and load not in overrides]
                    if not loads:
                        continue
                    base = values.get(net, self.base_simulation.value(net))
                    for form, function in forms.items():
                        given = function(base)
                        if given == base:
                            continue
                        gain = 0
                        taken = []
                        for load in loads:
                            cells, ends = self.forward(load[0])
                            if cells is None:
                                continue
                            before = self.mismatch(ends, values, local)
                            trial = dict(overrides)
                            trial[load] = given
                            after_values, _ = self.trial(trial, load[0], values)
                            after = self.mismatch(ends, after_values, local)
                            if any(after[end] & ~before[end] for end in ends):
                                continue
                            reduced = sum(bin(before[end]).count("1") - bin(after[end]).count("1") for end in ends)
                            if reduced > 0:
                                gain += reduced
                                taken.append(load)
                        if taken and (best is None or gain > best[0]):
                            best = (gain, net, form, taken)
                if best is None:
                    break
                gain, net, form, taken = best
                given = forms[form](values.get(net, self.base_simulation.value(net)))
                # the loads together must not spoil what each mends
                trial = dict(overrides)
                for load in taken:
                    trial[load] = given
                ends = sorted(set(end for load in taken for end in self.forward(load[0])[1]))
                before = self.mismatch(ends, values, local)
                after_values = dict(values)
                for load in sorted(taken, key=lambda item: self.level[item[0]]):
                    after_values, _ = self.trial(trial, load[0], after_values)
                after = self.mismatch(ends, after_values, local)
                if any(after[end] & ~before[end] for end in ends):
                    taken = taken[:1]
                    trial = dict(overrides)
                    trial[taken[0]] = given
                    after_values, _ = self.trial(trial, taken[0][0], values)
                overrides = trial
                values = after_values
                accepted[(net, form)] += taken
                # the net's other loads whose endpoints all belong to the group
                # follow where simulation sees no harm: the counterexamples
                # show each endpoint one way to differ, not every one, and
                # ABC judges the result
                for load in self.database.loads.get(net, []):
                    if load[0] not in cone or load in overrides:
                        continue
                    cells, ends = self.forward(load[0])
                    if cells is None or not ends:
                        continue
                    before = self.mismatch(ends, values, local)
                    trial = dict(overrides)
                    trial[load] = given
                    after_values, _ = self.trial(trial, load[0], values)
                    after = self.mismatch(ends, after_values, local)
                    if any(after[end] & ~before[end] for end in ends):
                        continue
                    overrides = trial
                    values = after_values
                    accepted[(net, form)].append(load)
            ends = sorted(set(end for load in overrides for end in self.forward(load[0])[1]))
            wrong = self.mismatch(ends, values, local)
            print(f"top_eco_cones: {register_key(inst)} patches {len(group)} endpoints at "
                  f"{sum(len(loads) for loads in accepted.values())} pins of {len(accepted)} nets, "
                  f"{sum(1 for end in ends if wrong[end])} of {len(ends)} endpoints still wrong", flush=True)
            unchanged = [end for end in ends if wrong[end] and self.endpoint_keys[end] not in group]
            for end in ends:
                if wrong[end]:
                    print(f"top_eco_cones:   still wrong {self.endpoint_keys[end]} "
                          f"({bin(wrong[end]).count('1')} patterns)", flush=True)
            if unchanged:
                continue
            for key in group:
                if not self.mismatch([point_of[key]], values, local)[point_of[key]]:
                    fixed.add(key)
            for (net, form), loads in sorted(accepted.items()):
                patches.append((net, form, inst, sorted(loads)))
            for net, value in values.items():
                self.stale_nets.add(net)
        return patches, fixed

    def flop(self, inst):
        """A new register of the patched netlist, as a scan flop."""
        if inst in self.new_flops:
            return self.new_flops[inst]
        master = self.new.masters[inst]
        match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$", master)
        if not match:
            sys.exit(f"top_eco_cones: new register {inst} is a {master}, which has no scan twin")
        outputs = {}
        for pin in self.library[master].outputs:
            net = self.name("eco_net_")
            self.new_nets.add(net)
            outputs[pin] = net
        self.new_flops[inst] = outputs
        scan_master = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
        self.new_cells[inst] = (scan_master, dict(outputs))
        self.pending.append(("flop", inst))
        return outputs

    def gate(self, inst):
        if inst in self.new_gates:
            return self.new_gates[inst]
        net = self.name("eco_clock_")
        self.new_nets.add(net)
        self.new_gates[inst] = net
        self.new_cells[inst] = (self.new.masters[inst], {"GCLK": net})
        self.pending.append(("gate", inst))
        return net

    def attach_point(self, inst, pin):
        """The input pin to reconnect for an endpoint: the first pin of the
        chain of buffers that serves only it (hold and port buffers stay)."""
        net = self.database.ports[pin][1] if inst == "" else self.database.insts[inst][pin]
        point = (inst, pin)
        # a register's or gate's own pin is reconnected: the hold buffers
        # in front of it suited its old paths, and they stay only where the
        # new logic takes their output over
        if inst and self.database.masters[inst] not in self.database.block_pins:
            return point
        while True:
            driver = self.database.driver.get(net)
            if driver is None or driver[0] == "":
                return point
            buffer, output = driver
            cell = self.library.get(self.database.masters[buffer])
            if cell is None or cell.kind != "comb" or len(cell.inputs) != 1 or \
                    cell.outputs[output].strip("() ") != cell.inputs[0]:
                return point
            if len(self.database.loads.get(net, [])) != 1:
                return point
            point = (buffer, cell.inputs[0])
            net = self.database.insts[buffer][cell.inputs[0]]

    def plan(self):
        if hasattr(self, "results"):
            self.replan()
            return
        results = self.results = compare(self.new, self.database)
        new_clocks = endpoints(self.new)[1]
        self.enable_nets = {key: enable for key, (gate, enable) in
                            register_enables(self.new, results["new"][1], new_clocks).items()}
        new_values = results["new"][2]
        base_values = results["database"][2]
        new_found = results["new"][1]
        base_found = results["database"][1]
        self.changed = differing(results, "database", "new")
        # simulation misses a difference that needs a rare input, such as one
        # register word's decode with a new register set: ABC finds those
        for _ in range(30):
            failures, extra, shared = functional_check(self.new, self.database, self.folder, "endpoints",
                                                       exclude=self.changed)
            found = [line.split(": ", 1)[1] for line in failures if line.startswith("not equivalent: ")]
            if not found:
                break
            print(f"top_eco_cones: ABC finds {len(found)} more changed endpoints, such as {found[0]}", flush=True)
            self.changed = sorted(set(self.changed) | set(found))
        else:
            sys.exit("top_eco_cones: ABC still finds changed endpoints after 30 rounds")
        self.rare_changed = sorted(set(self.changed) - set(differing(results, "database", "new")))
        self.added = sorted(key for key in new_found if key not in base_found)
        self.dropped = sorted(key for key in base_found if key not in new_found)
        # registers of both whose clock source differs move to the new source
        new_sources = results["new"][4]
        base_sources = results["database"][4]
        base_registers = {register_key(inst): inst for inst in self.database.insts
                          if self.base_simulation.kind(inst) == "flop"}
        self.reclocked = []
        for key in sorted(new_sources):
            if key.startswith("state:") and key in base_sources and new_sources[key] != base_sources[key]:
                self.reclocked.append((base_registers[key[len("state:"):]], new_sources[key]))
        self.replan()

    def replan(self):
        results = self.results
        new_found = results["new"][1]
        base_registers = self.base_registers
        for attempt in range(40):
            self.new_cells = {}
            self.new_nets = set()
            self.new_flops = {}
            self.new_gates = {}
            self.pending = []
            self.claims = {}
            self.costs = {}
            self.inverters = {}
            self.counter = 0
            memo = {}
            self.reconnects = []
            self.patched = []
            self.stale_nets = set()
            self.taken = set()
            self.structural_memo = {}
            self.rewire_claims = {}
            self.taken_over = []
            self.internal = []
            self.patch_inverters = {}
            new_keys = {}
            for inst in self.new.insts:
                kind = self.new_simulation.kind(inst)
                if kind == "flop":
                    new_keys[register_key(inst)] = inst
            base_registers = {}
            for inst in self.database.insts:
                if self.base_simulation.kind(inst) == "flop":
                    base_registers[register_key(inst)] = inst
            # new registers and gates
            for key in self.added:
                kind, rest = key.split(":", 1)
                if kind == "next":
                    self.flop(new_keys[rest.rsplit("/", 1)[0]])
                elif kind == "enable":
                    self.gate(rest.rsplit("/", 1)[0])
                else:
                    sys.exit(f"top_eco_cones: the patched netlist has {key}, which the database lacks")
            # changed endpoints: where each attaches and its released net
            self.points = {}
            self.old_nets = {}
            self.old_values = {}
            for key in self.changed:
                kind, rest = key.split(":", 1)
                if kind == "next":
                    register, pin = rest.rsplit("/", 1)
                    point = self.attach_point(base_registers[register], pin)
                elif kind == "port":
                    point = self.attach_point("", rest)
                else:
                    inst, pin = rest.rsplit("/", 1)
                    point = self.attach_point(inst, pin)
                self.points[key] = point
                self.old_nets[key] = self.database.ports[point[1]][1] if point[0] == "" else \
                    self.database.insts[point[0]][point[1]]
                self.old_values[key] = self.base_simulation.value(self.old_nets[key])
            cares = {key: results["new"][5].get(key, MASK) for key in self.changed}
            done = {}

            def condition(key):
                enable = self.enable_nets.get(key)
                return ("when", ((enable, 1),)) if enable is not None else False

            # released cones taken over with one input rewired
            for key in self.changed:
                if key in self.no_patch:
                    continue
                found = self.takeover(key, new_found[key], cares[key])
                if found is None:
                    continue
                old, other, (inst, pin, source, inverted) = found
                self.taken.add(other)
                net = self.inverse(source) if inverted else source
                self.reconnects.append(((inst, pin), net, f"rewire:{key}"))
                self.stale_nets.add(old)
                for name, output in self.database.insts[inst].items():
                    if self.database.direction(inst, name) == "OUTPUT":
                        self.stale_nets.add(output)
                claim = (new_found[key], old, condition(key))
                self.claims[claim] = True
                self.rewire_claims[claim] = (key, inst, pin, source, inverted)
                self.taken_over.append((key, other, inst, pin, source, inverted))
                done[key] = old
            # released cones patched with a new register where it matters
            patches, fixed = self.internal_patches([key for key in self.changed if key not in done],
                                                   new_found, cares)
            for net, form, register, loads in patches:
                low = self.flop(register)["QN"]
                size = "x4" if len(loads) > 8 else "x2"
                target = self.name("eco_net_")
                self.new_nets.add(target)
                if form == "andn":
                    self.new_cells[self.name("eco_patch_")] = (f"AND2{size}_ASAP7_75t_R",
                                                               {"A": net, "B": low, "Y": target})
                else:
                    if register not in self.patch_inverters:
                        high = self.name("eco_net_")
                        self.new_nets.add(high)
                        self.new_cells[self.name("eco_inv_")] = ("INVx1_ASAP7_75t_R", {"A": low, "Y": high})
                        self.patch_inverters[register] = high
                    self.new_cells[self.name("eco_patch_")] = (f"OR2{size}_ASAP7_75t_R", {
                        "A": net, "B": self.patch_inverters[register], "Y": target})
                for load in loads:
                    self.reconnects.append((load, target, f"patch:{register}"))
                self.internal.append((net, form, register, len(loads)))
            for key in sorted(fixed):
                claim = (new_found[key], self.old_nets[key], condition(key))
                self.claims[claim] = True
                self.rewire_claims[claim] = (key,)
                done[key] = self.old_nets[key]
            self.patched += sorted(done)
            for key in self.changed:
                net = new_found[key]
                point = self.points[key]
                if key in done:
                    self.reconnects.append((point, done[key], key))
                    continue
                target = None
                self.prefer = self.database.ports[point[1]][1] if point[0] == "" else \
                    self.database.insts[point[0]][point[1]]
                old = self.database.ports[point[1]][1] if point[0] == "" else \
                    self.database.insts[point[0]][point[1]]
                if key not in self.no_patch and not self.stale(old):
                    self.patch_keys[net] = key
                    target = self.gated_patch(net, old, results["new"][5].get(key, MASK),
                                              self.enable_nets.get(key), memo)
                    if target is not None:
                        self.patched.append(key)
                if target is None:
                    target = self.resolve(net, memo)
                self.prefer = None
                self.reconnects.append((point, target, key))
            # inputs of the new registers and gates, which may add more
            while self.pending:
                kind, inst = self.pending.pop(0)
                pins = self.new.insts[inst]
                cell = self.library[self.new.masters[inst]]
                for pin in cell.inputs:
                    if pin in ("CLK", "SE") or pin not in pins:
                        continue
                    self.new_cells[inst][1][pin] = self.resolve(pins[pin], memo)
            failures = self.verify_claims()
            if not failures:
                break
            for claim in failures:
                rewire = self.rewire_claims.get(claim)
                if rewire is not None:
                    if len(rewire) == 1:
                        self.no_patch.add(rewire[0])
                    else:
                        self.excluded_rewires.add(rewire)
                    print(f"top_eco_cones: ABC refutes the rewired cone of {rewire[0]}", flush=True)
                    continue
                self.excluded.add(claim)
                # a refuted patch is not tried again: its endpoint is rebuilt
                if isinstance(claim[2], tuple) and claim[0] in self.patch_keys:
                    self.no_patch.add(self.patch_keys[claim[0]])
                print(f"top_eco_cones: ABC refutes {claim[0]} of the patched netlist as "
                      f"{'the complement of ' if claim[2] is True else ''}{claim[1]}", flush=True)
        else:
            sys.exit("top_eco_cones: matches still refuted after 40 attempts")

    def verify_claims(self):
        """Each net taken over from the database must compute the new netlist's
        net; ABC checks them all at once."""
        if not self.claims:
            return []
        claims = sorted(self.claims, key=repr)
        first = {}
        second = {}
        for index, (net, found, inverted) in enumerate(claims):
            first[index] = net
            second[index] = found
        # an inverted claim compares the complement: the new side's inverter
        # is the database side's mux with a constant
        conditions = {}
        for index, (net, found, inverted) in enumerate(claims):
            if isinstance(inverted, tuple):
                conditions[index] = list(inverted[1])
            elif inverted:
                second[index] = ("mux", found, "1'b0", "1'b1")
        refuted = abc_miter(self.new, first, self.edited(), second, conditions, self.folder, "claims")
        return [claims[index] for index in refuted]

    def edited(self):
        """The database with the new cells and the rewired pins, in which
        the claims hold."""
        result = Netlist()
        result.library = self.database.library
        result.block_pins = self.database.block_pins
        result.insts = {inst: dict(pins) for inst, pins in self.database.insts.items()}
        result.masters = dict(self.database.masters)
        result.ports = dict(self.database.ports)
        result.net_type = dict(self.database.net_type)
        for name, (master, pins) in self.new_cells.items():
            result.insts[name] = dict(pins)
            result.masters[name] = master
        for (inst, pin), target, key in self.reconnects:
            if inst == "":
                result.ports[pin] = (result.ports[pin][0], target)
            else:
                result.insts[inst][pin] = target
        result.index()
        return result


def place_targets(database, cells, reconnects):
    """A location for each new cell: the mean of the pins that it connects to,
    relaxed over the cells that connect only to new ones."""
    net_points = defaultdict(list)
    for inst, pins in database.insts.items():
        # a partition's origin is far from its pins
        if database.masters[inst] in database.block_pins:
            continue
        for pin, net in pins.items():
            net_points[net].append(database.location[inst])
    for (inst, pin), target, key in reconnects:
        if inst:
            net_points[target].append(database.location[inst])
    location = {}
    fixed = {}
    for name, (master, pins) in cells.items():
        points = [point for net in pins.values() for point in net_points.get(net, [])]
        if points:
            fixed[name] = (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))
    every = list(fixed.values()) or [(0.0, 0.0)]
    centre = (sum(x for x, y in every) / len(every), sum(y for x, y in every) / len(every))
    for name in cells:
        location[name] = fixed.get(name, centre)
    members = defaultdict(list)
    for name, (master, pins) in cells.items():
        for net in pins.values():
            members[net].append(name)
    for _ in range(30):
        moved = {}
        for name, (master, pins) in cells.items():
            points = []
            for net in pins.values():
                points += net_points.get(net, [])
                points += [location[other] for other in members[net] if other != name]
            if points:
                moved[name] = (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))
            else:
                moved[name] = location[name]
        location = moved
    return {name: (int(x), int(y)) for name, (x, y) in location.items()}


def nearest(points, target):
    x, y = target
    return min(points, key=lambda item: abs(item[1][0] - x) + abs(item[1][1] - y))[0]


def scan_followers(netlist, net):
    """Scan inputs that a net reaches through buffers and inverters that
    serve scan alone, and those buffers."""
    flops = []
    buffers = []
    pending = [net]
    while pending:
        current = pending.pop()
        for inst, pin in netlist.loads.get(current, []):
            if inst == "":
                continue
            if pin == "SI":
                flops.append(inst)
                continue
            cell = netlist.library.get(netlist.masters[inst])
            if cell is None or cell.kind != "comb" or len(cell.inputs) != 1:
                continue
            output = netlist.insts[inst].get(next(iter(cell.outputs)))
            if output is None:
                continue
            loads = netlist.loads.get(output, [])
            if loads and all(pin == "SI" or (load and len(netlist.library.get(
                    netlist.masters[load], LibCell("")).inputs) == 1) for load, pin in loads):
                buffers.append(inst)
                pending.append(output)
    return flops, buffers


def dead_cells(netlist, pins_of, ports, extra_masters, kept):
    """Cells whose outputs drive nothing, found backwards. A scan input is a
    load, except that a register the patched netlist no longer has dies
    when only scan inputs are left on its output."""
    library = netlist.library
    loads = defaultdict(list)

    def master_of(inst):
        return netlist.masters.get(inst) or extra_masters[inst]

    for inst, pins in pins_of.items():
        master = master_of(inst)
        for pin, net in pins.items():
            if master in netlist.block_pins:
                if netlist.block_pins[master].get(pin) != "OUTPUT":
                    loads[net].append((inst, pin))
                continue
            if pin not in library[master].outputs:
                loads[net].append((inst, pin))
    for port, net in ports.items():
        if netlist.ports.get(port, ("OUTPUT",))[0] == "OUTPUT":
            loads[net].append(("", port))
    dead = set()

    def scan_only(net, depth=0):
        for inst, pin in loads[net]:
            if inst in dead or pin == "SI":
                continue
            cell = library.get(master_of(inst)) if inst else None
            if cell is None or depth > 40 or not (cell.kind == "comb" and len(cell.inputs) == 1):
                return False
            output = pins_of[inst].get(next(iter(cell.outputs)))
            if output is not None and not scan_only(output, depth + 1):
                return False
        return True

    changed = True
    while changed:
        changed = False
        for inst, pins in pins_of.items():
            if inst in dead:
                continue
            master = master_of(inst)
            if master in netlist.block_pins:
                continue
            cell = library[master]
            if cell.kind == "gate" or (cell.kind == "flop" and register_key(inst) in kept):
                continue
            outputs = [pins[pin] for pin in cell.outputs if pin in pins]
            if cell.kind == "flop":
                gone = all(scan_only(net) for net in outputs)
            else:
                gone = all(all(load[0] in dead for load in loads[net]) for net in outputs)
            if gone:
                dead.add(inst)
                changed = True
    return dead


def root_clock(netlist, source, new=None, new_gates=()):
    """The clock port behind a clock source, through clock gates."""
    for _ in range(16):
        if not source.startswith("clock:"):
            return source
        gate = source[len("clock:"):].replace(" inverted", "")
        if gate in new_gates:
            source = clock_source(new, new.insts[gate]["CLK"])
        else:
            source = clock_source(netlist, netlist.insts[gate]["CLK"])
    return source


def clusters(points, count):
    """Lloyd's k-means on locations, from evenly spaced seeds along x."""
    ordered = sorted(points, key=lambda item: (item[1][0], item[1][1]))
    centres = [ordered[(2 * index + 1) * len(ordered) // (2 * count)][1] for index in range(count)]
    groups = []
    for _ in range(30):
        groups = [[] for _ in centres]
        for name, (x, y) in ordered:
            best = min(range(len(centres)), key=lambda index: abs(centres[index][0] - x) + abs(centres[index][1] - y))
            groups[best].append((name, (x, y)))
        groups = [group for group in groups if group]
        centres = [(sum(x for name, (x, y) in group) // len(group), sum(y for name, (x, y) in group) // len(group))
                   for group in groups]
    return list(zip(centres, groups))


def write_plan(planner, out, report):
    database = planner.database
    library = planner.library
    cells = planner.new_cells
    targets = place_targets(database, cells, planner.reconnects)
    new_nets = set(planner.new_nets)
    clock_nets = set()

    # changed endpoints
    reconnects = []
    for (inst, pin), target, key in planner.reconnects:
        net = database.net_raw.get(target, target)
        if inst == "":
            reconnects.append(f"port {pin} {net}")
        else:
            reconnects.append(f"connect {database.raw[inst]} {pin} {net}")

    # dead cells: those whose outputs drive nothing once the endpoints have
    # moved, apart from scan inputs; cells dead before the edit stay
    kept = set(register_key(inst) for inst in planner.new.insts if planner.new_simulation.kind(inst) == "flop")
    after = {inst: dict(pins) for inst, pins in database.insts.items()}
    for name, (master, pins) in cells.items():
        after[name] = dict(pins)
    port_nets = {port: net for port, (direction, net) in database.ports.items()}
    for (inst, pin), target, key in planner.reconnects:
        if inst == "":
            port_nets[pin] = target
        else:
            after[inst][pin] = target
    extra_masters = {name: master for name, (master, pins) in cells.items()}
    before = dead_cells(database, database.insts, {port: net for port, (direction, net) in database.ports.items()},
                        extra_masters, kept)
    swept = set(dead_cells(database, after, port_nets, extra_masters, kept) - before)

    # a removed register leaves its chain: its successor takes its scan input,
    # and buffers that served only its scan output go with it
    removed_registers = sorted(inst for inst in swept
                               if planner.base_simulation.kind(inst) == "flop" and "SI" in database.insts[inst])
    chain_repairs = []
    for inst in removed_registers:
        followers, buffers = scan_followers(database, database.insts[inst]["QN"])
        for follower in followers:
            if follower not in swept:
                chain_repairs.append(f"connect {database.raw[follower]} SI "
                                     f"{database.net_raw[database.insts[inst]['SI']]}")
        swept.update(buffers)
    swept = sorted(swept)

    # clock domains and chains of the database's registers and gates
    sources = {}
    for inst, pins in database.insts.items():
        kind = planner.base_simulation.kind(inst)
        if kind in ("flop", "gate") and "CLK" in pins and inst not in swept:
            sources[inst] = clock_source(database, pins["CLK"])
    chains, problems = scan_chains(database)
    if problems:
        sys.exit("top_eco_cones: the database's scan chains do not trace: " + "; ".join(problems[:5]))
    domain_members = defaultdict(list)
    for chain, (members, end) in chains.items():
        if chain < 10:
            continue
        for inst in members:
            if inst in sources:
                domain_members[(chain, root_clock(database, sources[inst]))].append(inst)

    # clocks: the sinks of each clock source, new registers and gates and the
    # registers whose clock changed
    sinks = defaultdict(list)
    for name, (master, pins) in sorted(cells.items()):
        if library[master].kind in ("flop", "gate"):
            sinks[clock_source(planner.new, planner.new.insts[name]["CLK"])].append((name, targets[name]))
    for inst, wanted in planner.reclocked:
        sinks[wanted].append((inst, database.location[inst]))

    # a sink of a new gate hangs on its output, through leaves of up to
    # sixteen registers when there are many, as the flow's tree builder grows
    # them behind its gates; a sink of an existing clock joins the leaf of
    # the nearest register or gate of that clock
    clock_connects = []
    planner.clock_tree = []
    for wanted, members in sorted(sinks.items()):
        gate = wanted[len("clock:"):] if wanted.startswith("clock:") else None
        if gate in planner.new_gates:
            output = planner.new_gates[gate]
            if len(members) <= 12:
                for name, location in members:
                    clock_connects.append((name, output))
                continue
            base = gate.rsplit(".", 1)[0].replace(".u_cell", "")
            leaves = clusters(members, -(-len(members) // 16))
            centre = (sum(centre[0] for centre, group in leaves) // len(leaves),
                      sum(centre[1] for centre, group in leaves) // len(leaves))
            targets[gate] = centre
            clock_nets.add(output)
            # the synthesized gate drives one register; with leaf buffers on
            # its output the routed ICGx1 took 108 ps at FF with 89 ps of
            # slew, and its registers missed hold by 51 ps
            cells[gate] = ("ICGx4_ASAP7_75t_L", cells[gate][1])
            # up to four leaves hang on the gate itself, more on a root buffer
            root_net = output
            if len(leaves) > 4:
                root = f"clkbuf_eco_0_{base}"
                root_net = f"clknet_eco_0_{base}"
                cells[root] = ("BUFx12_ASAP7_75t_L", {"A": output, "Y": root_net})
                targets[root] = centre
                new_nets.add(root_net)
                clock_nets.add(root_net)
                planner.clock_tree.append(root)
            for index, (centre, group) in enumerate(leaves):
                leaf = f"clkbuf_eco_1_{index}_{base}"
                leaf_net = f"clknet_eco_1_{index}_{base}"
                cells[leaf] = ("BUFx12_ASAP7_75t_L", {"A": root_net, "Y": leaf_net})
                targets[leaf] = centre
                new_nets.add(leaf_net)
                clock_nets.add(leaf_net)
                planner.clock_tree.append(leaf)
                for name, location in group:
                    clock_connects.append((name, leaf_net))
            continue
        for name, location in members:
            master = cells[name][0] if name in cells else database.masters[name]
            # a new gate whose registers come from one released leaf takes
            # the net that fed that leaf's buffer: its registers then keep
            # about their released insertion delay, one cell (the gate) in
            # place of the leaf buffer and the new leaf buffer after it
            moved = [inst for inst, wanted_gate in planner.reclocked if wanted_gate == f"clock:{name}"]
            if name in planner.new_gates and moved:
                leaves = defaultdict(int)
                for inst in moved:
                    leaves[database.insts[inst]["CLK"]] += 1
                leaf = max(sorted(leaves), key=lambda net: leaves[net])
                # the gate and its leaf buffer stand for the released leaf
                # buffer and the one above it, so the gate takes the net
                # that fed the upper one
                feed = leaf
                buffers = []
                for _ in range(3):
                    driver = database.driver.get(feed)
                    cell = library.get(database.masters[driver[0]]) if driver and driver[0] else None
                    if cell is None or cell.kind != "comb" or len(cell.inputs) != 1:
                        break
                    buffers.append(driver[0])
                    feed = database.insts[driver[0]][cell.inputs[0]]
                # that net's driver feeds the released tree below it: wired
                # straight to the gate, the gate's 13 fF of wire took its
                # output slew up, and the registers under it (scan_head, port
                # registers) came 20 ps late against the others (run 028,
                # port skew 50.9 ps). A new buffer beside that driver, fed
                # from the net above it, drives the gate's wire instead, and
                # stands for the driver's delay on the gate's branch
                if len(buffers) == 3:
                    base = name.rsplit(".", 1)[0].replace(".u_cell", "")
                    tap = f"clkbuf_eco_tap_{base}"
                    tap_net = f"clknet_eco_tap_{base}"
                    cells[tap] = ("BUFx12_ASAP7_75t_L", {"A": feed, "Y": tap_net})
                    targets[tap] = database.location[buffers[2]]
                    new_nets.add(tap_net)
                    clock_nets.add(tap_net)
                    planner.clock_tree.append(tap)
                    clock_connects.append((name, tap_net))
                    planner.gate_feeds = (name, leaf, buffers[2], tap)
                    continue
            # a new gate takes the clock of the nearest gate, as every gate
            # of the flow does: on the leaf that its registers left, the
            # table's lookup paths into them missed hold by 35 ps at FF
            prefix = "ICG" if library[master].kind == "gate" else "SDF"
            peers = [(inst, database.location[inst]) for inst, source in sources.items()
                     if source == wanted and inst != name and database.masters[inst].startswith(prefix)]
            if not peers:
                peers = [(inst, database.location[inst]) for inst, source in sources.items()
                         if source == wanted and inst != name]
            if not peers:
                sys.exit(f"top_eco_cones: no register or gate of the database is clocked from {wanted}")
            peer = nearest(peers, location)
            clock_connects.append((name, database.insts[peer]["CLK"]))

    # a new gate takes the scan enable of the nearest gate
    gate_enables = []
    for name, (master, pins) in sorted(cells.items()):
        if library[master].kind == "gate":
            gates = [(inst, database.location[inst]) for inst in sources
                     if planner.base_simulation.kind(inst) == "gate" and "SE" in database.insts[inst]]
            peer = nearest(gates, targets[name])
            gate_enables.append(f"connect {escaped(name)} SE {database.net_raw[database.insts[peer]['SE']]}")

    # scan: a new register goes into the own chain of its clock ahead of the
    # nearest member, and takes that member's scan enable
    scan_edits = []
    scan_in = {}
    planner.scan_joined = []
    for name, (master, pins) in sorted(cells.items()):
        if library[master].kind != "flop":
            continue
        wanted = clock_source(planner.new, planner.new.insts[name]["CLK"])
        port = root_clock(database, wanted, planner.new, planner.new_gates)
        candidates = [(chain, members) for (chain, member_port), members in sorted(domain_members.items())
                      if member_port == port]
        if not candidates:
            sys.exit(f"top_eco_cones: no chain of the own registers on {port} for {name}")
        chain, members = candidates[0]
        peer = nearest([(inst, database.location[inst]) for inst in members], targets[name])
        si_net = scan_in.get(peer, database.insts[peer]["SI"])
        scan_edits.append(f"connect {escaped(name)} SI {database.net_raw.get(si_net, si_net)}")
        scan_edits.append(f"connect {escaped(name)} SE {database.net_raw[database.insts[peer]['SE']]}")
        qn = cells[name][1]["QN"]
        scan_edits.append(f"connect {database.raw[peer]} SI {qn}")
        scan_in[peer] = qn
        planner.scan_joined.append((name, chain, peer))

    # registers whose name changed with their cell type take the new name
    renames = []
    renamed = []
    new_names = {register_key(inst): inst for inst in planner.new.insts
                 if planner.new_simulation.kind(inst) == "flop"}
    for inst in database.insts:
        if planner.base_simulation.kind(inst) != "flop" or inst in swept:
            continue
        wanted = new_names.get(register_key(inst))
        if wanted is not None and wanted != inst:
            renames.append(f"rename {database.raw[inst]} {escaped(wanted)}")
            renamed.append((inst, wanted))

    # a new cell's input on a port's net takes the nearest of the port's
    # buffers, since sign-off wants a buffer between a port and the logic;
    # other nets keep their driver, whose buffered copies lie deeper in
    # their trees (a copy of the lookup select cost the new gate enable
    # 109 ps)
    def copies(net):
        found = [net]
        pending = [net]
        while pending:
            current = pending.pop()
            for inst, pin in database.loads.get(current, []):
                if not inst or inst in swept or inst in cells:
                    continue
                cell = library.get(database.masters[inst])
                if cell is None or not planner.is_buffer(cell):
                    continue
                output = database.insts[inst].get(next(iter(cell.outputs)))
                if output is not None and database.net_type.get(output) != "CLOCK":
                    found.append(output)
                    pending.append(output)
        return found

    planner.copied = 0
    for name in sorted(cells):
        master, pins = cells[name]
        if library[master].kind not in ("comb",) or name in planner.clock_tree:
            continue
        for pin in library[master].inputs:
            net = pins.get(pin)
            if net is None or net not in database.driver or database.net_type.get(net) == "CLOCK":
                continue
            if database.driver[net][0] != "":
                continue
            found = copies(net)[1:]
            if not found:
                continue
            x, y = targets[name]

            def distance(candidate):
                inst = database.driver[candidate][0]
                if not inst:
                    return 10 ** 12
                cx, cy = database.location[inst]
                return abs(cx - x) + abs(cy - y)
            best = min(found, key=lambda candidate: (distance(candidate), candidate))
            if best != net:
                pins[pin] = best
                planner.copied += 1

    # new logic in the low threshold: the layout's estimates ran 200 ps
    # optimistic on the new gate enable, and no repair then took place
    planner.low_threshold = 0
    for name in sorted(cells):
        master, pins = cells[name]
        if library[master].kind == "comb" and name not in planner.clock_tree and master.endswith("_ASAP7_75t_R"):
            faster = master[:-1] + "L"
            if faster in library:
                cells[name] = (faster, pins)
                planner.low_threshold += 1

    edits = []
    for net in sorted(new_nets):
        edits.append(f"net {net} {'CLOCK' if net in clock_nets or net.startswith('eco_clock_') else 'SIGNAL'}")
    for name in sorted(cells):
        master, pins = cells[name]
        edits.append(f"cell {escaped(name)} {master} {targets[name][0]} {targets[name][1]}")
        for pin, net in sorted(pins.items()):
            edits.append(f"connect {escaped(name)} {pin} {database.net_raw.get(net, net)}")
    for name, net in clock_connects:
        edits.append(f"connect {database.raw.get(name, escaped(name))} CLK {database.net_raw.get(net, net)}")
    edits += gate_enables + scan_edits + reconnects + chain_repairs
    edits += [f"remove {database.raw[inst]}" for inst in swept]
    edits += renames

    with open(out, "w") as handle:
        handle.write("\n".join(edits) + "\n")

    counts = defaultdict(int)
    for name, (master, pins) in cells.items():
        counts[library[master].kind] += 1
    with open(report, "w") as handle:
        handle.write(f"changed endpoints {len(planner.changed)}\n")
        for key in planner.changed:
            handle.write(f"  changed {key}\n")
        handle.write(f"new endpoints {len(planner.added)}\n")
        for key in planner.added:
            handle.write(f"  new {key}\n")
        handle.write(f"dropped endpoints {len(planner.dropped)}\n")
        for key in planner.dropped:
            handle.write(f"  dropped {key}\n")
        handle.write(f"registers with a new clock {len(planner.reclocked)}\n")
        handle.write(f"cells added {len(cells)} (registers {counts['flop']}, clock gates {counts['gate']}, "
                     f"clock buffers {len(planner.clock_tree)}, logic {counts['comb'] - len(planner.clock_tree)}, "
                     f"ties {counts['tie']})\n")
        handle.write(f"cells removed {len(swept)} (registers {len(removed_registers)})\n")
        handle.write(f"nets taken over from the database {len(planner.claims)}\n")
        handle.write(f"released cones taken over with one input rewired {len(planner.taken_over)}\n")
        for key, other, inst, pin, source, inverted in planner.taken_over:
            handle.write(f"  takeover {key} by the cone of {other}: {inst}/{pin} from "
                         f"{'the complement of ' if inverted else ''}{source}\n")
        handle.write(f"released nets patched with a new register {len(planner.internal)}\n")
        for net, form, register, count in planner.internal:
            handle.write(f"  patch {net} {'| ' if form == 'or' else '& ~'}{register_key(register)} at {count} loads\n")
        handle.write(f"new cell inputs moved from a port to its nearest buffer {planner.copied}\n")
        handle.write(f"new logic cells in the low threshold {planner.low_threshold}\n")
        if getattr(planner, "gate_feeds", None):
            name, leaf, buffer, tap = planner.gate_feeds
            handle.write(f"new gate {name} clocked by the new buffer {tap}, which sits beside {buffer}, two "
                         f"buffers above the released leaf {leaf}, and takes that buffer's input net\n")
        handle.write(f"registers renamed {len(renamed)}\n")
        for old, new in renamed:
            handle.write(f"  renamed {old} {new}\n")
        for inst, wanted in planner.reclocked:
            handle.write(f"  clock {inst} from {wanted}\n")
        for name, chain, peer in planner.scan_joined:
            handle.write(f"  scan {name} chain {chain} ahead of {peer}\n")
        for name in sorted(cells):
            handle.write(f"  added {name} {cells[name][0]}\n")
        for inst in swept:
            handle.write(f"  removed {inst} {database.masters[inst]}\n")
    return edits


def apply_edits(database, edits):
    """The database netlist after the edit list, for the check before layout."""
    result = Netlist()
    result.library = database.library
    result.block_pins = database.block_pins
    result.insts = {inst: dict(pins) for inst, pins in database.insts.items()}
    result.masters = dict(database.masters)
    result.ports = dict(database.ports)
    result.net_type = dict(database.net_type)
    for line in edits:
        words = line.split()
        if words[0] == "cell":
            result.insts[plain(words[1])] = {}
            result.masters[plain(words[1])] = words[2]
        elif words[0] == "connect":
            result.insts[plain(words[1])][words[2]] = plain(words[3])
        elif words[0] == "port":
            result.ports[words[1]] = (result.ports[words[1]][0], plain(words[2]))
        elif words[0] == "remove":
            del result.insts[plain(words[1])]
            del result.masters[plain(words[1])]
        elif words[0] == "rename":
            old, new = plain(words[1]), plain(words[2])
            result.insts[new] = result.insts.pop(old)
            result.masters[new] = result.masters.pop(old)
    result.index()
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["plan", "check", "compare", "filter-spef"])
    parser.add_argument("--new", help="the patched synthesis, 1_2_yosys.v")
    parser.add_argument("--old", help="the released synthesis, 1_2_yosys.v")
    parser.add_argument("--dump", help="eco/top_dump.tcl's dump of a database")
    parser.add_argument("--liberty", nargs="*", default=[])
    parser.add_argument("--edits", help="edit list to write (plan)")
    parser.add_argument("--report", help="report to write")
    parser.add_argument("--work", default=None, help="folder for ABC's files")
    parser.add_argument("--spef", help="SPEF to filter")
    parser.add_argument("--nets", help="nets to drop from the SPEF, one a line")
    parser.add_argument("--out", help="filtered SPEF")
    args = parser.parse_args()

    if args.command == "filter-spef":
        filter_spef(args.spef, args.nets, args.out)
        return

    library = read_liberty(args.liberty)
    if not library:
        sys.exit("top_eco_cones: no liberty read")
    work = args.work or tempfile.mkdtemp(prefix="top_eco_")
    os.makedirs(work, exist_ok=True)
    database = read_dump(args.dump, library)
    new = read_verilog(args.new, library, database.block_pins)

    if args.command == "compare":
        # the released synthesis against the patched one, and each against the database
        old = read_verilog(args.old, library, database.block_pins)
        results = compare(new, database, old)
        lines = []
        for left, right in (("old", "new"), ("database", "old"), ("database", "new")):
            left_found, left_values = results[left][1], results[left][2]
            right_found, right_values = results[right][1], results[right][2]
            changed = differing(results, left, right)
            left_sources, right_sources = results[left][4], results[right][4]
            clocked = sorted(key for key in right_sources if key in left_sources
                             and left_sources[key] != right_sources[key])
            lines.append(f"{left} against {right}: {len(changed)} endpoints differ, "
                         f"{len(set(right_found) - set(left_found))} only in {right}, "
                         f"{len(set(left_found) - set(right_found))} only in {left}, "
                         f"{len(clocked)} clocked otherwise")
            for key in clocked:
                lines.append(f"  clock {key}: {left_sources[key]} in {left}, {right_sources[key]} in {right}")
            for key in changed:
                lines.append(f"  differs {key}")
            for key in sorted(set(right_found) - set(left_found)):
                lines.append(f"  only in {right} {key}")
            for key in sorted(set(left_found) - set(right_found)):
                lines.append(f"  only in {left} {key}")
        text = "\n".join(lines) + "\n"
        if args.report:
            open(args.report, "w").write(text)
        print(text, end="")
        return

    if args.command == "plan":
        # endpoints that differ only under rare inputs get patterns of their
        # own first, so that the plan's simulation sees where they differ
        results = compare(new, database)
        changed = set(differing(results, "database", "new"))
        rare = []
        for _ in range(30):
            failures = functional_check(new, database, work, "rare", exclude=changed | set(rare))[0]
            found = [line.split(": ", 1)[1] for line in failures if line.startswith("not equivalent: ")]
            if not found:
                break
            rare += found
        if rare:
            fix_patterns(counterexamples(new, database, sorted(rare), work))
            print(f"top_eco_cones: {len(rare)} endpoints differ only under rare inputs; "
                  f"{len(FIXED)} leaves take their counterexamples", flush=True)
        planner = Planner(new, database, library, work)
        # the plan must give the patched netlist before any cell is placed;
        # an endpoint whose patch on its old function fails is rebuilt whole
        for _ in range(6):
            planner.plan()
            edits = write_plan(planner, args.edits, args.report)
            edited = apply_edits(database, edits)
            failures, extra, shared = functional_check(new, edited, work, "plan")
            wrong = [line.split(": ", 1)[1] for line in failures if line.startswith("not equivalent: ")]
            if not wrong or not set(wrong) & set(planner.patched):
                break
            print(f"top_eco_cones: {len(wrong)} patched endpoints fail, such as {wrong[0]}; rebuilt whole", flush=True)
            planner.no_patch.update(wrong)
        chains, problems = scan_chains(edited)
        with open(args.report, "a") as handle:
            handle.write(f"planned netlist against the patched synthesis: {shared} endpoints, "
                         f"{len(failures)} failures, {len(extra)} endpoints of the database alone\n")
            for line in failures + [f"scan: {problem}" for problem in problems]:
                handle.write(f"  FAIL {line}\n")
            for key in extra:
                handle.write(f"  extra {key}\n")
        print(open(args.report).read(), end="")
        if failures or problems:
            sys.exit("top_eco_cones: the planned netlist fails the check")
        return

    # check: a database against the patched synthesis
    failures, extra, shared = functional_check(new, database, work, "check")
    chains, problems = scan_chains(database)
    lines = [f"endpoints compared {shared}", f"endpoints of the database alone {len(extra)}"]
    lines += [f"  extra {key}" for key in extra]
    lines += [f"scan chain {chain}: {len(members)} members, ends at {end}" for chain, (members, end) in sorted(chains.items())]
    lines += [f"FAIL {line}" for line in failures] + [f"FAIL scan: {problem}" for problem in problems]
    verdict = "PASS" if not failures and not problems and shared > 0 else "FAIL"
    lines.append(f"{verdict} equivalence of the database to the patched synthesis "
                 f"({len(failures)} endpoint or clock failures, {len(problems)} scan problems)")
    text = "\n".join(lines) + "\n"
    if args.report:
        open(args.report, "w").write(text)
    print(text, end="")
    if verdict != "PASS":
        sys.exit(1)


def filter_spef(path, nets_path, out):
    """The SPEF without the nets named, so that their estimates stand."""
    names = set(plain(line.strip()) for line in open(nets_path) if line.strip())
    indices = set()
    skipping = False
    with open(path) as source, open(out, "w") as target:
        section = None
        for line in source:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS") or line.startswith("*D_NET"):
                section = "nets"
            if section == "map" and line.startswith("*") and not line.startswith("*NAME_MAP"):
                words = line.split()
                if len(words) == 2 and plain(words[1]) in names:
                    indices.add(words[0])
            if line.startswith("*D_NET"):
                words = line.split()
                skipping = words[1] in indices or plain(words[1]) in names
            if not skipping:
                target.write(line)
            if skipping and line.startswith("*END"):
                skipping = False


exit_code = [0]


def run():
    # an exit inside the worker thread must reach the process
    try:
        main()
    except SystemExit as error:
        if isinstance(error.code, str):
            print(error.code, file=sys.stderr)
            exit_code[0] = 1
        else:
            exit_code[0] = error.code or 0
    except BaseException:
        traceback.print_exc()
        exit_code[0] = 1


if __name__ == "__main__":
    # the cones are followed by recursion, which needs a deep stack
    sys.setrecursionlimit(1000000)
    threading.stack_size(1 << 29)
    worker = threading.Thread(target=run)
    worker.start()
    worker.join()
    sys.exit(exit_code[0])
