#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

FIGURES = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
           "macro_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"]
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
STD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
TOKEN = re.compile(r"(?:\\\S+|[A-Za-z_][\w$]*)(?:\s*\[\d+\])?|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|[^\s\w]")
NAME_KINDS = [("hold buffers", r"hold\d+$"),
              ("repair buffers", r"(rebuffer|split|wire|place|load_slew|max_length|max_cap|max_fanout)\d+$"),
              ("port buffers", r"(input|output)\d+$"),
              ("scan buffers", r"scan_\w*buffer")]
TOLERANCE = 0.001


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_figures(folder, names):
    path = Path(folder) / "report.json"
    try:
        summary = json.loads(read_text(path))
        return summary, {name: float(summary["figures"][name]) for name in names}
    except (json.JSONDecodeError, KeyError, TypeError, ValueError) as error:
        fail(f"{path}: figure missing or unreadable ({error})")


def read_instances(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path}: unexpected header")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            values = [float(field) * 1e3 for field in fields[2:]]
        except ValueError:
            values = []
        if len(fields) != 6 or len(values) != 4 or fields[0] in rows \
                or not all(map(math.isfinite, values)) or abs(sum(values[:3]) - values[3]) > 1e-6 * abs(values[3]):
            fail(f"{path}:{number}: cannot parse: {line!r}")
        rows[fields[0]] = (fields[1], *values)
    return rows


def read_activity(path):
    activity = {}
    entry = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    for number, line in enumerate(read_text(path).splitlines(), 1):
        # the table ends where the loop that applies it begins
        if line.startswith("foreach "):
            break
        match = entry.match(line)
        try:
            toggles, duty = float(match[2]), float(match[3])
        except (TypeError, ValueError):
            fail(f"{path}:{number}: cannot parse: {line!r}")
        if not (math.isfinite(toggles) and toggles >= 0 and 0 <= duty <= 1):
            fail(f"{path}:{number}: activity out of range: {line!r}")
        activity[re.sub(r"\\(.)", r"\1", match[1])] = toggles
    return activity


def read_netlist(path):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", read_text(path), flags=re.S)
    module, ports, instances, alias = None, {}, {}, {}
    for statement in text.split(";"):
        tokens = [re.sub(r"^\\|\s", "", token) for token in TOKEN.findall(statement)]
        while tokens[:1] == ["endmodule"]:
            tokens = tokens[1:]
        try:
            if not tokens or tokens[0] == "wire":
                continue
            if tokens[0] == "module":
                if module:
                    fail(f"{path}: more than one module, a flat netlist is expected")
                module = tokens[1]
            elif tokens[0] in ("input", "output", "inout"):
                bits = range(int(tokens[2]), int(tokens[4]) - 1, -1) if tokens[1] == "[" else [None]
                for name in tokens[6 if tokens[1] == "[" else 1::2]:
                    ports.update({name if bit is None else f"{name}[{bit}]": tokens[0] for bit in bits})
            elif tokens[0] == "assign" and len(tokens) == 4 and tokens[2] == "=":
                alias[tokens[1]] = tokens[3]
            else:
                pins, position = {}, 3
                while tokens[2] == "(" and tokens[position] == ".":
                    end = tokens.index(")", position)
                    pins[tokens[position + 1]] = [token for token in tokens[position + 3:end]
                                                  if re.match(r"[A-Za-z_]", token)]
                    position = end + 1 + (tokens[end + 1] == ",")
                if tokens[position:] != [")"]:
                    raise ValueError
                instances[tokens[1]] = (tokens[0], pins)
        except (ValueError, IndexError):
            fail(f"{path}: cannot parse the statement {' '.join(tokens)[:80]!r}")
    if module is None:
        fail(f"{path}: no module")
    for cell, pins in instances.values():
        pins.update({pin: [alias.get(net, net) for net in nets] for pin, nets in pins.items()})
    return module, ports, instances


