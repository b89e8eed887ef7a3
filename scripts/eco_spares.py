#!/usr/bin/env python3
# ===========================================================================
# eco_spares.py : logic change mapped onto spare cells
# ===========================================================================

import argparse
import math
import re
import sys
from collections import defaultdict

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from eco_cone import CLOCK_PINS, MASK, WIDTH, Flat, Parser, Values, layout_name, lef_directions, liberty_functions, seed

SPARE = re.compile(r"^spare_(\d+)_(\d+)_(\w+)$")

# Spare kind, pins of the two inputs, output pin and the tie of a pin left
# on the group's tie nets, for each gate function
FUNCTIONS = {
    "nand2": ("nand2", ["A", "B"], "Y", {}),
    "nor2":  ("nor2",  ["A", "B"], "Y", {}),
    "xor2":  ("xor2",  ["A", "B"], "X", {}),
    "inv":   ("inv",   ["A"],      "Y", {}),
    "buf":   ("buf",   ["A"],      "X", {}),
    "or2":   ("mux2",  ["S", "A0"], "X", {"A1": "high"}),
    "and2":  ("mux2",  ["S", "A1"], "X", {"A0": "low"}),
    "mux2":  ("mux2",  ["S", "A0", "A1"], "X", {}),
}


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

def read_gates(path):
    """Taps, gates, flops and sinks of the list, and the order in which its
    gates and flops take their spares"""
    taps, gates, flops, sinks, order = {}, [], [], [], []
    for number, line in enumerate(open(path), start=1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        kind = words[0]
        if kind == "tap" and len(words) == 3:
            taps[words[1]] = words[2]
        elif kind == "gate" and len(words) >= 4 and words[2] in FUNCTIONS \
                and len(words) - 3 == len(FUNCTIONS[words[2]][1]):
            gates.append((words[1], words[2], words[3:]))
            order.append(words[1])
        elif kind == "flop" and len(words) == 5:
            flops.append((words[1], words[2], words[3], words[4]))
            order.append(words[1])
        elif kind == "sink" and len(words) == 4:
            sinks.append((words[1], words[2], words[3]))
        else:
            sys.exit(f"eco_spares: {path}:{number}: cannot read {line.strip()!r}")
    return taps, gates, flops, sinks, order


def read_taken(paths):
    """Spares that earlier changes use, from their lists of used spares"""
    taken = set()
    for path in paths or []:
        for line in open(path):
            words = line.split("#", 1)[0].split()
            if words:
                taken.add(words[0])
    return taken


def rename_registers(new, old):
    """A register that the change gave another flop type keeps its place in
    the layout, but synthesis names it by the new type after the $. It
    takes the old name where the part before the $ matches one old
    register alone."""
    old_by_base = defaultdict(list)
    for name in old.cells:
        if old.is_sequential(name):
            old_by_base[name.split("$")[0]].append(name)
    renamed = {}
    for name in sorted(new.cells):
        if not new.is_sequential(name) or name in old.cells:
            continue
        matches = old_by_base.get(name.split("$")[0], [])
        if len(matches) == 1 and matches[0] not in new.cells:
            renamed[name] = matches[0]
    for name, old_name in renamed.items():
        new.cells[old_name] = new.cells.pop(name)
    if renamed:
        new.finish()
    return renamed


def read_places(path):
    """Lower-left corner of every component in microns, and its master"""
    places = {}
    units = None
    inside = False
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = pattern.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                places[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    if not units or not places:
        sys.exit(f"eco_spares: no units or components in {path}")
    return places


def read_sizes(paths):
    sizes = {}
    macro = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


# ---------------------------------------------------------------------------
# Comparison of two cones
# ---------------------------------------------------------------------------

EXHAUSTIVE = WIDTH.bit_length() - 1
EXHAUSTIVE_MOST = EXHAUSTIVE + 6


def compare(first, first_net, second, second_net, functions, renamed=None):
    """Whether two nets compute the same function of the registers and
    ports, and how that was found. Cones of up to 20 leaves are simulated
    for every input combination, 16,384 in a pass; larger ones under the
    random draw."""
    renamed = renamed or {}
    probe = [Values(first, functions), Values(second, functions)]
    keys = []
    for index, (values_of, net) in enumerate(zip(probe, (first_net, second_net))):
        leaves = values_of.support(net, EXHAUSTIVE_MOST)
        if leaves is None:
            keys = None
            break
        keys.append({(renamed.get(values_of.leaf_key(leaf), values_of.leaf_key(leaf)) if index else
                      values_of.leaf_key(leaf)): leaf for leaf in leaves})
    if keys is not None and len(set(keys[0]) | set(keys[1])) <= EXHAUSTIVE_MOST:
        order = sorted(set(keys[0]) | set(keys[1]))
        patterns = []
        for bit in range(EXHAUSTIVE):
            pattern = 0
            for index in range(WIDTH):
                if (index >> bit) & 1:
                    pattern |= 1 << index
            patterns.append(pattern)
        passes = 1 << max(0, len(order) - EXHAUSTIVE)
        for step in range(passes):
            values = [Values(first, functions), Values(second, functions)]
            for bit, key in enumerate(order):
                if bit < EXHAUSTIVE:
                    value = patterns[bit]
                else:
                    value = MASK if (step >> (bit - EXHAUSTIVE)) & 1 else 0
                for values_of, leaves in zip(values, keys):
                    if key in leaves:
                        values_of.memo[leaves[key]] = value
            if values[0].of(first_net) != values[1].of(second_net):
                return False, f"every combination of {len(order)} leaves"
        return True, f"every combination of {len(order)} leaves"
    values = [Values(first, functions), Values(second, functions)]
    for key, register in renamed.items():
        for net, driver in second.drivers.items():
            if driver[0] != "port" and f"register {driver[0]} {driver[1]}" == key:
                values[1].memo[net] = seed(register)
    return values[0].of(first_net) == values[1].of(second_net), "random draw"


# ---------------------------------------------------------------------------
# Mapping
# ---------------------------------------------------------------------------

class Layout:
    def __init__(self, flat, places, sizes):
        self.flat = flat
        self.places = places
        self.sizes = sizes

    def centre(self, cell):
        master, x, y = self.places[cell]
        width, height = self.sizes.get(master, (0.0, 0.0))
        return (x + width / 2, y + height / 2)

    def pin_points(self, net):
        points = [self.centre(name) for name, _ in self.flat.loads.get(net, []) if name in self.places]
        driver = self.flat.drivers.get(net)
        if driver and driver[0] != "port" and driver[0] in self.places:
            points.append(self.centre(driver[0]))
        return points


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def mean(points):
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


def hpwl(points):
    if len(points) < 2:
        return 0.0
    return max(p[0] for p in points) - min(p[0] for p in points) + max(p[1] for p in points) - min(p[1] for p in points)


def main():
    parser = argparse.ArgumentParser(description="Map a netlist change onto the spare cells of a routed layout")
    parser.add_argument("--old", required=True, help="synthesized netlist of the layout's release")
    parser.add_argument("--new", required=True, help="synthesized netlist of the change")
    parser.add_argument("--layout", required=True, help="netlist of the routed layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--gates", required=True, help="gate list of the change")
    parser.add_argument("--patch", required=True, help="Tcl list file of the connections")
    parser.add_argument("--used", required=True, help="used spares, one a line")
    parser.add_argument("--report", required=True)
    parser.add_argument("--wires", required=True, help="estimated wire length of each changed net")
    parser.add_argument("--exclude", help="spares that the router found without pin access, one a line")
    parser.add_argument("--fanout-limit", type=int, default=8, help="most loads of a tapped net")
    parser.add_argument("--prefix", default="rev3", help="start of the new nets' names")
    parser.add_argument("--taken", nargs="*", help="lists of spares that earlier changes use")
    args = parser.parse_args()

    sys.setrecursionlimit(10000)
    directions = lef_directions(args.lef)
    functions = liberty_functions(args.liberty)

    # A constant 1 stands for every draw, not the lowest only
    for master, pins in functions.items():
        for pin, code in pins.items():
            if eval(code, {}, {}) if not code.co_names else False:
                pins[pin] = compile(f"(1 << {WIDTH}) - 1", f"{master}/{pin}", "eval")

    def flat_of(path):
        with open(path) as stream:
            return Flat(Parser(stream.read()).modules(), args.top, directions)

    old, new, layout = flat_of(args.old), flat_of(args.new), flat_of(args.layout)
    retyped = rename_registers(new, old)
    old_values, new_values = Values(old, functions), Values(new, functions)
    report = []

    # Registers of the change, from the two synthesized netlists. A deep
    # decode can escape the random draw, so a cone whose leaves differ is
    # compared again, over every combination where it has few leaves.
    def leaf_keys(values, net):
        leaves = values.support(net, 64)
        return None if leaves is None else frozenset(values.leaf_key(leaf) for leaf in leaves)

    added, changed = [], {}
    for name in sorted(new.cells):
        if not new.is_sequential(name):
            continue
        if name not in old.cells:
            added.append(name)
            continue
        old_inputs = dict(old.inputs(name))
        pins = [pin for pin, net in new.inputs(name)
                if pin not in old_inputs or new_values.of(net) != old_values.of(old_inputs[pin])
                or (leaf_keys(new_values, net) != leaf_keys(old_values, old_inputs[pin])
                    and not compare(new, net, old, old_inputs[pin], functions)[0])]
        if pins:
            changed[name] = pins
    removed = sorted(name for name in old.cells if old.is_sequential(name) and name not in new.cells)
    report.append("Logic difference of the synthesized netlists")
    report.append(f"  old netlist {len(old.cells)} cells, new netlist {len(new.cells)} cells")
    for name in added:
        report.append(f"  new register      {name} ({new.cells[name][0]})")
    for name, pins in changed.items():
        report.append(f"  changed register  {name} pins {' '.join(pins)}")
    for name in removed:
        report.append(f"  removed register  {name}")
    for name, old_name in retyped.items():
        report.append(f"  register {old_name} is {name} in the new netlist")

    # Output ports whose function the change alters
    changed_ports = []
    for port, (net, direction) in sorted(new.ports.items()):
        if direction != "output" or port not in old.ports:
            continue
        old_net = old.ports[port][0]
        if new_values.of(net) != old_values.of(old_net) or (
                leaf_keys(new_values, net) != leaf_keys(old_values, old_net)
                and not compare(new, net, old, old_net, functions)[0]):
            changed_ports.append(port)
    for port in changed_ports:
        report.append(f"  changed output    {port}")

    def support_names(values, flat, net):
        leaves = values.support(net, 64)
        if leaves is None:
            return ["more than 64 leaves"]
        return sorted(values.leaf_key(leaf).split()[1].split("$")[0] for leaf in leaves)

    for name in added + list(changed):
        for pin, net in new.inputs(name):
            if pin in CLOCK_PINS or (name in changed and pin not in changed[name]):
                continue
            report.append(f"    {name.split('$')[0]} {pin} reads: {', '.join(support_names(new_values, new, net))}")

    # Gate list
    taps, gates, flops, sinks, order = read_gates(args.gates)
    net_by_name = {}
    for net, name in layout.names.items():
        net_by_name[name] = net
    # A tap names a net, or the pin of a cell (pin:CELL/PIN) whose net it is
    for name, net_name in list(taps.items()):
        if net_name.startswith("pin:"):
            cell, _, pin = net_name[4:].rpartition("/")
            net = layout.cells.get(cell, (None, {}))[1].get(pin)
            if net is None or isinstance(net, str) or net not in layout.names:
                sys.exit(f"eco_spares: tap {name}: no net on pin {net_name[4:]} in {args.layout}")
            taps[name] = layout.names[net]
        elif net_name not in net_by_name:
            sys.exit(f"eco_spares: tap {name}: no net {net_name} in {args.layout}")
    registers = {flop[3] for flop in flops}
    expected = set(added) | set(changed)
    for cell, pin, signal in sinks:
        if cell not in layout.cells:
            sys.exit(f"eco_spares: sink {cell} is no cell of {args.layout}")
    # Sinks on gates feed registers or ports, whose cones are compared below
    listed = registers | {sink[0] for sink in sinks if layout.is_sequential(sink[0])}
    if expected != listed:
        sys.exit(f"eco_spares: the gate list changes {sorted(listed)}, the netlists {sorted(expected)}")

    places = read_places(args.def_file)
    sizes = read_sizes(args.lef)
    where = Layout(layout, places, sizes)

    # Spares by kind, and what is used already
    spares = defaultdict(list)
    for cell, (master, x, y) in places.items():
        match = SPARE.match(cell)
        if match:
            spares[match.group(3)].append(cell)
    if not spares:
        sys.exit("eco_spares: no spare cells in the layout")

    # Places: each gate and flop between the pins that it reads and drives,
    # found by a few rounds of averaging, then the nearest unused spare
    signals = {name: ("tap", taps[name]) for name in taps}
    for name, function, inputs in gates:
        signals[name] = ("gate", function, inputs)
    for name, data, reset, register in flops:
        signals[name] = ("flop", data, reset, register)
    for name, kind in signals.items():
        pass
    for signal_name, definition in signals.items():
        if definition[0] == "gate":
            for item in definition[2]:
                if item not in signals:
                    sys.exit(f"eco_spares: gate {signal_name} reads unknown signal {item}")
    anchors = defaultdict(list)
    for register, pin, signal in sinks:
        anchors[signal].append(where.centre(register.replace("\\", "")))
    for name in taps:
        anchors[name] = where.pin_points(net_by_name[taps[name]])
    target = {}
    for name, definition in signals.items():
        if definition[0] != "tap":
            target[name] = mean([point for tap in taps for point in anchors[tap]])
    links = defaultdict(list)
    for name, definition in signals.items():
        if definition[0] == "gate":
            for item in definition[2]:
                links[name].append(item)
                links[item].append(name)
        elif definition[0] == "flop":
            for item in definition[1:3]:
                links[name].append(item)
                links[item].append(name)
    for _ in range(50):
        for name in target:
            points = list(anchors.get(name, []))
            for other in links[name]:
                if signals[other][0] == "tap":
                    points.append(mean(anchors[other]))
                else:
                    points.append(target[other])
            if points:
                target[name] = mean(points)

    chosen = {}
    used = set()
    taken = read_taken(args.taken)
    for cell in sorted(taken):
        if not SPARE.match(cell) or cell not in places:
            sys.exit(f"eco_spares: an earlier change's list names {cell}, which is no spare of the layout")
    if taken:
        report.append("")
        report.append(f"Spares that earlier changes use: {len(taken)}")
    if args.exclude:
        for line in open(args.exclude):
            words = line.split("#", 1)[0].split()
            if words:
                if not SPARE.match(words[0]) or words[0] not in places:
                    sys.exit(f"eco_spares: {args.exclude} names {words[0]}, which is no spare of the layout")
                used.add(words[0])
        if used:
            report.append("")
            report.append(f"Spares left out for want of pin access: {', '.join(sorted(used))}")
    used |= taken
    for name in order:
        definition = signals[name]
        kind = "flop" if definition[0] == "flop" else FUNCTIONS[definition[1]][0]
        candidates = [cell for cell in spares[kind] if cell not in used]
        if not candidates:
            sys.exit(f"eco_spares: no unused {kind} spare left for {name}")
        best = min(candidates, key=lambda cell: (distance(where.centre(cell), target[name]), cell))
        chosen[name] = best
        used.add(best)

    # Each tap read from the copy of its signal with a pin nearest to the
    # spare, among the nets that carry it through buffers and inverter pairs
    def buffer_output(cell, inverted):
        master, pins = layout.cells[cell]
        if re.match(r"^sg13g2_buf_", master):
            return pins.get("X"), inverted
        if re.match(r"^sg13g2_inv_", master):
            return pins.get("Y"), not inverted
        return None, inverted

    def copies(net):
        root, inverted = net, False
        while True:
            driver = layout.drivers.get(root)
            if not driver or driver[0] == "port":
                break
            master, pins = layout.cells[driver[0]]
            if not re.match(r"^sg13g2_(buf|inv)_", master):
                break
            inverted = inverted != master.startswith("sg13g2_inv_")
            root = pins["A"]
        found = set()
        queue = [(root, inverted)]
        seen = {root}
        while queue:
            current, flipped = queue.pop()
            if not flipped:
                found.add(current)
            for cell, pin in layout.loads.get(current, []):
                output, out_flipped = buffer_output(cell, flipped)
                if output is None or pin != "A" or output in seen or SPARE.match(cell):
                    continue
                seen.add(output)
                queue.append((output, out_flipped))
        return found

    # A tap may not take a net past the cells' fanout limit, counting the
    # loads that earlier taps of this change gave it.
    added_loads = defaultdict(int)

    def tap_net(name, reader):
        base = net_by_name[taps[name]]
        if SPARE.match(chosen.get(reader, "")) is None:
            return base
        candidates = [net for net in copies(base) | {base}
                      if len(layout.loads.get(net, [])) + added_loads[net] < args.fanout_limit]
        if not candidates:
            sys.exit(f"eco_spares: every copy of tap {name} has {args.fanout_limit} loads already")
        place = where.centre(chosen[reader])

        def nearest(net):
            points = where.pin_points(net)
            return min((distance(point, place) for point in points), default=math.inf)
        net = min(sorted(candidates, key=lambda net: layout.names.get(net, "")), key=nearest)
        added_loads[net] += 1
        return net

    # Connections, checked by simulation of the patched layout netlist
    connections = []
    new_nets = {}
    for name, definition in signals.items():
        if definition[0] != "tap":
            new_nets[name] = f"{args.prefix}_{name}"

    def source(item, reader):
        if signals[item][0] == "tap":
            net = tap_net(item, reader)
            return ("existing", layout.names[net])
        return ("new", new_nets[item])

    for name, function, inputs in gates:
        kind, pins, output, ties = FUNCTIONS[function]
        cell = chosen[name]
        group = cell.rsplit("_", 1)[0]
        for pin, item in zip(pins, inputs):
            connections.append((cell, pin) + source(item, name))
        for pin, tie in ties.items():
            connections.append((cell, pin, "existing", f"{group}_{tie}"))
        connections.append((cell, output, "new", new_nets[name]))
    for name, data, reset, register in flops:
        cell = chosen[name]
        connections.append((cell, "D") + source(data, name))
        connections.append((cell, "RESET_B") + source(reset, name))
    flop_outputs = {}
    for name, data, reset, register in flops:
        cell = chosen[name]
        q_net = layout.cells[cell][1]["Q"]
        flop_outputs[name] = layout.names.get(q_net)
        if flop_outputs[name] is None:
            sys.exit(f"eco_spares: spare flop {cell} has no output net")
    for register, pin, signal in sinks:
        connections.append((register, pin) + source(signal, register))

    # A flop's output keeps its scan chain net, which gains the loads.
    def resolve(kind, value):
        for name, net_name in new_nets.items():
            if value == net_name and name in flop_outputs:
                return "existing", flop_outputs[name]
        return kind, value

    connections = [(cell, pin) + resolve(kind, value) for cell, pin, kind, value in connections]

    # Patched layout netlist: the same cells, the new connections
    created = {}
    for cell, pin, kind, value in connections:
        if cell not in layout.cells:
            sys.exit(f"eco_spares: no cell {cell} in the layout netlist")
        if kind == "existing":
            if value not in net_by_name:
                sys.exit(f"eco_spares: no net {value} in the layout netlist")
            net = net_by_name[value]
        else:
            if value not in created:
                created[value] = layout.new_net()
            net = created[value]
        master, pins = layout.cells[cell]
        if pin not in pins and layout.direction(master, pin) is None:
            sys.exit(f"eco_spares: no pin {pin} on {cell}")
        pins[pin] = net
    layout.finish()
    renamed = {}
    for name, data, reset, register in flops:
        renamed[f"register {chosen[name]} Q"] = f"register {register} Q"
    new_register = {register: name for name, data, reset, register in flops}
    failures = []
    methods = {}
    for register in sorted(expected):
        cell = chosen[new_register[register]] if register in new_register else register
        layout_inputs = dict(layout.inputs(cell))
        for pin, net in new.inputs(register):
            if pin in CLOCK_PINS or pin in ("SCE", "SCD"):
                continue
            if pin not in layout_inputs:
                failures.append(f"{cell} has no pin {pin}")
                continue
            equal, method = compare(new, net, layout, layout_inputs[pin], functions, renamed)
            methods[(register, pin)] = (equal, method)
            if not equal:
                failures.append(f"{cell} {pin} differs from {register} {pin} of the new netlist")
    for port in changed_ports:
        if port not in layout.ports:
            failures.append(f"no output port {port} in the layout netlist")
            continue
        equal, method = compare(new, new.ports[port][0], layout, layout.ports[port][0], functions, renamed)
        methods[(f"port {port}", "")] = (equal, method)
        if not equal:
            failures.append(f"output {port} differs from the new netlist's")
    report.append("")
    report.append("Check of the patched layout netlist against the new netlist, by simulation")
    for (register, pin), (equal, method) in sorted(methods.items()):
        report.append(f"  {register.split('$')[0] + ' ' + pin:50s} {'equal' if equal else 'differs':8s} {method}")

    # Report of the mapping
    report.append("")
    report.append("Gates on spares")
    report.append(f"  {'signal':15s} {'function':8s} {'spare':20s} {'x um':>8s} {'y um':>8s}  inputs")
    for name, definition in signals.items():
        if definition[0] == "tap":
            continue
        cell = chosen[name]
        x, y = where.centre(cell)
        inputs = definition[2] if definition[0] == "gate" else list(definition[1:3])
        function = definition[1] if definition[0] == "gate" else "flop"
        report.append(f"  {name:15s} {function:8s} {cell:20s} {x:8.1f} {y:8.1f}  {' '.join(inputs)}")
    report.append("")
    report.append("Existing nets tapped")
    for cell, pin, kind, value in connections:
        if kind == "existing" and not value.startswith("spare_"):
            report.append(f"  {value:40s} -> {cell}/{pin}")
    report.append("")
    report.append("Estimated wire length of each changed net (half perimeter of its pins)")
    touched = sorted({value for _, _, _, value in connections})
    total = 0.0
    lengths = {}
    for value in touched:
        net = net_by_name.get(value, created.get(value))
        length = hpwl(where.pin_points(net))
        lengths[value] = length
        total += length
        report.append(f"  {value:40s} {length:8.1f} um")
    report.append(f"  {'total':40s} {total:8.1f} um")

    with open(args.patch, "w") as stream:
        stream.write(f"# generated by scripts/eco_spares.py from {args.gates}\n")
        for cell, pin, kind, value in connections:
            stream.write(f"{{{layout_name(cell)}}} {pin} {kind} {{{layout_name(value)}}}\n")
    with open(args.wires, "w") as stream:
        stream.write("# generated by scripts/eco_spares.py: half perimeter of each changed net in um\n")
        for value, length in sorted(lengths.items()):
            stream.write(f"{{{layout_name(value)}}} {length:.1f}\n")
    with open(args.used, "w") as stream:
        stream.write("# generated by scripts/eco_spares.py: spares used by the change\n")
        for name, definition in signals.items():
            if definition[0] == "tap":
                continue
            function = definition[1] if definition[0] == "gate" else "flop"
            stream.write(f"{chosen[name]}\t{function} {name}\n")
    with open(args.report, "w") as stream:
        stream.write("\n".join(report) + "\n")
        if failures:
            stream.write("\n" + "\n".join(f"MISS {failure}" for failure in failures) + "\n")
    print("\n".join(report))
    if failures:
        print("\n".join(f"MISS {failure}" for failure in failures))
        sys.exit(1)
    print(f"eco_spares: {len(chosen)} spares used, {len(connections)} connections, patched netlist equal by simulation")


if __name__ == "__main__":
    main()
