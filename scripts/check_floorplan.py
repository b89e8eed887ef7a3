#!/usr/bin/env python3
# ===========================================================================
# check_floorplan.py : placed layout against the floorplan targets
# ===========================================================================

import argparse
import fnmatch
import math
import os
import re
import sys

UTILIZATION_TOLERANCE = 0.005
ASPECT_TOLERANCE = 0.01
BALANCE_TOLERANCE = 0.01
ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
                "MX": "FS", "MY": "FN", "MXR90": "FW", "MYR90": "FE"}
CHECKS = ("utilization", "outline", "keepout", "pins", "macros", "regions", "chains", "spares", "layers")


# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------

def tcl_words(text):
    words, depth, current, started = [], 0, [], False
    for char in text:
        if char == "{":
            if depth:
                current.append(char)
            depth += 1
            started = True
        elif char == "}":
            depth -= 1
            if depth:
                current.append(char)
        elif char.isspace() and depth == 0:
            if started or current:
                words.append("".join(current))
            current, started = [], False
        else:
            current.append(char)
            started = True
    if started or current:
        words.append("".join(current))
    return words


def read_settings(paths):
    settings = {}
    for path in paths:
        settings.update(read_settings_file(path))
    return settings


def read_settings_file(path):
    text = open(path).read()
    settings = {}
    for match in re.finditer(r"^set\s+(\w+)\s+", text, re.M):
        start = match.end()
        if text[start] == "{":
            depth, end = 0, start
            while True:
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                end += 1
                if depth == 0:
                    break
            settings[match.group(1)] = text[start + 1:end - 1]
        else:
            settings[match.group(1)] = text[start:text.index("\n", start)].split("#")[0].strip()
    return settings


def setting_path(settings, name):
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    value = settings[name].replace("$::env(PDK_ROOT)/ihp-sg13g2/libs.ref", kit)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
    value = value.replace("$kit", kit).replace("$platform", platform)
    value = value.replace("$sram_master", settings["sram_master"])
    return value.replace("${sram_master}", settings["sram_master"])


# ---------------------------------------------------------------------------
# LEF and DEF
# ---------------------------------------------------------------------------

