#!/usr/bin/env python3
# Wiring of a metal-only change on a routed layout, in two steps.
#   split: from the release layout and the patched one (new connections, old wires), nets that only lost pins keep
#     their wires less the branches that led to those pins; nets that gained a pin are routed again. Writes the
#     layout for the router, in which every other net is special so that its wires stay as they are, and the
#     patched layout without the rerouted nets' wires.
#   join: puts the router's wires of the rerouted nets into the patched layout.
import argparse
import re
import sys


def read_lef(paths):
    widths, areas, directions, vias, macros = {}, {}, {}, {}, {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^LAYER (\S+)\n(.*?)^END \1", text, re.M | re.S):
            if re.search(r"TYPE ROUTING", body):
                widths[name] = float(re.search(r"^\s*WIDTH ([\d.]+)", body, re.M).group(1))
                area = re.search(r"^\s*AREA ([\d.]+)", body, re.M)
                areas[name] = float(area.group(1)) if area else 0.0
                directions[name] = re.search(r"^\s*DIRECTION (\w+)", body, re.M).group(1)
        for name, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", text, re.M | re.S):
            vias[name] = layer_rects(body)
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", body, re.M | re.S):
                pins[pin] = layer_rects(pin_body)
            macros[name] = (tuple(map(float, size.groups())) if size else (0.0, 0.0), pins)
    return (widths, areas, directions), vias, macros


def layer_rects(body):
    shapes, layer = [], None
    for line in body.splitlines():
        match = re.match(r"\s*LAYER (\S+)", line)
        if match:
            layer = match.group(1)
        match = re.match(r"\s*RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", line)
        if match and layer:
            shapes.append((layer, tuple(map(float, match.groups()))))
    return shapes


class Layout:
    def __init__(self, path):
        self.lines = open(path).read().split("\n")
        self.units = 1000
        self.components, self.nets, self.rules = {}, {}, {}
        section, start, rule = None, None, None
        for index, line in enumerate(self.lines):
            if line.startswith("UNITS DISTANCE MICRONS"):
                self.units = int(line.split()[3])
            elif re.match(r"^(COMPONENTS|NETS|NONDEFAULTRULES|SPECIALNETS) ", line):
                section = line.split()[0]
                if section == "NETS":
                    self.nets_begin = index
            elif line.startswith("END "):
                if section == "NETS":
                    self.nets_end = index
                section = None
            elif section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                                 line)
                if match:
                    self.components[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)),
                                                       match.group(5))
            elif section == "NONDEFAULTRULES":
                match = re.match(r"\s*-\s+(\S+)", line)
                if match:
                    rule = match.group(1)
                    self.rules[rule] = {}
                match = re.match(r"\s*\+ LAYER (\S+) WIDTH (\d+)", line)
                if match:
                    self.rules[rule][match.group(1)] = int(match.group(2))
            elif section == "NETS":
                match = re.match(r"^    - (\S+)", line)
                if match:
                    start = index
                    name = match.group(1)
                if line.rstrip().endswith(";") and start is not None:
                    self.nets[name] = (start, index)
                    start = None

    def entry(self, name):
        first, last = self.nets[name]
        return self.lines[first:last + 1]


def split_entry(entry):
    head, routing, tail = [], [], []
    for line in entry:
        stripped = line.strip()
        if stripped.startswith("+ ROUTED") or (routing and stripped.startswith("NEW")):
            routing.append(line)
        elif routing:
            tail.append(line)
        else:
            head.append(line)
    if routing and routing[-1].rstrip().endswith(";"):
        last = routing[-1].rstrip()
        routing[-1] = last[:-1].rstrip()
        tail.append("      ;")
    elif head and head[-1].rstrip().endswith(";") and not routing:
        head[-1] = head[-1].rstrip()[:-1].rstrip()
        tail.append("      ;")
    return head, routing, tail


def connections(head):
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(head))


