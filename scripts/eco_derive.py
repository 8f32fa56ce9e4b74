#!/usr/bin/env python3
# Derives a functional patch of a routed netlist from its resynthesized RTL, for a change that only clears
# registers: each changed register's new next state must equal its old next state with some condition forcing
# it to zero. Registers, ports and memory outputs are matched by name and simulated with random values.
# The patch moves the pins of the changed registers' own logic that read one signal onto a new net carrying that
# signal with the clear condition folded in, which the spare cells build from existing nets.
# Writes the patch as commands on the database and a report; exits 1 where no such patch is found.
import argparse
import fnmatch
import gzip
import hashlib
import itertools
import os
import re
import sys

VECTORS = 1 << 18
MASK = (1 << VECTORS) - 1
RANKED = 6
HELD = {"M5", "M6", "M7", "M8", "M9", "Pad"}
SPARE_KINDS = {
    "INVx2": "(!A)",
    "BUFx2": "(A)",
    "NAND2x1": "(!A) + (!B)",
    "NOR2x1": "(!A * !B)",
    "AOI21x1": "(!A1 * !B) + (!A2 * !B)",
    "OAI21x1": "(!A1 * !A2) + (!B)",
    "XOR2x1": "(A * !B) + (!A * B)",
}
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def python_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)))
    return names, compile(expression, "<liberty>", "eval")


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = pin = direction = None
        with open_text(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    cells.setdefault(cell, {"outputs": {}})
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and cell and pin:
                    direction = match.group(1)
                    if direction == "output":
                        cells[cell]["outputs"].setdefault(pin, None)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin and direction == "output":
                    cells[cell]["outputs"][pin] = python_function(match.group(1))
    return cells


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.inputs, self.outputs = [], []
        for kind, bus, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in names.split(","):
                name = name.strip()
                bits = [name]
                if bus:
                    high, low = map(int, bus[1:-1].split(":"))
                    bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                (self.inputs if kind == "input" else self.outputs).extend(bits)
        self.cells = {}
        body = text[text.index(";", text.index("module")) + 1:]
        for master, name, pins in re.findall(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w]*)\s*\((.*?)\);",
                                             body, re.S | re.M):
            if master in ("input", "output", "wire", "module", "endmodule"):
                continue
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", pins):
                if net.startswith("{"):
                    parts = [part.strip() for part in net[1:-1].split(",")]
                    for index, part in enumerate(reversed(parts)):
                        connections[f"{pin}[{index}]"] = part
                elif net:
                    connections[pin] = net
            self.cells[name.lstrip("\\")] = (master, connections)


class Simulator:
    def __init__(self, netlist, liberty):
        self.netlist, self.liberty = netlist, liberty
        self.driver, self.loads, self.free = {}, {}, {}
        for name, (master, connections) in netlist.cells.items():
            outputs = self.output_pins(master, connections)
            for pin, net in connections.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port in netlist.inputs:
            self.free[port] = "port:" + port
        self.values, self.stale = {}, {}

    def output_pins(self, master, connections):
        if master in self.liberty and self.liberty[master]["outputs"]:
            outputs = set(self.liberty[master]["outputs"])
            return {pin for pin in connections if pin.split("[")[0] in outputs}
        return {pin for pin in connections if pin in ("Q", "QN", "GCLK", "Y", "SN", "CON", "H", "L")}

    def register(self, name):
        master, _ = self.netlist.cells[name]
        return bool(re.match(r"^(DFF|SDF)", master))

    def value(self, net, overrides=None):
        cache = self.values if overrides is None else {}
        stale = self.fanout(overrides) if overrides else set()
        stack = [net]
        while stack:
            current = stack[-1]
            if current in cache:
                stack.pop()
                continue
            if overrides and current not in stale and current in self.values:
                cache[current] = self.values[current]
                stack.pop()
                continue
            result, pending = self.evaluate(current, cache, overrides)
            if pending:
                stack.extend(pending)
                continue
            cache[current] = result
            stack.pop()
        return cache[net]

    def fanout(self, overrides):
        key = tuple(sorted(overrides))
        if key not in self.stale:
            nets, cells = set(), [name for name, _ in overrides]
            while cells:
                name = cells.pop()
                master, connections = self.netlist.cells[name]
                if SEQUENTIAL.match(master):
                    continue
                for pin, net in connections.items():
                    if self.driver.get(net, (None,))[0] == name and net not in nets:
                        nets.add(net)
                        cells.extend(load for load, _ in self.loads.get(net, []))
            self.stale[key] = nets
        return self.stale[key]

    def evaluate(self, net, cache, overrides):
        if net in self.free:
            return stimulus(self.free[net]), []
        if net not in self.driver:
            return stimulus("undriven:" + net), []
        name, pin = self.driver[net]
        master, connections = self.netlist.cells[name]
        if SEQUENTIAL.match(master):
            if pin in ("QN", "Q"):
                state = stimulus("register:" + name)
                return (state if pin == "Q" else ~state & MASK), []
            return stimulus(f"output:{name}/{pin}"), []
        names, code = self.liberty[master]["outputs"][pin]
        arguments, pending = {}, []
        for input_pin in names:
            if overrides and (name, input_pin) in overrides:
                arguments[input_pin] = overrides[(name, input_pin)]
                continue
            source = connections[input_pin]
            value = cache.get(source)
            if value is None:
                pending.append(source)
            else:
                arguments[input_pin] = value
        if pending:
            return None, pending
        return eval(code, {}, arguments) & MASK, []

    def next_state(self, name, overrides=None):
        master, connections = self.netlist.cells[name]
        return self.value(connections["D"], overrides)


