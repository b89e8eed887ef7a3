#!/usr/bin/env python3
# ===========================================================================
# tree_summary.py : clock tree analysis tables for the run record
# ===========================================================================

import argparse
import statistics
import textwrap
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
ROLES = ("head", "gate_buffer", "middle", "leaf")

COLUMNS = {
    "leaves": {"clock": str, "leaf": str, "cell": str, "load_pf": float, "pin_pf": float, "wire_pf": float,
               "fanout": int, "out_slew_ns": float, "sink_slew_max_ns": float, "arrival_min_ns": float,
               "arrival_mean_ns": float, "arrival_max_ns": float, "setup_launch_ns": float,
               "hold_capture_ns": float},
    "padding": {"clock": str, "cell": str, "role": str, "delay_late_ns": float, "delay_early_ns": float,
                "registers": int, "srams": int, "port_register": int, "sram_data": int,
                "setup_slack_ns": float, "hold_slack_ns": float, "above": str},
    "totals": {"clock": str, "registers": int, "srams": int, "insertion_ns": float, "arrival_min_ns": float,
               "arrival_mean_ns": float, "arrival_max_ns": float, "skew_ns": float,
               "register_slew_max_ns": float},
}


class Failure(Exception):
    pass


def read_table(path, kind):
    if not path.is_file():
        raise Failure(f"missing {path}")
    columns = COLUMNS[kind]
    rows = []
    with open(path) as text:
        header = text.readline().rstrip("\n").split("\t")
        if header != list(columns):
            raise Failure(f"{path}:1: unexpected header")
        for number, line in enumerate(text, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                raise Failure(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
            row = {}
            for (name, kind_of), field in zip(columns.items(), fields):
                try:
                    row[name] = float("inf") if field == "inf" and kind_of is float else kind_of(field)
                except ValueError:
                    raise Failure(f"{path}:{number}: unparsed {name} '{field}'")
            rows.append(row)
    if not rows:
        raise Failure(f"{path}: no rows")
    return rows


def read_power(path):
    if not path.is_file():
        raise Failure(f"missing {path}")
    power = {}
    with open(path) as text:
        header = text.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "internal_mw" not in header:
            raise Failure(f"{path}:1: unexpected header")
        index = {name: header.index(name) for name in ("internal_mw", "switching_mw", "leakage_mw", "total_mw")}
        for number, line in enumerate(text, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Failure(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
            try:
                power[fields[0]] = {name: float(fields[at]) for name, at in index.items()}
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed number")
    return power


def spread(values, digits):
    return (f"{min(values):.{digits}f} / {statistics.median(values):.{digits}f} / "
            f"{max(values):.{digits}f}")


def table(title, header, rows, lead):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)

    def text(row):
        return "   " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()

    return textwrap.wrap(lead, 76) + ["", f".. table:: {title}", "", rule, text(header), rule] + [text(row) for row in rows] + [rule, ""]


def main():
    parser = argparse.ArgumentParser(description="Tables from the clock tree analysis TSVs")
    parser.add_argument("--dir", required=True, help="folder with tree_MODE_CORNER_*.tsv")
    parser.add_argument("--floor", type=float, action="append", required=True,
                        help="slack floor in ns (repeat for several)")
    parser.add_argument("--power-instances", help="instance TSV of power_groups.py, for the saving of removals")
    parser.add_argument("--out-rst", required=True)
    parser.add_argument("--out-tsv", help="padding cells with their verdict at each floor")
    arguments = parser.parse_args()

    try:
        folder = Path(arguments.dir)
        data = {}
        for mode in MODES:
            for corner in CORNERS:
                for kind in COLUMNS:
                    data[mode, corner, kind] = read_table(folder / f"tree_{mode}_{corner}_{kind}.tsv", kind)
        power = read_power(Path(arguments.power_instances)) if arguments.power_instances else None

        # Padding cells joined over the four sessions
        cells = {}
        for mode in MODES:
            for corner in CORNERS:
                for row in data[mode, corner, "padding"]:
                    cells.setdefault(row["cell"], {})[mode, corner] = row
        for name, sessions in cells.items():
            if len(sessions) != 4:
                raise Failure(f"padding cell {name} is in {len(sessions)} of the 4 sessions")
        for name, sessions in cells.items():
            roles = {row["role"] for row in sessions.values()}
            counts = {(row["registers"], row["srams"]) for row in sessions.values()}
            if len(roles) != 1 or len(counts) != 1:
                raise Failure(f"padding cell {name} differs between sessions")
            if power is not None and name not in power:
                raise Failure(f"padding cell {name} has no power row")
    except Failure as error:
        print(f"tree_summary: FAIL: {error}", file=sys.stderr)
        return 1

    # Removal test: hold launched from the group at fast keeps the floor plus
    # the cell's fast delay, and setup captured by it at slow keeps the
    # floor plus its slow delay, in both modes.
    verdicts = {}
    for name, sessions in cells.items():
        first = sessions["func", "slow"]
        hold = min(sessions[mode, "fast"]["hold_slack_ns"] for mode in MODES)
        setup = min(sessions[mode, "slow"]["setup_slack_ns"] for mode in MODES)
        kept = any(sessions[mode, corner][flag] for mode in MODES for corner in CORNERS
                   for flag in ("port_register", "sram_data"))
        verdicts[name] = {
            "clock": first["clock"], "role": first["role"], "registers": first["registers"],
            "srams": first["srams"],
            "port": any(sessions[mode, "slow"]["port_register"] for mode in MODES),
            "sram_data": any(sessions[mode, "slow"]["sram_data"] for mode in MODES),
            "kept": kept, "hold": hold, "setup": setup,
            "fast_delay": sessions["func", "fast"]["delay_late_ns"],
            "slow_delay": sessions["func", "slow"]["delay_late_ns"],
            "above": [] if first["above"] == "-" else first["above"].split(","),
            "alone": {}, "chained": {},
        }
    for floor in arguments.floor:
        for name, verdict in verdicts.items():
            verdict["alone"][floor] = (not verdict["kept"] and verdict["hold"] >= floor + verdict["fast_delay"]
                                       and verdict["setup"] >= floor + verdict["slow_delay"])
        # Removed cells above a candidate add their delay to its own, so the
        # tree is taken from the top and each candidate is tested with the
        # delays already removed above it.
        chosen = set()
        for name in sorted(verdicts, key=lambda key: (len(verdicts[key]["above"]), key)):
            verdict = verdicts[name]
            upper = [verdicts[above] for above in verdict["above"] if above in chosen]
            fast = verdict["fast_delay"] + sum(item["fast_delay"] for item in upper)
            slow = verdict["slow_delay"] + sum(item["slow_delay"] for item in upper)
            if not verdict["kept"] and verdict["hold"] >= floor + fast and verdict["setup"] >= floor + slow:
                chosen.add(name)
        for name, verdict in verdicts.items():
            verdict["chained"][floor] = name in chosen

    lines = [
        ".. " + "=" * 75,
        f".. {Path(arguments.out_rst).name} : generated by scripts/tree_summary.py, do not edit",
        ".. " + "=" * 75,
        "",
        "These tables are generated by ``scripts/tree_summary.py`` from the TSVs",
        "that ``scripts/tree_analysis.tcl`` wrote in both modes at the slow and fast",
        f"corners (``{folder}``), on the sign-off parasitics with 5% OCV.",
        "",
    ]

    # Totals
    rows = []
    for corner in CORNERS:
        for row in data["func", corner, "totals"]:
            rows.append([row["clock"], corner, f"{row['registers']:,}", f"{row['insertion_ns']:.3f}",
                         f"{row['arrival_mean_ns']:.3f}", f"{row['arrival_min_ns']:.3f}",
                         f"{row['arrival_max_ns']:.3f}", f"{row['skew_ns']:.3f}",
                         f"{row['register_slew_max_ns']:.3f}"])
    lines += table("Clock tree totals (arrival is the mean of early and late, SRAM pins left out)",
                   ["Clock", "Corner", "Registers", "Insertion (ns)", "Mean (ns)", "Earliest (ns)", "Latest (ns)",
                    "Skew (ns)", "Slew (ns)"], rows,
                   "The table below gives each tree's insertion (latest late arrival at any clock pin), the "
                   "mean, earliest and latest register arrival, their spread (skew) and the worst clock slew at "
                   "a register pin.")

    # Leaves by clock and cell
    for corner in CORNERS:
        groups = {}
        for row in data["func", corner, "leaves"]:
            groups.setdefault((row["clock"], row["cell"]), []).append(row)
        rows = []
        for (clock, cell), members in sorted(groups.items(), key=lambda item: (item[0][0] != "clk", -len(item[1]))):
            rows.append([clock, cell, f"{len(members):,}", spread([m["load_pf"] for m in members], 4),
                         spread([m["fanout"] for m in members], 0), spread([m["out_slew_ns"] for m in members], 3),
                         spread([m["sink_slew_max_ns"] for m in members], 3),
                         spread([m["arrival_mean_ns"] for m in members], 3)])
        lines += table(f"Leaves by cell at the {corner} corner (min / median / max)",
                       ["Clock", "Cell", "Leaves", "Load (pF)", "Fan-out", "Output slew (ns)",
                        "Register slew (ns)", "Mean arrival (ns)"], rows,
                       f"The table below gives the leaves of both trees at the {corner} corner by cell. Load is "
                       "pin and wire capacitance of the leaf's net.")

    # Padding by role
    floors = arguments.floor
    rows = []
    for clock in ("clk", "axil_clk"):
        for role in ROLES:
            members = [v for v in verdicts.values() if v["clock"] == clock and v["role"] == role]
            if not members:
                continue
            row = [clock, role.replace("_", " "), str(len(members)), str(sum(v["port"] for v in members)),
                   str(sum(v["sram_data"] for v in members)),
                   spread([v["slow_delay"] for v in members], 3), spread([v["fast_delay"] for v in members], 3)]
            for floor in floors:
                row.append(f"{sum(v['alone'][floor] for v in members)} / {sum(v['chained'][floor] for v in members)}")
            rows.append(row)
    total = ["all", "", str(len(verdicts)), str(sum(v["port"] for v in verdicts.values())),
             str(sum(v["sram_data"] for v in verdicts.values())), "", ""]
    for floor in floors:
        total.append(f"{sum(v['alone'][floor] for v in verdicts.values())} / "
                     f"{sum(v['chained'][floor] for v in verdicts.values())}")
    rows.append(total)
    lead = ("The table below counts the padding cells (``sg13g2_dlygate4sd1_1`` in the tree) by role. A cell "
            "qualifies for removal when no register behind it is on a port path or before an SRAM data pin, "
            "the worst hold slack of the paths launched from its registers (fast corner, both modes) is at "
            "least the floor plus its fast delay, and the worst setup slack of the paths that they capture "
            "(slow corner, both modes) is at least the floor plus its slow delay. Delays are late arrivals, "
            "derated. Each floor column gives the cells that qualify alone and those that still qualify when "
            "the delays of qualifying cells above them are added, taken from the top of the tree.")
    lines += table("Padding cells by role and removal at each floor",
                   ["Clock", "Role", "Cells", "Port groups", "SRAM data groups", "Slow delay (ns)",
                    "Fast delay (ns)"] + [f"Floor {floor:.3f} ns" for floor in floors], rows, lead)

    if power is not None:
        rows = []
        for floor in floors:
            chosen = [name for name, v in verdicts.items() if v["chained"][floor]]
            internal = sum(power[name]["internal_mw"] for name in chosen)
            whole = sum(power[name]["total_mw"] for name in chosen)
            rows.append([f"{floor:.3f}", str(len(chosen)), f"{internal:.3f}", f"{whole:.3f}"])
        lines += table("Power of the padding cells that qualify (typical corner, sustained workload)",
                       ["Floor (ns)", "Cells", "Internal (mW)", "Total (mW)"], rows,
                       "The table below gives the sign-off power of the cells that qualify, taken from the top "
                       "of the tree. A removal saves about the cell's internal power, since its output net stays "
                       "and is driven from above.")

    Path(arguments.out_rst).write_text("\n".join(lines))

    if arguments.out_tsv:
        with open(arguments.out_tsv, "w") as out:
            out.write("# generated by scripts/tree_summary.py\n")
            out.write("cell\tclock\trole\tregisters\tsrams\tport_register\tsram_data\tslow_delay_ns\tfast_delay_ns\t"
                      "setup_slack_ns\thold_slack_ns\t" +
                      "\t".join(f"alone_{floor:.3f}\tchained_{floor:.3f}" for floor in floors) + "\n")
            for name in sorted(verdicts):
                v = verdicts[name]
                out.write("\t".join([name, v["clock"], v["role"], str(v["registers"]), str(v["srams"]),
                                     str(int(v["port"])), str(int(v["sram_data"])), f"{v['slow_delay']:.4f}",
                                     f"{v['fast_delay']:.4f}", f"{v['setup']:.4f}", f"{v['hold']:.4f}"] +
                                    [f"{int(v['alone'][f])}\t{int(v['chained'][f])}" for f in floors]) + "\n")

    for floor in floors:
        print(f"tree_summary: floor {floor:.3f} ns: {sum(v['alone'][floor] for v in verdicts.values())} padding "
              f"cells qualify alone, {sum(v['chained'][floor] for v in verdicts.values())} taken from the top")
    return 0


if __name__ == "__main__":
    sys.exit(main())