def table(title, header, rows, note=None):
    print(f"\n{title}\n{'-' * len(title)}\n")
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    numeric = [all(re.match(r"-?[\d.]+%?$", row[column]) for row in cells[1:]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    for index, row in enumerate(cells):
        print("  ".join(value.rjust(width) if right else value.ljust(width)
                        for value, width, right in zip(row, widths, numeric)).rstrip())
        if index in (0, len(cells) - 1):
            print(rule)
    if note:
        print(f"\n{note}")


def main():
    parser = argparse.ArgumentParser(description="Power breakdown of one level's sign-off power report.")
    parser.add_argument("--report", required=True, help="the level's sign-off report folder")
    parser.add_argument("--netlist", required=True, help="the level's final gate netlist")
    parser.add_argument("--limits", required=True, help="the level's limits file")
    parser.add_argument("--partition", action="append", default=[],
                        help="a partition's report folder, for its exact power at a top")
    arguments = parser.parse_args()
    report = Path(arguments.report)

    # report, power table, activity and limits
    summary, figures = read_figures(report, FIGURES + ["workload_ns"])
    power = read_instances(report / "power" / "instances.tsv")
    activity = read_activity(report / "activity" / "activity.tcl")
    try:
        limits = tomllib.loads(read_text(arguments.limits))
    except tomllib.TOMLDecodeError as error:
        fail(f"{arguments.limits}: {error}")
    macro_mw = limits.get("power", {}).get("macro_mw", {})
    clocks = [clock["name"] for clock in limits.get("timing", {}).get("clock", []) if "*" not in clock["name"]]
    if "clk" not in activity:
        fail("no activity for the port clk")
    frequency = activity["clk"] / 2

    # partitions count with their own run's power
    partition_mw = {}
    for note in summary.get("checks", {}).get("power", {}).get("notes", []):
        match = re.match(r"each (\S+) counts with the ([\d.]+) mW of its own run", note)
        if match:
            partition_mw[match[1]] = float(match[2])
    for folder in arguments.partition:
        own, value = read_figures(folder, ["power_mw"])
        name, value = own.get("top"), value["power_mw"]
        if name in partition_mw and abs(partition_mw[name] - value) > TOLERANCE * value:
            fail(f"{folder} gives {name} {value:.3f} mW, the level's report {partition_mw[name]} mW")
        partition_mw[name] = value

    # netlist against the power table
    module, ports, instances = read_netlist(arguments.netlist)
    listed = {name for name, row in power.items() if not re.match(r"(FILLER|DECAP)", row[0])}
    changed = sorted(listed ^ set(instances)) or [name for name in listed if instances[name][0] != power[name][0]]
    if changed:
        fail(f"{arguments.netlist} does not match the power table ({len(changed)} instances, e.g. {changed[0]})")

    # drivers and loads of each net
    drivers, loads = defaultdict(list), defaultdict(list)
    connections = [(name, STD_CELL.search(cell), pin, net)
                   for name, (cell, pins) in instances.items() for pin, nets in pins.items() for net in nets]
    for name, standard, pin, net in connections:
        if standard and pin in OUTPUT_PINS:
            drivers[net].append((name, pin))
    # a macro or partition pin drives its net where nothing else does
    for name, standard, pin, net in connections:
        if not (standard and pin in OUTPUT_PINS):
            free = not (standard or drivers[net] or ports.get(net) == "input")
            (drivers if free else loads)[net].append((name, pin))

    # clock network from each clock port
    clock_tree, flop_clock = set(), {}
    for root in clocks:
        if root not in ports:
            fail(f"clock {root} of {arguments.limits} is not a port of {module}")
        stack = [(root, False)]
        while stack:
            net, gated = stack.pop()
            for name, pin in loads[net]:
                cell, pins = instances[name]
                if cell.startswith("ICG") and pin == "CLK":
                    clock_tree.add(name)
                    stack += [(next_net, True) for next_net in pins.get("GCLK", [])]
                elif re.match(r"(BUF|INV|CKINV|HB)", cell) and name not in clock_tree:
                    clock_tree.add(name)
                    stack += [(next_net, gated) for next_net in pins.get("Y", [])]
                elif pin == "CLK":
                    flop_clock[name] = f"gated {root}" if gated else root

    # kind of each instance
    kind, added = {}, {}
    for name, (cell, *_) in power.items():
        pins = instances.get(name, (cell, {}))[1]
        if re.match(r"(FILLER|TAPCELL|DECAP)", cell):
            kind[name] = "fillers and taps"
        elif cell in partition_mw:
            kind[name], added[name] = "partitions", partition_mw[cell]
        elif cell in macro_mw:
            kind[name], added[name] = "memory macros", float(macro_mw[cell])
        elif not STD_CELL.search(cell):
            fail(f"{name} ({cell}) has neither a fixed figure in {arguments.limits} nor a partition's power")
        elif name.startswith("spare_"):
            kind[name] = "spare cells"
        elif cell.startswith("ICG"):
            kind[name] = "clock gates"
        elif "CLK" in pins:
            kind[name] = "flops, " + flop_clock.get(name, "clock not traced")
        elif name in clock_tree or re.match(r"clk(buf|inv)_", name):
            kind[name] = "clock tree"
        else:
            kind[name] = next((label for label, pattern in NAME_KINDS if re.match(pattern, name)),
                              "other combinational")

    # unit of each instance
    def named_unit(name):
        if "." in name:
            return name.split(".")[0]
        if "$" in name:
            return module
        return name if kind[name] in ("partitions", "memory macros") else None

    cones = {}

    def cone(name, forward):
        if (name, forward) not in cones:
            cones[name, forward] = units = set()
            for pin, nets in instances[name][1].items():
                for net in nets if (pin in OUTPUT_PINS) == forward else []:
                    for other, _ in (loads if forward else drivers)[net]:
                        units |= {named_unit(other)} if named_unit(other) else cone(other, forward)
        return cones[name, forward]

    sys.setrecursionlimit(20000)
    unit, traced = {}, set()
    for name in power:
        unit[name] = named_unit(name)
        if unit[name] is None and name in instances and STD_CELL.search(instances[name][0]):
            candidates = cone(name, True) or cone(name, False)
            if len(candidates) == 1:
                unit[name] = next(iter(candidates))
                traced.add(name)
        unit[name] = unit[name] or f"({kind[name]})"

    # sums against the report
    total = {name: row[4] + added.get(name, 0.0) for name, row in power.items()}
    sums = {"power_mw": sum(total.values()),
            "internal_power_mw": sum(row[1] for row in power.values()),
            "switching_power_mw": sum(row[2] for row in power.values()),
            "leakage_power_mw": sum(row[3] for row in power.values()),
            "macro_power_mw": sum(total[name] for name in added),
            "clock_power_mw": sum(total[name] for name in power if kind[name] in ("clock tree", "clock gates")),
            "sequential_power_mw": sum(total[name] for name in power if kind[name].startswith("flops"))}
    sums["combinational_power_mw"] = sums["power_mw"] - sums["macro_power_mw"] - sums["clock_power_mw"] \
        - sums["sequential_power_mw"]
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"):
        if abs(sums[key] - figures[key]) > TOLERANCE * figures[key]:
            fail(f"{key}: the instances sum to {sums[key]:.4f} mW, the report gives {figures[key]:.4f} mW")

    def grouped(key, via=False):
        groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
        for name, row in power.items():
            group = groups[key(name)]
            group[0] += 1
            group[1] += row[4]
            group[2] += row[4] if name in traced else 0.0
            group[3] += added.get(name, 0.0)
        ordered = sorted(groups.items(), key=lambda item: (via and item[0].startswith("("), -item[1][1] - item[1][3]))
        return [[name, count, f"{liberty:.3f}"] + [f"{through:.3f}"] * via
                + [f"{extra:.3f}", f"{liberty + extra:.3f}", f"{(liberty + extra) / sums['power_mw']:.1%}"]
                for name, (count, liberty, through, extra) in ordered]

    print(f"Power of {module} from {report}, clk at {frequency / 1e9:.3f} GHz from its activity,"
          f" workload of {figures['workload_ns']:.0f} ns.")
    table("Sign-off figures", ["figure", "report mW", "this breakdown mW"],
          [[key, f"{figures[key]:.3f}", f"{sums[key]:.3f}"] for key in FIGURES],
          f"Power and its internal, switching and leakage parts must agree within {TOLERANCE:.1%}. Here clock"
          " power is that of the clock tree and gates, and macro power includes the added figures.")
    table("Power by unit", ["unit", "cells", "Liberty mW", "via netlist mW", "added mW", "total mW", "share"],
          grouped(unit.get, True),
          "A cell whose name has no hierarchy goes to the one unit whose flops, clock gates, macros or"
          " partitions its fanout cone reaches, or, where that cone reaches none, to the one unit its fanin"
          " cone starts from. Cones pass through other such cells and stop at ports. Cells whose cones reach"
          f" several units or none stay in a row named for their kind. Registers of {module} itself form its"
          " own row. Added power is each memory macro's fixed figure from the limits file, or a partition's"
          " power from its own run.")
    table("Power by cell kind", ["kind", "cells", "Liberty mW", "added mW", "total mW", "share"], grouped(kind.get),
          "Buffers and inverters reached from a clock port count as clock tree, whatever their name. A flop is"
          " gated when a clock gate lies between it and the clock port.")

    # flop activity
    flops, unused = defaultdict(list), 0
    for name in power:
        if kind[name].startswith("flops"):
            pins = instances[name][1]
            output = next((pin for pin in ("Q", "QN") if pins.get(pin)), None)
            if output is None:
                unused += 1
                continue
            for pin in (output, "CLK"):
                if f"{name}.{pin}" not in activity:
                    fail(f"no activity for {name}.{pin}")
            root = kind[name].split()[-1]
            cycles = activity[root] / 2 if root in clocks and root in activity else frequency
            flops[unit[name]].append((activity[f"{name}.{output}"] / cycles,
                                      activity[f"{name}.CLK"] / (2 * cycles), "gated" in kind[name]))
    table("Flop activity by unit", ["unit", "flops", "gated", "loads new data", "clock pin toggles"],
          [[name, len(rows), sum(row[2] for row in rows), f"{sum(row[0] for row in rows) / len(rows):.1%}",
            f"{sum(row[1] for row in rows) / len(rows):.1%}"]
           for name, rows in sorted(flops.items(), key=lambda item: -len(item[1]))],
          "Loads new data is the mean share of cycles in which Q (or QN) changes, and clock pin toggles the"
          " mean share of cycles in which the clock pin pulses, both counted in cycles of the flop's own clock"
          " port." + (f" {unused} flops with no output connected are left out." if unused else ""))

    largest = sorted((name for name in power if kind[name] != "fillers and taps"), key=lambda name: -total[name])
    table("Largest instances", ["instance", "cell", "unit", "mW"],
          [[name, power[name][0], unit[name], f"{total[name]:.3f}"] for name in largest[:15]])


if __name__ == "__main__":
    main()
