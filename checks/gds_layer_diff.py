#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_layer_diff.py
# GDS layers whose shapes differ between two layouts, cell by cell
# ----------------------------------------------------------------------------

# Cells are compared by name without flattening, so a difference is shown
# on the layers of the cell where it is. A via cell placed again with its
# pad inside a pin changes the hierarchy but not the mask, so every layer
# that differs there is also compared flat over the whole top.

import argparse
import gzip
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

try:
    import klayout.db as db
except ImportError as error:  # reported as a run that could not start
    db = None
    IMPORT_ERROR = error

GDS_HEADER = b"\x00\x06\x00\x02"
GZIP_HEADER = b"\x1f\x8b"
KIT_FILES = ("KLayout/asap7.lyt", "KLayout/asap7.lyp")
ROUND_UM = 6
PURPOSES = {"drawing", "pin", "label", "net", "blockage"}


class DiffError(Exception):
    pass


# ----------------------------------------------------------------------------
# layer names
# ----------------------------------------------------------------------------

def names_from_lyt(path):
    # KLayout technology: layer_map('M3 : 30/0';...) of the LEF/DEF reader
    names = {}
    text = open(path, errors="replace").read()
    for name, layer, datatype in re.findall(r"'\s*([^':;]+?)\s*:\s*(\d+)\s*/\s*(\d+)\s*'", text):
        names.setdefault((int(layer), int(datatype)), name)
    return names


def names_from_lyp(path):
    # KLayout layer properties: <name>30 / 0 M3 drawing</name>, <source>30/0@1</source>
    names = {}
    for element in ElementTree.parse(path).getroot().iter("properties"):
        name, source = element.find("name"), element.find("source")
        if name is None or source is None or not name.text or not source.text:
            continue
        match = re.match(r"\s*(\d+)\s*/\s*(\d+)", source.text)
        if not match:
            continue
        prefixed = re.match(r"\s*\d+\s*/\s*\d+\s+(.*)$", name.text)
        if not prefixed:
            names.setdefault((int(match.group(1)), int(match.group(2))), "_".join(name.text.split()))
            continue
        label = prefixed.group(1).split()
        if not label:
            continue
        if len(label) == 2 and label[1].lower() in PURPOSES:
            text = label[0] if label[1].lower() == "drawing" else f"{label[0]}.{label[1].upper()}"
        else:
            text = "_".join(label)
        names.setdefault((int(match.group(1)), int(match.group(2))), text)
    return names


def names_from_layermap(path):
    # Stream layer map: NAME PURPOSE LAYER DATATYPE a line, '#' comments
    names = {}
    for line in open(path, errors="replace"):
        words = line.split("#", 1)[0].split()
        if len(words) >= 4 and words[-2].isdigit() and words[-1].isdigit():
            purpose = words[1].lower() if len(words) > 4 or not words[1].isdigit() else "drawing"
            name = words[0] if purpose in ("drawing", "drw") else f"{words[0]}.{purpose.upper()}"
            names.setdefault((int(words[-2]), int(words[-1])), name)
    return names


def layer_names(explicit):
    files = [explicit] if explicit else []
    if not explicit:
        kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
        files = [os.path.join(kit, name) for name in KIT_FILES]
        for folder, _, entries in os.walk(kit):
            files += [os.path.join(folder, entry) for entry in sorted(entries) if entry.endswith(".layermap")]
    names, read = {}, []
    for path in files:
        if not os.path.isfile(path):
            if explicit:
                raise DiffError(f"layer map {path} not found")
            continue
        try:
            if path.endswith(".lyt"):
                found = names_from_lyt(path)
            elif path.endswith(".lyp"):
                found = names_from_lyp(path)
            else:
                found = names_from_layermap(path)
        except (OSError, ElementTree.ParseError) as error:
            if explicit:
                raise DiffError(f"layer map {path} not read: {error}")
            continue
        for key, name in found.items():
            names.setdefault(key, name)
        read.append(path)
    return names, read


# ----------------------------------------------------------------------------
# layouts
# ----------------------------------------------------------------------------