STIMULI = {}


def stimulus(key):
    if key not in STIMULI:
        seed = hashlib.sha256(key.encode()).digest()
        words, counter = [], 0
        while len(words) * 32 < VECTORS // 8:
            words.append(hashlib.sha256(seed + counter.to_bytes(4, "little")).digest())
            counter += 1
        STIMULI[key] = int.from_bytes(b"".join(words)[:VECTORS // 8], "little")
    return STIMULI[key]


def read_def(path):
    places, layers = {}, {}
    section, net = None, None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END"):
                section = None
            elif section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(4)),
                                                                 int(match.group(5)))
            elif section == "nets":
                match = re.match(r"\s*-\s+(\S+)", line)
                if match:
                    net = match.group(1).replace("\\", "")
                    layers.setdefault(net, set())
                for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", line):
                    layers[net].add(layer)
                for upper in re.findall(r"VIA(\d)(\d)", line):
                    layers[net].add("M" + upper[1])
    return places, layers


def exclusive_cone(simulator, registers):
    pins = {(name, "D") for name in registers}
    cone, changed = set(), True
    while changed:
        changed = False
        for name, pin in list(pins):
            master, connections = simulator.netlist.cells[name]
            net = connections[pin]
            if net not in simulator.driver:
                continue
            driver, _ = simulator.driver[net]
            if driver in cone or simulator.register(driver) or SEQUENTIAL.match(simulator.netlist.cells[driver][0]):
                continue
            if all(load in pins for load in simulator.loads.get(net, [])):
                cone.add(driver)
                names, _ = simulator.liberty[simulator.netlist.cells[driver][0]]["outputs"][simulator.driver[net][1]]
                for input_pin in names:
                    pins.add((driver, input_pin))
                changed = True
    return cone, pins


# signals in a fixed order: fewest vectors set first, then the first 32 vectors
def ordered(signals):
    return sorted(signals, key=lambda value: (value.bit_count(), value & 0xffffffff))


