#!/usr/bin/env python3
"""One SPEF for the flat netlist: the top's nets with the partitions' nets
spliced in at their pins.

OpenSTA does not join a partition's port net, read with read_spef -path, to
the top's net that ends on the partition's pin: a net that crosses a
partition's edge then has no wire at all in flat timing (the order
partition's clock net read 0 fF of wire where the top's part has 0.25 pF and
the partition's 13.7 fF). Here every such net is written once, under the
top's name, with the top's wire, the partition's wire and the pin as an
inner node between them. Nets inside a partition keep their names under the
instance's path.

    flat_spef.py --top TOP.spef --partition u_lane0=LANE.spef ... --out FLAT.spef
"""

import argparse
import sys
from collections import defaultdict

# inner nodes of a partition's net joined to a top net are renumbered above
# the top's own, one block per instance, and the pins become nodes of their own
BLOCK = 10_000_000
PIN_NODE = 9_000_000


def fail(message):
    print(f"flat_spef: {message}", file=sys.stderr)
    sys.exit(1)


def read_header_and_map(path):
    """Header lines (up to the name map), the name map and the port names."""
    header = []
    names = {}
    ports = []
    section = "header"
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*PORTS"):
                section = "ports"
                continue
            if line.startswith("*D_NET"):
                break
            text = line.strip()
            if section == "header":
                header.append(line)
            elif section == "map" and text:
                key, name = text.split(None, 1)
                names[key] = name
            elif section == "ports" and text:
                ports.append(text)
    return header, names, ports


def nets(path):
    """Each *D_NET as (id, total, conn lines, cap lines, res lines)."""
    with open(path) as handle:
        net = None
        part = None
        for line in handle:
            text = line.strip()
            if text.startswith("*D_NET"):
                _, key, total = text.split()[:3]
                net = [key, float(total), [], [], []]
                part = None
            elif net is None:
                continue
            elif text == "*CONN":
                part = 2
            elif text == "*CAP":
                part = 3
            elif text == "*RES":
                part = 4
            elif text == "*END":
                yield net
                net = None
            elif text and part is not None:
                net[part].append(text)
        if net is not None:
            fail(f"{path}: the last net has no *END")


def resolve(token, names):
    if token.startswith("*"):
        head, _, tail = token.partition(":")
        if head not in names:
            fail(f"{token} is not in the name map")
        return names[head] + (":" + tail if tail else "")
    return token


