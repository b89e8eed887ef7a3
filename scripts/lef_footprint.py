#!/usr/bin/env python3
# ===========================================================================
# lef_footprint.py : abstract's footprint against a reference abstract
# ===========================================================================

import argparse
import re
import sys


def read_lef(path):
    """Macro header, pins and obstructions of the one macro in a LEF file."""
    macro = {"header": {}, "pins": {}, "obs": []}
    section, pin, layer = None, None, None
    for number, raw in enumerate(open(path), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        words = line.rstrip(" ;").split()
        if words[0] == "MACRO":
            macro["name"] = words[1]
            section = "macro"
        elif section == "macro" and words[0] in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
            macro["header"][words[0]] = " ".join(words[1:])
        elif section == "macro" and words[0] == "PIN":
            pin = words[1]
            macro["pins"][pin] = {"DIRECTION": None, "USE": None, "shapes": []}
            section = "pin"
        elif section == "pin" and words[0] in ("DIRECTION", "USE"):
            macro["pins"][pin][words[0]] = words[1]
        elif section == "pin" and words[0] == "LAYER":
            layer = words[1]
        elif section == "pin" and words[0] == "RECT":
            macro["pins"][pin]["shapes"].append((layer, tuple(round(float(v), 3) for v in words[1:5])))
        elif section == "pin" and words[0] == "END" and len(words) > 1 and words[1] == pin:
            section, pin = "macro", None
        elif section == "macro" and words[0] == "OBS":
            section = "obs"
        elif section == "obs" and words[0] == "LAYER":
            layer = words[1]
        elif section == "obs" and words[0] == "RECT":
            macro["obs"].append((layer, tuple(round(float(v), 3) for v in words[1:5])))
        elif section == "obs" and words[0] == "END":
            section = "macro"
        elif section == "pin" and (words[0].startswith("ANTENNA") or words[0] in ("PORT", "END", "SHAPE", "CLASS")):
            continue
        elif section == "macro" and words[0] == "END":
            section = None
        elif section in ("macro", "pin", "obs"):
            sys.exit("lef_footprint: %s:%d: line not understood: %s" % (path, number, line))
    if "name" not in macro:
        sys.exit("lef_footprint: no macro in %s" % path)
    return macro


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--lef", required=True)
    args = parser.parse_args()
    reference, lef = read_lef(args.reference), read_lef(args.lef)

    misses = []
    if lef["name"] != reference["name"]:
        misses.append("macro %s, reference %s" % (lef["name"], reference["name"]))
    for key in sorted(set(reference["header"]) | set(lef["header"])):
        if reference["header"].get(key) != lef["header"].get(key):
            misses.append("%s %s, reference %s" % (key, lef["header"].get(key), reference["header"].get(key)))
    for name in sorted(set(reference["pins"]) - set(lef["pins"])):
        misses.append("pin %s missing" % name)
    for name in sorted(set(lef["pins"]) - set(reference["pins"])):
        misses.append("pin %s not in the reference" % name)
    for name in sorted(set(reference["pins"]) & set(lef["pins"])):
        want, have = reference["pins"][name], lef["pins"][name]
        for key in ("DIRECTION", "USE"):
            if want[key] != have[key]:
                misses.append("pin %s %s %s, reference %s" % (name, key, have[key], want[key]))
        if sorted(want["shapes"]) != sorted(have["shapes"]):
            moved = sorted(set(have["shapes"]) ^ set(want["shapes"]))
            misses.append("pin %s shapes differ, such as %s %s" % (name, moved[0][0], " ".join("%.3f" % v for v in moved[0][1])))
    if sorted(reference["obs"]) != sorted(lef["obs"]):
        misses.append("obstructions and keep-out opening differ: %d shapes, reference %d"
                      % (len(lef["obs"]), len(reference["obs"])))

    signal = sum(1 for pin in lef["pins"].values() if pin["USE"] not in ("POWER", "GROUND"))
    print("lef_footprint: %s against %s" % (args.lef, args.reference))
    print("lef_footprint: %d pins (%d signal), %d obstruction shapes, size %s"
          % (len(lef["pins"]), signal, len(lef["obs"]), lef["header"].get("SIZE")))
    for miss in misses:
        print("MISS %s" % miss)
    print("FOOTPRINT %s" % ("PASS" if not misses else "FAIL: %d misses" % len(misses)))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
