#!/usr/bin/env python3
# ===========================================================================
# check_route.py : judge the routed design's fault counts
# ===========================================================================

import argparse
import fnmatch
import re
import sys
from pathlib import Path

KEYS = [
    "flow:sdc:unmatched",
    "flow:sdc:unconstrained",
    "flow:macros:illegal",
    "flow:grid:unconnected",
    "flow:routing:unrouted",
    "flow:routing:drc",
    "flow:slack:setup",
    "flow:slack:hold",
]

# Warnings of the timer when a name in the constraints finds no object
UNMATCHED = re.compile(r"\[WARNING STA-\d+\].*(not found|no .*match|matches nothing|no objects|no path can)", re.I)


def read_pending(path):
    rows = []
    if path.exists():
        for line in path.read_text().splitlines():
            words = line.split(None, 1)
            if words and not words[0].startswith("#"):
                rows.append((words[0], words[1] if len(words) > 1 else ""))
    return rows


def read_counts(report, log):
    counts = {}
    for line in report.read_text().splitlines():
        match = re.match(r"(\S+)\s+(\d+)\s*(.*)", line)
        if match:
            counts[match.group(1)] = (int(match.group(2)), match.group(3))
    text = log.read_text()
    section = re.search(r"route-check: constraints begin\n(.*?)route-check: constraints end", text, re.S)
    if section:
        warnings = [line for line in section.group(1).splitlines() if UNMATCHED.search(line)]
        counts["flow:sdc:unmatched"] = (len(warnings), "; ".join(warnings[:3]))
    return counts


def main():
    parser = argparse.ArgumentParser(description="Fail on faults of the routed design that tb/pending does not list.")
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--log", type=Path, required=True)
    parser.add_argument("--pending", type=Path, default=Path("tb/pending"))
    args = parser.parse_args()

    if not args.report.exists() or not args.log.exists():
        print(f"check_route: no report {args.report} or log {args.log}; the check could not run")
        print("0 passed, 1 failed")
        return 1

    counts = read_counts(args.report, args.log)
    pending = read_pending(args.pending)
    passed = failed = 0
    for key in KEYS:
        if key not in counts:
            print(f"FAIL    {key:26s} not measured")
            failed += 1
            continue
        count, detail = counts[key]
        listed = [reason for pattern, reason in pending if fnmatch.fnmatchcase(key, pattern)]
        if count == 0:
            print(f"PASS    {key:26s} {count:6d}")
            passed += 1
        elif listed:
            print(f"PENDING {key:26s} {count:6d}  {detail} (listed: {listed[0]})")
            passed += 1
        else:
            print(f"FAIL    {key:26s} {count:6d}  {detail}")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