def signature_name(value, table):
    for name, reference in table.items():
        if value == reference:
            return name
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--net-name", required=True)
    parser.add_argument("--variants-dir", required=True)
    parser.add_argument("--variants", type=int, default=3000)
    parser.add_argument("--report", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="input=0 or input=1 in functional mode")
    parser.add_argument("--inserted", nargs="*", default=[], help="outputs that the layout adds, not compared")
    arguments = parser.parse_args()
    report = []

    def say(text):
        report.append(text)
        print(text)

    for setting in arguments.hold:
        port, level = setting.split("=")
        STIMULI["port:" + port] = MASK if level == "1" else 0
    liberty = read_liberty(arguments.liberty)
    for kind, function in SPARE_KINDS.items():
        liberty.setdefault("spare:" + kind, {"outputs": {"Y": python_function(function)}})
    old, new = Netlist(arguments.old), Netlist(arguments.new)
    old_simulator, new_simulator = Simulator(old, liberty), Simulator(new, liberty)
    places, net_layers = read_def(arguments.layout)
    say(f"eco derive: {len(old.cells)} cells in {arguments.old}, {len(new.cells)} in {arguments.new}, "
        f"{VECTORS} random vectors")

    # registers and outputs compared by name
    old_registers = {name for name in old.cells if old_simulator.register(name)}
    new_registers = {name for name in new.cells if new_simulator.register(name)}
    missing = sorted(new_registers - old_registers)
    if missing:
        say(f"eco derive: FAIL registers of the new netlist missing in the old: {' '.join(missing[:10])}")
        return finish(report, arguments, 1)
    changed = []
    for name in sorted(new_registers):
        if old_simulator.next_state(name) != new_simulator.next_state(name):
            changed.append(name)
    compared = [port for port in new.outputs
                if not any(fnmatch.fnmatchcase(port, pattern) for pattern in arguments.inserted)]
    changed_outputs = [port for port in compared if old_simulator.value(port) != new_simulator.value(port)]
    say(f"eco derive: {len(new_registers)} registers compared, {len(changed)} changed: {' '.join(changed)}")
    say(f"eco derive: {len(compared)} outputs compared, {len(changed_outputs)} changed "
        f"{' '.join(changed_outputs)}")
    if not changed or changed_outputs:
        say("eco derive: FAIL the change is not confined to registers' next states")
        return finish(report, arguments, 1)

    # the change must only clear registers
    old_next = {name: old_simulator.next_state(name) for name in changed}
    new_next = {name: new_simulator.next_state(name) for name in changed}
    if any(new_next[name] & ~old_next[name] & MASK for name in changed):
        say("eco derive: FAIL a changed register is set where it was clear before; only clearing is supported")
        return finish(report, arguments, 1)
    cleared = {name: old_next[name] & ~new_next[name] & MASK for name in changed}
    say("eco derive: every changed register's new next state is its old one with a clear condition: "
        + " ".join(f"{name}:{bin(cleared[name]).count('1')}" for name in changed) + " vectors cleared")

    # cones of the changed registers in both netlists
    cone, cone_pins = exclusive_cone(old_simulator, changed)
    new_cone, _ = exclusive_cone(new_simulator, changed)
    say(f"eco derive: the changed registers' own logic has {len(cone)} cells in the old netlist and "
        f"{len(new_cone)} in the new one")

    # nets whose value can serve as the clear condition
    for net in old_simulator.driver:
        old_simulator.value(net)
    for port in old.inputs:
        old_simulator.value(port)
    values = old_simulator.values
    spare_net = re.compile(r"^spare_")
    usable = {net for net in values if not spare_net.match(net) and net not in cone_nets(old_simulator, cone)
              and not clock_net(old_simulator, net)}
    clears = ordered({values[net] for net in usable
                      if all(old_next[name] & values[net] == cleared[name] for name in changed)})
    say(f"eco derive: {len(clears)} distinct existing signals act as the clear condition")
    if not clears:
        say("eco derive: FAIL no existing net carries the clear condition")
        return finish(report, arguments, 1)

    # a signal of the own logic that every changed register needs, with the clear folded in; pins reading its
    # complement take the folded signal's complement
    classes = {}
    for name, pin in sorted(cone_pins):
        if pin != "D":
            classes.setdefault(old_simulator.value(old.cells[name][1][pin]), []).append((name, pin))
    choices = []
    for signal, pins in classes.items():
        if signal == 0 or signal == MASK:
            continue
        inverse_pins = classes.get(~signal & MASK, [])
        for clear in clears:
            folded = signal & ~clear & MASK
            overrides = {pin: folded for pin in pins}
            overrides.update({pin: ~folded & MASK for pin in inverse_pins})
            if all(old_simulator.next_state(name, overrides) == new_next[name] for name in changed):
                choices.append((signal, clear, folded, {"folded": pins, "not folded": inverse_pins}))
    say(f"eco derive: {len(choices)} ways to fold the clear into a signal of the own logic")
    if not choices:
        say("eco derive: FAIL no signal of the changed registers' own logic takes the clear")
        return finish(report, arguments, 1)

    # the folded signals from existing nets and spare kinds, with no rerouted net on a held layer where that can
    # be had; every variant with at most one cell more than the fewest is written out, and the layout's timing
    # picks one
    depths = logic_depths(old_simulator)
    variants = []
    for signal, clear, folded, targets in choices:
        table = {"signal": signal, "not signal": ~signal & MASK, "folded": folded, "not folded": ~folded & MASK}
        keeps = ordered({values[net] for net in usable if signal & values[net] == folded} - set(table.values()))[:8]
        drops = ordered({values[net] for net in usable if signal & ~values[net] & MASK == folded}
                        - set(table.values()) - set(keeps))[:8]
        for index, value in enumerate(keeps):
            table[f"keep {index}"] = value
        for index, value in enumerate(drops):
            table[f"clear {index}"] = value
        pool = {}
        for net in sorted(usable):
            label = signature_name(values[net], table)
            if label:
                pool.setdefault(label, []).append(net)
        targets = {target: pins for target, pins in targets.items() if pins}
        moved_nets = {old.cells[name][1][pin] for pins in targets.values() for name, pin in pins}
        for plan in plans(liberty, table, pool, targets):
            for cost in rank(plan, pool, targets, old_simulator, places, net_layers, moved_nets, depths):
                variants.append((cost, plan, targets, folded, moved_nets))
    if not variants:
        say("eco derive: FAIL no spare kind builds the folded signal from existing nets")
        return finish(report, arguments, 1)
    fewest_held = min(cost[0][0] for cost, *_ in variants)
    fewest_cells = min(cost[0][1] for cost, *_ in variants if cost[0][0] == fewest_held)
    variants = sorted((variant for variant in variants if variant[0][0][0] == fewest_held
                       and variant[0][0][1] <= fewest_cells + 1), key=lambda variant: variant[0][0])
    unique, seen = [], set()
    for variant in variants:
        cost, plan, targets = variant[:3]
        key = tuple(sorted((kind, target, tuple(sorted(cost[1].get((index, pin), label) for pin, (_, label)
                                                          in inputs.items())))
                           for index, (kind, inputs, target) in enumerate(plan)))
        if key not in seen:
            seen.add(key)
            unique.append(variant)
    variants = unique[:arguments.variants]
    cost, plan, targets, folded, moved_nets = variants[0]
    say(f"eco derive: {len(variants)} variants with {fewest_held} rerouted nets on held layers and "
        f"{fewest_cells} or {fewest_cells + 1} spare cells; "
        f"{sum(len(pins) for pins in targets.values())} pins move from {' '.join(sorted(moved_nets))}")

    # the whole patched netlist against the new one
    overrides = {pin: folded for pin in targets.get("folded", [])}
    overrides.update({pin: ~folded & MASK for pin in targets.get("not folded", [])})
    for name in sorted(new_registers):
        if old_simulator.next_state(name, overrides) != new_simulator.next_state(name):
            say(f"eco derive: FAIL the patched netlist differs from the new one at {name}")
            return finish(report, arguments, 1)
    for port in compared:
        if old_simulator.value(port, overrides) != new_simulator.value(port):
            say(f"eco derive: FAIL the patched netlist differs from the new one at output {port}")
            return finish(report, arguments, 1)
    say(f"eco derive: the patched netlist equals the new one at all {len(new_registers)} registers and "
        f"{len(compared)} outputs on {VECTORS} vectors")

    names = {"folded": arguments.net_name + "_n", "not folded": arguments.net_name}
    os.makedirs(arguments.variants_dir, exist_ok=True)
    with open(os.path.join(arguments.variants_dir, "variants.txt"), "w") as index:
        for number, (cost, plan, targets, folded, moved_nets) in enumerate(variants):
            path = os.path.join(arguments.variants_dir, f"variant_{number:03d}.tcl")
            with open(path, "w") as handle:
                handle.write(patch_text(plan, targets, cost[1], names))
            index.write(f"{path} {cost[0][1]} {cost[0][3]:.0f}\n")
            say(f"eco derive: variant {number}: " + "; ".join(
                line.split(": ", 1)[1] for line in describe(plan, targets, cost[1], names, net_layers, old)
                if " = " in line))
    for line in describe(*variants[0][1:3], variants[0][0][1], names, net_layers, old):
        if " = " not in line:
            say(line)
    return finish(report, arguments, 0)


