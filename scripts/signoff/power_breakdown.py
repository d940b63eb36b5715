#!/usr/bin/env python3
# Power of one level by class and by unit, from the power check of the signoff command

import argparse
import math
import os
import re
import sys
from collections import defaultdict

CLOCK_PORTS = ("core_clk", "port_clk", "port_clk0", "port_clk1", "port_clk2", "port_clk3", "cfg_clk")
KIT_CELL = re.compile(r"(\w+?)_ASAP7_75t_(R|L|SL)")
FLOP = re.compile(r"(SDF|DFF|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"ICG")
LATCH = re.compile(r"(DHL|DLL)")
PHYSICAL = re.compile(r"(FILLER|DECAP|TAPCELL)")
MACRO = re.compile(r"(fakeram|fakeregfile)\w*")
PARTITION = re.compile(r"txe_port")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
ACTIVITY_END = "foreach {objects setter}"
TOKEN = re.compile(r"(\\\S+(?:\s*\[\d+\])?)|(\.\w+)|([A-Za-z_][\w$]*(?:\[\d+\])?)"
                   r"|(\d+'[bhdoBHDO][0-9a-fA-FxzXZ_]+)|([(){},])|(\S)")


class Failure(Exception):
    pass


def read_text(path, what):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Failure(f"cannot read {what} {path}: {error.strerror}")
    if not text.strip():
        raise Failure(f"{what} {path} is empty")
    return text


def read_rows(path):
    text = read_text(path, "power table")
    if not text.endswith("\n"):
        raise Failure(f"{path}: the last line is cut (no line end)")
    lines = text[:-1].split("\n")
    if lines[0].split("\t") != HEADER:
        raise Failure(f"{path}:1: header is not {' '.join(HEADER)}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise Failure(f"{path}:{number}: cannot parse '{line[:80]}' ({len(fields)} fields)")
        try:
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            raise Failure(f"{path}:{number}: cannot parse '{line[:80]}'")
        # Liberty's internal power tables hold negative entries on some arcs, so a cell's internal power may read
        # a little under zero (-7.0e-15 W on an AND2x2 of the top in run T13). Switching and leakage may not.
        if min(switching, leakage) < 0 or not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
            raise Failure(f"{path}:{number}: power out of range in '{line[:80]}'")
        # A cut number still parses, so the parts must add up to the total
        if abs(internal + switching + leakage - total) > 1e-6 * total + 1e-15:
            raise Failure(f"{path}:{number}: cannot parse '{line[:80]}' (parts do not add up to total_w)")
        if fields[0] in rows:
            raise Failure(f"{path}:{number}: instance {fields[0]} has a second row")
        rows[fields[0]] = (fields[1], total)
    if not any(total for cell, total in rows.values()):
        raise Failure(f"{path} has no row with power")
    return rows


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_activity(path):
    activity = {}
    lines = read_text(path, "activity file").rstrip("\n").split("\n")
    for number, line in enumerate(lines, 1):
        if line.startswith(ACTIVITY_END):
            return activity
        match = ACTIVITY.fullmatch(line)
        if not match:
            raise Failure(f"{path}:{number}: cannot parse '{line[:80]}'")
        try:
            activity[unescape(match.group(1))] = float(match.group(2))
        except ValueError:
            raise Failure(f"{path}:{number}: cannot parse '{line[:80]}'")
    raise Failure(f"{path} has no closing '{ACTIVITY_END}' block, so it is cut")


def connections(text, where):
    pins = {}
    pin = None
    depth = 0
    for match in TOKEN.finditer(text):
        escaped, pin_name, word, constant, mark, other = match.groups()
        if other:
            raise Failure(f"{where}: cannot parse '{other}' in the connections")
        if pin_name and depth == 0:
            pin = pin_name[1:]
            pins[pin] = []
        elif mark == "(":
            depth += 1
        elif mark == ")":
            depth -= 1
        elif escaped or word:
            if pin is None or depth == 0:
                raise Failure(f"{where}: a net outside any pin")
            pins[pin].append(re.sub(r"\s+", "", (escaped or word).lstrip("\\")))
    if depth != 0:
        raise Failure(f"{where}: unbalanced parentheses")
    return pins


def read_netlist(path):
    text = read_text(path, "netlist")
    header = re.search(r"\bmodule\s+(\S+)\s*\(.*?\);", text, re.S)
    end = text.rfind("endmodule")
    if not header or end < header.end():
        raise Failure(f"{path}: no complete module")
    inputs = set()
    instances = {}
    for statement in text[header.end():end].split(";"):
        words = statement.split()
        if not words or words[0] in ("wire", "output", "inout"):
            continue
        if words[0] == "input":
            inputs.add(words[-1])
            continue
        match = re.fullmatch(r"\s*(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*", statement, re.S)
        if not match:
            raise Failure(f"{path}: cannot parse '{' '.join(words)[:80]}'")
        name = match.group(2).lstrip("\\")
        instances[name] = (match.group(1), connections(match.group(3), f"{path}: {name}"))
    if not instances:
        raise Failure(f"{path} has no instances")
    return header.group(1), inputs, instances


def kind_of(cell):
    kit = KIT_CELL.fullmatch(cell)
    if kit:
        base = kit.group(1)
        if FLOP.match(base):
            return "flop"
        if CLOCK_GATE.match(base):
            return "clock gate"
        if LATCH.match(base):
            return None
        if PHYSICAL.match(base):
            return "physical"
        return "logic"
    if MACRO.fullmatch(cell):
        return "macro"
    if PARTITION.fullmatch(cell):
        return "partition"
    return None


def unit_of(instance, level):
    first = instance.split(".")[0]
    return first if first.startswith("u_") and "." in instance else level


def milliwatts(watts):
    return f"{watts * 1e3:.4g}" if watts else "none"


def stop_on(failures):
    if failures:
        more = f"; and {len(failures) - 5} more" if len(failures) > 5 else ""
        raise Failure("; ".join(failures[:5]) + more)


# Walk back from a flop's clock pin to the first pin that runs at the rate of exactly one root. A clock
# gate's output is slower than any root, so the walk goes on through the gate's own clock input.
def traced_root(name, roots, rates, activity, drivers, instances):
    instance, pin = name, "CLK"
    for _ in range(100):
        rate = activity.get(f"{instance}.{pin}")
        matching = [root for root in roots if rate and abs(rates[root] - rate) <= 0.01 * rates[root]]
        if len(matching) == 1:
            return matching[0]
        driver = drivers.get(instances[instance][1][pin][0])
        clock_inputs = [input_pin for input_pin in ("CLK", "A") if driver and input_pin in instances[driver][1]]
        if not clock_inputs:
            return None
        instance, pin = driver, clock_inputs[0]
    return None


def breakdown(level, rows, activity, inputs, instances):
    failures = []

    # Every instance needs a power row and a known class
    kinds = {}
    for name, (cell, pins) in instances.items():
        kinds[name] = kind_of(cell)
        if kinds[name] is None:
            failures.append(f"{name} is a {cell}, a cell of unknown class")
        if name not in rows:
            failures.append(f"{name} ({cell}) of the netlist has no power row")
        elif rows[name][0] != cell:
            failures.append(f"{name} is a {cell} in the netlist and a {rows[name][0]} in the power table")
    outside = [name for name in rows if name not in instances]
    for name in outside:
        if kind_of(rows[name][0]) != "physical":
            failures.append(f"{name} ({rows[name][0]}) has a power row but is not in the netlist")
    stop_on(failures)

    # Loads and drivers of every net
    loads = defaultdict(list)
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                if kinds[name] in ("logic", "clock gate", "flop") and pin in OUTPUT_PINS:
                    drivers[net] = name
                else:
                    loads[net].append((name, pin))

    # Clock network, from the clock ports through any logic to the flop clock pins and the macro pins
    ports = [port for port in CLOCK_PORTS if port in inputs]
    if not ports:
        raise Failure(f"{level} has none of the clock ports {' '.join(CLOCK_PORTS)}")
    clock_cells = defaultdict(set)
    sinks = defaultdict(set)
    data_pins = set()
    queue = [(port, port) for port in ports]
    while queue:
        net, root = queue.pop()
        for name, pin in loads[net]:
            kind = kinds[name]
            if kind in ("macro", "partition") or (kind == "flop" and pin == "CLK"):
                sinks[name].add(root)
            elif kind == "flop":
                data_pins.add(f"{name}.{pin}")
            elif kind in ("logic", "clock gate") and root not in clock_cells[name]:
                clock_cells[name].add(root)
                cell, pins = instances[name]
                queue += [(out, root) for pin in OUTPUT_PINS & pins.keys() for out in pins[pin]]
    for name, kind in kinds.items():
        if kind == "clock gate" and name not in clock_cells:
            failures.append(f"clock gate {name} is not on the clock network")

    # Clock of each flop, and behind the port clock multiplexer the root whose rate reaches its clock pin
    rates = {}
    for port in ports:
        if activity.get(port, 0) <= 0:
            failures.append(f"clock port {port} has no activity")
        rates[port] = activity.get(port, 0)
    stop_on(failures)
    flops = [name for name, kind in kinds.items() if kind == "flop"]
    if not flops:
        raise Failure(f"{level} has no flop")
    clock_of = {}
    for name in flops:
        roots = sinks.get(name, set())
        if len(roots) > 1:
            roots = {traced_root(name, roots, rates, activity, drivers, instances)} - {None}
        if len(roots) != 1:
            failures.append(f"flop {name} has no single clock ({' '.join(sorted(sinks.get(name, []))) or 'none'})")
        else:
            clock_of[name] = roots.pop()
    stop_on(failures)

    # Classes
    labels = {"flop": "flops", "macro": "macros", "partition": "partitions", "physical": "fill, decap and tap"}
    classes = defaultdict(lambda: [0, 0.0])
    for name, (cell, total) in rows.items():
        label = labels.get(kinds.get(name, "physical"), "combinational")
        if name in clock_cells:
            label = "clock tree"
        classes[label][0] += 1
        classes[label][1] += total

    # Flops by unit, with their loads of a new value per clock cycle
    units = defaultdict(lambda: {"flops": 0, "power": 0.0, "leaf": 0.0, "changes": 0.0, "clocks": defaultdict(int)})
    for name in flops:
        unit = units[unit_of(name, level)]
        unit["flops"] += 1
        unit["power"] += rows[name][1]
        unit["clocks"][clock_of[name]] += 1
        outputs = [pin for pin in ("Q", "QN") if f"{name}.{pin}" in activity]
        if not outputs:
            failures.append(f"flop {name} has no activity on Q or QN")
            continue
        unit["changes"] += activity[f"{name}.{outputs[0]}"] / (rates[clock_of[name]] / 2)

    # Leaf cells, split over the units of the flops, macros and clock gates that they drive
    leaves = defaultdict(lambda: defaultdict(int))
    gates = [name for name in clock_cells if kinds[name] == "clock gate"]
    for name in list(sinks) + gates:
        unit = name if kinds[name] == "partition" else unit_of(name, level)
        pins = instances[name][1]
        for pin in ["CLK"] if kinds[name] in ("flop", "clock gate") else pins:
            for net in pins[pin]:
                if drivers.get(net) in clock_cells:
                    leaves[drivers[net]][unit] += 1
    for leaf, counts in leaves.items():
        for unit, count in counts.items():
            units[unit]["leaf"] += rows[leaf][1] * count / sum(counts.values())
    trunk = sum(rows[name][1] for name in clock_cells if name not in leaves)
    stop_on(failures)

    for pin in sorted(data_pins):
        print(f"note: {pin} is a flop's data pin on the clock network")
    return ports, rates, classes, units, trunk, len(leaves), len(outside)


def report(level, rows, ports, rates, classes, units, trunk, leaf_count, outside):
    print(f"power_breakdown {level}: {len(rows)} power rows, {outside} of them fill, decap and tap outside final.v")
    print("clocks: " + ", ".join(f"{port} {rates[port] / 2e9:.4f} GHz" for port in ports))
    row_total = sum(total for cell, total in rows.values())

    # By class
    print()
    print(f"{'class':22} {'cells':>8} {'mW':>10} {'share':>7}")
    for label in ("clock tree", "flops", "combinational", "macros", "partitions", "fill, decap and tap"):
        count, power = classes.get(label, (0, 0.0))
        if not count:
            print(f"{label:22} {'none':>8}")
        elif not power:
            print(f"{label:22} {count:8}   no power in the table")
        else:
            print(f"{label:22} {count:8} {milliwatts(power):>10} {100 * power / row_total:6.1f}%")
    class_count = sum(count for count, power in classes.values())
    class_total = sum(power for count, power in classes.values())
    print(f"{'total of the classes':22} {class_count:8} {milliwatts(class_total):>10}")
    print(f"{'total of the rows':22} {len(rows):8} {milliwatts(row_total):>10}")
    if classes.get("partitions", (0, 1.0))[1] == 0:
        print("note: the partitions' rows carry no power, and signoff counts each partition with its own run")

    # By unit
    print()
    print("New value: Q or QN changes per cycle of the flop's clock, so a load of the same value is not counted")
    print(f"{'unit':18} {'flops':>6} {'flops mW':>10} {'leaf clock mW':>14} {'new value %':>12}   clocks")
    for name, unit in sorted(units.items(), key=lambda item: (-item[1]["power"], -item[1]["leaf"])):
        leaf = milliwatts(unit["leaf"])
        if not unit["flops"]:
            print(f"{name:18} {'-':>6} {'-':>10} {leaf:>14} {'-':>12}")
            continue
        share = 100 * unit["changes"] / unit["flops"]
        clocks = ", ".join(f"{clock} {count}" for clock, count in sorted(unit["clocks"].items()))
        print(f"{name:18} {unit['flops']:6} {milliwatts(unit['power']):>10} {leaf:>14} {share:12.2f}   {clocks}")
    flop_count = sum(unit["flops"] for unit in units.values())
    flop_power = sum(unit["power"] for unit in units.values())
    leaf_power = sum(unit["leaf"] for unit in units.values())
    share = 100 * sum(unit["changes"] for unit in units.values()) / flop_count
    print(f"{'all units':18} {flop_count:6} {milliwatts(flop_power):>10} {milliwatts(leaf_power):>14} {share:12.2f}")
    print(f"clock tree outside the {leaf_count} leaf cells: {milliwatts(trunk)} mW")
    count, power = classes["combinational"]
    print(f"combinational, every unit: {milliwatts(power)} mW in {count} cells")
    others = sum(classes[label][1] for label in ("combinational", "macros", "partitions", "fill, decap and tap"))
    unit_total = flop_power + leaf_power + trunk + others
    print(f"total of the units, with combinational, macros and partitions: {milliwatts(unit_total)} mW")
    return row_total, class_total, unit_total


def main():
    parser = argparse.ArgumentParser(description="Power of one level by class and by unit")
    parser.add_argument("level", help="txe_port or txe_top")
    parser.add_argument("--signoff", default=os.environ.get("SIGNOFF_BUILD", "build/signoff"))
    parser.add_argument("--power", help="instances.tsv, default SIGNOFF/LEVEL/power/instances.tsv")
    parser.add_argument("--activity", help="default SIGNOFF/LEVEL/activity/activity.tcl")
    parser.add_argument("--netlist", help="default SIGNOFF/LEVEL/layout/final.v")
    arguments = parser.parse_args()
    folder = os.path.join(arguments.signoff, arguments.level)
    power_path = arguments.power or os.path.join(folder, "power", "instances.tsv")
    activity_path = arguments.activity or os.path.join(folder, "activity", "activity.tcl")
    netlist_path = arguments.netlist or os.path.join(folder, "layout", "final.v")

    try:
        rows = read_rows(power_path)
        activity = read_activity(activity_path)
        module, inputs, instances = read_netlist(netlist_path)
        if module != arguments.level:
            raise Failure(f"{netlist_path} holds {module}, not {arguments.level}")
        totals = report(arguments.level, rows, *breakdown(arguments.level, rows, activity, inputs, instances))
    except Failure as failure:
        print(f"FAIL power_breakdown: {arguments.level}: {failure}")
        return 1
    except (KeyError, IndexError, ValueError, ZeroDivisionError) as error:
        print(f"FAIL power_breakdown: {arguments.level}: stopped on {type(error).__name__} {error}")
        return 1
    row_total = totals[0]
    for name, total in zip(("classes", "units"), totals[1:]):
        if abs(total - row_total) > 0.001 * row_total:
            print(f"FAIL power_breakdown: {arguments.level}: the {name} add up to {milliwatts(total)} mW, "
                  f"the rows to {milliwatts(row_total)} mW")
            return 1
    print(f"figure power_breakdown_{arguments.level}_mw {row_total * 1e3:.3f}")
    print("power_breakdown: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
