#!/usr/bin/env python3
# ===========================================================================
# power_groups.py : sign-off power by cell group and tree role
# ===========================================================================

import argparse
import json
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

CLOCKS = ("clk", "axil_clk")
ROLES = ("balance", "root", "trunk", "branch", "tap", "head", "gate buffer", "middle", "leaf")
TREE_NAME = re.compile(r"^(?:(axil_clk|clk)|rev\d+_clk)_(?:group_\d+_|free_)?"
                       r"(root|trunk|branch|tap|head|gate_buffer|middle|leaf)_\d+$")
BALANCE_NAME = re.compile(r"^(axil_clk|clk)_balance\d+$")
# Buffers of the layout's repairs, and revision 2's taps on existing nets
REPAIR_NAME = re.compile(r"^(?:.*/)?(?:rebuffer|load_slew|fanout|max_cap|input|output|hold|split|wire|"
                         r"rev\d+_tap_)\d+$")
PADDING_CELL = "sg13g2_dlygate4sd1_1"

# Loads that each role may drive. A tree of at most eight heads hangs on
# its root alone, as axil_clk does.
ALLOWED_LOADS = {
    "balance": {"balance", "root"},
    "root": {"trunk", "branch", "tap", "head", "gate"},
    "trunk": {"trunk", "branch"},
    "branch": {"tap"},
    "tap": {"head", "gate"},
    "head": {"gate buffer"},
    "gate": {"gate buffer"},
    "gate buffer": {"middle"},
    "middle": {"leaf"},
    "leaf": {"register", "sram"},
}


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------

def read_liberty(paths):
    cells = {}
    group = re.compile(r"^\s*(cell|pin|bus|ff|latch|memory|test_cell)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    attribute = re.compile(r"^\s*(direction|function|clock|clock_gating_integrated_cell|is_filler_cell)"
                           r"\s*:\s*\"?([^\";]*)\"?\s*;")
    for path in paths:
        if not Path(path).is_file():
            raise Failure(f"missing Liberty file {path}")
        depth = 0
        cell = None
        stack = []
        with open(path) as text:
            for line in text:
                found = group.match(line)
                if found:
                    kind, name = found.groups()
                    if kind == "cell" and depth == 1:
                        cell = {"pins": {}, "functions": {}, "clock_pins": set(), "groups": set(), "flags": set()}
                        cells[name.strip()] = cell
                    if cell is not None:
                        stack.append((kind, re.sub(r"\[.*", "", name.strip()), depth))
                        # The scan flop's test_cell repeats its pins and
                        # flop without the scan logic.
                        if not any(entry[0] == "test_cell" for entry in stack[:-1]):
                            cell["groups"].add(kind)
                elif cell is not None and not any(entry[0] == "test_cell" for entry in stack):
                    found = attribute.match(line)
                    if found:
                        key, value = found.groups()
                        pins = [entry[1] for entry in stack if entry[0] in ("pin", "bus")]
                        if pins and key == "direction":
                            cell["pins"].setdefault(pins[0], value.strip())
                        elif pins and key == "function":
                            cell["functions"][pins[0]] = re.sub(r"[ ()]", "", value)
                        elif pins and key == "clock" and value == "true":
                            cell["clock_pins"].add(pins[0])
                        elif not pins and value != "false":
                            cell["flags"].add(key)
                depth += line.count("{") - line.count("}")
                while stack and stack[-1][2] >= depth:
                    stack.pop()
                if cell is not None and depth <= 1:
                    cell = None
        if depth != 0:
            raise Failure(f"unbalanced braces in {path}")
    for name, cell in cells.items():
        outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
        inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
        functions = [cell["functions"].get(pin, "") for pin in outputs]
        if "clock_gating_integrated_cell" in cell["flags"]:
            kind = "gate"
        elif "memory" in cell["groups"]:
            kind = "macro"
        elif "latch" in cell["groups"]:
            kind = "latch"
        elif "ff" in cell["groups"]:
            kind = "scan flop" if "test_cell" in cell["groups"] else "flop"
        elif "is_filler_cell" in cell["flags"] or not outputs:
            kind = "physical"
        elif all(function in ("0", "1") for function in functions):
            kind = "tie"
        elif functions == ["A"] and inputs == ["A"]:
            kind = "buffer"
        elif functions in (["!A"], ["A'"]) and inputs == ["A"]:
            kind = "inverter"
        else:
            kind = "logic"
        cell["kind"] = kind
    return cells


# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

def read_def(path):
    if not Path(path).is_file():
        raise Failure(f"missing DEF {path}")
    components = {}
    nets = {}
    section = None
    statement = None
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as text:
        for number, line in enumerate(text, 1):
            stripped = line.strip()
            if section is None:
                if stripped.startswith("COMPONENTS "):
                    section = "components"
                elif stripped.startswith("NETS "):
                    section = "nets"
                continue
            if stripped.startswith("END "):
                if statement is not None:
                    raise Failure(f"{path}:{number}: unterminated statement before {stripped}")
                section = None
                continue
            if section == "components":
                if statement is None:
                    if not stripped.startswith("- "):
                        raise Failure(f"{path}:{number}: unparsed component line: {stripped[:80]}")
                    statement = stripped
                else:
                    statement += " " + stripped
                if statement.endswith(";"):
                    words = statement.split()
                    if len(words) < 3:
                        raise Failure(f"{path}:{number}: unparsed component: {statement[:80]}")
                    components[plain(words[1])] = words[2]
                    statement = None
            else:
                if statement is None:
                    if not stripped.startswith("- "):
                        raise Failure(f"{path}:{number}: unparsed net line: {stripped[:80]}")
                    statement = {"name": plain(stripped.split()[1]), "text": stripped[2:], "open": True}
                elif statement["open"]:
                    if stripped.startswith("+") or stripped.startswith("NEW"):
                        statement["open"] = False
                    else:
                        statement["text"] += " " + stripped
                if stripped.endswith(";"):
                    head = statement["text"].split(" + ")[0].rstrip(" ;")
                    pins = [(plain(inst), pin) for inst, pin in connection.findall(head)]
                    nets[statement["name"]] = pins
                    statement = None
    if not components or not nets:
        raise Failure(f"{path}: no components or nets read")
    return components, nets


# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