# gates between each net and the nearest port, register or memory, the larger count where paths join; the
# patch prefers early nets, since its gates add to their paths, then near ones
def logic_depths(simulator):
    depths = {}
    for start in list(simulator.driver) + simulator.netlist.inputs:
        stack = [start]
        while stack:
            net = stack[-1]
            if net in depths:
                stack.pop()
                continue
            if net not in simulator.driver:
                depths[net] = 0
                stack.pop()
                continue
            name, pin = simulator.driver[net]
            master, connections = simulator.netlist.cells[name]
            if SEQUENTIAL.match(master) or master not in simulator.liberty:
                depths[net] = 0
                stack.pop()
                continue
            names, _ = simulator.liberty[master]["outputs"][pin]
            pending = [connections[input_pin] for input_pin in names if connections[input_pin] not in depths]
            if pending:
                stack.extend(pending)
                continue
            depths[net] = 1 + max((depths[connections[input_pin]] for input_pin in names), default=0)
            stack.pop()
    return depths


def cone_nets(simulator, cone):
    return {net for name in cone for pin, net in simulator.netlist.cells[name][1].items()
            if (net in simulator.driver and simulator.driver[net][0] == name)}


def clock_net(simulator, net):
    return any(pin == "CLK" for _, pin in simulator.loads.get(net, []))


