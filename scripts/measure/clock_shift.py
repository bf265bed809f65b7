#!/usr/bin/env python3
"""Clock arrivals of two databases of one level side by side.

Reads the arrival files that scripts/measure/port_clock.tcl writes with
MEASURE_ARRIVALS, one of the released database and one of the database
changed from it (an ECO), at one corner, and reports for each clock:

- how the latency of every register in both moved, and the registers added
  and removed;
- the port registers' spread from the mean of all registers before and
  after, as make measure-port-clock takes it;
- the stages of the clock network where the shift arises: at each pin in
  both, its shift less the shift of the pin it is fed from, largest first
  and from 0.05 ps up, with the sink count of the net at a driver;
- the network above the port register that ends furthest from the mean,
  pin by pin.

It is a report, with no bar of its own: the port-clock measurement judges
the spread. It fails when a file is missing, unfinished or holds a line it
cannot read, or when the two have no register in common.
"""

import argparse
import sys


def fail(message):
    print(f"FAIL clock_shift: {message}")
    sys.exit(1)


def read(path):
    registers = {}
    pins = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    ended = False
    with handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            if ended:
                fail(f"{path}:{number}: text after the end line")
            fields = line.split("\t")
            try:
                if fields[0] == "end" and len(fields) == 1:
                    ended = True
                elif fields[0] == "register" and len(fields) == 6:
                    clock, name, latency, port, pin = fields[1:]
                    if port not in ("0", "1"):
                        raise ValueError(port)
                    registers.setdefault(clock, {})[name] = (float(latency), port == "1", pin)
                elif fields[0] == "pin" and len(fields) == 5:
                    name, arrival, source, sinks = fields[1:]
                    pins[name] = (float(arrival), None if source == "-" else source,
                                  None if sinks == "-" else int(sinks))
                else:
                    raise ValueError(fields[0])
            except ValueError:
                fail(f"{path}:{number}: cannot read '{line}'")
    if not ended:
        fail(f"{path} has no end line: the measurement did not finish")
    if not registers:
        fail(f"{path} lists no register")
    for clock, entries in registers.items():
        for name, (_, _, pin) in entries.items():
            if pin not in pins:
                fail(f"{path}: the clock pin {pin} of {name} has no network line")
            chain(pins, pin, path)
    return registers, pins


def mean(values):
    return sum(values) / len(values)


def chain(pins, pin, path=""):
    """The pins from the clock port down to the given pin."""
    found = []
    seen = set()
    while pin is not None:
        if pin in seen or pin not in pins:
            fail(f"{path}: the network above {found[-1] if found else pin} breaks off at {pin}")
        seen.add(pin)
        found.append(pin)
        pin = pins[pin][1]
    return list(reversed(found))


def report(before_path, after_path, out):
    before_registers, before_pins = read(before_path)
    after_registers, after_pins = read(after_path)
    lines = [f"before: {before_path}", f"after: {after_path}"]
    common_clocks = sorted(set(before_registers) & set(after_registers))
    if not common_clocks:
        fail("the two files share no clock")
    for clock in common_clocks:
        before = before_registers[clock]
        after = after_registers[clock]
        kept = sorted(set(before) & set(after))
        if not kept:
            fail(f"{clock}: no register is in both")
        lines.append("")
        lines.append(f"{clock}: {len(kept)} registers in both, {len(set(after) - set(before))} added, "
                     f"{len(set(before) - set(after))} removed")
        shifts = {name: after[name][0] - before[name][0] for name in kept}
        ranked = sorted(kept, key=lambda name: -abs(shifts[name]))
        lines.append(f"{clock}: latency shift of the registers in both {min(shifts.values()):+.1f} / "
                     f"{mean(list(shifts.values())):+.1f} / {max(shifts.values()):+.1f} ps "
                     f"(min / mean / max)")
        for name in ranked[:5]:
            lines.append(f"  {shifts[name]:+6.1f} ps  {name}")
        spreads = {}
        for side, entries in (("before", before), ("after", after)):
            all_mean = mean([entry[0] for entry in entries.values()])
            ports = [(entry[0] - all_mean, name) for name, entry in entries.items() if entry[1]]
            if not ports:
                lines.append(f"{clock} {side}: no port register")
                continue
            worst = max(ports, key=lambda item: abs(item[0]))
            spreads[side] = worst
            lines.append(f"{clock} {side}: mean of all registers {all_mean:.1f} ps, "
                         f"port registers {min(p[0] for p in ports):+.1f} to {max(p[0] for p in ports):+.1f} ps "
                         f"from it, furthest {worst[1]} ({worst[0]:+.1f} ps)")
        # where the shift arises: each pin's shift less its source's shift
        steps = []
        for pin, (arrival, source, _) in after_pins.items():
            if pin not in before_pins:
                continue
            shift = arrival - before_pins[pin][0]
            if source is not None and source in before_pins and source in after_pins \
                    and before_pins[pin][1] == source:
                step = shift - (after_pins[source][0] - before_pins[source][0])
            elif source is None and before_pins[pin][1] is None:
                step = shift
            else:
                continue
            steps.append((step, pin, source))
        steps = [item for item in steps if abs(item[0]) >= 0.05]
        steps.sort(key=lambda item: -abs(item[0]))
        network = {pin for name in before for pin in chain(before_pins, before[name][2])}
        steps = [item for item in steps if item[1] in network]
        lines.append(f"{clock}: stages of the released network by their own share of the shift, ps "
                     f"(sinks of the net before and after at a driver's output)")
        for step, pin, source in steps[:12]:
            sinks = ""
            if before_pins[pin][2] is not None:
                sinks = f"  sinks {before_pins[pin][2]} -> {after_pins[pin][2]}"
            lines.append(f"  {step:+6.2f}  {pin} (from {source}){sinks}")
        if "after" in spreads:
            name = spreads["after"][1]
            if name in before:
                lines.append(f"{clock}: the network above {name}, arrival before / after / shift / own share, ps")
                previous = 0.0
                for pin in chain(after_pins, after[name][2]):
                    if pin not in before_pins:
                        lines.append(f"  {'':>8} {after_pins[pin][0]:8.1f} {'':>7} {'':>7}  {pin} (new)")
                        continue
                    shift = after_pins[pin][0] - before_pins[pin][0]
                    sinks = ""
                    if before_pins[pin][2] is not None:
                        sinks = f"  sinks {before_pins[pin][2]} -> {after_pins[pin][2]}"
                    lines.append(f"  {before_pins[pin][0]:8.1f} {after_pins[pin][0]:8.1f} {shift:+7.1f} "
                                 f"{shift - previous:+7.1f}  {pin}{sinks}")
                    previous = shift
    text = "\n".join(lines) + "\n"
    if out:
        with open(out, "w") as handle:
            handle.write("# generated by scripts/measure/clock_shift.py\n" + text)
    sys.stdout.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True, help="arrivals of the released database")
    parser.add_argument("--after", required=True, help="arrivals of the changed database")
    parser.add_argument("--report", help="where to write the report as well")
    arguments = parser.parse_args()
    report(arguments.before, arguments.after, arguments.report)


if __name__ == "__main__":
    main()
