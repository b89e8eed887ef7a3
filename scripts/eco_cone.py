#!/usr/bin/env python3
# ===========================================================================
# eco_cone.py : changed registers and their fan-in cones
# ===========================================================================

import argparse
import hashlib
import random
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(sg13g2_(s?df|dlh|dll|s?lgcp|sighold)|RM_)")
GATE = re.compile(r"^sg13g2_s?lgcp")
CLOCK_PINS = {"CLK", "A_CLK"}

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=\#])
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<space>\s+)
""", re.VERBOSE | re.DOTALL)


# ---------------------------------------------------------------------------
# Structural Verilog
# ---------------------------------------------------------------------------

def tokens(text):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise SyntaxError(f"netlist: cannot read {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        result.append((kind, value))
    return result


def constant_bits(text):
    if "'" not in text:
        value = int(text)
        return [str((value >> bit) & 1) for bit in range(31, -1, -1)]
    width, rest = text.split("'")
    base = rest[0].lower()
    digits = rest[1:].replace("_", "")
    width = int(width) if width else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else "xxxx" for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "0")[-width:]
    return list(bits)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.directions = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, text):
        self.items = tokens(text)
        self.at = 0

    def peek(self, offset=0):
        index = self.at + offset
        return self.items[index] if index < len(self.items) else (None, None)

    def take(self, expected=None):
        kind, value = self.items[self.at]
        if expected is not None and value != expected:
            raise SyntaxError(f"netlist: expected {expected} at {value!r} (token {self.at})")
        self.at += 1
        return value

    def modules(self):
        found = {}
        while self.at < len(self.items):
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                value = self.take()
                if value != ",":
                    module.ports.append(value)
            self.take(")")
        self.take(";")
        while True:
            value = self.peek()[1]
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire", "reg", "tri"):
                self.declaration(module)
            elif value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take()
        bus = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            bus = (msb, lsb)
        while True:
            name = self.take()
            if bus is not None:
                module.ranges[name] = bus
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if self.take() == ";":
                return

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while self.peek()[1] != "}":
                if self.peek()[1] == ",":
                    self.take()
                    continue
                bits.extend(self.expression(module))
            self.take("}")
            return bits
        if kind == "number":
            return [("const", bit) for bit in constant_bits(self.take())]
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            first = int(self.take())
            if self.peek()[1] == ":":
                self.take()
                second = int(self.take())
                self.take("]")
                step = -1 if first >= second else 1
                return [("net", f"{name}[{index}]") for index in range(first, second + step, step)]
            self.take("]")
            return [("net", f"{name}[{first}]")]
        return [("net", bit) for bit in module.bits(name)]

    def instance(self, module):
        master = self.take()
        if self.peek()[1] == "#":
            raise SyntaxError(f"netlist: parameters on {master} are not read")
        name = self.take()
        self.take("(")
        connections = []
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            connections.append((pin, bits))
        self.take(")")
        self.take(";")
        module.instances.append((master, name, connections))


# ---------------------------------------------------------------------------
# Flat netlist
# ---------------------------------------------------------------------------

class Flat:
    """Cells of a hierarchical netlist under flat names, nets joined across
    module ports. A net is an integer; constants are the strings 0 and 1."""

    def __init__(self, modules, top, directions):
        self.modules = modules
        self.directions = directions
        self.parent = []
        self.cells = {}
        self.ports = {}
        self.names = {}
        self.constants = {}
        top_module = modules[top]
        scope = {}
        for port in top_module.ports:
            for bit in top_module.bits(port):
                scope[bit] = self.new_net()
                self.ports[bit] = (scope[bit], top_module.directions[port])
        self.expand(top_module, "", scope)
        self.finish()

    def new_net(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, net):
        if isinstance(net, str):
            return net
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return first
        if isinstance(first, str) or isinstance(second, str):
            constant = first if isinstance(first, str) else second
            other = second if constant is first else first
            if isinstance(other, str):
                if other != constant:
                    raise ValueError("netlist: constants 0 and 1 joined")
                return constant
            self.constants[other] = constant
            return other
        self.parent[second] = first
        return first

    def net_of(self, scope, item):
        kind, value = item
        if kind == "const":
            return value if value in "01" else "0"
        if value not in scope:
            scope[value] = self.new_net()
        return scope[value]

    def expand(self, module, path, scope):
        for left, right in module.assigns:
            for left_bit, right_bit in zip(left, right):
                self.join(self.net_of(scope, left_bit), self.net_of(scope, right_bit))
        for master, name, connections in module.instances:
            full = path + name
            if master in self.modules:
                child = self.modules[master]
                child_scope = {}
                for pin, bits in connections:
                    port_bits = child.bits(pin)
                    if len(port_bits) != len(bits):
                        raise ValueError(f"netlist: {full}.{pin} has {len(bits)} bits for {len(port_bits)}")
                    for port_bit, bit in zip(port_bits, bits):
                        child_scope[port_bit] = self.net_of(scope, bit)
                self.expand(child, full + "/", child_scope)
            else:
                pins = {}
                for pin, bits in connections:
                    if len(bits) == 1:
                        pins[pin] = self.net_of(scope, bits[0])
                    else:
                        for index, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - index}]"] = self.net_of(scope, bit)
                self.cells[full] = (master, pins)
        for bit, net in scope.items():
            if not isinstance(net, str):
                self.names.setdefault(net, path + bit)

    def finish(self):
        for net, constant in list(self.constants.items()):
            self.constants[self.find(net)] = constant
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                net = self.resolve(net)
                pins[pin] = net
                if self.direction(master, pin) == "OUTPUT":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, (net, direction) in self.ports.items():
            net = self.resolve(net)
            self.ports[port] = (net, direction)
            if direction == "input":
                self.drivers.setdefault(net, ("port", port))
        names = {}
        for net, name in self.names.items():
            names.setdefault(self.resolve(net), name)
        self.names = names

    def resolve(self, net):
        net = self.find(net)
        if not isinstance(net, str) and net in self.constants:
            return self.constants[net]
        return net

    def direction(self, master, pin):
        try:
            return self.directions[master][pin]
        except KeyError:
            raise KeyError(f"netlist: no direction for {master}/{pin} in the LEF files") from None

    def is_sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))

    def inputs(self, name):
        master, pins = self.cells[name]
        return sorted((pin, net) for pin, net in pins.items() if self.direction(master, pin) != "OUTPUT")


def lef_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


# ---------------------------------------------------------------------------
# Cone values
# ---------------------------------------------------------------------------

BLOCK = 256
BLOCKS = 64
WIDTH = BLOCK * BLOCKS
MASK = (1 << WIDTH) - 1


def liberty_functions(path):
    """Output pin functions of the combinational cells, as Python
    expressions on the input pin names."""
    functions = defaultdict(dict)
    cell = pin = None
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                functions[cell][pin] = compile(text, f"{cell}/{pin}", "eval")
    return functions


def seed(key):
    """Random bits for one leaf, block by block. Even blocks share one bias
    for every leaf (ones or zeros in 2 to 32 of the draws), so that decodes
    of many bits are hit; odd blocks draw a bias for each leaf."""
    draw = random.Random(hashlib.sha256(key.encode()).digest())
    value = 0
    for block in range(BLOCKS):
        if block % 2 == 0:
            terms = 1 + (block // 2) % 5
            invert = (block // 10) % 2 == 1
        else:
            terms = draw.randint(1, 5)
            invert = draw.random() < 0.5
        word = draw.getrandbits(BLOCK)
        for _ in range(terms - 1):
            word &= draw.getrandbits(BLOCK)
        if invert:
            word = ~word & ((1 << BLOCK) - 1)
        value = (value << BLOCK) | word
    return value


class Values:
    """Each net's value under one random draw of the registers' outputs and
    the ports, the same draw for every netlist, so that two cones with equal
    values compute the same function whatever their gates."""

    def __init__(self, flat, functions):
        self.flat = flat
        self.functions = functions
        self.memo = {}
        self.supports = {}

    def support(self, net, limit):
        """Leaves of a net's cone, or None past the limit"""
        if isinstance(net, str):
            return frozenset()
        if net in self.supports:
            return self.supports[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            driver = self.flat.drivers.get(current)
            if driver is None or driver[0] == "port" or self.flat.is_sequential(driver[0]):
                self.supports[current] = frozenset([current])
                stack.pop()
                continue
            sources = [source for _, source in self.flat.inputs(driver[0]) if not isinstance(source, str)]
            pending = [source for source in sources if source not in self.supports]
            if pending:
                stack.extend(pending)
                continue
            leaves = set()
            for source in sources:
                if self.supports[source] is None:
                    leaves = None
                    break
                leaves |= self.supports[source]
            self.supports[current] = None if leaves is None or len(leaves) > limit else frozenset(leaves)
            stack.pop()
        return self.supports[net]

    def leaf_key(self, net):
        name, pin = self.flat.drivers[net]
        return f"port {pin}" if name == "port" else f"register {name} {pin}"

    def of(self, net):
        if isinstance(net, str):
            return MASK if net == "1" else 0
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            driver = self.flat.drivers.get(current)
            if driver is None:
                self.memo[current] = seed("undriven")
                stack.pop()
                continue
            name, pin = driver
            if name == "port":
                self.memo[current] = seed("port " + pin)
                stack.pop()
                continue
            if self.flat.is_sequential(name):
                self.memo[current] = seed(f"register {name} {pin}")
                stack.pop()
                continue
            pending = [source for _, source in self.flat.inputs(name)
                       if not isinstance(source, str) and source not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            master = self.flat.cells[name][0]
            try:
                function = self.functions[master][pin]
            except KeyError:
                raise KeyError(f"no function for {master}/{pin} in the Liberty file") from None
            inputs = {input_pin: self.of(source) for input_pin, source in self.flat.inputs(name)}
            self.memo[current] = eval(function, {}, inputs) & MASK
            stack.pop()
        return self.memo[net]


# ---------------------------------------------------------------------------
# Patch
# ---------------------------------------------------------------------------

def layout_name(flat_name):
    """Instance and net names as the layout database keeps them: brackets
    escaped below the unit's level."""
    return flat_name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description="Fan-in cones of the registers that a new netlist changes")
    parser.add_argument("--old", required=True, help="synthesized netlist of the layout's release")
    parser.add_argument("--new", required=True, help="synthesized netlist of the change")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files, for pin directions")
    parser.add_argument("--liberty", required=True, help="cell Liberty file, for cell functions")
    parser.add_argument("--prefix", default="rev2", help="stem of new cell and net names")
    parser.add_argument("--reuse_support", type=int, default=4,
                        help="nets of this many leaves or fewer are taken from the old netlist where equal")
    parser.add_argument("--layout", required=True,
                        help="netlist of the release's routed layout, in which a reused net must compute the same")
    parser.add_argument("--patch", required=True, help="Tcl list file of the edits")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    sys.setrecursionlimit(10000)
    directions = lef_directions(args.lef)
    with open(args.old) as stream:
        old = Flat(Parser(stream.read()).modules(), args.top, directions)
    with open(args.new) as stream:
        new = Flat(Parser(stream.read()).modules(), args.top, directions)
    with open(args.layout) as stream:
        layout = Flat(Parser(stream.read()).modules(), args.top, directions)
    functions = liberty_functions(args.liberty)
    old_values = Values(old, functions)
    new_values = Values(new, functions)
    layout_values = Values(layout, functions)
    layout_nets = {driver: net for net, driver in layout.drivers.items()}

    # Registers and gates whose inputs differ, and new ones
    added = []
    changed = {}
    for name in sorted(new.cells):
        if not new.is_sequential(name):
            continue
        if name not in old.cells:
            added.append(name)
            continue
        old_inputs = dict(old.inputs(name))
        pins = [pin for pin, net in new.inputs(name)
                if pin not in old_inputs or new_values.of(net) != old_values.of(old_inputs[pin])]
        if pins:
            changed[name] = pins
    removed = sorted(name for name in old.cells if old.is_sequential(name) and name not in new.cells)
    if removed:
        raise ValueError(f"registers removed by the change, such as {removed[0]}: not handled")

    # Small functions that the old netlist already computes, such as the
    # core reset and the scan enable, are taken from it. With so few leaves
    # the random draw covers every input combination, so equal values prove
    # equal functions.
    reuse = defaultdict(list)
    for net, driver in old.drivers.items():
        leaves = old_values.support(net, args.reuse_support)
        if leaves is None:
            continue
        key = (frozenset(old_values.leaf_key(leaf) for leaf in leaves), old_values.of(net))
        reuse[key].append(net)

    def reusable(net):
        if isinstance(net, str):
            return None
        leaves = new_values.support(net, args.reuse_support)
        if leaves is None:
            return None
        driver = new.drivers.get(net)
        if driver is None or driver[0] == "port" or new.is_sequential(driver[0]):
            return None
        if any(new.drivers[leaf][0] in added for leaf in leaves):
            return None
        key = (frozenset(new_values.leaf_key(leaf) for leaf in leaves), new_values.of(net))
        candidates = []
        for old_net in reuse.get(key, []):
            name, pin = old.drivers[old_net]
            # Layout repair rebuffers with inverters and moves loads between
            # copies of a signal, so a gate of the synthesized netlist can
            # compute another function in the layout. Only a net that the
            # layout computes the same is reused.
            layout_net = layout_nets.get((name, pin))
            if layout_net is None or layout_values.of(layout_net) != new_values.of(net):
                continue
            candidates.append(["port", pin] if name == "port" else [layout_name(name), pin])
        return candidates or None

    # Cones back to registers, ports and constants
    cone = set()
    reused = {}
    new_nets = {}
    lines = []

    def net_name(net):
        if net not in new_nets:
            new_nets[net] = f"{args.prefix}_net_{len(new_nets) + 1}"
        return new_nets[net]

    def reference(net):
        if isinstance(net, str):
            return ["constant", net]
        if net in reused:
            return ["existing"] + [" ".join(candidate) for candidate in reused[net]]
        driver = new.drivers.get(net)
        if driver is None:
            raise ValueError(f"undriven net {new.names.get(net, net)} in a cone")
        name, pin = driver
        if name == "port":
            return ["port", pin]
        if new.is_sequential(name) and name not in added:
            return ["register", layout_name(name), pin]
        return ["new", net_name(net)]

    def walk(net):
        stack = [net]
        while stack:
            current = stack.pop()
            if isinstance(current, str):
                continue
            driver = new.drivers.get(current)
            if driver is None or driver[0] == "port" or new.is_sequential(driver[0]) or driver[0] in cone:
                continue
            if current in reused:
                continue
            candidates = reusable(current)
            if candidates:
                reused[current] = candidates
                continue
            cone.add(driver[0])
            stack.extend(source for _, source in new.inputs(driver[0]))

    sinks = []
    for name in added:
        for pin, net in new.inputs(name):
            sinks.append((name, pin, net))
    for name, pins in changed.items():
        inputs = dict(new.inputs(name))
        sinks.extend((name, pin, inputs[pin]) for pin in pins)
    for name, pin, net in sinks:
        if pin not in CLOCK_PINS:
            walk(net)

    cell_names = {}
    for index, name in enumerate(sorted(cone), start=1):
        cell_names[name] = f"{args.prefix}_cell_{index}"

    def unit(name):
        return name.split("/")[0] if "/" in name else "top"

    for name in added:
        kind = "gate" if GATE.match(new.cells[name][0]) else "register"
        lines.append([kind, layout_name(name), new.cells[name][0], unit(name)])
    for name in sorted(cone):
        lines.append(["cell", cell_names[name], new.cells[name][0], unit(name)])

    def connect(instance, pin, net, existing):
        kind = "reconnect" if existing else "pin"
        lines.append([kind, instance, pin] + reference(net))

    for name in sorted(cone):
        master, pins = new.cells[name]
        for pin, net in sorted(pins.items()):
            if new.direction(master, pin) == "OUTPUT":
                if new.loads.get(net):
                    lines.append(["pin", cell_names[name], pin, "new", net_name(net)])
            else:
                connect(cell_names[name], pin, net, False)
    for name, pin, net in sinks:
        master = new.cells[name][0]
        if pin in CLOCK_PINS:
            driver = new.drivers.get(net)
            if driver and driver[0] in added and GATE.match(new.cells[driver[0]][0]):
                lines.append(["clock", layout_name(name), pin, "gate", layout_name(driver[0])])
            elif driver and driver[0] == "port":
                lines.append(["clock", layout_name(name), pin, "root", driver[1]])
            else:
                raise ValueError(f"clock of {name} comes from {driver}, neither a new gate nor a port")
            continue
        connect(layout_name(name), pin, net, name not in added)
    for name in added:
        master, pins = new.cells[name]
        for pin, net in sorted(pins.items()):
            if new.direction(master, pin) == "OUTPUT" and new.loads.get(net):
                lines.append(["pin", layout_name(name), pin, "new", net_name(net)])

    with open(args.patch, "w") as stream:
        stream.write("# generated by scripts/eco_cone.py\n")
        for line in lines:
            stream.write(" ".join(tcl_word(str(word)) for word in line) + "\n")

    units = defaultdict(int)
    for name in sorted(cone):
        units[unit(name)] += 1
    with open(args.report, "w") as stream:
        stream.write(f"old netlist       {len(old.cells):7d} cells\n")
        stream.write(f"new netlist       {len(new.cells):7d} cells\n")
        stream.write(f"new registers     {sum(1 for name in added if not GATE.match(new.cells[name][0])):7d}\n")
        stream.write(f"new clock gates   {sum(1 for name in added if GATE.match(new.cells[name][0])):7d}\n")
        stream.write(f"changed registers {len(changed):7d}\n")
        stream.write(f"cone cells        {len(cone):7d}\n")
        stream.write(f"new nets          {len(new_nets):7d}\n")
        stream.write(f"reused nets       {len(reused):7d}\n\n")
        stream.write("Cone cells by unit of the new netlist\n")
        for unit, count in sorted(units.items()):
            stream.write(f"  {unit:30s} {count:6d}\n")
        stream.write("\nChanged registers and their pins\n")
        for name, pins in changed.items():
            stream.write(f"  {name:60s} {' '.join(pins)}\n")
        stream.write("\nNew registers and clock gates\n")
        for name in added:
            stream.write(f"  {name:60s} {new.cells[name][0]}\n")
    print(f"eco cone: {len(added)} new registers and gates, {len(changed)} changed registers, "
          f"{len(cone)} cone cells")


if __name__ == "__main__":
    main()
