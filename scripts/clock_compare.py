#!/usr/bin/env python3
# ===========================================================================
# clock_compare.py : clock arrivals of two layouts side by side
# ===========================================================================

import argparse
import sys
from pathlib import Path

FIGURES = [("insertion", "latest"), ("mean arrival", "insertion")]
CLOCKS = ("clk", "axil_clk")
SESSIONS = [("func", "slow"), ("func", "fast")]


def read_figures(path):
    if not path.is_file():
        sys.exit(f"clock_compare: no file {path}")
    figures = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) != 2:
            sys.exit(f"clock_compare: cannot read {line!r} in {path}")
        figures[words[0]] = words[1]
    return figures


def main():
    parser = argparse.ArgumentParser(description="Compare clock insertion and mean register arrival of two layouts")
    parser.add_argument("--reference", required=True, help="folder of the reference layout's session figures")
    parser.add_argument("--layout", required=True, help="folder of the compared layout's session figures")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference in ns")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = [f"# {'figure':34s} {'reference ns':>12s} {'layout ns':>12s} {'difference ps':>14s}"]
    misses = []
    for mode, corner in SESSIONS:
        reference = read_figures(Path(args.reference) / f"{mode}_{corner}.figures")
        layout = read_figures(Path(args.layout) / f"{mode}_{corner}.figures")
        for clock in CLOCKS:
            for label, key in FIGURES:
                name = f"{clock}_{key}"
                if name not in reference or name not in layout:
                    sys.exit(f"clock_compare: no {name} for {mode} {corner}")
                before, after = float(reference[name]), float(layout[name])
                difference = after - before
                title = f"{clock} {label} {mode} {corner}"
                lines.append(f"{title:36s} {before:12.4f} {after:12.4f} {difference * 1000:+14.1f}")
                if abs(difference) > args.tolerance + 1e-9:
                    misses.append(f"MISS {title} moved {difference * 1000:+.1f} ps, more than "
                                  f"{args.tolerance * 1000:.0f} ps")
    verdict = "CLOCK COMPARE PASS" if not misses else f"CLOCK COMPARE FAIL ({len(misses)} figures)"
    text = "\n".join(lines + misses + [verdict]) + "\n"
    Path(args.out).write_text(text)
    print(text, end="")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
