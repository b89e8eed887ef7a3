#!/usr/bin/env python3
# ===========================================================================
# grade_table.py : path class tables of the 175 MHz analysis
# ===========================================================================

import argparse
import re
import sys
from pathlib import Path

SESSIONS = (("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast"))
CHECKS = ("setup", "hold")

# Scaled figures of the plan's speed grade section, plain and with fill
PLAN = {
    "tready_gate": ("-0.09", ""),
    "loop_any": ("+0.01", "-0.08"),
    "loop_proper": ("+0.17", "+0.01"),
    "defect_count": ("-0.36", ""),
    "sram_write": ("+0.55", ""),
}
PLANNED_CLASSES = ("tready_gate", "defect_count", "sram_write")
FIGURES = (
    ("tready_gate", "m_axis_tready to FIFO gate enable"),
    ("loop_proper", "Loop proper"),
    ("loop_any", "Loop, any start"),
    ("defect_count", "Defect count increment"),
    ("sram_write", "SRAM write enable"),
)
CLOCK_KEYS = ("clk_skew", "clk_insertion", "clk_latest", "clk_slew",
              "axil_clk_skew", "axil_clk_insertion", "axil_clk_slew")


def fail(text):
    sys.exit(f"grade_table: {text}")


def read_classes(path, mode, corner, extra=()):
    if not path.is_file():
        fail(f"no file {path}")
    session = {"labels": {}, "order": [], "classes": {}, "totals": {}, "figures": {}}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        kind = fields[0]
        if kind in ("layout", "parasitics", "constraints", "mode", "corner", "verdict", *extra) and len(fields) == 2:
            session[kind] = fields[1]
        elif kind == "label" and len(fields) == 3:
            session["labels"][fields[1]] = fields[2]
            session["order"].append(fields[1])
        elif kind == "class" and len(fields) == 8 and fields[1] in CHECKS:
            check, name, ends, failing, worst, pin, start = fields[1:]
            session["classes"][(check, name)] = (int(ends), int(failing), None if worst == "-" else float(worst), pin, start)
        elif kind == "total" and len(fields) == 5 and fields[1] in CHECKS:
            session["totals"][fields[1]] = (int(fields[2]), int(fields[3]), float(fields[4]))
        elif kind == "figure" and len(fields) == 5:
            session["figures"][fields[1]] = (float(fields[2]), fields[3], fields[4])
        else:
            fail(f"cannot parse {path}: {line}")
    for key in ("layout", "parasitics", "constraints", "mode", "corner", "verdict", *extra):
        if key not in session:
            fail(f"{path} has no {key}")
    if (session["mode"], session["corner"]) != (mode, corner):
        fail(f"{path} holds {session['mode']} {session['corner']}, not {mode} {corner}")
    if session["verdict"] != "CLASSES PASS":
        fail(f"{path}: {session['verdict']}")

    # Class accounting: every endpoint in one class, and the failing ones
    # adding up to the timer's own count
    for check in CHECKS:
        if check not in session["totals"]:
            fail(f"{path} has no {check} total")
        names = [name for (side, name) in session["classes"] if side == check]
        if names != session["order"]:
            fail(f"{path}: {check} classes {names} differ from the labels {session['order']}")
        ends = sum(session["classes"][(check, name)][0] for name in names)
        failing = sum(session["classes"][(check, name)][1] for name in names)
        total_ends, total_failing, _ = session["totals"][check]
        if ends != total_ends or failing != total_failing:
            fail(f"{path}: {check} classes hold {ends} endpoints with {failing} failing, "
                 f"the total is {total_ends} with {total_failing} failing")
    for key, _ in FIGURES:
        if key not in session["figures"]:
            fail(f"{path} has no figure {key}")
    return session


def read_loop(path):
    if not path.is_file():
        fail(f"no file {path}")
    text = path.read_text()
    found = {}
    for key, pattern in (("loop_proper", r"^\s+loop proper\s+(-?\d+\.\d+)\s"),
                         ("loop_any", r"^\s+any start\s+(-?\d+\.\d+)\s"),
                         ("constraints", r"^\s+constraints\s+(\S+)$"),
                         ("verdict", r"^(LOOP PASS|LOOP FAIL: \d+ misses)$")):
        match = re.search(pattern, text, re.M)
        if not match:
            fail(f"no {key} in {path}")
        found[key] = match.group(1)
    return found


def read_figures(path):
    if not path.is_file():
        fail(f"no file {path}")
    figures = {}
    for line in path.read_text().splitlines():
        match = re.match(r"^(\S+)\s+(\S+)$", line)
        if not match:
            fail(f"cannot parse {path}: {line}")
        figures[match.group(1)] = match.group(2)
    for key in CLOCK_KEYS:
        if key not in figures:
            fail(f"{path} has no {key}")
    return figures


