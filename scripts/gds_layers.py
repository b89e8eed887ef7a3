#!/usr/bin/env python3
# ===========================================================================
# gds_layers.py : layer by layer comparison of two GDS files
# ===========================================================================

import argparse
import collections
import hashlib
import re
import sys
import time
from xml.etree import ElementTree

import klayout.db as db

SHAPE_KINDS = {"box", "polygon", "simple_polygon", "path", "text", "edge", "edge_pair", "point"}
POINT = re.compile(r"(-?\d+),(-?\d+)")
PATH_SIZE = re.compile(r"\b(?:w|bx|ex)=(-?\d+)")
ARRAY = re.compile(r"\[(-?\d+),(-?\d+)\*(\d+);(-?\d+),(-?\d+)\*(\d+)\]")
EXAMPLES = 3


class CompareError(Exception):
    pass


# ---------------------------------------------------------------------------
# Layer names
# ---------------------------------------------------------------------------

def layer_names(lyp_file):
    """Name of each GDS layer number, from the kit's layer properties."""
    try:
        tree = ElementTree.parse(lyp_file)
    except (OSError, ElementTree.ParseError) as error:
        raise CompareError(f"cannot read layer properties {lyp_file}: {error}")
    numbers = collections.defaultdict(set)
    for properties in tree.iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source")
        match = re.fullmatch(r"\s*(\d+)/(\d+)\S*\s*", source or "")
        if name and match:
            numbers[int(match[1])].add(name.split(".")[0])
    conflicts = sorted(f"{number} ({' '.join(sorted(names))})" for number, names in numbers.items() if len(names) > 1)
    if conflicts:
        raise CompareError(f"layer numbers with more than one name in {lyp_file}: {', '.join(conflicts)}")
    if not numbers:
        raise CompareError(f"no layers in {lyp_file}")
    return {number: names.pop() for number, names in numbers.items()}


def layer_label(names, key):
    return names.get(key[0], f"L{key[0]}")


# ---------------------------------------------------------------------------
# Reading
# ---------------------------------------------------------------------------