def read_power(path):
    if not Path(path).is_file():
        raise Failure(f"missing power table {path}")
    rows = {}
    with open(path) as text:
        header = text.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(text, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Failure(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed number: {line.strip()[:80]}")
            if fields[0] in rows:
                raise Failure(f"{path}:{number}: instance {fields[0]} listed twice")
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                raise Failure(f"{path}:{number}: total is not the sum of its parts")
            rows[fields[0]] = (fields[1], *[value * 1e3 for value in values])
    return rows


# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------

def trace_trees(components, nets, library):
    net_of = {}
    for net, pins in nets.items():
        for pin in pins:
            net_of[pin] = net

    def direction(inst, pin):
        if inst not in components:
            raise Failure(f"net pin {inst}/{pin} names no component")
        cell = library.get(components[inst])
        if cell is None:
            raise Failure(f"{inst} is a {components[inst]}, which no Liberty file describes")
        base = re.sub(r"\[.*", "", pin)
        if base not in cell["pins"]:
            raise Failure(f"{inst}/{pin}: {components[inst]} has no such pin in its Liberty")
        return cell["pins"][base]

    def output_net(inst):
        outputs = [net_of[(inst, pin)] for pin, way in library[components[inst]]["pins"].items()
                   if way == "output" and (inst, pin) in net_of]
        if len(outputs) != 1:
            raise Failure(f"{inst} drives {len(outputs)} nets, not one")
        return outputs[0]

    tree = {}
    for clock in CLOCKS:
        port_nets = [net for net, pins in nets.items() if ("PIN", clock) in pins]
        if len(port_nets) != 1:
            raise Failure(f"port {clock} is on {len(port_nets)} nets")
        queue = deque([(port_nets[0], "port")])
        while queue:
            net, driver = queue.popleft()
            for inst, pin in nets[net]:
                if inst == "PIN" or direction(inst, pin) != "input":
                    continue
                cell = library[components[inst]]
                kind = cell["kind"]
                if inst in tree:
                    raise Failure(f"{inst} is reached twice from the clock ports")
                if kind in ("buffer", "inverter"):
                    tree[inst] = {"clock": clock, "kind": "cell", "driver": driver, "loads": []}
                    queue.append((output_net(inst), inst))
                elif kind == "gate":
                    if pin not in cell["clock_pins"]:
                        raise Failure(f"{clock} reaches {inst}/{pin}, a clock gate's enable")
                    tree[inst] = {"clock": clock, "kind": "gate", "driver": driver, "loads": []}
                    queue.append((output_net(inst), inst))
                elif kind in ("flop", "scan flop", "latch", "macro") and pin in cell["clock_pins"]:
                    tree[inst] = {"clock": clock, "kind": "sram" if kind == "macro" else "register",
                                  "driver": driver, "loads": []}
                else:
                    raise Failure(f"{clock} reaches {inst}/{pin} ({components[inst]}), "
                                  "which is neither a buffer, a clock gate nor a clock pin")
                if driver != "port":
                    tree[driver]["loads"].append(inst)

    # Roles by name, held to the loads each role may drive
    for inst, node in tree.items():
        if node["kind"] != "cell":
            continue
        named = TREE_NAME.match(inst)
        balance = BALANCE_NAME.match(inst)
        if balance:
            node["role"] = "balance"
        elif named:
            node["role"] = named.group(2).replace("_", " ")
        else:
            raise Failure(f"{inst} ({components[inst]}) is on the {node['clock']} tree "
                          "but its name gives no role")
    for inst, node in tree.items():
        if node["kind"] == "gate":
            node["role"] = "gate"
        elif node["kind"] in ("register", "sram"):
            node["role"] = node["kind"]
    for inst, node in tree.items():
        if node["kind"] in ("register", "sram"):
            continue
        if not node["loads"]:
            raise Failure(f"{inst} on the {node['clock']} tree drives no clock pin")
        roles = {tree[load]["role"] for load in node["loads"]}
        if not roles <= ALLOWED_LOADS[node["role"]]:
            raise Failure(f"{inst}, a {node['role']} of {node['clock']}, drives {sorted(roles)}")
        if node["role"] in ("root", "balance") and node["driver"] != "port" and \
                tree[node["driver"]]["role"] != "balance":
            raise Failure(f"{inst}, a {node['role']}, is not driven from the port")

    # Every cell named as a tree cell must be on a tree
    for inst, cell in components.items():
        if (TREE_NAME.match(inst) or BALANCE_NAME.match(inst)) and inst not in tree:
            raise Failure(f"{inst} ({cell}) is named as a tree cell but is on no clock tree")
    return tree


# ---------------------------------------------------------------------------
# Groups
# ---------------------------------------------------------------------------

def group_of(inst, cell_name, cell, tree):
    node = tree.get(inst)
    kind = cell["kind"]
    if node and node["kind"] == "cell":
        label = cell_name + (" (padding)" if cell_name == PADDING_CELL else "")
        return ("Clock tree", node["role"], label, node["clock"])
    if kind in ("flop", "scan flop", "latch"):
        plural = {"flop": "flip-flops", "scan flop": "scan flip-flops", "latch": "latches"}[kind]
        return ("Registers", plural, cell_name, "")
    if kind == "macro":
        return ("SRAMs", "macro", cell_name, "")
    if kind == "gate":
        return ("Clock gates", "gate", cell_name, "")
    if kind in ("physical", "tie"):
        return ("Other logic", "antenna, fill and tie", cell_name, "")
    if kind in ("buffer", "inverter") and REPAIR_NAME.match(inst):
        return ("Other logic", "repair buffers and inverters", cell_name, "")
    if kind in ("buffer", "inverter", "logic"):
        return ("Other logic", "combinational", cell_name, "")
    raise Failure(f"{inst} ({cell_name}) falls in no group")


def main():
    parser = argparse.ArgumentParser(description="Sign-off power by cell group and clock-tree role")
    parser.add_argument("--signoff", required=True, help="sign-off output folder of one configuration")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the same layout")
    parser.add_argument("--liberty", action="append", required=True,
                        help="Liberty of the cells and the SRAM (repeat), for cell functions and pin directions")
    parser.add_argument("--out-rst", required=True)
    parser.add_argument("--out-tsv", required=True)
    parser.add_argument("--out-instances", help="optional TSV of each instance's group and role")
    parser.add_argument("--tolerance-mw", type=float, default=0.0005,
                        help="largest difference from the sign-off totals (mW)")
    arguments = parser.parse_args()

    try:
        signoff = Path(arguments.signoff)
        report_file = signoff / "report.json"
        if not report_file.is_file():
            raise Failure(f"missing {report_file}")
        report = json.loads(report_file.read_text())
        figures = report.get("figures", {})
        for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"):
            if not isinstance(figures.get(key), (int, float)):
                raise Failure(f"{report_file} has no figure {key}")
        library = read_liberty(arguments.liberty)
        power = read_power(signoff / "power" / "instances.tsv")
        components, nets = read_def(arguments.def_file)
        tree = trace_trees(components, nets, library)

        missing = sorted(set(components) - set(power))
        extra = sorted(set(power) - set(components))
        if missing:
            raise Failure(f"{len(missing)} DEF instances have no power row, first {missing[0]}")
        if extra:
            raise Failure(f"{len(extra)} power rows name no DEF instance, first {extra[0]}")

        # Sums by group, item, cell and clock
        sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
        placed = []
        for inst, (cell_name, internal, switching, leakage, total) in power.items():
            if components[inst] != cell_name:
                raise Failure(f"{inst} is a {components[inst]} in the DEF and a {cell_name} in the power table")
            cell = library.get(cell_name)
            if cell is None:
                raise Failure(f"{inst} is a {cell_name}, which no Liberty file describes")
            key = group_of(inst, cell_name, cell, tree)
            entry = sums[key]
            entry[0] += 1
            for index, value in enumerate((internal, switching, leakage, total), 1):
                entry[index] += value
            placed.append((inst, cell_name, *key, internal, switching, leakage, total))

        def add(rows):
            result = [0, 0.0, 0.0, 0.0, 0.0]
            for row in rows:
                for index in range(5):
                    result[index] += row[index]
            return result

        grand = add(sums.values())
        for index, key in ((4, "power_mw"), (1, "internal_power_mw"), (2, "switching_power_mw"),
                           (3, "leakage_power_mw")):
            if abs(grand[index] - figures[key]) > arguments.tolerance_mw:
                raise Failure(f"groups add up to {grand[index]:.4f} mW against the sign-off's {key} "
                              f"{figures[key]:.4f} mW")
    except Failure as error:
        print(f"power_groups: FAIL: {error}", file=sys.stderr)
        return 1

    # Rows in table order
    role_order = {role: index for index, role in enumerate(ROLES)}
    item_order = {"flip-flops": 0, "scan flip-flops": 1, "latches": 2, "repair buffers and inverters": 0,
                  "combinational": 1, "antenna, fill and tie": 2}

    def ordered(group):
        keys = [key for key in sums if key[0] == group]
        return sorted(keys, key=lambda key: (role_order.get(key[1], item_order.get(key[1], 0)),
                                             CLOCKS.index(key[3]) if key[3] else 0, -sums[key][4]))

    rows = []

    def line(group, item, detail, values, kind="row"):
        rows.append((kind, group, item, detail, values))

    for kind in ("flip-flops", "scan flip-flops", "latches"):
        keys = [key for key in ordered("Registers") if key[1] == kind]
        for key in keys:
            line("Registers", kind, key[2], sums[key])
        if not keys:
            line("Registers", kind, "none", [0, 0.0, 0.0, 0.0, 0.0])
    line("Registers", "", "subtotal", add(sums[key] for key in ordered("Registers")), "subtotal")
    for group in ("SRAMs", "Clock gates"):
        for key in ordered(group):
            line(group, key[1], key[2], sums[key])
        line(group, "", "subtotal", add(sums[key] for key in ordered(group)), "subtotal")
    for key in ordered("Clock tree"):
        line("Clock tree", f"{key[1]}, {key[3]}", key[2], sums[key])
    for clock in CLOCKS:
        line("Clock tree", "", f"{clock} subtotal",
             add(sums[key] for key in ordered("Clock tree") if key[3] == clock), "subtotal")
    padding = add(sums[key] for key in ordered("Clock tree") if key[2].startswith(PADDING_CELL))
    line("Clock tree", "", "padding cells in the tree", padding, "subtotal")
    tree_total = add(sums[key] for key in ordered("Clock tree"))
    line("Clock tree", "", "subtotal", tree_total, "subtotal")
    line("Clock tree", "", "tree and clock gates",
         add([tree_total] + [sums[key] for key in ordered("Clock gates")]), "subtotal")
    items = defaultdict(list)
    for key in ordered("Other logic"):
        items[key[1]].append(sums[key])
    for item in sorted(items, key=lambda name: item_order[name]):
        line("Other logic", item, "", add(items[item]))
    line("Other logic", "", "subtotal", add(sums[key] for key in ordered("Other logic")), "subtotal")
    line("Total", "", "all groups", grand, "total")
    line("Total", "", "sign-off power_mw", [len(power), figures["internal_power_mw"], figures["switching_power_mw"],
                                            figures["leakage_power_mw"], figures["power_mw"]], "total")

    # TSV
    with open(arguments.out_tsv, "w") as out:
        out.write("# generated by scripts/power_groups.py from " + str(signoff) + "\n")
        out.write("kind\tgroup\titem\tdetail\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
        for kind, group, item, detail, values in rows:
            out.write(f"{kind}\t{group}\t{item}\t{detail}\t{values[0]}\t" +
                      "\t".join(f"{value:.6f}" for value in values[1:]) + "\n")

    if arguments.out_instances:
        with open(arguments.out_instances, "w") as out:
            out.write("instance\tcell\tgroup\titem\tdetail\tclock\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
            for entry in sorted(placed):
                out.write("\t".join(entry[:6]) + "\t" + "\t".join(f"{value:.9f}" for value in entry[6:]) + "\n")

    # reStructuredText
    header = ("Group", "Item", "Cell or detail", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)",
              "Total (mW)")
    table = [header]
    for kind, group, item, detail, values in rows:
        text = [group, item, detail, f"{values[0]:,}"] + [f"{round(value, 3) + 0.0:.3f}" for value in values[1:]]
        if kind != "row":
            text = [group, item, f"**{detail}**"] + text[3:]
        table.append(text)
    widths = [max(len(row[index]) for row in table) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def text_row(row):
        cells = [row[index].ljust(widths[index]) if index < 3 else row[index].rjust(widths[index])
                 for index in range(len(row))]
        return "   " + "  ".join(cells).rstrip()

    name = report.get("name", signoff.name)
    lines = [
        ".. " + "=" * 75,
        f".. {Path(arguments.out_rst).name} : generated by scripts/power_groups.py, do not edit",
        ".. " + "=" * 75,
        "",
        f"This table is generated by ``scripts/power_groups.py`` from the sign-off",
        f"output of ``{name}`` (``{signoff}``), which gives each",
        "instance's power at the typical corner on the sustained workload, and from",
        f"the routed DEF (``{arguments.def_file}``). Tree cells are the buffers",
        "reached from the ``clk`` and ``axil_clk`` ports, each with the role that its",
        "name gives and that its loads confirm. The groups add up to the sign-off's",
        f"total within {arguments.tolerance_mw} mW.",
        "",
        f".. table:: Power by group, {name}",
        "",
        "   " + rule,
        text_row(header),
        "   " + rule,
    ]
    for row in table[1:]:
        lines.append(text_row(row))
    lines += ["   " + rule, ""]
    Path(arguments.out_rst).write_text("\n".join(lines))

    print(f"power_groups: {len(power)} instances, {sum(1 for n in tree.values() if n['kind'] == 'cell')} tree cells, "
          f"total {grand[4]:.3f} mW against {figures['power_mw']:.3f} mW")
    print(f"power_groups: tree {tree_total[4]:.3f} mW, tree and clock gates "
          f"{tree_total[4] + sum(sums[key][4] for key in ordered('Clock gates')):.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
