#!/usr/bin/env python3
# ===========================================================================
# scan_chains.py : scan chains of a stitched netlist and shift results
# ===========================================================================

import argparse
import re
import sys
from pathlib import Path

CHAINS = 16
SCAN_DATA_PIN = "SCD"
SCAN_OUTPUT_PIN = "Q"
CUT_VALUE = "1'b0"

# Cells that pass a scan or clock signal on unchanged, with their input
# and output pins and whether they invert.
PASS_CELLS = (
    (re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$"), "A", "X", False),
    (re.compile(r"sg13g2_inv_\d+$"), "A", "Y", True),
)
# Clock gates pass the clock from CLK to GCLK.
GATE_CELLS = re.compile(r"sg13g2_(s?lgcp)_\d+$")

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[.,;:()\[\]{}=])
""", re.VERBOSE | re.DOTALL)


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

class Netlist:
    """Instances, their pin nets and the assign aliases of one flat module."""

    def __init__(self, text):
        self.text = text
        self.instances = {}
        self.alias = {}
        self.parse()
        self.loads = {}
        self.drivers = {}
        for name, instance in self.instances.items():
            for pin, net in instance["pins"].items():
                if net is None:
                    continue
                net = self.resolve(net)
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def statements(self):
        start = 0
        tokens = []
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind == "space":
                continue
            value = match.group(kind)
            if kind == "escaped":
                value = value[1:]
            if not tokens:
                start = match.start()
            if value == ";" and kind == "symbol":
                yield start, match.end(), tokens
                tokens = []
            else:
                tokens.append((kind, value))

    @staticmethod
    def net_at(tokens, index):
        """The net named at tokens[index], with its bit select, and the next index."""
        kind, value = tokens[index]
        if kind == "number":
            return value, index + 1
        if kind not in ("name", "escaped"):
            return None, index
        index += 1
        while index + 2 < len(tokens) and tokens[index][1] == "[" and tokens[index + 2][1] == "]":
            value += "[%s]" % tokens[index + 1][1]
            index += 3
        return value, index

    def parse(self):
        for start, end, tokens in self.statements():
            head = tokens[0][1] if tokens else ""
            if head == "assign":
                target, index = self.net_at(tokens, 1)
                source, _ = self.net_at(tokens, index + 1)
                if target is not None and source is not None:
                    self.alias[target] = source
                continue
            if head in ("module", "endmodule", "input", "output", "inout", "wire", "supply0", "supply1"):
                continue
            if len(tokens) < 3 or tokens[2][1] != "(":
                continue
            pins = {}
            index = 3
            while index < len(tokens):
                if tokens[index][1] == "." and index + 2 < len(tokens) and tokens[index + 2][1] == "(":
                    pin = tokens[index + 1][1]
                    index += 3
                    if tokens[index][1] == ")":
                        pins[pin] = None
                    else:
                        net, index = self.net_at(tokens, index)
                        pins[pin] = net
                index += 1
            self.instances[tokens[1][1]] = {"cell": tokens[0][1], "pins": pins, "span": (start, end)}

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def passing(self, name):
        cell = self.instances[name]["cell"]
        for pattern, source, target, inverts in PASS_CELLS:
            if pattern.match(cell):
                return source, target, inverts
        return None

    def is_scan_flop(self, name):
        return SCAN_DATA_PIN in self.instances[name]["pins"]

    def pin_net(self, name, pin):
        net = self.instances[name]["pins"].get(pin)
        return None if net is None else self.resolve(net)


# ---------------------------------------------------------------------------
# Chain tracing
# ---------------------------------------------------------------------------

def successors(netlist, net):
    """Scan flops whose SCD the net reaches through pass cells, and the nets on the way."""
    flops = []
    nets = {net: False}
    pending = [net]
    while pending:
        current = pending.pop()
        for name, pin in netlist.loads.get(current, []):
            passing = netlist.passing(name)
            if pin == SCAN_DATA_PIN and netlist.is_scan_flop(name):
                flops.append((name, nets[current]))
            elif passing and pin == passing[0]:
                target = netlist.pin_net(name, passing[1])
                if target is not None and target not in nets:
                    nets[target] = nets[current] ^ passing[2]
                    pending.append(target)
    return flops, nets


def forward(netlist, net, scan_out):
    """Scan flops reached from net through SCD and Q, until scan_out."""
    flops = []
    inverted = False
    seen = set()
    while True:
        following, nets = successors(netlist, net)
        if not following:
            if scan_out in nets:
                return flops, inverted ^ nets[scan_out], None
            return flops, inverted, "breaks after %d flops, at net %s" % (len(flops), net)
        if len(following) > 1:
            return flops, inverted, "forks at net %s" % net
        flop, inverts = following[0]
        if flop in seen:
            return flops, inverted, "loops at %s" % flop
        seen.add(flop)
        flops.append(flop)
        inverted ^= inverts
        net = netlist.pin_net(flop, SCAN_OUTPUT_PIN)
        if net is None:
            return flops, inverted, "%s has no output net" % flop


def backward(netlist, net):
    """Scan flops that reach net, walking from their Q back through SCD."""
    flops = []
    seen = set()
    while net in netlist.drivers:
        name, pin = netlist.drivers[net]
        passing = netlist.passing(name)
        if passing and pin == passing[1]:
            net = netlist.pin_net(name, passing[0])
        elif netlist.is_scan_flop(name) and pin == SCAN_OUTPUT_PIN and name not in seen:
            seen.add(name)
            flops.append(name)
            net = netlist.pin_net(name, SCAN_DATA_PIN)
        else:
            break
    flops.reverse()
    return flops


def clock_port(netlist, flop, ports):
    net = netlist.pin_net(flop, "CLK")
    for _ in range(64):
        if net is None or net in ports:
            return net or "none"
        if net not in netlist.drivers:
            return net
        name, pin = netlist.drivers[net]
        passing = netlist.passing(name)
        if passing and pin == passing[1]:
            net = netlist.pin_net(name, passing[0])
        elif GATE_CELLS.match(netlist.instances[name]["cell"]) and pin == "GCLK":
            net = netlist.pin_net(name, "CLK")
        else:
            return "%s/%s" % (name, pin)
    return "unknown"


def trace(netlist):
    chains = []
    ports = {"clk", "axil_clk"}
    for index in range(CHAINS):
        scan_in = netlist.resolve("scan_in[%d]" % index)
        scan_out = netlist.resolve("scan_out[%d]" % index)
        head, inverted, problem = forward(netlist, scan_in, scan_out)
        chain = {"index": index, "flops": head, "inverted": inverted, "problem": problem}
        if problem and problem.startswith("breaks"):
            tail = backward(netlist, scan_out)
            if tail and not set(tail) & set(head):
                chain["problem"] += "; %d more flops lead to scan_out[%d]" % (len(tail), index)
                chain["flops"] = head + tail
        clocks = sorted({clock_port(netlist, flop, ports) for flop in chain["flops"]})
        chain["clock"] = " ".join(clocks) if clocks else "none"
        chains.append(chain)
    return chains


# ---------------------------------------------------------------------------
# Commands
# ---------------------------------------------------------------------------

def write_chains(chains, folder):
    with open(folder / "chains.tsv", "w") as table:
        table.write("chain\tclock\tlength\tinverted\tfirst\tlast\tproblem\n")
        for chain in chains:
            flops = chain["flops"]
            table.write("%d\t%s\t%d\t%d\t%s\t%s\t%s\n" % (
                chain["index"], chain["clock"], len(flops), chain["inverted"],
                flops[0] if flops else "-", flops[-1] if flops else "-", chain["problem"] or "-"))

    with open(folder / "chains.f", "w") as arguments:
        for chain in chains:
            arguments.write("+length_%d=%d\n" % (chain["index"], len(chain["flops"])))
            arguments.write("+inverted_%d=%d\n" % (chain["index"], int(chain["inverted"])))

    with open(folder / "orders.txt", "w") as orders:
        for chain in chains:
            orders.write("chain %d\n" % chain["index"])
            for flop in chain["flops"]:
                orders.write("  %s\n" % flop)


def read_chains(folder):
    chains = []
    with open(folder / "chains.tsv") as table:
        next(table)
        for line in table:
            index, clock, length, inverted, first, last, problem = line.rstrip("\n").split("\t")
            chains.append({"index": int(index), "clock": clock, "length": int(length),
                           "problem": None if problem == "-" else problem})
    return chains


def command_trace(args):
    netlist = Netlist(Path(args.netlist).read_text())
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    chains = trace(netlist)
    write_chains(chains, folder)
    scan_flops = sum(1 for name in netlist.instances if netlist.is_scan_flop(name))
    chained = sum(len(chain["flops"]) for chain in chains)
    print("scan: %s holds %d scan flops, %d of them on chains 0 to %d"
          % (args.netlist, scan_flops, chained, CHAINS - 1))
    for chain in chains:
        if chain["problem"]:
            print("scan: chain %d %s" % (chain["index"], chain["problem"]))
    return 0


def command_cut(args):
    text = Path(args.netlist).read_text()
    netlist = Netlist(text)
    chain = trace(netlist)[args.chain]
    if chain["problem"] or not chain["flops"]:
        print("scan: chain %d cannot be cut: %s" % (args.chain, chain["problem"] or "empty"))
        return 1
    flop = chain["flops"][len(chain["flops"]) // 2]
    start, end = netlist.instances[flop]["span"]
    statement, count = re.subn(r"\.%s\s*\([^()]*\)" % SCAN_DATA_PIN, ".%s(%s)" % (SCAN_DATA_PIN, CUT_VALUE),
                               text[start:end], count=1)
    if count != 1:
        print("scan: no %s pin found on %s" % (SCAN_DATA_PIN, flop))
        return 1
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text[:start] + statement + text[end:])
    print("scan: chain %d cut at flop %d of %d (%s), its %s tied to %s"
          % (args.chain, len(chain["flops"]) // 2 + 1, len(chain["flops"]), flop, SCAN_DATA_PIN, CUT_VALUE))
    return 0


def command_report(args):
    folder = Path(args.out)
    chains = read_chains(folder)
    results = {}
    finished = False
    log = (folder / "shift.log").read_text() if (folder / "shift.log").exists() else ""
    for line in log.splitlines():
        match = re.match(r"SHIFT chain (\d+) (PASS|FAIL): (.*)", line)
        if match:
            results[int(match.group(1))] = (match.group(2), match.group(3))
        if line.startswith("SHIFT DONE"):
            finished = True

    print("%-5s  %-8s  %6s  %-4s  %s" % ("Chain", "Clock", "Flops", "Run", "Result"))
    passed = 0
    for chain in chains:
        verdict, detail = results.get(chain["index"], ("FAIL", "no result from the simulation"))
        if chain["problem"]:
            verdict = "FAIL"
            detail = "%s; %s" % (chain["problem"], detail)
        passed += verdict == "PASS"
        print("%-5d  %-8s  %6d  %-4s  %s" % (chain["index"], chain["clock"], chain["length"], verdict, detail))

    if not finished:
        print("scan: the simulation did not finish; see %s" % (folder / "shift.log"))
    if passed == len(chains) and finished:
        print("SCAN SHIFT PASS: %d chains" % len(chains))
        return 0
    print("SCAN SHIFT FAIL: %d of %d chains pass" % (passed, len(chains)))
    return 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    trace_command = commands.add_parser("trace", help="trace the chains and write the shift run's arguments")
    trace_command.add_argument("netlist")
    trace_command.add_argument("--out", required=True)

    cut_command = commands.add_parser("cut", help="write a copy of the netlist with one chain cut")
    cut_command.add_argument("netlist")
    cut_command.add_argument("--chain", type=int, required=True)
    cut_command.add_argument("--out", required=True)

    report_command = commands.add_parser("report", help="judge the shift run against the traced chains")
    report_command.add_argument("--out", required=True)

    args = parser.parse_args()
    handler = {"trace": command_trace, "cut": command_cut, "report": command_report}[args.command]
    sys.exit(handler(args))


if __name__ == "__main__":
    main()