def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2:
                name = words[1]
                macros[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
            elif name and words[0] == "CLASS" and pin is None:
                macros[name]["class"] = words[1]
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                macros[name]["pins"][pin] = words[1]
            elif name and pin and words[:2] == ["END", pin]:
                pin = None
            elif name and words[:2] == ["END", name]:
                name = None
    return macros


def section(text, name):
    start = text.find("\n%s " % name)
    if start < 0:
        return ""
    return text[start:text.index("\nEND %s" % name, start)]


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    layout = {"units": units, "die": die, "rows": [], "components": {}, "pins": {},
              "blockages": [], "special": [], "routes": [], "nets": {}, "inputs": set()}

    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count, _, step, _ = match.groups()
        layout["rows"].append((int(x) / units, int(y) / units, (int(x) + int(count) * int(step)) / units))

    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        layout["components"][name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None}

    for entry in section(text, "PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+ NET", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if match and "+ DIRECTION INPUT" in entry:
            layout["inputs"].add(match.group(1))
        if match and place and layer:
            x, y = int(place.group(1)), int(place.group(2))
            rect = [int(v) for v in layer.groups()[1:]]
            layout["pins"][match.group(1).replace("\\", "")] = {
                "x": x / units, "y": y / units,
                "box": [(x + rect[0]) / units, (y + rect[1]) / units, (x + rect[2]) / units, (y + rect[3]) / units],
                "layer": layer.group(1),
                "special": "+ SPECIAL" in entry or "+ USE POWER" in entry or "+ USE GROUND" in entry}

    for entry in section(text, "BLOCKAGES").split(";"):
        kind = re.search(r"-\s+(LAYER (\S+)|PLACEMENT)", entry)
        box = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if kind and box:
            layout["blockages"].append((kind.group(2) or "PLACEMENT", [int(v) / units for v in box.groups()]))

    wire = r"(?:ROUTED|NEW|FIXED|COVER) (\w+) (\d+)(?: \+ SHAPE \w+)? \( (-?\d+) (-?\d+)(?: \S+)? \) (?:\( (\S+) (\S+)(?: \S+)? \)|(\w+))"
    for match in re.finditer(wire, section(text, "SPECIALNETS")):
        layout["special"].append(wire_box(match.groups(), units))
    nets = section(text, "NETS")
    for entry in nets.split(";\n"):
        head = re.search(r"-\s+(\S+)", entry)
        if not head:
            continue
        layout["nets"][head.group(1)] = re.findall(r"\( (\S+) (\S+) \)", entry.split("+ ROUTED")[0])
        for match in re.finditer(r"(?:ROUTED|NEW) (\w+) \( (-?\d+) (-?\d+)", entry):
            layout["routes"].append(match.group(1))
    return layout


def wire_box(groups, units):
    layer, width, x1, y1, x2, y2, via = groups
    x1, y1 = int(x1), int(y1)
    if via:
        x2, y2, half = x1, y1, 0
    else:
        x2 = x1 if x2 == "*" else int(x2)
        y2 = y1 if y2 == "*" else int(y2)
        half = int(width) / 2
    box = (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
    return (layer, [value / units for value in box])


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return outer[0] <= inner[0] + 1e-6 and outer[1] <= inner[1] + 1e-6 and \
        outer[2] >= inner[2] - 1e-6 and outer[3] >= inner[3] - 1e-6


def footprint(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def core_box(layout):
    rows = layout["rows"]
    return [min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows) + layout["row_height"]]


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

class Verdict:
    def __init__(self):
        self.misses = 0

    def line(self, check, passed, text):
        print("%-4s %-12s %s" % ("ok" if passed else "MISS", check, text))
        if not passed:
            self.misses += 1


def check_utilization(verdict, settings, start, macros):
    core = core_box(start)
    cells = sram = 0.0
    for component in start["components"].values():
        width, height = macros[component["master"]]["size"]
        if macros[component["master"]]["class"].startswith("BLOCK"):
            sram += width * height
        else:
            cells += width * height
    area = (core[2] - core[0]) * (core[3] - core[1])
    target = float(settings["target_utilization"])
    utilization = (cells + sram) / area
    verdict.line("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 "starting %.2f %% (cells %.0f um2, SRAMs %.0f um2, core %.0f um2), target %.1f +- %.1f %%"
                 % (100 * utilization, cells, sram, area, 100 * target, 100 * UTILIZATION_TOLERANCE))


def check_outline(verdict, settings, layout):
    x0, y0, x1, y1 = layout["die"]
    aspect = (x1 - x0) / (y1 - y0)
    target = float(settings["aspect_ratio"])
    verdict.line("outline", abs(aspect - target) <= ASPECT_TOLERANCE,
                 "die %.2f x %.2f um, aspect %.3f, target %.2f +- %.2f" % (x1 - x0, y1 - y0, aspect, target, ASPECT_TOLERANCE))


def keepout_box(settings, layout):
    size = float(settings["keepout_size"])
    x0, y0, x1, y1 = layout["die"]
    return [x1 - size, y1 - size, x1, y1]


def check_keepout(verdict, settings, layout, macros):
    box = keepout_box(settings, layout)
    layers = tcl_words(settings["keepout_layers"])
    cells = [name for name, c in layout["components"].items()
             if c["x"] is not None and overlaps(footprint(c, macros), box)]
    verdict.line("keepout", not cells, "%d cells inside the %.0f um square%s"
                 % (len(cells), box[2] - box[0], ", such as %s" % cells[0] if cells else ""))
    placement = any(kind == "PLACEMENT" and covers(rect, box) for kind, rect in layout["blockages"])
    verdict.line("keepout", placement, "hard placement blockage over it")
    missing = [layer for layer in layers
               if not any(kind == layer and covers(rect, box) for kind, rect in layout["blockages"])]
    verdict.line("keepout", not missing, "routing blockages on %s%s"
                 % (" ".join(layers), ", missing %s" % " ".join(missing) if missing else ""))
    wires = [layer for layer, rect in layout["special"] if layer in layers and overlaps(rect, box)]
    verdict.line("keepout", not wires, "%d supply shapes below TopMetal1 inside it" % len(wires))
    rows = [row for row in layout["rows"] if overlaps([row[0], row[1], row[2], row[1] + 1e-3], box)]
    verdict.line("keepout", not rows, "%d rows inside it" % len(rows))


def check_pins(verdict, settings, layout, regions, macros):
    x0, y0, x1, y1 = layout["die"]
    keepout = keepout_box(settings, layout)
    span = float(settings.get("clock_pin_span", "0"))
    edges = {"left": lambda p: abs(p["box"][0] - x0) < 1e-3, "right": lambda p: abs(p["box"][2] - x1) < 1e-3,
             "bottom": lambda p: abs(p["box"][1] - y0) < 1e-3, "top": lambda p: abs(p["box"][3] - y1) < 1e-3}
    spans = {
        "full": lambda p: True,
        "below_keepout": lambda p: p["y"] < keepout[1],
        "centre": lambda p: abs(p["x"] - (x0 + x1) / 2) <= span / 2 + 1e-3,
        "west_half": lambda p: p["x"] <= (x0 + x1) / 2,
        "classifier": lambda p: "classifier" not in regions or
        regions["classifier"][0] <= p["x"] <= regions["classifier"][1]}
    signal_pins = {name: pin for name, pin in layout["pins"].items() if not pin["special"]}
    claimed = set()
    groups = tcl_words(settings["pin_groups"])
    for group, values in zip(groups[0::2], groups[1::2]):
        edge, named_span, patterns = tcl_words(values)
        patterns = tcl_words(patterns)
        names = [n for n in signal_pins if any(fnmatch.fnmatchcase(n, p) for p in patterns)]
        claimed.update(names)
        wrong = ["%s on %s" % (n, next((e for e, test in edges.items() if test(signal_pins[n])), "no edge"))
                 for n in names if not edges[edge](signal_pins[n])]
        outside = [n for n in names if edges[edge](signal_pins[n]) and not spans[named_span](signal_pins[n])]
        verdict.line("pins", names and not wrong and not outside,
                     "%-13s %3d pins on the %s edge, %s%s%s" % (group, len(names), edge, named_span,
                                                                "; wrong edge: " + ", ".join(wrong[:4]) if wrong else "",
                                                                "; outside span: " + ", ".join(outside[:4]) if outside else ""))
    stray = sorted(set(signal_pins) - claimed)
    verdict.line("pins", not stray, "%d pins in no interface group%s" % (len(stray), ": " + ", ".join(stray[:4]) if stray else ""))


def check_macros(verdict, settings, layout, regions, macros):
    srams = {n: c for n, c in layout["components"].items() if c["master"] == settings["sram_master"]}
    orientation = ORIENTATIONS[settings["sram_orientation"]]
    memory = regions.get("memory")
    core = core_box(layout)
    for name, component in sorted(srams.items()):
        box = footprint(component, macros) if component["x"] is not None else None
        problems = []
        if component["status"] not in ("FIXED", "PLACED") or box is None:
            problems.append("not placed")
        else:
            if component["orient"] != orientation:
                problems.append("orientation %s, not %s" % (component["orient"], orientation))
            if memory and not (memory[0] <= box[0] and box[2] <= memory[1]):
                problems.append("outside the memory region")
            if not covers(core, [box[0], box[1], box[2], box[1]]):
                problems.append("outside the core")
        verdict.line("macros", not problems, "%s %s" % (name, "; ".join(problems) or "turned %s, pins east, in the memory region" % orientation))
    columns = {}
    for name, component in srams.items():
        if component["x"] is not None:
            columns.setdefault(round(component["x"], 2), []).append(name)
    counts = [len(columns[x]) for x in sorted(columns)]
    expected = [int(v) for v in tcl_words(settings["sram_columns"])]
    verdict.line("macros", counts == expected, "columns west to east hold %s, planned %s" % (counts, expected))
    if columns:
        western = columns[min(columns)]
        difference = [n for n in srams if fnmatch.fnmatchcase(n.replace("\\", ""), settings["sram_difference"])]
        verdict.line("macros", sorted(difference) == sorted(western),
                     "difference lines in the western column (%d of %d)" % (len(set(difference) & set(western)), len(difference)))


def read_regions(path):
    regions = {}
    if path and os.path.exists(path):
        for line in open(path):
            name, x0, x1, units = line.split()
            regions[name] = (float(x0), float(x1), units.split(","))
    return regions


def check_regions(verdict, settings, start, placed, regions, macros):
    density_limit = float(settings["region_density"])
    if not regions:
        verdict.line("regions", False, "no region file")
        return
    keepout = keepout_box(settings, placed)
    core = core_box(placed)
    for name, (x0, x1, units) in regions.items():
        for label, layout in (("starting", start), ("placed", placed)):
            cells = blocked = 0.0
            for cname, component in layout["components"].items():
                width, height = macros[component["master"]]["size"]
                if component["x"] is None:
                    if label == "starting" and cname.split("/")[0] in units:
                        cells += width * height
                    continue
                box = footprint(component, macros)
                width = box[2] - box[0]
                height = box[3] - box[1]
                if macros[component["master"]]["class"].startswith("BLOCK"):
                    overlap = max(0.0, min(box[2], x1) - max(box[0], x0))
                    blocked += overlap * height
                elif label == "starting":
                    if cname.split("/")[0].replace("\\", "") in units:
                        cells += width * height
                elif x0 <= box[0] + width / 2 < x1:
                    cells += width * height
            overlap = max(0.0, min(keepout[2], x1) - max(keepout[0], x0)) * max(0.0, core[3] - keepout[1])
            free = (x1 - x0) * (core[3] - core[1]) - blocked - overlap
            density = cells / free if free > 0 else 1.0
            passed = label == "placed" or density <= density_limit + 1e-3
            verdict.line("regions", passed, "%-10s %s density %5.1f %% over %.0f um2 (limit %.0f %% at start)"
                         % (name, label, 100 * density, free, 100 * density_limit))


def net_maps(layout):
    pin_net = {}
    loads = {}
    for net, connections in layout["nets"].items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
            loads.setdefault(net, []).append((instance, pin))
    return pin_net, loads


def trace_chains(settings, layout, macros):
    pin_net, loads = net_maps(layout)

    def follow(net):
        """Scan inputs and scan output ports behind a net, through buffers and inverters."""
        found, ports, queue, visited = [], [], [net], set()
        while queue:
            net = queue.pop()
            if net is None or net in visited:
                continue
            visited.add(net)
            for instance, pin in loads.get(net, []):
                if instance == "PIN":
                    ports.append(pin)
                elif pin == "SCD":
                    found.append(instance)
                elif pin == "A" and re.search(r"buf|dlygate", layout["components"][instance]["master"]):
                    queue.append(pin_net.get((instance, "X")))
                elif pin == "A" and re.search(r"_inv_", layout["components"][instance]["master"]):
                    queue.append(pin_net.get((instance, "Y")))
        return found, ports

    clock_of = clock_tracer(layout, macros, pin_net)
    chain_of = {}
    lengths = {}
    problems = []
    chains = tcl_words(settings["scan_chains"])
    index = 0
    for clock, count in zip(chains[0::2], chains[1::2]):
        for _ in range(int(count)):
            net = pin_net.get(("PIN", "scan_in[%d]" % index))
            length, last, clocks = 0, None, set()
            while True:
                flops, ports = follow(net)
                if not flops:
                    break
                flop = flops[0]
                if len(flops) > 1 or flop in chain_of:
                    problems.append("chain %d forks at %s" % (index, flop))
                    break
                chain_of[flop] = index
                clocks.add(clock_of(flop))
                length, last = length + 1, flop
                net = pin_net.get((flop, "Q"))
            if "scan_out[%d]" % index not in ports:
                problems.append("chain %d does not reach scan_out[%d]" % (index, index))
            if clocks != {clock}:
                problems.append("chain %d clocked by %s, not %s" % (index, " ".join(sorted(map(str, clocks))), clock))
            if last and fnmatch.fnmatchcase(last.replace("\\", ""), settings["scan_sync_first"]):
                problems.append("chain %d ends on %s" % (index, last))
            lengths.setdefault(clock, []).append(length)
            index += 1
    return {"chain_of": chain_of, "lengths": lengths, "problems": problems, "count": index}


def check_chains(verdict, settings, layout, macros, chains):
    scan_flops = {n for n, c in layout["components"].items() if macros[c["master"]]["pins"].get("SCD")}
    seen = set(chains["chain_of"])
    problems = chains["problems"]
    unchained = len(scan_flops - seen)
    verdict.line("chains", not problems and unchained == 0,
                 "%d chains, %d of %d scan flops on them%s" % (chains["count"], len(seen), len(scan_flops),
                                                                "; " + "; ".join(problems[:4]) if problems else ""))
    for clock, values in chains["lengths"].items():
        spread = (max(values) - min(values)) / max(1, max(values))
        verdict.line("chains", spread <= BALANCE_TOLERANCE or len(values) == 1,
                     "%-8s %2d chains of %d to %d flops" % (clock, len(values), min(values), max(values)))


def check_spares(verdict, settings, layout, macros, chains, use=None):
    prefix = settings["spare_prefix"]
    columns, rows = (int(value) for value in tcl_words(settings["spare_grid"]))
    words = tcl_words(settings["spare_ties"]) + tcl_words(settings["spare_cells"])
    kinds = dict(zip(words[0::2], words[1::2]))
    ties = set(tcl_words(settings["spare_ties"])[1::2])
    pin_net, loads = net_maps(layout)
    components = layout["components"]

    # Grid points, less those in the keep-out
    core = core_box(layout)
    pitch_x = (core[2] - core[0]) / columns
    pitch_y = (core[3] - core[1]) / rows
    keepout = keepout_box(settings, layout)
    points = {(row, column): (core[0] + (column + 0.5) * pitch_x, core[1] + (row + 0.5) * pitch_y)
              for row in range(rows) for column in range(columns)}
    points = {key: (x, y) for key, (x, y) in points.items() if x < keepout[0] or y < keepout[1]}

    # Groups and cells by kind
    pattern = re.compile(r"%s_(\d+)_(\d+)_(\w+)$" % re.escape(prefix))
    found = {}
    stray = []
    for name in components:
        match = pattern.match(name)
        if not match:
            continue
        key, kind = (int(match.group(1)), int(match.group(2))), match.group(3)
        if key in points and kind in kinds:
            found.setdefault(key, {})[kind] = name
        else:
            stray.append(name)
    missing, wrong, resized = [], [], []
    counts = dict.fromkeys(kinds, 0)
    for (row, column), kind in ((key, kind) for key in sorted(points) for kind in kinds):
        name = found.get((row, column), {}).get(kind)
        if name is None:
            missing.append("%s_%d_%d_%s" % (prefix, row, column, kind))
            continue
        actual, master = components[name]["master"], kinds[kind]
        if re.sub(r"_\d+$", "", actual) != re.sub(r"_\d+$", "", master):
            wrong.append("%s %s" % (name, actual))
            continue
        counts[kind] += 1
        if actual != master:
            resized.append("%s %s" % (name, actual))
    groups = sum(1 for cells in found.values() if len(cells) == len(kinds))
    verdict.line("spares", not missing and not wrong and not stray,
                 "%d of %d groups complete on the %d x %d grid, %s%s%s%s%s"
                 % (groups, len(points), columns, rows, ", ".join("%d %s" % (counts[k], k) for k in kinds),
                    "; missing: " + ", ".join(missing[:4]) if missing else "",
                    "; other masters: " + ", ".join(wrong[:4]) if wrong else "",
                    "; off the grid: " + ", ".join(stray[:4]) if stray else "",
                    "; resized by repair: " + ", ".join(resized[:4]) if resized else ""))

    # Each group in its own cell of the grid
    outside, farthest = [], 0.0
    for (row, column), cells in sorted(found.items()):
        boxes = [footprint(components[name], macros) for name in cells.values()]
        x = (min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2
        y = (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2
        farthest = max(farthest, math.hypot(x - points[(row, column)][0], y - points[(row, column)][1]))
        if int((x - core[0]) // pitch_x) != column or int((y - core[1]) // pitch_y) != row:
            outside.append("%s_%d_%d" % (prefix, row, column))
    verdict.line("spares", found and not outside,
                 "every group in its grid cell of %.0f x %.0f um, at most %.1f um from its centre%s"
                 % (pitch_x, pitch_y, farthest, "; outside: " + ", ".join(outside[:4]) if outside else ""))
    if use is not None:
        check_spare_use(verdict, settings, layout, macros, chains, found, kinds, use)
        return

    def driver(net):
        for instance, pin in loads.get(net, []):
            if instance != "PIN" and macros[components[instance]["master"]]["pins"].get(pin) == "OUTPUT":
                return instance
        return None

    def tied(name, pin):
        source = driver(pin_net.get((name, pin)))
        return source is not None and components[source]["master"] in ties

    # Logic spares: inputs on tie cells, outputs open
    flops = [name for cells in found.values() for name in cells.values()
             if macros[components[name]["master"]]["pins"].get("SCD")]
    logic = [name for cells in found.values() for kind, name in cells.items()
             if kind in tcl_words(settings["spare_cells"])[0::2] and name not in flops]
    problems = []
    for name in sorted(logic):
        for pin, direction in macros[components[name]["master"]]["pins"].items():
            net = pin_net.get((name, pin))
            if direction == "INPUT" and not tied(name, pin):
                problems.append("%s %s not tied" % (name, pin))
            elif direction == "OUTPUT" and net is not None and len(loads[net]) > 1:
                problems.append("%s %s drives %d pins" % (name, pin, len(loads[net]) - 1))
    verdict.line("spares", logic and not problems, "%d logic spares with every input tied and every output open%s"
                 % (len(logic), "; " + "; ".join(problems[:4]) if problems else ""))

    # Spare flops: data tied, clocked from the port, on a chain
    clock = settings["spare_clock"]
    clock_of = clock_tracer(layout, macros, pin_net)
    problems = []
    per_chain = {}
    for name in sorted(flops):
        if not tied(name, "D"):
            problems.append("%s D not tied" % name)
        source = clock_of(name)
        if source != clock:
            problems.append("%s clocked from %s" % (name, source))
        if name in chains["chain_of"]:
            per_chain[chains["chain_of"][name]] = per_chain.get(chains["chain_of"][name], 0) + 1
        else:
            problems.append("%s on no chain" % name)
    spread = "on %d chains, %d to %d a chain" % (len(per_chain), min(per_chain.values()), max(per_chain.values())) \
        if per_chain else "on no chain"
    verdict.line("spares", flops and not problems, "%d spare flops with D tied, clocked from %s, %s%s"
                 % (len(flops), clock, spread, "; " + "; ".join(problems[:4]) if problems else ""))


# ---------------------------------------------------------------------------
# Spares after a metal-only ECO
# ---------------------------------------------------------------------------

# Flop inputs that a free spare flop keeps on its group's tie cells
FLOP_TIES = {"D": "tielo", "RESET_B": "tiehi"}


def read_used_spares(path):
    named, problems = {}, []
    for number, line in enumerate(open(path), 1):
        text = line.rstrip("\r\n")
        if not text.strip() or text.startswith("#"):
            continue
        name, tab, purpose = text.partition("\t")
        if not tab or not re.fullmatch(r"\S+", name) or not purpose.strip():
            problems.append("unreadable line %d" % number)
        elif name in named:
            problems.append("named twice: %s" % name)
        else:
            named[name] = purpose.strip()
    return named, problems


def read_spare_list(path):
    cells = {}
    for line in open(path):
        match = re.match(r"\s+``(\S+)``\s+(\S+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(\S+)\s*$", line)
        if match:
            name, master, x, y, orient = match.groups()
            cells[name] = (master, float(x), float(y), orient)
    return cells


def check_spare_use(verdict, settings, layout, macros, chains, found, kinds, use):
    named, unreadable, base = use
    prefix = settings["spare_prefix"]
    components = layout["components"]
    pin_net, loads = net_maps(layout)

    def pins(name):
        return macros[components[name]["master"]]["pins"]

    def output(name):
        return next((pin for pin, direction in pins(name).items() if direction == "OUTPUT"), None)

    def driven(net):
        for instance, pin in loads.get(net, []):
            if instance == "PIN" and pin in layout["inputs"]:
                return True
            if instance != "PIN" and pins(instance).get(pin) in ("OUTPUT", "INOUT"):
                return True
        return False

    # Spares of the base layout, in place
    pattern = re.compile(r"%s_\d+_\d+_\w+$" % re.escape(prefix))
    present = {name for name in components if pattern.match(name)}
    missing = sorted(set(base) - present)
    masters = ["%s %s" % (name, components[name]["master"]) for name in sorted(set(base) & present)
               if components[name]["master"] != base[name][0]]
    moved = [name for name in sorted(set(base) & present)
             if components[name]["x"] is None or components[name]["orient"] != base[name][3]
             or abs(components[name]["x"] - base[name][1]) > 0.005 or abs(components[name]["y"] - base[name][2]) > 0.005]
    extra = sorted(present - set(base))
    verdict.line("spares", base and not (missing or masters or moved or extra),
                 "%d spares of the base layout, each in place with its master%s%s%s%s"
                 % (len(base), "; missing: " + ", ".join(missing[:4]) if missing else "",
                    "; other masters: " + ", ".join(masters[:4]) if masters else "",
                    "; moved: " + ", ".join(moved[:4]) if moved else "",
                    "; not in the base layout: " + ", ".join(extra[:4]) if extra else ""))

    # Departures of each spare from its free connection
    kind_of, departures = {}, {}
    for cells in found.values():
        tie_nets = {kind: pin_net.get((name, output(name))) for kind, name in cells.items() if kind in ("tielo", "tiehi")}
        for kind, name in cells.items():
            kind_of[name] = kind
            texts = departures[name] = []
            if kind in ("tielo", "tiehi"):
                net = tie_nets[kind]
                outside = [instance for instance, _ in loads.get(net, []) if instance not in cells.values()]
                if outside:
                    texts.append("%s %s drives %d pins outside its group" % (name, output(name), len(outside)))
            elif pins(name).get("SCD"):
                for pin, tie in FLOP_TIES.items():
                    net = pin_net.get((name, pin))
                    if net is None or net != tie_nets.get(tie):
                        texts.append("%s %s off %s (on %s)" % (name, pin, tie_nets.get(tie), net))
                net = pin_net.get((name, "Q"))
                off_chain = [(instance, pin) for instance, pin in loads.get(net, [])
                             if instance != name and instance != "PIN" and pin != "SCD"
                             and not (pin == "A" and re.search(r"buf|dlygate", components[instance]["master"]))]
                if off_chain:
                    texts.append("%s Q drives %d pins off its chain" % (name, len(off_chain)))
            else:
                for pin, direction in sorted(pins(name).items()):
                    net = pin_net.get((name, pin))
                    if direction == "INPUT" and (net is None or net not in tie_nets.values()):
                        texts.append("%s %s off its tie nets (on %s)" % (name, pin, net))
                    elif direction == "OUTPUT" and net is not None and len(loads[net]) > 1:
                        texts.append("%s %s drives %d pins" % (name, pin, len(loads[net]) - 1))
    used = {name for name, departed in departures.items() if departed}

    # Count by kind
    by_kind = ", ".join("%s %d/%d" % (kind, sum(1 for n in used if kind_of[n] == kind),
                                      sum(1 for n in kind_of if kind_of[n] == kind and n not in used))
                        for kind in kinds)
    verdict.line("spares", bool(kind_of), "%d used, %d free of %d (used/free: %s)"
                 % (len(used), len(kind_of) - len(used), len(kind_of), by_kind))

    # The list against the layout
    strangers = sorted(set(named) - set(kind_of))
    idle = sorted((set(named) & set(kind_of)) - used)
    verdict.line("spares", not (unreadable or strangers or idle),
                 "%d cells named by the used-spare list, each a used spare%s%s%s"
                 % (len(named), "; " + "; ".join(unreadable[:4]) if unreadable else "",
                    "; not a spare: " + ", ".join(strangers[:4]) if strangers else "",
                    "; named but free: " + ", ".join(idle[:4]) if idle else ""))
    unlisted = sorted(used - set(named))
    verdict.line("spares", not unlisted, "every spare that the list leaves out is free%s"
                 % ("; used but not named: " + ", ".join(unlisted[:4]) if unlisted else ""))

    # Used spares: inputs driven, logic outputs loaded
    chosen = sorted(set(named) & set(kind_of))
    problems = []
    for name in chosen:
        for pin, direction in sorted(pins(name).items()):
            net = pin_net.get((name, pin))
            if direction == "INPUT" and net is None:
                problems.append("%s %s unconnected" % (name, pin))
            elif direction == "INPUT" and not driven(net):
                problems.append("%s %s on undriven net %s" % (name, pin, net))
    verdict.line("spares", not problems, "%d used spares with every input driven%s"
                 % (len(chosen), "; " + "; ".join(problems[:4]) if problems else ""))
    logic = [name for name in chosen if kind_of[name] not in ("tielo", "tiehi") and not pins(name).get("SCD")]
    problems = ["%s %s drives nothing" % (name, output(name)) for name in logic
                if len(loads.get(pin_net.get((name, output(name))), [])) < 2]
    verdict.line("spares", not problems, "%d used logic spares, each output driving a load%s"
                 % (len(logic), "; " + "; ".join(problems[:4]) if problems else ""))

    # Free spares: still tied
    free = sorted(set(kind_of) - set(named))
    for label, members in (
            ("free logic spares with every input on its group's tie nets and every output open",
             [n for n in free if kind_of[n] not in ("tielo", "tiehi") and not pins(n).get("SCD")]),
            ("free spare flops with D on the group's low net, RESET_B on its high net and Q on the chain alone",
             [n for n in free if pins(n).get("SCD")]),
            ("free tie cells driving their own group alone",
             [n for n in free if kind_of[n] in ("tielo", "tiehi")])):
        problems = [text for name in members for text in departures[name]]
        verdict.line("spares", members and not problems, "%d %s%s"
                     % (len(members), label, "; " + "; ".join(problems[:4]) if problems else ""))

    # Every spare flop clocked and chained, used or free
    clock = settings["spare_clock"]
    clock_of = clock_tracer(layout, macros, pin_net)
    flops = sorted(name for name in kind_of if pins(name).get("SCD"))
    problems = ["%s clocked from %s" % (name, clock_of(name)) for name in flops if clock_of(name) != clock]
    problems += ["%s on no chain" % name for name in flops if name not in chains["chain_of"]]
    per_chain = {}
    for name in flops:
        if name in chains["chain_of"]:
            per_chain[chains["chain_of"][name]] = per_chain.get(chains["chain_of"][name], 0) + 1
    spread = "on %d chains, %d to %d a chain" % (len(per_chain), min(per_chain.values()), max(per_chain.values())) \
        if per_chain else "on no chain"
    verdict.line("spares", flops and not problems, "%d spare flops clocked from %s, %s%s"
                 % (len(flops), clock, spread, "; " + "; ".join(problems[:4]) if problems else ""))


def clock_tracer(layout, macros, pin_net):
    driver = {}
    for net, connections in layout["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                driver[net] = ("PIN", pin)
            elif macros[layout["components"][instance]["master"]]["pins"].get(pin) == "OUTPUT":
                driver[net] = (instance, pin)

    def trace(flop):
        net = pin_net.get((flop, "CLK"))
        for _ in range(64):
            source = driver.get(net)
            if source is None:
                return None
            instance, pin = source
            if instance == "PIN":
                return pin
            pins = macros[layout["components"][instance]["master"]]["pins"]
            through = "CLK" if "CLK" in pins else "A"
            net = pin_net.get((instance, through))
        return None
    return trace


def check_layers(verdict, settings, layout):
    signal = settings["signal_layers"].split("-")
    top = settings["top_signal_layer"]
    order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    verdict.line("layers", order.index(signal[1]) <= order.index(top) and "TopMetal2" not in signal,
                 "signals on %s, highest allowed %s" % (settings["signal_layers"], top))
    used = set(layout["routes"]) | {pin["layer"] for pin in layout["pins"].values()} | {layer for layer, _ in layout["special"]}
    verdict.line("layers", "TopMetal2" not in used, "no wire or pin on TopMetal2")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Hold a placed layout to the floorplan targets.")
    parser.add_argument("--settings", nargs="+", default=["flow/settings.tcl"], help="later files override earlier ones")
    parser.add_argument("--start", default="build/pnr/3_power_grid.def", help="layout before placement")
    parser.add_argument("--placed", default="build/pnr/4_place.def")
    parser.add_argument("--regions", default="build/pnr/1_floorplan.regions")
    parser.add_argument("--only", nargs="*", choices=CHECKS)
    parser.add_argument("--used-spares", help="cells that a metal-only ECO used, a name and a tab before each use")
    parser.add_argument("--base-spares", help="generated spare list of the layout that the ECO changed")
    args = parser.parse_args()
    only = list(CHECKS) if args.only is None else args.only
    if args.used_spares and not args.base_spares:
        parser.error("--used-spares needs --base-spares")
    use = None
    if args.used_spares:
        for path in (args.used_spares, args.base_spares):
            if not os.path.exists(path):
                sys.exit("check_floorplan: no file %s" % path)
        base = read_spare_list(args.base_spares)
        if not base:
            sys.exit("check_floorplan: no spare cell listed in %s" % args.base_spares)
        use = read_used_spares(args.used_spares) + (base,)

    settings = read_settings(args.settings)
    macros = read_lef([setting_path(settings, name) for name in ("tech_lef", "cell_lef", "sram_lef")])
    placed = read_def(args.placed)
    start = read_def(args.start) if os.path.exists(args.start) else placed
    regions = {name: (x0, x1) for name, (x0, x1, _) in read_regions(args.regions).items()}
    row_height = macros[settings["site"]]["size"][1]
    start["row_height"] = placed["row_height"] = row_height

    verdict = Verdict()
    if "utilization" in only:
        check_utilization(verdict, settings, start, macros)
    if "outline" in only:
        check_outline(verdict, settings, placed)
    if "keepout" in only:
        check_keepout(verdict, settings, placed, macros)
    if "pins" in only:
        check_pins(verdict, settings, placed, regions, macros)
    if "macros" in only:
        check_macros(verdict, settings, placed, regions, macros)
    if "regions" in only:
        check_regions(verdict, settings, start, placed, read_regions(args.regions), macros)
    chains = trace_chains(settings, placed, macros) if {"chains", "spares"} & set(only) else None
    if "chains" in only:
        check_chains(verdict, settings, placed, macros, chains)
    if "spares" in only and "spare_grid" in settings:
        check_spares(verdict, settings, placed, macros, chains, use)
    elif "spares" in only and args.only is not None:
        verdict.line("spares", False, "the settings name no spares")
    if "layers" in only:
        check_layers(verdict, settings, placed)

    print("FLOORPLAN %s (%d missed)" % ("PASS" if verdict.misses == 0 else "FAIL", verdict.misses))
    return 1 if verdict.misses else 0


if __name__ == "__main__":
    sys.exit(main())
