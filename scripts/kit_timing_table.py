#!/usr/bin/env python3
# ===========================================================================
# kit_timing_table.py : path classes on the kit's cell Liberty
# ===========================================================================

import argparse
import os
import re
import sys
from pathlib import Path

from grade_table import CHECKS, FIGURES, SESSIONS, read_classes, read_loop, slack, table

CORNER_NAMES = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
VARIANTS = (("plain", "plain"), ("fill", "with fill"))


def fail(text):
    sys.exit(f"kit_timing_table: {text}")


def shown(path):
    text = str(path)
    root = os.environ.get("PDK_ROOT", "")
    if root and text.startswith(root.rstrip("/") + "/"):
        return "$PDK_ROOT" + text[len(root.rstrip("/")):]
    return text


def same_file(text, expected):
    return Path(text).resolve() == expected.resolve()


def read_session(folder, mode, corner, liberty, parasitics):
    path = folder / f"{mode}_{corner}.classes"
    session = read_classes(path, mode, corner, extra=("liberty",))
    corner_name = CORNER_NAMES[corner]
    expected = liberty / f"sg13g2_stdcell_{corner_name}.lib"
    if not same_file(session["liberty"], expected):
        fail(f"{path} read {session['liberty']}, not the kit's {expected}")
    if not same_file(session["parasitics"], parasitics / f"{corner_name}.spef"):
        fail(f"{path} read {session['parasitics']}, not {parasitics}/{corner_name}.spef")
    return session


def read_loop_run(folder, liberty, spef):
    report = folder / "loop_check.rpt"
    status_file = folder / "loop_check.status"
    if not status_file.is_file():
        fail(f"no file {status_file}")
    status = status_file.read_text().strip()
    if not status.isdigit():
        fail(f"cannot parse {status_file}: {status}")
    loop = read_loop(report)
    text = report.read_text()
    match = re.search(r"^\s+liberty\s+(\S+)$", text, re.M)
    if not match:
        fail(f"{report} names no liberty")
    expected = liberty / "sg13g2_stdcell_slow_1p08V_125C.lib"
    if not same_file(match.group(1), expected):
        fail(f"{report} read {match.group(1)}, not the kit's {expected}")
    match = re.search(r"^\s+parasitics\s+(\S+)$", text, re.M)
    if not match or not same_file(match.group(1), spef):
        fail(f"{report} read other parasitics than {spef}")

    # A check that ran to its verdict exits 1 on a miss and 0 on a pass
    if (status == "0") != (loop["verdict"] == "LOOP PASS"):
        fail(f"the loop check in {folder} exited {status} with {loop['verdict']}")
    loop["misses"] = re.findall(r"^MISS (.*)$", text, re.M)
    return loop


