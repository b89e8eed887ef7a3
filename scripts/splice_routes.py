#!/usr/bin/env python3
# ===========================================================================
# splice_routes.py : routed changed nets into the patched DEF
# ===========================================================================

import argparse
import sys


def net_entries(path):
    """Each regular net's whole entry in the NETS section, by name, and the
    file's lines with the places of those entries."""
    lines = open(path).read().split("\n")
    entries = {}
    places = {}
    inside = False
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            inside = False
        elif inside and line.startswith("    - "):
            start = index
            while not lines[index].rstrip().endswith(";"):
                index += 1
            name = line.split()[1]
            entries[name] = lines[start:index + 1]
            places[name] = (start, index + 1)
        index += 1
    return lines, entries, places


def component_places(lines):
    """The index of each component's line in the COMPONENTS section."""
    places = {}
    inside = False
    for index, line in enumerate(lines):
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.startswith("    - "):
            if not line.rstrip().endswith(";"):
                sys.exit(f"splice: component entry over several lines: {line}")
            places[line.split()[1]] = index
    return places


def main():
    parser = argparse.ArgumentParser(description="Splice the router's wiring of the changed nets into a DEF")
    parser.add_argument("--patched", required=True, help="DEF of the patched design, held nets routed")
    parser.add_argument("--routed", required=True, help="DEF of the scratch session")
    parser.add_argument("--changed", required=True, help="changed-net list of the ECO")
    parser.add_argument("--moved", help="cells whose placement the scratch session changed")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    changed = []
    for line in open(args.changed):
        words = line.split()
        if words and not line.startswith("#") and words[1] != "removed":
            changed.append(words[0])

    lines, _, places = net_entries(args.patched)
    _, routed, _ = net_entries(args.routed)
    missing = [name for name in changed if name not in routed]
    if missing:
        sys.exit(f"splice: {len(missing)} changed nets are not in {args.routed}, such as {missing[0]}")
    unplaced = [name for name in changed if name not in places]
    if unplaced:
        sys.exit(f"splice: {len(unplaced)} changed nets are not in {args.patched}, such as {unplaced[0]}")

    # Entries are replaced from the end, so that earlier places stay valid.
    for name in sorted(changed, key=lambda name: places[name][0], reverse=True):
        start, end = places[name]
        lines[start:end] = routed[name]

    # Placement of moved cells, whose lines come before the nets
    moved = []
    if args.moved:
        moved = [line.split()[0] for line in open(args.moved) if line.strip() and not line.startswith("#")]
    if moved:
        routed_lines = open(args.routed).read().split("\n")
        routed_places = component_places(routed_lines)
        places = component_places(lines)
        for name in moved:
            if name not in routed_places or name not in places:
                sys.exit(f"splice: moved cell {name} is missing from a DEF")
            lines[places[name]] = routed_lines[routed_places[name]]
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines))
    print(f"splice: {len(changed)} nets and {len(moved)} cell places taken from {args.routed}")


if __name__ == "__main__":
    main()
