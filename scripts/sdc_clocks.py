#!/usr/bin/env python3
# ===========================================================================
# sdc_clocks.py : the clocks of a written constraints file against the
#                 constraints that it was written from
# ===========================================================================
"""Compare the create_clock commands of a hand-off SDC with its source.

Each clock of either file must be in the other with the same period and
source port. A file without any clock, or a create_clock line that cannot
be read, fails the check.

Usage: sdc_clocks.py --source SOURCE.sdc --written WRITTEN.sdc
"""

import argparse
import re
import sys

CLOCK = re.compile(r"^\s*create_clock\s+(?P<rest>.*)$")
NAME = re.compile(r"-name\s+\{?(?P<name>[\w\[\]]+)\}?")
PERIOD = re.compile(r"-period\s+(?P<period>[0-9.]+)")
PORT = re.compile(r"\[get_ports\s+\{?(?P<port>[\w\[\]]+)\}?\s*\]")


def clocks(path):
    """Clock name -> (period, port) of every create_clock line in path."""
    found = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            match = CLOCK.match(line)
            if not match:
                continue
            rest = match.group("rest")
            name, period, port = NAME.search(rest), PERIOD.search(rest), PORT.search(rest)
            if not (name and period and port):
                sys.exit("sdc_clocks: FAIL, %s:%d: cannot read %s" % (path, number, line.strip()))
            found[name.group("name")] = (float(period.group("period")), port.group("port"))
    if not found:
        sys.exit("sdc_clocks: FAIL, no create_clock in %s" % path)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--source", required=True)
    parser.add_argument("--written", required=True)
    arguments = parser.parse_args()

    source, written = clocks(arguments.source), clocks(arguments.written)
    misses = []
    for name in sorted(set(source) | set(written)):
        if name not in written:
            misses.append("clock %s of %s is not in %s" % (name, arguments.source, arguments.written))
        elif name not in source:
            misses.append("clock %s of %s is not in %s" % (name, arguments.written, arguments.source))
        elif abs(source[name][0] - written[name][0]) > 1e-4 or source[name][1] != written[name][1]:
            misses.append("clock %s: period %.4f ns on %s in %s, %.4f ns on %s written"
                          % (name, source[name][0], source[name][1], arguments.source,
                             written[name][0], written[name][1]))
    for miss in misses:
        print("MISS sdc_clocks: " + miss)
    summary = ", ".join("%s %.4f ns" % (name, source[name][0]) for name in sorted(source))
    if misses:
        print("sdc_clocks: FAIL, %s against %s" % (arguments.written, arguments.source))
        return 1
    print("sdc_clocks: PASS, %s has the clocks of %s (%s)" % (arguments.written, arguments.source, summary))
    return 0


if __name__ == "__main__":
    sys.exit(main())
