#!/usr/bin/env python3
# ===========================================================================
# check_eco_routes.py : rerouted nets against the ECO's changed nets
# ===========================================================================

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")
PIN = re.compile(r"\(\s*\S+\s+\S+\s*\)")


def wiring(path):
    """The wiring of each regular net as a set of shapes (segments with
    their end points and layer, vias with their place, and patches), and
    the number of pins of each net."""
    nets = {}
    pin_counts = {}
    inside = False
    name = None
    text = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            if line.startswith("    - "):
                name = line.split()[1]
                text = [line]
            else:
                text.append(line)
            if line.rstrip().endswith(";"):
                nets[name] = shapes(" ".join(text))
                pin_counts[name] = len(PIN.findall(" ".join(text).split("+", 1)[0]))
    return nets, pin_counts


def masters(path):
    """The master of each component, and the components on each net."""
    cells = {}
    members = {}
    section = None
    name = None
    text = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components" and line.startswith("    - "):
                words = line.split()
                cells[words[1]] = words[2]
            elif section == "nets":
                if line.startswith("    - "):
                    name = line.split()[1]
                    text = [line]
                else:
                    text.append(line)
                if line.rstrip().endswith(";"):
                    head = " ".join(text).split("+", 1)[0]
                    members[name] = {inst for inst, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head) if inst != "PIN"}
    return cells, members


def shapes(entry):
    found = set()
    routing = entry.split("+ ROUTED", 1)
    if len(routing) < 2:
        return frozenset()
    body = routing[1].split(";")[0]
    body = re.split(r"\+ (?:USE|SHIELD|SOURCE|WEIGHT|PROPERTY)\b", body)[0]
    for path in re.split(r"\bNEW\b", body):
        words = path.split()
        if not words:
            continue
        layer = words[0]
        rest = " ".join(words[1:])
        previous = None
        for token in re.finditer(r"\(\s*[^)]*\)|RECT\s*\(\s*[^)]*\)|[A-Za-z_][\w\[\]]*", rest):
            item = token.group(0)
            if item.startswith("RECT"):
                found.add(("rect", layer, previous, item.split("(", 1)[1].strip(" )")))
            elif item.startswith("("):
                x, y, *extension = item.strip("() ").split()
                x = previous[0] if x == "*" else x
                y = previous[1] if y == "*" else y
                point = (x, y)
                if previous is not None and point != previous:
                    found.add(("wire", layer, tuple(sorted([previous, point])), tuple(extension)))
                previous = point
            elif item in ("TAPER", "TAPERRULE", "STYLE", "MASK", "VIRTUAL"):
                continue
            else:
                found.add(("via", item, previous))
    return frozenset(found)


def main():
    parser = argparse.ArgumentParser(description="Fail where the nets whose wiring changed differ from the changed-net list")
    parser.add_argument("--release", required=True, help="DEF of the release")
    parser.add_argument("--eco", required=True, help="DEF of the ECO")
    parser.add_argument("--changed", required=True, help="changed-net list that the ECO stage wrote")
    args = parser.parse_args()

    listed = {}
    for line in open(args.changed):
        words = line.split()
        if words and not line.startswith("#") and listed.get(words[0], "access") == "access":
            listed[words[0]] = words[1]

    release, _ = wiring(args.release)
    eco, pin_counts = wiring(args.eco)
    rerouted = set()
    for name in set(release) | set(eco):
        if release.get(name) != eco.get(name):
            rerouted.add(name)

    unlisted = sorted(rerouted - set(listed))

    # A net released only to clear a pin's access may come back on its old
    # wiring, and so may a net on a resized cell's pins once every cell on
    # it is back at the release's size, since its pins are then the
    # release's.
    release_cells, _ = masters(args.release)
    eco_cells, members = masters(args.eco)
    def same_pins(name):
        return all(release_cells.get(inst) == eco_cells.get(inst) for inst in members.get(name, ()))
    restored = sorted(name for name in set(listed) - rerouted if listed[name] == "pins" and same_pins(name))
    untouched = sorted(name for name in set(listed) - rerouted if listed[name] != "access" and name not in restored)
    kept = sorted(name for name in set(listed) - rerouted if listed[name] == "access")
    unrouted = sorted(name for name in listed if listed[name] != "removed" and name in eco
                      and not eco[name] and pin_counts.get(name, 0) > 1)
    print(f"eco routes: {len(rerouted)} nets with changed wiring, {len(listed)} listed as changed, "
          f"{len(kept)} of them released for access and back on their old wiring, "
          f"{len(restored)} on cells put back to their old size and back on their old wiring")
    for name in unlisted[:20]:
        print(f"eco routes: rerouted but not listed: {name}")
    for name in untouched[:20]:
        print(f"eco routes: listed ({listed[name]}) but wiring unchanged: {name}")
    for name in unrouted[:20]:
        print(f"eco routes: listed but left without wiring: {name}")
    if unlisted or untouched or unrouted:
        print(f"eco routes: FAIL, {len(unlisted)} rerouted nets not listed, {len(untouched)} listed nets not rerouted, "
              f"{len(unrouted)} listed nets without wiring")
        sys.exit(1)
    print("eco routes: PASS, the rerouted nets are exactly the listed ones")


if __name__ == "__main__":
    main()