def rule_of(head, tail):
    match = re.search(r"\+ NONDEFAULTRULE (\S+)", " ".join(head + tail))
    return match.group(1) if match else None


def parse_route(line):
    text = line.strip()
    text = re.sub(r"^(\+ ROUTED|NEW)\s+", "", text)
    tokens = re.findall(r"\([^)]*\)|\S+", text)
    layer, taper, points, via, patch = tokens[0], False, [], None, None
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token == "TAPER":
            taper = True
        elif token == "RECT":
            patch = tuple(int(value) for value in tokens[index + 1][1:-1].split())
            index += 1
        elif token.startswith("("):
            values = token[1:-1].split()
            x = points[-1][0] if values[0] == "*" and points else int(values[0]) if values[0] != "*" else 0
            y = points[-1][1] if values[1] == "*" and points else int(values[1]) if values[1] != "*" else 0
            points.append((x, y))
        elif re.match(r"^[A-Za-z]", token):
            via = token
        else:
            raise ValueError(f"unparsed routing token {token!r} in {line!r}")
        index += 1
    return layer, taper, points, via, patch


class Shapes:
    def __init__(self, layout, layers, vias, units):
        self.widths, self.areas, self.directions = layers
        self.layout, self.vias, self.units = layout, vias, units

    def of_line(self, line, rule):
        layer, taper, points, via, patch = parse_route(line)
        shapes = []
        width = self.widths[layer] * self.units
        if rule and not taper and layer in self.layout.rules.get(rule, {}):
            width = self.layout.rules[rule][layer]
        if patch:
            x, y = points[0]
            shapes.append((layer, (x + patch[0], y + patch[1], x + patch[2], y + patch[3])))
        elif len(points) >= 2:
            half = width / 2
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                shapes.append((layer, (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half,
                                       max(y1, y2) + half)))
        if via:
            x, y = points[-1]
            for via_layer, (left, bottom, right, top) in self.vias[via]:
                shapes.append((via_layer, (x + left * self.units, y + bottom * self.units, x + right * self.units,
                                           y + top * self.units)))
        return shapes


# the layers and via names that routing lines use, for the report
def line_layers(lines):
    names = set()
    for line in lines:
        layer, taper, points, via, patch = parse_route(line)
        names.add(layer)
        if via:
            names.add(via)
    return sorted(names)


def wire_layers(routing, shapes):
    layers = set()
    for line in routing:
        layer, taper, points, via, patch = parse_route(line)
        layers.add(layer)
        if via:
            layers |= {name for name, _ in shapes.vias[via] if name in shapes.widths}
    return layers


# A net on held layers that only gains pins keeps its wires. The new pins are routed as a branch from one of its
# pins, the nearest to them unless the router could not finish from there, which the branch shares with the old
# wires.
def branch_anchor(layout, macros, pins, gained, rank):
    def centre(instance, pin):
        boxes = [box for _, box in pin_shapes(layout, macros, instance, pin)]
        return (sum(box[0] + box[2] for box in boxes) / (2 * len(boxes)),
                sum(box[1] + box[3] for box in boxes) / (2 * len(boxes)))

    targets = [centre(instance, pin) for _, instance, pin in gained]
    middle = (sum(x for x, _ in targets) / len(targets), sum(y for _, y in targets) / len(targets))
    candidates = [(instance, pin) for instance, pin in pins if instance != "PIN"]
    ordered = sorted(candidates, key=lambda item: (abs(centre(*item)[0] - middle[0])
                                                   + abs(centre(*item)[1] - middle[1]), item))
    return ordered[min(rank, len(ordered) - 1)]


def escape(name):
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def pin_shapes(layout, macros, instance, pin):
    master, x, y, orient = layout.components[instance]
    (width, height), pins = macros[master]
    units = layout.units
    shapes = []
    for layer, (left, bottom, right, top) in pins.get(pin, []):
        if orient == "N":
            box = (left, bottom, right, top)
        elif orient == "FS":
            box = (left, height - top, right, height - bottom)
        elif orient == "S":
            box = (width - right, height - top, width - left, height - bottom)
        elif orient == "FN":
            box = (width - right, bottom, width - left, top)
        else:
            raise ValueError(f"orientation {orient} of {instance} not handled")
        shapes.append((layer, (x + box[0] * units, y + box[1] * units, x + box[2] * units, y + box[3] * units)))
    return shapes


