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
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--job", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    Path(args.copy).write_text(drop_ports(text, args.remove_port))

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