def read_fill_verdict(path):
    if not path.is_file():
        fail(f"no file {path}")
    lines = path.read_text().splitlines()
    verdicts = [line for line in lines if re.match(r"^FILL TIMING (PASS|FAIL: \d+ misses)$", line)]
    if len(verdicts) != 1:
        fail(f"{path} has no verdict")
    return verdicts[0], [line[5:] for line in lines if line.startswith("MISS ")]


def slack(value):
    return "\\-" if value is None else f"{value:+.3f}"


def table(title, header, rows):
    widths = [max(len(str(text)) for text in column) for column in zip(header, *rows)]
    line = "  ".join("=" * width for width in widths)
    out = [f".. table:: {title}", "", "   " + line]
    out.append("   " + "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    out.append("   " + line)
    for row in rows:
        out.append("   " + "  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    out += ["   " + line, ""]
    return out


def main():
    parser = argparse.ArgumentParser(description="Path class tables of the 175 MHz analysis")
    parser.add_argument("--plain", required=True, type=Path, help="class reports without fill")
    parser.add_argument("--filled", required=True, type=Path, help="class reports with fill")
    parser.add_argument("--loop-plain", required=True, type=Path)
    parser.add_argument("--loop-filled", required=True, type=Path)
    parser.add_argument("--fill-plain", required=True, type=Path, help="fill-aware timing sessions without fill")
    parser.add_argument("--fill-filled", required=True, type=Path, help="fill-aware timing sessions with fill")
    parser.add_argument("--fill-report", required=True, type=Path)
    parser.add_argument("--func-sdc", required=True)
    parser.add_argument("--shift-sdc", required=True)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--subject", default="release 1.2's", help="whose routed layout the sessions time")
    parser.add_argument("--target", default="grade-analysis", help="make target that writes the table")
    args = parser.parse_args()

    sessions = {}
    for variant, folder in (("plain", args.plain), ("fill", args.filled)):
        for mode, corner in SESSIONS:
            sessions[(variant, mode, corner)] = read_classes(folder / f"{mode}_{corner}.classes", mode, corner)
    layouts = {session["layout"] for session in sessions.values()}
    if len(layouts) != 1:
        fail(f"the sessions time {len(layouts)} layouts")
    for (variant, mode, corner), session in sessions.items():
        expected = args.func_sdc if mode == "func" else args.shift_sdc
        if not session["constraints"].endswith("/" + expected):
            fail(f"{variant} {mode} {corner} read {session['constraints']}, not {expected}")
        if session["order"] != sessions[("plain", "func", "slow")]["order"]:
            fail(f"{variant} {mode} {corner} has other classes than plain func slow")
    for mode, corner in SESSIONS:
        if sessions[("plain", mode, corner)]["parasitics"] == sessions[("fill", mode, corner)]["parasitics"]:
            fail(f"{mode} {corner} read the same parasitics with and without fill")
    loops = {"plain": read_loop(args.loop_plain), "fill": read_loop(args.loop_filled)}
    for variant, loop in loops.items():
        if not loop["constraints"].endswith(args.func_sdc):
            fail(f"the loop check {variant} read {loop['constraints']}, not {args.func_sdc}")
    clocks = {(variant, corner): read_figures(folder / f"func_{corner}.figures")
              for variant, folder in (("plain", args.fill_plain), ("fill", args.fill_filled))
              for corner in ("slow", "fast")}
    fill_verdict, misses = read_fill_verdict(args.fill_report)

    order = sessions[("plain", "func", "slow")]["order"]
    labels = sessions[("plain", "func", "slow")]["labels"]
    lines = [
        ".. " + "=" * 75,
        f".. {args.out.name} : generated by make {args.target}",
        ".. " + "=" * 75,
        "",
        f"The tables are generated by ``make {args.target}``. They time {args.subject}",
        f"routed layout against the 175 MHz constraints (``{args.func_sdc}``, and",
        f"``{args.shift_sdc}`` in the shift mode) on its sign-off parasitics, plain",
        "and with the fill's 10% of extra capacitance. Each endpoint is counted once,",
        "in the first class that its worst path falls in, and the failing endpoints",
        "of the classes add up to the timer's own count. Slacks are in ns.",
        "",
    ]

    # Setup by class
    rows = []
    for name in order:
        plain = sessions[("plain", "func", "slow")]["classes"][("setup", name)]
        filled = sessions[("fill", "func", "slow")]["classes"][("setup", name)]
        plan = PLAN[name][0] if name in PLANNED_CLASSES else ""
        rows.append([labels[name], plain[0], slack(plain[2]), slack(filled[2]), plain[1], filled[1], plan])
    plain = sessions[("plain", "func", "slow")]["totals"]["setup"]
    filled = sessions[("fill", "func", "slow")]["totals"]["setup"]
    rows.append(["All endpoints", plain[0], slack(plain[2]), slack(filled[2]), plain[1], filled[1], ""])
    lines += ["Setup in the functional mode at the slow corner by class. The plan's",
              "estimates scale the sign-off figures of releases 1.0.1 and 1.1 to 175 MHz,",
              "the defect count's before a fresh synthesis:", ""]
    lines += table("Setup by class, func, slow",
                   ["Class", "Ends", "Worst plain", "Worst fill", "Failing plain", "Failing fill", "Plan"], rows)

    # Named paths and the loop check
    rows = []
    for key, label in FIGURES:
        plain = sessions[("plain", "func", "slow")]["figures"][key]
        filled = sessions[("fill", "func", "slow")]["figures"][key]
        estimate = PLAN[key]
        rows.append([label, slack(plain[0]), slack(filled[0]), estimate[0], estimate[1] or "\\-"])
    for key, label in (("loop_proper", "Loop proper, loop check"), ("loop_any", "Loop any start, loop check")):
        estimate = PLAN[key]
        rows.append([label, slack(float(loops["plain"][key])), slack(float(loops["fill"][key])),
                     estimate[0], estimate[1]])
    rows.append(["Loop check verdict", loops["plain"]["verdict"], loops["fill"]["verdict"], "", ""])
    lines += ["The worst path into each named group from any start, and for the loop",
              "proper from the loop registers alone, at the slow corner in the functional",
              "mode, with the loop check's figures. The loop check reads the kit's",
              "Liberty, and the sessions read the platform's, which sign-off reads. The",
              "plan's fill estimates take release 1.2's losses off the scaled figures:", ""]
    lines += table("Named paths, func, slow", ["Path", "Plain", "Fill", "Plan plain", "Plan fill"], rows)
    rows = []
    for key, label in FIGURES:
        plain = sessions[("plain", "func", "slow")]["figures"][key]
        filled = sessions[("fill", "func", "slow")]["figures"][key]
        rows.append([label, f"``{plain[2]}``", f"``{plain[1]}``"])
        if (filled[1], filled[2]) != (plain[1], plain[2]):
            rows.append([label + ", fill", f"``{filled[2]}``", f"``{filled[1]}``"])
    lines += ["The worst paths of the named groups run between these pins:", ""]
    lines += table("Named paths, start and end", ["Path", "Start point", "Endpoint"], rows)

    # Totals by session
    rows = []
    for check, corners in (("setup", ("slow", "fast")), ("hold", ("fast", "slow"))):
        for corner in corners:
            for mode in ("func", "shift"):
                plain = sessions[("plain", mode, corner)]["totals"][check]
                filled = sessions[("fill", mode, corner)]["totals"][check]
                rows.append([mode, corner, check, plain[0], slack(plain[2]), slack(filled[2]), plain[1], filled[1]])
    lines += ["Totals of every session:", ""]
    lines += table("Totals by mode and corner",
                   ["Mode", "Corner", "Check", "Ends", "Worst plain", "Worst fill", "Failing plain", "Failing fill"],
                   rows)

    # Hold at fast by class
    rows = []
    for name in order:
        row = [labels[name]]
        for mode in ("func", "shift"):
            plain = sessions[("plain", mode, "fast")]["classes"][("hold", name)]
            filled = sessions[("fill", mode, "fast")]["classes"][("hold", name)]
            row += [slack(plain[2]), slack(filled[2]), f"{plain[1]} / {filled[1]}"]
        rows.append(row)
    lines += ["Hold at the fast corner by class in both modes, with the failing",
              "endpoints plain and with fill:", ""]
    lines += table("Hold by class, fast",
                   ["Class", "Func plain", "Func fill", "Func failing", "Shift plain", "Shift fill", "Shift failing"],
                   rows)

    # Clocks
    rows = []
    for corner in ("slow", "fast"):
        for key in CLOCK_KEYS:
            plain = float(clocks[("plain", corner)][key])
            filled = float(clocks[("fill", corner)][key])
            rows.append([key, corner, f"{plain:.3f}", f"{filled:.3f}", f"{filled - plain:+.3f}"])
    lines += ["Clock figures at the register pins in the functional mode, from the",
              "fill-aware timing sessions on the same parasitics:", ""]
    lines += table("Clock figures", ["Figure", "Corner", "Plain", "Fill", "Change"], rows)
    lines += [f"The fill-aware timing against the grade's constraints ends with ``{fill_verdict}``."]
    if misses:
        lines += ["Its misses are:", ""]
        lines += [f"- ``{miss}``" for miss in misses]
    lines.append("")

    args.out.write_text("\n".join(lines))
    print(f"grade_table: {args.out} written")


if __name__ == "__main__":
    main()
