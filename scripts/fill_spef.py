#!/usr/bin/env python3
# ===========================================================================
# fill_spef.py : fill-aware copy of a sign-off SPEF
# ===========================================================================

import argparse
import os
import re
import sys
from pathlib import Path

NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
TOKEN = r"\S+"

HEADER = {
    "*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
    "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT",
    "*POWER_NETS", "*GROUND_NETS",
}
C_UNIT = re.compile(rf"^\*C_UNIT\s+({NUMBER})\s+(FF|PF)\s*$")
NAME_ENTRY = re.compile(rf"^\*\d+\s+{TOKEN}\s*$")
PORT_ENTRY = re.compile(rf"^{TOKEN}\s+[IOB](\s+\*[CLS](\s+{NUMBER})+)*\s*$")
D_NET = re.compile(rf"^\*D_NET\s+{TOKEN}\s+{NUMBER}\s*$")
CONN_ENTRY = re.compile(rf"^\*[PI]\s+{TOKEN}\s+[IOB](\s+\*[CLS](\s+{NUMBER})+|\s+\*D\s+{TOKEN})*\s*$")
CAP_ENTRY = re.compile(rf"^\d+\s+{TOKEN}(\s+{TOKEN})?\s+{NUMBER}\s*$")
RES_ENTRY = re.compile(rf"^\d+\s+{TOKEN}\s+{TOKEN}\s+{NUMBER}\s*$")


class SpefError(Exception):
    pass


def copy_scaled(source, target, factor):
    section = "header"
    units = []
    nets = 0
    caps = 0
    with open(source) as reader, open(target, "w") as writer:
        for number, line in enumerate(reader, 1):
            text = line.strip()
            word = text.split(None, 1)[0] if text else ""

            if not text or text.startswith("//"):
                pass
            elif section == "header" and word in HEADER:
                if word == "*C_UNIT":
                    match = C_UNIT.match(text)
                    if not match:
                        raise SpefError(f"line {number}: cannot parse the capacitance unit: {text}")
                    old = float(match.group(1))
                    units.append((number, old))
                    line = f"*C_UNIT {old * factor:.6g} {match.group(2)}\n"
            elif word == "*NAME_MAP" and section == "header":
                section = "names"
            elif word == "*PORTS" and section in ("header", "names"):
                section = "ports"
            elif section == "names" and NAME_ENTRY.match(text):
                pass
            elif section == "ports" and PORT_ENTRY.match(text):
                pass
            elif word == "*D_NET" and section in ("header", "names", "ports", "between"):
                if not D_NET.match(text):
                    raise SpefError(f"line {number}: cannot parse the net header: {text}")
                section = "net"
                nets += 1
            elif word == "*CONN" and section == "net":
                section = "conn"
            elif section == "conn" and CONN_ENTRY.match(text):
                pass
            elif word == "*CAP" and section == "conn":
                section = "cap"
            elif section == "cap" and CAP_ENTRY.match(text):
                caps += 1
            elif word == "*RES" and section in ("conn", "cap"):
                section = "res"
            elif section == "res" and RES_ENTRY.match(text):
                pass
            elif word == "*END" and section in ("conn", "cap", "res"):
                section = "between"
            else:
                raise SpefError(f"line {number}: cannot parse in the {section} section: {text[:120]}")
            writer.write(line)

    if section != "between":
        raise SpefError(f"the file ends in the {section} section")
    if len(units) != 1:
        raise SpefError(f"{len(units)} *C_UNIT lines, exactly one expected")
    return units[0], nets, caps


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a SPEF with every capacitance raised by a fraction")
    parser.add_argument("--fraction", type=float, required=True, help="capacitance added by the metal fill, such as 0.35")
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    arguments = parser.parse_args()

    if not 0 < arguments.fraction <= 1:
        print(f"fill_spef: fraction {arguments.fraction} is outside (0, 1]", file=sys.stderr)
        return 1
    if not arguments.source.is_file():
        print(f"fill_spef: no SPEF at {arguments.source}", file=sys.stderr)
        return 1
    if arguments.source.resolve() == arguments.target.resolve():
        print("fill_spef: the copy would overwrite its source", file=sys.stderr)
        return 1

    # The copy is written beside its target and renamed once complete, so
    # a failed run leaves no SPEF that a later timing run could read.
    partial = arguments.target.with_name(arguments.target.name + ".partial")
    try:
        (line, old), nets, caps = copy_scaled(arguments.source, partial, 1 + arguments.fraction)
    except (SpefError, UnicodeDecodeError) as error:
        partial.unlink(missing_ok=True)
        print(f"fill_spef: {arguments.source}: {error}", file=sys.stderr)
        return 1
    os.replace(partial, arguments.target)
    print(f"fill_spef: {arguments.target}: {nets} nets, {caps} capacitances, "
          f"*C_UNIT {old:g} raised by {arguments.fraction:.0%} to {old * (1 + arguments.fraction):.6g} (line {line})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
