#!/usr/bin/env python3
# ===========================================================================
# eqcheck_job.py : eqcheck job and netlist copy for the routed design
# ===========================================================================

import argparse
import re
import sys
from pathlib import Path


def drop_ports(text, ports):
    """Make the given outputs plain wires, as the reference no longer has them."""
    for port in ports:
        text, count = re.subn(r",\s*\n?\s*" + re.escape(port) + r"\s*\)\s*;", ");", text, count=1)
        if count != 1:
            sys.exit(f"eqcheck_job: {port} is not the last port of the module header")
        text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)",
                              r"\1wire\2", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"eqcheck_job: no output declaration of {port}")
    return text


def merge_gate_copies(text, gate_cell, copy_pattern, buffer_cell):
    """Stand a buffer from the original clock gate in for each of its copies.

    The layout clones a clock gate for each region of its registers, with
    the same enable and test enable, and hangs each copy on its own branch
    of the clock tree. The checker takes a copy's latch for a register with
    no partner. A copy's three inputs must reach the same nets as the
    original's through buffers and pairs of inverters, so that it computes
    the same gated clock; the copy is then replaced by a buffer from the
    original's output. Anything else is refused."""
    instance = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    pin_net = re.compile(r"\.(\w+)\(([^()]*)\)")
    gates = {}
    through = {}
    for match in instance.finditer(text):
        cell, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in pin_net.findall(body)}
        if cell == gate_cell:
            gates[name.strip()] = (match.start(), match.end(), pins)
        elif re.match(r"sg13g2_(buf_\d+|dlygate\w+)$", cell) and "X" in pins:
            through[pins["X"]] = (pins["A"], 0)
        elif re.match(r"sg13g2_inv_\d+$", cell) and "Y" in pins:
            through[pins["Y"]] = (pins["A"], 1)

    def source(net):
        inverted = 0
        for _ in range(1000):
            if net not in through:
                return net, inverted
            net, flip = through[net]
            inverted ^= flip
        sys.exit(f"eqcheck_job: a loop of buffers behind {net}")

    def escaped(net):
        return net + " " if net.startswith("\\") else net

    edits = []
    for name, (start, end, pins) in gates.items():
        match = re.fullmatch(copy_pattern, name)
        if not match:
            continue
        original = match.group(1)
        if original not in gates:
            sys.exit(f"eqcheck_job: {name} copies no clock gate")
        original_pins = gates[original][2]
        for pin in ("GATE", "SCE", "CLK"):
            if source(pins[pin]) != source(original_pins[pin]):
                sys.exit(f"eqcheck_job: copy {name} pin {pin} reaches {source(pins[pin])[0]}, "
                         f"not {source(original_pins[pin])[0]} as {original} does")
        buffer = (f"\n {buffer_cell} {escaped(name)} (.A({escaped(original_pins['GCLK'])}), "
                  f".X({escaped(pins['GCLK'])}));")
        edits.append((start, end, buffer))

    for start, end, buffer in sorted(edits, reverse=True):
        text = text[:start] + buffer + text[end:]
    print(f"eqcheck_job: {len(edits)} copies of clock gates stand as buffers from their originals")
    return text


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description="Write an eqcheck job for the routed netlist.")
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--copy", required=True, help="netlist copy without the removed ports")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--constant", nargs="*", default=[], help="PORT=VALUE")
    parser.add_argument("--remove-port", nargs="*", default=[])
    parser.add_argument("--hints", nargs="*", default=[])
    parser.add_argument("--gate-cell", help="clock gate cell whose copies stand as buffers")
    parser.add_argument("--gate-copy", default=r"(.*)_region\d+", help="copy name, original in group 1")
    parser.add_argument("--gate-buffer", default="sg13g2_buf_1", help="buffer cell that stands for a copy")
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--job", required=True)
    args = parser.parse_args()

    text = drop_ports(Path(args.netlist).read_text(), args.remove_port)
    if args.gate_cell:
        text = merge_gate_copies(text, args.gate_cell, args.gate_copy, args.gate_buffer)
    Path(args.copy).write_text(text)

    boxes = args.reference + ".boxes"
    constants = ", ".join(item.replace("=", ": ") for item in args.constant)
    lines = [
        "input_paths:",
        f"  - {quoted([args.reference, boxes])}",
        f"  - {quoted([args.copy, boxes])}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
    ]
    if constants:
        lines.append(f"constants: {{{constants}}}")
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if args.hints:
        lines.append(f"hints: {quoted(args.hints)}")
    lines += [
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.detail.log'",
    ]
    Path(args.job).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