# a plan is a list of (kind, {pin: source}, target), a source being ("net", label) or ("new", target)
def options(liberty, table, pool, target):
    if target in pool:
        yield [("wire", {"A": ("net", target)}, target)]
    labels = sorted(pool)
    for kind in SPARE_KINDS:
        names, code = liberty["spare:" + kind]["outputs"]["Y"]
        for chosen in itertools.product(labels, repeat=len(names)):
            if eval(code, {}, {name: table[label] for name, label in zip(names, chosen)}) & MASK == table[target]:
                yield [(kind, {name: ("net", label) for name, label in zip(names, chosen)}, target)]


def plans(liberty, table, pool, targets):
    needed = sorted(targets)
    for combination in itertools.product(*(list(options(liberty, table, pool, target)) for target in needed)):
        yield [cell for plan in combination for cell in plan]
    if len(needed) == 2:
        for first, second in (needed, needed[::-1]):
            for plan in options(liberty, table, pool, first):
                yield plan + [("INVx2", {"A": ("new", first)}, second)]


def rank(plan, pool, targets, simulator, places, net_layers, moved_nets, depths, choices=RANKED):
    def score(net, centre):
        pins = simulator.loads.get(net, []) + ([simulator.driver[net]] if net in simulator.driver else [])
        near = min((abs(places[name][1] - centre[0]) + abs(places[name][2] - centre[1])
                    for name, _ in pins if name in places), default=1e12)
        rerouted = net in moved_nets
        return (bool(net_layers.get(net, set()) & HELD) and rerouted, rerouted, depths[net], near, net)

    cells = sum(1 for kind, _, _ in plan if kind != "wire")
    inputs = []
    for index, (kind, pins, target) in enumerate(plan):
        sinks = [places[name][1:] for name, _ in targets.get(target, []) if name in places] or [(0, 0)]
        centre = (sum(x for x, _ in sinks) / len(sinks), sum(y for _, y in sinks) / len(sinks))
        for pin, (source, label) in sorted(pins.items()):
            if source == "net":
                ranked = sorted(pool[label], key=lambda net: score(net, centre))[:choices]
                inputs.append(((index, pin), [(net, score(net, centre)) for net in ranked]))
    for combination in itertools.product(*(options for _, options in inputs)):
        chosen = {key: net for (key, _), (net, _) in zip(inputs, combination)}
        held = sum(score[0] for _, score in combination)
        depth = sum(score[2] for _, score in combination)
        distance = sum(score[3] for _, score in combination)
        yield (held, cells, depth, distance), chosen


def patch_text(plan, targets, chosen, names):
    lines = ["# generated by scripts/eco_derive.py from the release netlist and the resynthesized patched RTL;",
             "# make eco-patch writes it again and fails where it differs"]
    nets = dict(names)
    for index, (kind, inputs, target) in enumerate(plan):
        if kind == "wire":
            nets[target] = chosen[(index, "A")]
    for index, (kind, inputs, target) in enumerate(plan):
        if kind == "wire":
            continue
        sinks = " ".join(sorted({name for name, _ in targets.get(target, [])}))
        lines += ["", f"set spare [eco_spare {kind} {{{sinks}}}]"]
        for pin, (source, label) in sorted(inputs.items()):
            net = chosen[(index, pin)] if source == "net" else nets[label]
            lines.append(f"eco_connect $spare {pin} {net}")
        lines.append(f"eco_connect $spare Y {nets[target]}")
    for target, pins in sorted(targets.items()):
        lines.append("")
        for name, pin in sorted(pins):
            lines.append(f"eco_connect {tcl_name(name)} {pin} {nets[target]}")
    return "\n".join(lines) + "\n"


def tcl_name(name):
    return "{" + name + "}" if re.search(r"[\[\]$\\ ]", name) else name


def describe(plan, targets, chosen, names, net_layers, old):
    lines = []
    for index, (kind, inputs, target) in enumerate(plan):
        for pin, (source, label) in sorted(inputs.items()):
            net = chosen.get((index, pin), names.get(label))
            layers = " ".join(sorted(net_layers.get(net, set()))) or "no wires"
            lines.append(f"eco derive: {target} = {kind} with {pin} on {net} ({label}; {layers})")
    for target, pins in sorted(targets.items()):
        for name, pin in sorted(pins):
            lines.append(f"eco derive: {target} to {name}/{pin} ({old.cells[name][0]}), "
                         f"was {old.cells[name][1][pin]}")
    return lines


def finish(report, arguments, code):
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    return code


if __name__ == "__main__":
    sys.exit(main())
