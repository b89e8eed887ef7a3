#!/usr/bin/env python3
# ===========================================================================
# spef_drop_nets.py : SPEF copy without the listed nets
# ===========================================================================

import argparse
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description="Copy a SPEF file without the parasitics of some nets")
    parser.add_argument("--nets", required=True, help="list of nets, the first word of each line")
    parser.add_argument("spef")
    parser.add_argument("out")
    args = parser.parse_args()

    wanted = set()
    for line in open(args.nets):
        words = line.split()
        if words and not line.startswith("#"):
            wanted.add(plain(words[0]))

    names = {}
    dropped = set()
    skipping = False
    with open(args.spef) as source, open(args.out, "w") as target:
        section = None
        for line in source:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = "nets"
                key = line.split()[1]
                name = plain(names.get(key, key))
                skipping = name in wanted
                if skipping:
                    dropped.add(name)
            elif section == "map" and line.startswith("*") and len(line.split()) == 2:
                key, name = line.split()
                names[key] = name
            if not skipping:
                target.write(line)
            elif line.startswith("*END"):
                skipping = False
    missing = sorted(wanted - dropped)
    print(f"spef_drop_nets: {len(dropped)} nets dropped, {len(missing)} listed nets not in {args.spef}")
    for name in missing:
        print(f"  not in the SPEF: {name}")


if __name__ == "__main__":
    main()