class Partition:
    """A partition's SPEF under its instance name."""

    def __init__(self, instance, path):
        self.instance = instance
        self.path = path
        self.prefix = instance + "/"
        _, self.names, _ = read_header_and_map(path)
        self.port_net = {}      # port name -> net key
        self.net_keys = set()
        for key, _, conn, _, _ in nets(path):
            self.net_keys.add(key)
            for entry in conn:
                fields = entry.split()
                if fields[0] == "*P":
                    self.port_net[resolve(fields[1], self.names)] = key
        self.joined = {}        # net key -> (top net name, pin node)

    def node(self, token):
        """A node of this partition's wiring in the flat SPEF."""
        head, colon, tail = token.partition(":")
        if not colon:
            # a port: the pin node of the top net it joins, or an inner node
            port = resolve(token, self.names)
            key = self.port_net.get(port)
            if key is None:
                fail(f"{self.path}: node {token} is no port")
            if key in self.joined:
                return self.joined[key][1]
            return f"{self.prefix}{resolve(key, self.names)}:{PIN_NODE}"
        if head in self.net_keys:
            if head in self.joined:
                top_net, _ = self.joined[head]
                return f"{top_net}:{self.block + int(tail)}"
            return f"{self.prefix}{resolve(head, self.names)}:{tail}"
        return self.prefix + resolve(token, self.names)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", action="append", default=[], help="INSTANCE=SPEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    partitions = {}
    for number, item in enumerate(args.partition):
        instance, _, path = item.partition("=")
        if not path:
            fail(f"--partition {item}: not INSTANCE=SPEF")
        partitions[instance] = Partition(instance, path)
        partitions[instance].block = (number + 1) * BLOCK

    header, top_names, top_ports = read_header_and_map(args.top)

    def partition_of(head):
        # the partition instance that a connection's head names, mapped or not
        name = top_names.get(head, head) if head.startswith("*") else head
        return name if name in partitions else None

    # first pass over the top: which top net each partition pin joins, and
    # the node that the pin becomes (other nets' coupling names it too)
    joins = 0
    pin_nodes = {}
    for key, _, conn, _, _ in nets(args.top):
        top_net = resolve(key, top_names)
        pins = 0
        for entry in conn:
            fields = entry.split()
            head, _, pin = fields[1].partition(":")
            if fields[0] == "*I" and partition_of(head):
                partition = partitions[partition_of(head)]
                pins += 1
                node = f"{top_net}:{PIN_NODE + pins}"
                pin_nodes[f"{partition.instance}:{pin}"] = node
                inner = partition.port_net.get(pin)
                if inner is None:
                    continue
                if inner in partition.joined:
                    fail(f"{partition.instance}:{pin} joins {top_net} and {partition.joined[inner][0]}")
                partition.joined[inner] = (top_net, node)
                joins += 1

    def top_node(token):
        head, colon, pin = token.partition(":")
        if colon and partition_of(head):
            node = pin_nodes.get(f"{partition_of(head)}:{pin}")
            if node is None:
                fail(f"{args.top}: {token} is on no net's connections")
            return node
        return resolve(token, top_names)

    # a partition with no joined net is left for flat timing's annotation
    # checks to judge, which name the instance
    unjoined = sorted(set(partitions) - {partition.instance for partition in partitions.values() if partition.joined})

    out = open(args.out, "w")
    for line in header:
        if line.startswith("*DESIGN "):
            line = '*DESIGN "fce_top"\n'
        out.write(line)
    out.write("\n*PORTS\n")
    for port in top_ports:
        out.write(port + "\n")
    out.write("\n")

    def write_net(name, total, conn, caps, ress):
        # a net with no pin left (a partition's port net that the top leaves
        # open) joins nothing in the flat netlist
        if not conn:
            return
        out.write(f"*D_NET {name} {total:.6g}\n*CONN\n")
        for entry in conn:
            out.write(entry + "\n")
        if caps:
            out.write("*CAP\n")
            for number, entry in enumerate(caps, 1):
                out.write(f"{number} {entry}\n")
        if ress:
            out.write("*RES\n")
            for number, entry in enumerate(ress, 1):
                out.write(f"{number} {entry}\n")
        out.write("*END\n\n")

    # partition nets: those inside are written under the instance path, those
    # on a port are kept for their top net
    spliced = defaultdict(list)
    inner_nets = 0
    for partition in partitions.values():
        for key, total, conn, caps, ress in nets(partition.path):
            new_conn = []
            for entry in conn:
                fields = entry.split()
                if fields[0] == "*P":
                    continue
                fields[1] = partition.node(fields[1])
                new_conn.append(" ".join(fields))
            new_caps = []
            for entry in caps:
                fields = entry.split()
                nodes = [partition.node(token) for token in fields[1:-1]]
                new_caps.append(" ".join(nodes + [fields[-1]]))
            new_ress = []
            for entry in ress:
                fields = entry.split()
                new_ress.append(f"{partition.node(fields[1])} {partition.node(fields[2])} {fields[3]}")
            if key in partition.joined:
                spliced[partition.joined[key][0]].append((total, new_conn, new_caps, new_ress))
            else:
                write_net(partition.prefix + resolve(key, partition.names), total, new_conn, new_caps, new_ress)
                inner_nets += 1

    # top nets, each with the wiring of the partition nets it joins
    top_nets = 0
    for key, total, conn, caps, ress in nets(args.top):
        top_net = resolve(key, top_names)
        new_conn = []
        for entry in conn:
            fields = entry.split()
            head, _, pin = fields[1].partition(":")
            if fields[0] == "*I" and partition_of(head):
                continue
            fields[1] = resolve(fields[1], top_names)
            new_conn.append(" ".join(fields))
        new_caps = []
        for entry in caps:
            fields = entry.split()
            nodes = [top_node(token) for token in fields[1:-1]]
            new_caps.append(" ".join(nodes + [fields[-1]]))
        new_ress = []
        for entry in ress:
            fields = entry.split()
            new_ress.append(f"{top_node(fields[1])} {top_node(fields[2])} {fields[3]}")
        for inner_total, inner_conn, inner_caps, inner_ress in spliced.pop(top_net, []):
            total += inner_total
            new_conn += inner_conn
            new_caps += inner_caps
            new_ress += inner_ress
        write_net(top_net, total, new_conn, new_caps, new_ress)
        top_nets += 1
    out.close()
    if spliced:
        fail(f"partition nets joined to top nets that were not written: {sorted(spliced)[:5]}")
    print(f"flat_spef: {top_nets} top nets, {joins} of them joined to a partition's port net, "
          f"{inner_nets} nets inside partitions, in {args.out}"
          + (f"; no net joined to {', '.join(unjoined)}" if unjoined else ""))


if __name__ == "__main__":
    main()