def touch(first, second):
    return any(layer_a == layer_b and box_a[0] <= box_b[2] and box_b[0] <= box_a[2] and box_a[1] <= box_b[3]
               and box_b[1] <= box_a[3] for layer_a, box_a in first for layer_b, box_b in second)


def inside(point, shape):
    x, y = point
    return any(left <= x <= right and bottom <= y <= top for _, (left, bottom, right, top) in shape)


def on_layer(shape, layer):
    return [(name, box) for name, box in shape if name == layer]


# The wires form a graph of points on layers, joined by pieces of segments and by vias. Points that lie in no
# remaining pin and end one piece only are cut off, again and again, so each branch that led to a pin that left
# the net goes back to its junction. Points on held layers and under vias into them stay, so such a branch ends
# in a landing under the held via, which gets a patch where it would fall short of its layer's minimum area.
# A segment that loses only part of its length is shortened.
def prune(routing, rule, shapes, terminals, foreign, held):
    parsed = [parse_route(line) for line in routing]
    nodes = {}

    def top_of(via, layer):
        return next(name for name, _ in shapes.vias[via] if name != layer and name in shapes.widths)

    for layer, taper, points, via, patch in parsed:
        for point in points[:1] if patch or len(points) == 1 else points:
            nodes.setdefault((layer, point), set())
        if via:
            nodes.setdefault((top_of(via, layer), points[-1]), set())
    pieces, lines_of = [], {}
    for index, (layer, taper, points, via, patch) in enumerate(parsed):
        if len(points) >= 2 and not patch:
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                along = sorted({point for (name, point) in nodes if name == layer
                                and min(x1, x2) <= point[0] <= max(x1, x2) and min(y1, y2) <= point[1] <= max(y1, y2)})
                for first, second in zip(along, along[1:]):
                    pieces.append((index, (layer, first), (layer, second)))
        if via:
            pieces.append((index, (layer, points[-1]), (top_of(via, layer), points[-1])))
    for number, (index, first, second) in enumerate(pieces):
        nodes[first].add(number)
        nodes[second].add(number)
        lines_of.setdefault(index, set()).add(number)
    anchored = {node for node in nodes if any(inside(node[1], on_layer(pin, node[0])) for pin in terminals)}
    anchored |= {node for node in nodes if node[0] in held}
    landings = {first for index, first, second in pieces if first[0] != second[0] and second[0] in held}
    anchored |= landings
    alive = set(range(len(pieces)))
    live_nodes = set(nodes)
    changed = True
    while changed:
        changed = False
        for node in sorted(live_nodes):
            incident = nodes[node] & alive
            if node not in anchored and len(incident) <= 1:
                alive -= incident
                live_nodes.discard(node)
                changed = True
    kept, removed = [], []
    for index, line in enumerate(routing):
        layer, taper, points, via, patch = parsed[index]
        if patch:
            (kept if (layer, points[0]) in live_nodes else removed).append(line)
            continue
        own = lines_of.get(index, set())
        if own and own <= alive:
            kept.append(line)
        elif not own & alive:
            removed.append(line)
        else:
            ends = sorted({pieces[number][side][1] for number in own & alive for side in (1, 2)})
            first, last = ends[0], ends[-1]
            indent = line[:len(line) - len(line.lstrip())]
            keyword = "NEW" if line.strip().startswith("NEW") else "+ ROUTED"
            kept.append(f"{indent}{keyword} {layer}{' TAPER' if taper else ''} ( {first[0]} {first[1]} ) "
                        f"( {last[0] if last[0] != first[0] else '*'} {last[1] if last[1] != first[1] else '*'} )")
            removed.append(line)

    # minimum area of landings left without a wire on their layer
    for layer, point in sorted(landings):
        planar = [number for number in nodes[(layer, point)] & alive if pieces[number][1][0] == pieces[number][2][0]]
        if planar:
            continue
        boxes = [box for line in kept for name, box in shapes.of_line(line, rule) if name == layer
                 and box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]]
        left = min(box[0] for box in boxes)
        bottom = min(box[1] for box in boxes)
        right = max(box[2] for box in boxes)
        top = max(box[3] for box in boxes)
        width = shapes.widths[layer] * shapes.units
        need = shapes.areas[layer] * shapes.units * shapes.units
        if (right - left) * (top - bottom) >= need:
            continue
        half = int(-(-need // width) + 1) // 2 + 1
        side = int(width // 2)
        indent = kept[-1][:len(kept[-1]) - len(kept[-1].lstrip())]
        if shapes.directions[layer] == "HORIZONTAL":
            kept.append(f"{indent}NEW {layer} ( {point[0]} {point[1]} ) RECT ( {-half} {-side} {half} {side} )")
        else:
            kept.append(f"{indent}NEW {layer} ( {point[0]} {point[1]} ) RECT ( {-side} {-half} {side} {half} )")

    elements = [shapes.of_line(line, rule) for line in kept]
    for line, element in zip(kept, elements):
        if any(touch(element, pin) for pin in foreign):
            raise ValueError(f"a kept wire touches a pin that left the net: {line.strip()}")
    for pin in terminals:
        if not any(touch(element, pin) for element in elements):
            raise ValueError("a pin that stays on the net has no kept wire")
    groups = list(range(len(elements)))

    def find(index):
        while groups[index] != index:
            groups[index] = groups[groups[index]]
            index = groups[index]
        return index

    for first in range(len(elements)):
        for second in range(first + 1, len(elements)):
            if touch(elements[first], elements[second]):
                groups[find(first)] = find(second)
    if len({find(index) for index in range(len(elements))}) > 1:
        raise ValueError("the kept wires fall apart")
    return kept, removed


def special_routing(routing, rule, shapes):
    paths, rects = [], []
    for line in routing:
        for layer, box in shapes.of_line(line, rule):
            if layer not in shapes.widths:
                continue
            left, bottom, right, top = (int(round(value)) for value in box)
            if right - left >= top - bottom and (top - bottom) % 2 == 0:
                paths.append(f"{layer} {top - bottom} ( {left} {(top + bottom) // 2} ) ( {right} * )")
            elif top - bottom > right - left and (right - left) % 2 == 0:
                paths.append(f"{layer} {right - left} ( {(left + right) // 2} {bottom} ) ( * {top} )")
            else:
                rects.append(f"      + RECT {layer} ( {left} {bottom} ) ( {right} {top} )")
        layer, taper, points, via, patch = parse_route(line)
        if via:
            x, y = points[-1]
            paths.append(f"{layer} 0 ( {x} {y} ) {via}")
    routed = ["      + ROUTED " + paths[0]] + ["      NEW " + path for path in paths[1:]] if paths else []
    return routed + rects


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["split", "join", "only"])
    parser.add_argument("--release")
    parser.add_argument("--patched", required=True)
    parser.add_argument("--lef", nargs="+")
    parser.add_argument("--changes")
    parser.add_argument("--router-input")
    parser.add_argument("--routed")
    parser.add_argument("--output", required=True)
    parser.add_argument("--report")
    parser.add_argument("--held", nargs="*", default=[], help="layers whose wires stay as released")
    parser.add_argument("--anchor", type=int, default=0, help="branches start at the pin of this rank by distance")
    parser.add_argument("--nets", nargs="*", default=[])
    arguments = parser.parse_args()
    if arguments.step == "split":
        return split(arguments)
    if arguments.step == "only":
        return only(arguments)
    return join(arguments)


def split(arguments):
    layers, vias, macros = read_lef(arguments.lef)
    release, patched = Layout(arguments.release), Layout(arguments.patched)
    shapes = Shapes(patched, layers, vias, patched.units)
    report = []
    changes = {}
    for line in open(arguments.changes):
        net, kind, instance, pin = line.split()
        changes.setdefault(escape(net), []).append((kind, escape(instance), pin))
    if set(release.components) != set(patched.components):
        raise SystemExit("eco wires: the patched layout's cells differ from the release's")
    reroute, pruned, branches = [], {}, {}
    held = set(arguments.held)
    for net in sorted(changes):
        kinds = {kind for kind, _, _ in changes[net]}
        if kinds == {"gained"} and net in release.nets:
            head, routing, _ = split_entry(release.entry(net))
            if wire_layers(routing, shapes) & held:
                branches[net] = branch_anchor(patched, macros, connections(head), changes[net], arguments.anchor)
                report.append(f"eco wires: {net} keeps its wires and gains a branch from "
                              f"{' '.join(branches[net])} to {len(changes[net])} new pins")
                continue
        if "gained" in kinds or net not in release.nets:
            reroute.append(net)
            continue
        head, routing, tail = split_entry(patched.entry(net))
        if any(instance == "PIN" for instance, _ in connections(head)):
            raise SystemExit(f"eco wires: {net} reaches a port, whose wires are not pruned")
        terminals = [pin_shapes(patched, macros, instance, pin) for instance, pin in connections(head)]
        foreign = [pin_shapes(patched, macros, instance, pin) for kind, instance, pin in changes[net]
                   if kind == "lost"]
        kept, removed = prune(routing, rule_of(head, tail), shapes, terminals, foreign, held)
        pruned[net] = kept
        report.append(f"eco wires: {net} keeps {len(kept)} of {len(routing)} wires and vias, "
                      f"removes {len(removed)} on {' '.join(line_layers(removed)) or 'nothing'}")
    for net in reroute:
        if net in release.nets:
            _, routing, _ = split_entry(release.entry(net))
            report.append(f"eco wires: {net} routed again, was on {' '.join(line_layers(routing)) or 'nothing'}")
        else:
            report.append(f"eco wires: {net} routed, new")

    # the patched layout: pruned nets with their kept wires, rerouted nets without wires
    output, router, special = [], [], []
    nets = patched.nets
    order = sorted(nets.items(), key=lambda item: item[1][0])
    output += patched.lines[:patched.nets_begin + 1]
    router_nets = []
    for name, _ in order:
        head, routing, tail = split_entry(patched.entry(name))
        if name in reroute:
            entry = head + tail
            router_nets.append(head + tail)
        elif name in branches:
            entry = head + routing + tail
            anchor = branches[name]
            moved = [anchor] + [(instance, pin) for kind, instance, pin in changes[name]]
            anchor_shape = pin_shapes(patched, macros, *anchor)
            rest = [line for line in routing if not touch(shapes.of_line(line, rule_of(head, tail)), anchor_shape)]
            text = "\n".join(head)
            for instance, pin in moved:
                text = text.replace(f"( {instance} {pin} )", "")
            special.append(text.split("\n") + special_routing(rest, rule_of(head, tail), shapes) + tail)
            pins = " ".join(f"( {instance} {pin} )" for instance, pin in moved)
            router_nets.append([f"    - {name}_eco_branch {pins} + USE SIGNAL", "      ;"])
        else:
            if name in pruned:
                routing = pruned[name]
                routing[0] = re.sub(r"^(\s*)NEW", r"\1+ ROUTED", routing[0])
            entry = head + routing + tail
            rule = rule_of(head, tail)
            special_head = [re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", line) for line in head]
            special_tail = [re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", line) for line in tail]
            special.append(special_head + special_routing(routing, rule, shapes) + special_tail)
        output += entry
    output += patched.lines[patched.nets_end:]
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(output))

    # the router's layout: every other net special
    lines = patched.lines
    begin, end = patched.nets_begin, patched.nets_end
    specials_begin = next(index for index, line in enumerate(lines) if line.startswith("SPECIALNETS "))
    specials_end = next(index for index in range(specials_begin, len(lines))
                        if lines[index].startswith("END SPECIALNETS"))
    count = int(lines[specials_begin].split()[1])
    router = lines[:specials_begin] + [f"SPECIALNETS {count + len(special)} ;"] \
        + lines[specials_begin + 1:specials_end] + [line for entry in special for line in entry] \
        + lines[specials_end:begin] + [f"NETS {len(router_nets)} ;"] \
        + [line for entry in router_nets for line in entry] + lines[end:]
    with open(arguments.router_input, "w") as handle:
        handle.write("\n".join(router))
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 0


def join(arguments):
    patched, routed = Layout(arguments.patched), Layout(arguments.routed)
    output = patched.lines[:patched.nets_begin + 1]
    for name, _ in sorted(patched.nets.items(), key=lambda item: item[1][0]):
        head, routing, tail = split_entry(patched.entry(name))
        if name + "_eco_branch" in routed.nets:
            _, branch, _ = split_entry(routed.entry(name + "_eco_branch"))
            if not branch:
                raise SystemExit(f"eco wires: the router left the branch of {name} without wires")
            existing = {" ".join(re.sub(r"^(\+ ROUTED|NEW)\s+", "", line.strip()).split()) for line in routing}
            indent = routing[-1][:len(routing[-1]) - len(routing[-1].lstrip())]
            for line in branch:
                body = " ".join(re.sub(r"^(\+ ROUTED|NEW)\s+", "", line.strip()).split())
                if body not in existing:
                    routing.append(f"{indent}NEW {body}")
        elif name in routed.nets:
            _, routing, _ = split_entry(routed.entry(name))
            if not routing:
                raise SystemExit(f"eco wires: the router left {name} without wires")
        output += head + routing + tail
    output += patched.lines[patched.nets_end:]
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(output))
    print(f"eco wires: {len(routed.nets)} routed nets and branches joined into {arguments.output}")

    # wires and vias added and removed on each layer, against the release
    joined = Layout(arguments.output)
    release = Layout(arguments.release)
    added, removed, nets = {}, {}, []
    for name in sorted(set(joined.nets) | set(release.nets)):
        new = routing_bodies(joined, name)
        old = routing_bodies(release, name)
        if new != old:
            nets.append(name)
        for body in new - old:
            added[mask_of(body)] = added.get(mask_of(body), 0) + 1
        for body in old - new:
            removed[mask_of(body)] = removed.get(mask_of(body), 0) + 1
    print(f"eco wires: {len(nets)} nets with changed wires: {' '.join(nets)}")
    for mask in sorted(set(added) | set(removed)):
        print(f"eco wires: {mask} {added.get(mask, 0)} added, {removed.get(mask, 0)} removed")
    return 0


def routing_bodies(layout, name):
    if name not in layout.nets:
        return set()
    _, routing, _ = split_entry(layout.entry(name))
    return {" ".join(re.sub(r"^(\+ ROUTED|NEW)\s+", "", line.strip()).split()) for line in routing}


def mask_of(body):
    layer, taper, points, via, patch = parse_route(body)
    return via if via else layer


# the layout with the named nets alone, for a picture of the patch
def only(arguments):
    patched = Layout(arguments.patched)
    kept = [name for name in sorted(patched.nets, key=lambda name: patched.nets[name][0])
            if name in arguments.nets]
    if len(kept) != len(arguments.nets):
        raise SystemExit(f"eco wires: nets missing: {' '.join(sorted(set(arguments.nets) - set(kept)))}")
    output = patched.lines[:patched.nets_begin] + [f"NETS {len(kept)} ;"]
    for name in kept:
        output += patched.entry(name)
    output += patched.lines[patched.nets_end:]
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