def read_layout(path, top):
    try:
        with open(path, "rb") as handle:
            head = handle.read(4)
        if head[:2] == GZIP_HEADER:
            with gzip.open(path, "rb") as handle:
                head = handle.read(4)
    except OSError as error:
        raise DiffError(f"{path} not read: {error}")
    if head != GDS_HEADER:
        raise DiffError(f"{path} is not a GDS file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise DiffError(f"{path} not read: {error}")
    cell = layout.cell(top)
    if cell is None:
        raise DiffError(f"{path} has no cell {top}")
    cells = {layout.cell(index).name: layout.cell(index) for index in list(cell.called_cells()) + [cell.cell_index()]}
    return layout, cells


def instance_key(instance):
    trans = instance.dcplx_trans
    key = [instance.cell.name, round(trans.disp.x, ROUND_UM), round(trans.disp.y, ROUND_UM),
           round(trans.angle, ROUND_UM), trans.is_mirror(), round(trans.mag, ROUND_UM)]
    if instance.is_regular_array():
        key += [instance.na, instance.nb, round(instance.da.x, ROUND_UM), round(instance.da.y, ROUND_UM),
                round(instance.db.x, ROUND_UM), round(instance.db.y, ROUND_UM)]
    return tuple(key)


class Side:
    # One layout and its cells under the top, its shapes scaled to the
    # common database unit
    def __init__(self, path, top, dbu=None):
        self.path = path
        self.layout, self.cells = read_layout(path, top)
        self.dbu = dbu or self.layout.dbu
        self.scale = None
        if abs(self.layout.dbu - self.dbu) > 1e-12:
            self.scale = db.ICplxTrans(self.layout.dbu / self.dbu)
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index
        self.scratch = 0

    def own(self, cell, key):
        index = self.layers.get(key)
        if index is None or cell.shapes(index).is_empty():
            return db.Region()
        region = db.Region(cell.shapes(index))
        return region.transformed(self.scale) if self.scale else region

    def texts(self, cell, key):
        index = self.layers.get(key)
        if index is None or cell.shapes(index).is_empty():
            return Counter()
        found = Counter()
        for shape in cell.shapes(index).each(db.Shapes.STexts):
            text = shape.dtext
            found[(text.string, round(text.x, ROUND_UM), round(text.y, ROUND_UM))] += 1
        return found

    def instances(self, cell):
        found = defaultdict(list)
        for instance in cell.each_inst():
            found[instance_key(instance)].append(instance)
        return found

    def holder(self, instances):
        # A scratch cell holding the given instances, for the flat shapes that
        # they bring into their parent; drop() removes it again.
        self.scratch += 1
        cell = self.layout.create_cell(f"gds_layer_diff_scratch_{self.scratch}")
        for instance in instances:
            cell.insert(instance.cell_inst)
        return cell

    def drop(self, cell):
        self.layout.delete_cell(cell.cell_index())

    def placed(self, holder, key):
        index = self.layers.get(key)
        if holder is None or index is None:
            return db.Region()
        region = db.Region(holder.begin_shapes_rec(index))
        return region.transformed(self.scale) if self.scale else region


# ----------------------------------------------------------------------------
# comparison
# ----------------------------------------------------------------------------

class AreaReceiver(db.TileOutputReceiver if db else object):
    def __init__(self):
        self.area = 0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.area += value


def mask_difference(first, second, top, key):
    # flat XOR area of one layer over the whole top, in tiles
    processor = db.TilingProcessor()
    processor.input("a", first.layout, first.cells[top].cell_index(), db.LayerInfo(*key))
    processor.input("b", second.layout, second.cells[top].cell_index(), db.LayerInfo(*key))
    processor.tile_size(25, 25)
    processor.threads = 4
    processor.dbu = first.dbu
    receiver = AreaReceiver()
    processor.output("area", receiver)
    processor.queue("var x = a ^ b; _output(area, _tile ? x.area(_tile.bbox) : x.area)")
    processor.execute("mask difference")
    return receiver.area * first.dbu * first.dbu


def compare(first, second):
    keys = sorted(set(first.layers) | set(second.layers))
    area_um2 = first.dbu * first.dbu
    details = []           # (cell, key, own xor um2, instance xor um2, texts)
    instance_only = []     # cells whose instance lists differ with no shape change
    for name in sorted(set(first.cells) | set(second.cells)):
        cell_a, cell_b = first.cells.get(name), second.cells.get(name)

        # instances on one side only
        extra_a, extra_b = [], []
        if cell_a is not None and cell_b is not None:
            listed_a, listed_b = first.instances(cell_a), second.instances(cell_b)
            for key in set(listed_a) | set(listed_b):
                count_a, count_b = len(listed_a.get(key, [])), len(listed_b.get(key, []))
                if count_a > count_b:
                    extra_a += listed_a[key][count_b:]
                elif count_b > count_a:
                    extra_b += listed_b[key][count_a:]
        elif cell_a is not None:
            extra_a = list(cell_a.each_inst())
        else:
            extra_b = list(cell_b.each_inst())

        holder_a = first.holder(extra_a) if extra_a else None
        holder_b = second.holder(extra_b) if extra_b else None
        shown = False
        for key in keys:
            own_a = first.own(cell_a, key) if cell_a is not None else db.Region()
            own_b = second.own(cell_b, key) if cell_b is not None else db.Region()
            own = 0.0
            if not (own_a.is_empty() and own_b.is_empty()):
                difference = own_a ^ own_b
                own = difference.area() * area_um2 if not difference.is_empty() else 0.0
            placed = 0.0
            if extra_a or extra_b:
                difference = first.placed(holder_a, key) ^ second.placed(holder_b, key)
                placed = difference.area() * area_um2 if not difference.is_empty() else 0.0
            texts_a = first.texts(cell_a, key) if cell_a is not None else Counter()
            texts_b = second.texts(cell_b, key) if cell_b is not None else Counter()
            texts = sum(((texts_a - texts_b) + (texts_b - texts_a)).values())
            if own or placed or texts:
                details.append((name, key, own, placed, texts))
                shown = True
        for side, holder in ((first, holder_a), (second, holder_b)):
            if holder is not None:
                side.drop(holder)
        if (extra_a or extra_b) and not shown and cell_a is not None and cell_b is not None:
            instance_only.append((name, len(extra_a), len(extra_b)))
    return details, instance_only


def report(first, second, top, names, map_files, details, instance_only, masks):
    lines = [f"GDS layer difference of {first.path} against {second.path}, top cell {top}"]
    lines.append(f"cells under the top: {len(first.cells)} and {len(second.cells)}; database unit "
                 f"{first.dbu:g} um; layer names from {', '.join(map_files) or 'no layer map'}")
    by_layer = defaultdict(lambda: [set(), 0.0])
    for cell, key, own, placed, texts in details:
        by_layer[key][0].add(cell)
        by_layer[key][1] += own + placed
    lines.append("")
    lines.append(f"{'layer':<9} {'name':<12} {'cells':>6} {'xor_um2':>14} {'mask_xor_um2':>14}")
    for key in sorted(by_layer):
        cells, area = by_layer[key]
        lines.append(f"{f'{key[0]}/{key[1]}':<9} {names.get(key, '-'):<12} {len(cells):>6} {area:>14.6f} "
                     f"{masks[key]:>14.6f}")
    differing = {cell for cell, *_ in details}
    if by_layer:
        lines.append(f"{len(by_layer)} layers differ in {len(differing)} cells")
    else:
        lines.append("no layer differs")
    changed = [names.get(key, f"{key[0]}/{key[1]}") for key in sorted(by_layer) if masks[key] > 0]
    lines.append(f"masks that differ: {' '.join(changed) if changed else 'none'}")

    only_a = sorted(set(first.cells) - set(second.cells))
    only_b = sorted(set(second.cells) - set(first.cells))
    lines.append(f"cells only in {first.path}: {len(only_a)}" + (f": {' '.join(only_a)}" if only_a else ""))
    lines.append(f"cells only in {second.path}: {len(only_b)}" + (f": {' '.join(only_b)}" if only_b else ""))
    for cell, removed, added in instance_only:
        lines.append(f"cell {cell}: instance list differs ({removed} only in the first, {added} only in the "
                     f"second) with no shape change")

    if details:
        lines.append("")
        lines.append("details: cell, layer, name, XOR of the cell's own shapes and of the instances on one side "
                     "only (um2), texts on one side only")
        for cell, key, own, placed, texts in sorted(details, key=lambda item: (item[1], item[0])):
            lines.append(f"  {cell} {key[0]}/{key[1]} {names.get(key, '-')} own {own:.6f} instances {placed:.6f} "
                         f"texts {texts}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="GDS layers whose shapes differ between two layouts")
    parser.add_argument("first", help="GDS file, the reference")
    parser.add_argument("second", help="GDS file to compare with it")
    parser.add_argument("top", help="top cell name, in both files")
    parser.add_argument("--out", help="also write the report to this file")
    parser.add_argument("--layer-map", help="layer names (.lyt, .lyp or .layermap); the kit's by default")
    arguments = parser.parse_args()

    if db is None:
        raise DiffError(f"klayout module not importable by {sys.executable}: {IMPORT_ERROR}")
    names, map_files = layer_names(arguments.layer_map)
    first = Side(arguments.first, arguments.top)
    second = Side(arguments.second, arguments.top, first.dbu)
    details, instance_only = compare(first, second)
    masks = {key: mask_difference(first, second, arguments.top, key) for key in {key for _, key, *_ in details}}
    lines = report(first, second, arguments.top, names, map_files, details, instance_only, masks)
    print("\n".join(lines))
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (DiffError, OSError) as error:
        print(f"FAIL cannot run: {error}")
        sys.exit(1)