def load(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"cannot read {path}: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise CompareError(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise CompareError(f"{path} has {len(tops)} top cells, name one with --top")
        top = tops[0]
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        if key in layers:
            raise CompareError(f"{path} holds layer {key[0]}/{key[1]} twice in its layer table")
        layers[key] = index
    return layout, top, layers


def shape_key(shape):
    """Text of a shape's geometry, without its properties."""
    text = str(shape)
    kind = text.split(" ", 1)[0]
    if kind not in SHAPE_KINDS:
        raise CompareError(f"cannot compare a shape of kind {kind}: {text[:80]}")
    cut = text.find(" props=")
    if cut >= 0:
        text = text[:cut]
    if kind == "text":
        label = shape.text
        text += f" size={label.size} font={label.font} align={label.halign.to_i()},{label.valign.to_i()}"
    return text


def instance_key(instance):
    """Child cell index and the placement as text (transformation and array)."""
    text = str(instance.cell_inst)
    index, placement = text[1:].split(" ", 1)

    # The text of a complex transformation rounds its angle and
    # magnification, so those are written in full instead.
    if "*" in placement.split("[", 1)[0]:
        trans = instance.cplx_trans
        array = placement[placement.index("["):] if "[" in placement else ""
        placement = f"c {trans.angle!r} {trans.mag!r} {int(trans.is_mirror())} {trans.disp.x},{trans.disp.y} {array}".rstrip()
    return int(index), placement


# ---------------------------------------------------------------------------
# Hierarchical digest
# ---------------------------------------------------------------------------

class Digest:
    """Per cell below the top, a hash of its shapes on each layer, its
    children's hashes and their placements; for the top, its own shapes and
    placements as they are."""

    def __init__(self, path, top_name):
        self.path = path
        self.layout, self.top, self.layers = load(path, top_name)
        top_index = self.top.cell_index()
        used = set(self.top.called_cells()) | {top_index}
        self.hashes = {}
        self.cells_by_hash = {}
        for index in self.layout.each_cell_bottom_up():
            if index not in used:
                continue
            cell = self.layout.cell(index)
            placements = collections.defaultdict(list)
            for instance in cell.each_inst():
                child, placement = instance_key(instance)
                placements[child].append(placement)
            if index == top_index:
                self.top_placements = placements
                self.top_shapes = {key: sorted(shape_key(shape) for shape in cell.shapes(layer).each())
                                   for key, layer in self.layers.items()}
                self.placement_hashes = {child: hashlib.blake2b("\n".join(sorted(texts)).encode(), digest_size=16).digest()
                                         for child, texts in placements.items()}
                continue
            self.hashes[index] = self.cell_hashes(cell, placements)
            for key, value in self.hashes[index].items():
                self.cells_by_hash.setdefault((key, value), []).append(index)

    def cell_hashes(self, cell, placements):
        hashes = {}
        for key, layer in self.layers.items():
            items = ["S " + shape_key(shape) for shape in cell.shapes(layer).each()]
            for child, texts in placements.items():
                child_hash = self.hashes[child].get(key)
                if child_hash:
                    items.extend(f"I {child_hash.hex()} {text}" for text in texts)
            if items:
                items.sort()
                hashes[key] = hashlib.blake2b("\n".join(items).encode(), digest_size=16).digest()
        return hashes

    def top_summary(self, key):
        """The top's own shapes on the layer, and each child's layer hash
        with the hash of its placements. Equal summaries mean equal items."""
        children = sorted((self.hashes[child][key], self.placement_hashes[child])
                          for child in self.top_placements if key in self.hashes[child])
        return self.top_shapes.get(key, []), children

    def top_count(self, key):
        return len(self.top_shapes.get(key, ())) + sum(len(texts) for child, texts in self.top_placements.items()
                                                       if key in self.hashes[child])

    def top_items(self, key):
        items = collections.Counter(self.top_shapes.get(key, ()))
        for child, texts in self.top_placements.items():
            child_hash = self.hashes[child].get(key)
            if child_hash:
                items.update((child_hash, text) for text in texts)
        return items

    def cell_hashes_by_name(self, key):
        return {self.layout.cell(index).name: hashes.get(key) for index, hashes in self.hashes.items()}

    def describe(self, key, item):
        if isinstance(item, str):
            return item
        cells = sorted(self.layout.cell(index).name for index in self.cells_by_hash[(key, item[0])])
        return f"{'/'.join(cells[:EXAMPLES])} {item[1]}"

    def item_box(self, key, item):
        """Box that holds an item's shapes on the layer, in database units."""
        if isinstance(item, str):
            points = [(int(x), int(y)) for x, y in POINT.findall(item)]
            margin = max([1] + [abs(int(size)) for size in PATH_SIZE.findall(item)])
            box = db.Box()
            for x, y in points:
                box += db.Point(x, y)
            return box.enlarged(margin, margin)
        child_hash, placement = item
        index = self.cells_by_hash[(key, child_hash)][0]
        box = self.layout.cell(index).bbox(self.layers[key])
        trans_text = placement.split(" [", 1)[0]
        if trans_text.startswith("c "):
            _, angle, mag, mirror, displacement = trans_text.split()
            x, y = (int(value) for value in displacement.split(","))
            trans = db.ICplxTrans(float(mag), float(angle), mirror == "1", x, y)
        else:
            trans = db.ICplxTrans.from_s(trans_text)
        box = box.transformed(trans)
        array = ARRAY.search(placement)
        if array:
            ax, ay, na, bx, by, nb = (int(value) for value in array.groups())
            for step_a, step_b in ((na - 1, 0), (0, nb - 1), (na - 1, nb - 1)):
                box += box.moved(ax * step_a + bx * step_b, ay * step_a + by * step_b)
        return box.enlarged(1, 1)

    def flat(self, key, window):
        if key not in self.layers:
            return db.Region()
        shapes = db.RecursiveShapeIterator(self.layout, self.top, self.layers[key], window, True)
        return db.Region(shapes) & window


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------

def window_xor(reference, design, key, only_reference, only_design, limit):
    """Geometric XOR of the layer inside the boxes of the differing items.
    Outside them both files hold the same items, so this is the whole XOR."""
    if sum(only_reference.values()) + sum(only_design.values()) > limit:
        return None
    boxes = [reference.item_box(key, item) for item in only_reference]
    boxes += [design.item_box(key, item) for item in only_design]
    window = db.Region()
    for box in boxes:
        window.insert(box)
    window.merge()
    return reference.flat(key, window) ^ design.flat(key, window)


def compare(args):
    started = time.monotonic()
    names = layer_names(args.lyp)
    known = set(names.values())
    unknown = sorted(set(args.allow) - known)
    if unknown:
        raise CompareError(f"allowed layers not in {args.lyp}: {' '.join(unknown)}")
    allowed = set(args.allow)
    for path in (args.reference, args.gds):
        try:
            open(path, "rb").close()
        except OSError as error:
            raise CompareError(f"cannot read {path}: {error.strerror}")

    reference = Digest(args.reference, args.top)
    design = Digest(args.gds, args.top)
    if reference.top.name != design.top.name:
        raise CompareError(f"top cells differ: {reference.top.name} in {args.reference}, {design.top.name} in {args.gds}")
    if abs(reference.layout.dbu - design.layout.dbu) > 1e-12:
        raise CompareError(f"database units differ: {reference.layout.dbu} and {design.layout.dbu}")
    square_microns = reference.layout.dbu ** 2
    read_time = time.monotonic() - started

    print(f"gds layers: {design.top.name} of {args.gds}")
    print(f"gds layers: against {reference.top.name} of {args.reference}")
    print(f"gds layers: allowed {' '.join(sorted(allowed)) or 'none'}")
    print()
    print(f"{'layer':<12} {'gds':>7}  {'status':<8} {'items':>9} {'only ref':>9} {'only gds':>9} "
          f"{'xor um2':>12} {'xor polygons':>13}  {'cells differing'}")

    misses = []
    allowed_differences = []
    details = []
    for key in sorted(set(reference.layers) | set(design.layers)):
        name = layer_label(names, key)
        count = design.top_count(key)
        if reference.top_summary(key) == design.top_summary(key):
            status = "same" if count else "empty"
            print(f"{name:<12} {key[0]:>3}/{key[1]:<3}  {status:<8} {count:>9} {0:>9} {0:>9} {'-':>12} {'-':>13}")
            continue

        # Placements may differ per child yet agree per layer hash, so the
        # items themselves decide.
        reference_items = reference.top_items(key)
        design_items = design.top_items(key)
        if reference_items == design_items:
            print(f"{name:<12} {key[0]:>3}/{key[1]:<3}  {'same':<8} {count:>9} {0:>9} {0:>9} {'-':>12} {'-':>13}")
            continue

        only_reference = reference_items - design_items
        only_design = design_items - reference_items
        xor = window_xor(reference, design, key, only_reference, only_design, args.xor_limit)
        area = f"{xor.area() * square_microns:.4f}" if xor is not None else "skipped"
        polygons = f"{xor.count()}" if xor is not None else "-"

        reference_cells = reference.cell_hashes_by_name(key)
        design_cells = design.cell_hashes_by_name(key)
        differing = sorted(cell for cell in set(reference_cells) | set(design_cells)
                           if reference_cells.get(cell) != design_cells.get(cell))
        cells = " ".join(differing[:EXAMPLES]) + (f" and {len(differing) - EXAMPLES} more" if len(differing) > EXAMPLES else "")

        verdict = "allowed" if name in allowed else "MISS"
        (allowed_differences if name in allowed else misses).append(f"{name} {key[0]}/{key[1]}")
        print(f"{name:<12} {key[0]:>3}/{key[1]:<3}  {'differs':<8} {count:>9} {sum(only_reference.values()):>9} "
              f"{sum(only_design.values()):>9} {area:>12} {polygons:>13}  {cells or '-'}")

        lines = []
        for item in sorted(only_reference, key=str)[:EXAMPLES]:
            lines.append(f"  only in reference: {reference.describe(key, item)}")
        for item in sorted(only_design, key=str)[:EXAMPLES]:
            lines.append(f"  only in gds:       {design.describe(key, item)}")
        details.append((verdict, name, key, sum(only_reference.values()), sum(only_design.values()), differing, lines))

    print()
    for verdict, name, key, count_reference, count_design, differing, lines in details:
        where = f", cell definitions differing: {' '.join(differing[:10])}" if differing else ", top cell only"
        print(f"{verdict} {name} {key[0]}/{key[1]} differs: {count_reference} items only in reference, "
              f"{count_design} only in gds{where}")
        for line in lines:
            print(line)

    elapsed = time.monotonic() - started
    layers = len(set(reference.layers) | set(design.layers))
    print()
    print(f"gds layers: {layers} layers compared in {elapsed:.1f} s ({read_time:.1f} s reading and hashing)")
    if misses:
        print(f"gds layers: FAIL, differences on layers that are not allowed: {' '.join(misses)}")
        return 1
    changed = " ".join(allowed_differences) if allowed_differences else "none"
    print(f"gds layers: PASS, differences only on allowed layers ({changed})")
    return 0


# ---------------------------------------------------------------------------
# Fault copy
# ---------------------------------------------------------------------------

def move(args):
    names = layer_names(args.lyp)
    numbers = [number for number, name in names.items() if name == args.layer]
    if not numbers:
        raise CompareError(f"no layer {args.layer} in {args.lyp}")
    layout, top, layers = load(args.gds, args.top)
    key = (numbers[0], args.datatype)
    if key not in layers:
        raise CompareError(f"{args.gds} has no layer {args.layer} {key[0]}/{key[1]}")
    layer = layers[key]

    if args.cell:
        cell = layout.cell(args.cell)
        if cell is None:
            raise CompareError(f"{args.gds} has no cell {args.cell}")
    elif not top.shapes(layer).is_empty():
        cell = top
    else:
        used = [layout.cell(index) for index in top.called_cells()]
        holding = sorted((candidate for candidate in used if not candidate.shapes(layer).is_empty()), key=lambda cell: cell.name)
        if not holding:
            raise CompareError(f"no cell of {args.gds} holds shapes on {args.layer}")
        cell = holding[0]
    shapes = sorted(cell.shapes(layer).each(), key=shape_key)
    if not shapes:
        raise CompareError(f"cell {cell.name} holds no shapes on {args.layer} {key[0]}/{key[1]}")

    shape = shapes[0]
    before = shape_key(shape)
    shape.transform(db.Trans(round(args.dx / layout.dbu), round(args.dy / layout.dbu)))
    after = shape_key(shape)
    if before == after:
        raise CompareError(f"the shape did not move: {before}")
    layout.write(args.out)
    print(f"moved {args.layer} {key[0]}/{key[1]} shape of cell {cell.name} by {args.dx},{args.dy} um")
    print(f"  from {before}")
    print(f"  to   {after}")
    return 0


# ---------------------------------------------------------------------------
# Command line
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer.")
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("compare", help="fail on a difference outside the allowed layers")
    check.add_argument("--gds", required=True)
    check.add_argument("--reference", required=True)
    check.add_argument("--lyp", required=True, help="the kit's layer properties, for layer names")
    check.add_argument("--allow", nargs="*", default=[], help="layer names that may differ, every datatype")
    check.add_argument("--top", help="top cell; by default the file's only top cell")
    check.add_argument("--xor-limit", type=int, default=200000, help="most differing items of a layer to XOR")

    fault = commands.add_parser("move", help="write a copy with one shape moved")
    fault.add_argument("--gds", required=True)
    fault.add_argument("--out", required=True)
    fault.add_argument("--lyp", required=True)
    fault.add_argument("--layer", required=True)
    fault.add_argument("--datatype", type=int, default=0)
    fault.add_argument("--cell", help="cell whose shape moves; by default the top, else the first by name")
    fault.add_argument("--top")
    fault.add_argument("--dx", type=float, default=0.1)
    fault.add_argument("--dy", type=float, default=0.0)

    args = parser.parse_args()
    try:
        return compare(args) if args.command == "compare" else move(args)
    except CompareError as error:
        print(f"gds layers: FAIL, {'cannot compare' if args.command == 'compare' else 'no copy written'}: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