def main():
    parser = argparse.ArgumentParser(description="Path class tables on the kit's cell Liberty")
    parser.add_argument("--plain", required=True, type=Path, help="class sessions without fill")
    parser.add_argument("--filled", required=True, type=Path, help="class sessions with fill")
    parser.add_argument("--loop-plain", required=True, type=Path, help="loop check folder without fill")
    parser.add_argument("--loop-filled", required=True, type=Path, help="loop check folder with fill")
    parser.add_argument("--parasitics", required=True, type=Path, help="sign-off parasitics")
    parser.add_argument("--fill-parasitics", required=True, type=Path, help="their fill copies")
    parser.add_argument("--liberty", required=True, type=Path, help="the kit's cell Liberty folder")
    parser.add_argument("--fill-fraction", required=True, type=float)
    parser.add_argument("--func-sdc", required=True)
    parser.add_argument("--shift-sdc", required=True)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--list", required=True, type=Path, help="plain list of the failing classes")
    parser.add_argument("--subject", required=True, help="whose routed layout the sessions time")
    parser.add_argument("--target", required=True, help="make target that writes the table")
    args = parser.parse_args()

    # Sessions and loop checks
    sessions = {}
    for variant, folder, parasitics in (("plain", args.plain, args.parasitics),
                                        ("fill", args.filled, args.fill_parasitics)):
        for mode, corner in SESSIONS:
            sessions[(variant, mode, corner)] = read_session(folder, mode, corner, args.liberty, parasitics)
    layouts = {session["layout"] for session in sessions.values()}
    if len(layouts) != 1:
        fail(f"the sessions time {len(layouts)} layouts")
    order = sessions[("plain", "func", "slow")]["order"]
    labels = sessions[("plain", "func", "slow")]["labels"]
    for (variant, mode, corner), session in sessions.items():
        expected = args.func_sdc if mode == "func" else args.shift_sdc
        if not session["constraints"].endswith("/" + expected):
            fail(f"{variant} {mode} {corner} read {session['constraints']}, not {expected}")
        if session["order"] != order:
            fail(f"{variant} {mode} {corner} has other classes than plain func slow")
    loops = {"plain": read_loop_run(args.loop_plain, args.liberty, args.parasitics / "slow_1p08V_125C.spef"),
             "fill": read_loop_run(args.loop_filled, args.liberty, args.fill_parasitics / "slow_1p08V_125C.spef")}
    for variant, loop in loops.items():
        if not loop["constraints"].endswith(args.func_sdc):
            fail(f"the loop check {variant} read {loop['constraints']}, not {args.func_sdc}")

    # Every class with a failing endpoint, in any session
    failing = []
    for name in order:
        for check in CHECKS:
            for mode, corner in SESSIONS:
                for variant, _ in VARIANTS:
                    ends, count, worst, pin, start = sessions[(variant, mode, corner)]["classes"][(check, name)]
                    if count:
                        failing.append((labels[name], check, mode, corner, variant, count, worst, pin, start))

    header = ["class", "check", "mode", "corner", "variant", "failing", "worst ns", "worst endpoint"]
    rows = [[row[0], row[1], row[2], row[3], row[4], str(row[5]), f"{row[6]:+.3f}", row[7]] for row in failing]
    widths = [max(len(text) for text in column) for column in zip(header, *rows)]
    numeric = {5, 6}
    listing = []
    for row in [header] + rows:
        cells = [text.rjust(width) if index in numeric else text.ljust(width)
                 for index, (text, width) in enumerate(zip(row, widths))]
        listing.append("  ".join(cells).rstrip())
    if not rows:
        listing.append("none")
    args.list.write_text("\n".join(listing) + "\n")

    liberty = shown(args.liberty)
    percent = f"{args.fill_fraction * 100:g}%"
    lines = [
        ".. " + "=" * 75,
        f".. {args.out.name} : generated by make {args.target}",
        ".. " + "=" * 75,
        "",
        f"The tables are generated by ``make {args.target}``. They time {args.subject}",
        f"routed layout against the 175 MHz constraints (``{args.func_sdc}``, and",
        f"``{args.shift_sdc}`` in the shift mode) on its sign-off parasitics, plain",
        f"and with the fill's {percent} of extra capacitance, on the kit's cell Liberty",
        f"(``sg13g2_stdcell_slow_1p08V_125C.lib`` and ``sg13g2_stdcell_fast_1p32V_m40C.lib``",
        f"in ``{liberty}``). Sign-off reads the platform's copy of",
        "the cell Liberty, an earlier revision with other tables, so these figures",
        "are not sign-off's. The SRAM Liberty is the kit's in both. Each endpoint",
        "is counted once, in the first class that its worst path falls in, and the",
        "failing endpoints of the classes add up to the timer's own count. Slacks",
        "are in ns.",
        "",
    ]

    # Failing classes
    if failing:
        lines += ["Every class with a failing endpoint, by check, mode, corner and fill,",
                  "with its worst endpoint:", ""]
        lines += table("Classes with a failing endpoint",
                       ["Class", "Check", "Mode", "Corner", "Fill", "Failing", "Worst", "Worst endpoint"],
                       [[row[0], row[1], row[2], row[3], dict(VARIANTS)[row[4]], row[5], slack(row[6]),
                         f"``{row[7]}``"] for row in failing])
    else:
        lines += ["No class has a failing endpoint in any mode, corner or fill.", ""]

    # Setup at slow by class
    rows = []
    for name in order:
        row = [labels[name], sessions[("plain", "func", "slow")]["classes"][("setup", name)][0]]
        for mode in ("func", "shift"):
            plain = sessions[("plain", mode, "slow")]["classes"][("setup", name)]
            filled = sessions[("fill", mode, "slow")]["classes"][("setup", name)]
            row += [slack(plain[2]), slack(filled[2]), f"{plain[1]} / {filled[1]}"]
        rows.append(row)
    lines += ["Setup at the slow corner by class in both modes, with the failing",
              "endpoints plain and with fill:", ""]
    lines += table("Setup by class, slow",
                   ["Class", "Ends", "Func plain", "Func fill", "Func failing", "Shift plain", "Shift fill",
                    "Shift failing"], rows)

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

    # Totals by session
    rows = []
    for check, corners in (("setup", ("slow", "fast")), ("hold", ("fast", "slow"))):
        for corner in corners:
            for mode in ("func", "shift"):
                plain = sessions[("plain", mode, corner)]["totals"][check]
                filled = sessions[("fill", mode, corner)]["totals"][check]
                rows.append([mode, corner, check, plain[0], slack(plain[2]), slack(filled[2]), plain[1], filled[1]])
    lines += ["Totals of every session, which also cover setup at the fast corner and",
              "hold at the slow one:", ""]
    lines += table("Totals by mode and corner",
                   ["Mode", "Corner", "Check", "Ends", "Worst plain", "Worst fill", "Failing plain", "Failing fill"],
                   rows)

    # Named paths and the loop check
    rows = []
    for key, label in FIGURES:
        plain = sessions[("plain", "func", "slow")]["figures"][key]
        filled = sessions[("fill", "func", "slow")]["figures"][key]
        rows.append([label, slack(plain[0]), slack(filled[0])])
    for key, label in (("loop_proper", "Loop proper, loop check"), ("loop_any", "Loop any start, loop check")):
        rows.append([label, slack(float(loops["plain"][key])), slack(float(loops["fill"][key]))])
    rows.append(["Loop check verdict", loops["plain"]["verdict"], loops["fill"]["verdict"]])
    lines += ["The worst path into each named group from any start, and for the loop",
              "proper from the loop registers alone, at the slow corner in the functional",
              "mode, with the loop check's figures on the same Liberty and parasitics:", ""]
    lines += table("Named paths, func, slow", ["Path", "Plain", "Fill"], rows)
    rows = []
    for key, label in FIGURES:
        plain = sessions[("plain", "func", "slow")]["figures"][key]
        filled = sessions[("fill", "func", "slow")]["figures"][key]
        rows.append([label, f"``{plain[2]}``", f"``{plain[1]}``"])
        if (filled[1], filled[2]) != (plain[1], plain[2]):
            rows.append([label + ", fill", f"``{filled[2]}``", f"``{filled[1]}``"])
    lines += ["The worst paths of the named groups run between these pins:", ""]
    lines += table("Named paths, start and end", ["Path", "Start point", "Endpoint"], rows)
    for variant, text in VARIANTS:
        misses = loops[variant]["misses"]
        if misses:
            lines += [f"The loop check {text} lists:", ""]
            lines += [f"- ``{miss}``" for miss in misses]
            lines.append("")

    args.out.write_text("\n".join(lines))
    print(f"kit_timing_table: {args.out} and {args.list} written")
    print("\n".join(listing))


if __name__ == "__main__":
    main()
