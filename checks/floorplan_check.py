#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# floorplan_check.py
# Floorplan and scan targets of a placed level
# ----------------------------------------------------------------------------

import argparse
import glob
import math
import os
import re
import sys
from collections import Counter, defaultdict

# targets by level
TARGETS = {
    "ruo_bank": {
        "utilization_pct": 56.0,
        "top_layer": "M5",
        "pin_sides": {r"enq_.*": "W", r"drn_.*": "E", r".*": "S"},
        "chains": 10,
    },
    "ruo_apply": {
        "utilization_pct": 62.0,
        "top_layer": "M6",
        "pin_sides": {r"drn\d_.*": "W", r"mem\d_.*": "E", r".*": "N"},
        "chains": 18,
    },
    "ruo_top": {
        "utilization_pct": None,
        "top_layer": "M7",
        "pin_sides": {r"rx_.*": "W", r"mem\d_.*": "E", r".*": "N"},
        "chains": 66,
    },
}

UTILIZATION_TOLERANCE_PCT = 2.0
CHAIN_LIMIT = 400
MACRO_ORIENTATIONS = {"N", "FN"}
SCAN_FLOP = re.compile(r"SDFH")
SCAN_INPUT = re.compile(r"scan_in\[(\d+)\]")
PARTITIONS = {"ruo_bank", "ruo_apply"}
BUFFER_DEPTH = 32

# top regions
ROW_HEIGHT = 0.27
TOLERANCE_UM = 0.001
REGION_MIN_UM = 2.0
REGION_UTILIZATION_LIMIT_PCT = 70.0
STRAP_OVERLAP_UM = 1.0
STRAP_LAYERS = {"vertical": ("M5", "M7"), "horizontal": ("M5", "M6")}
RAILS = ("VDD", "VSS")
PHYSICAL_CELLS = ("TAPCELL", "FILLER", "DECAP")

# spare cells
SPARE_NAME = re.compile(r"spare_g(\d+)_")
TIE_NET = re.compile(r"spare_g(\d+)_tie\d+_net")
REPEATER = re.compile(r"(BUF|INV|HB|CKINV|CKBUF)")
SPARE_REACH_LIMIT_UM = 20.0
SPARE_MATCH_MARGIN_UM = 0.2
SPARE_LINES_PER_KIND = 8


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF sizes
# ----------------------------------------------------------------------------

def read_sizes(lef_files):
    sizes = {}
    classes = {}
    for path in lef_files:
        macro = None
        with open(path, errors="replace") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS":
                    classes[macro] = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


def read_pins(lef_files):
    pins = defaultdict(dict)
    for path in lef_files:
        macro = pin = None
        with open(path, errors="replace") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif macro and words[0] == "PIN":
                    pin = words[1]
                    pins[macro][pin] = {"direction": None, "use": "SIGNAL"}
                elif pin and words[0] == "DIRECTION":
                    pins[macro][pin]["direction"] = words[1]
                elif pin and words[0] == "USE":
                    pins[macro][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = pin = None
    return pins


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------

def read_def(path):
    text = open(path, errors="replace").read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise CheckError("DEF has no UNITS line")
    scale = float(units.group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        raise CheckError("DEF has no DIEAREA")
    die = [float(value) / scale for value in die.groups()]

    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
    components = {}
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CheckError("DEF has no COMPONENTS section")
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        location = None
        if place:
            location = (float(place.group(2)) / scale, float(place.group(3)) / scale, place.group(4))
        components[match.group(1).replace("\\", "")] = (match.group(2), location)

    pins = {}
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise CheckError("DEF has no PINS section")
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        place = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layer = re.search(r"LAYER\s+(\S+)", entry)
        pins[name.group(1).replace("\\", "")] = (
            (float(place.group(2)) / scale, float(place.group(3)) / scale) if place else None,
            layer.group(1) if layer else None,
        )

    nets = {}
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            if not name:
                continue
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
            nets[name.group(1).replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in connections]
    return die, rows, components, pins, nets


def read_spare_layout(path):
    text = open(path, errors="replace").read()
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CheckError("DEF has no COMPONENTS section")
    statuses = {}
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+\S+.*?\+\s+(PLACED|FIXED|COVER|UNPLACED)\b", entry, re.S)
        if match:
            statuses[match.group(1).replace("\\", "")] = match.group(2)

    # Soft blockages only steer the placer, so the row area keeps them.
    blockages = []
    if re.search(r"^BLOCKAGES\b", text, re.M):
        section = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.M | re.S)
        if not section:
            raise CheckError("DEF BLOCKAGES section not read")
        for entry in section.group(1).split(";"):
            words = entry.split()
            if len(words) < 2 or words[1] != "PLACEMENT" or re.search(r"\+\s*SOFT\b", entry):
                continue
            if "POLYGON" in words:
                raise CheckError("placement blockage given as a polygon, not read")
            rectangles = re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if not rectangles:
                raise CheckError(f"placement blockage without a rectangle: {' '.join(words)}")
            for x0, y0, x1, y1 in rectangles:
                blockages.append((min(int(x0), int(x1)), min(int(y0), int(y1)),
                                  max(int(x0), int(x1)), max(int(y0), int(y1))))

    has_nets = bool(re.search(r"^NETS\s+\d+\s*;.*?^END NETS", text, re.M | re.S))
    return statuses, blockages, has_nets


def read_settings(path):
    # Only plain assignments count; a value that refers to another variable
    # is left for the reader of the setting to refuse.
    text = open(path).read().replace("\\\n", " ")
    settings = {}
    for line in text.splitlines():
        line = line.split("#", 1)[0]
        match = re.match(r"\s*(?:override\s+)?(?:export\s+)?([A-Za-z_]\w*)\s*(:=|\?=|\+=|=)\s*(.*)$", line)
        if not match:
            continue
        name, operator, value = match.group(1), match.group(2), " ".join(match.group(3).split())
        if operator == "?=" and name in settings:
            continue
        if operator == "+=" and name in settings:
            value = f"{settings[name]} {value}".strip()
        settings[name] = value
    return settings


def read_eco_spares(path):
    # The spares that a metal-only ECO used, as its stage writes them: one
    # pin a line, instance, pin and net separated by tabs, '#' starting a
    # comment line. Any other line fails the check.
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise CheckError(f"ECO spare list {path} not read: {error}")
    used = {}
    for number, line in enumerate(text.splitlines(), 1):
        line = line.rstrip()
        if not line or line.lstrip().startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 3 or any(not field or any(char.isspace() for char in field) for field in fields):
            raise CheckError(f"ECO spare list {path} line {number} not read, wanted instance, pin and net "
                             f"separated by tabs: '{line}'")
        instance, pin, net = (field.replace("\\", "") for field in fields)
        if pin in used.setdefault(instance, {}):
            raise CheckError(f"ECO spare list {path} line {number} lists pin {instance}/{pin} a second time")
        used[instance][pin] = net
    return used


# ----------------------------------------------------------------------------
# checks
# ----------------------------------------------------------------------------

def core_area(rows, scale_rows, row_height):
    # The core is the box of the rows: rows stop at the macros, which the
    # starting utilization counts inside the core.
    x0 = min(float(row[0]) for row in rows) / scale_rows
    y0 = min(float(row[1]) for row in rows) / scale_rows
    x1 = max(float(row[0]) + int(row[2]) * float(row[4]) for row in rows) / scale_rows
    y1 = max(float(row[1]) for row in rows) / scale_rows + row_height
    return (x1 - x0) * (y1 - y0)


def pin_side(location, die, tolerance=0.5):
    x, y = location
    x0, y0, x1, y1 = die
    distances = {"W": abs(x - x0), "E": abs(x1 - x), "S": abs(y - y0), "N": abs(y1 - y)}
    side = min(distances, key=distances.get)
    return side if distances[side] <= tolerance else None


def partition_inputs(connections, components):
    return [(inst, pin) for inst, pin in connections
            if inst != "PIN" and components.get(inst, ("", None))[0] in PARTITIONS and SCAN_INPUT.fullmatch(pin)]


def follow_buffers(net, nets, net_of, components):
    # A chain may pass through buffers and inverters that also feed logic, so
    # the search fans out through every one of them. Where the chain leaves
    # a flop through its repaired reset tree, the next scan input can be
    # eight or more levels down.
    frontier = [net] if net is not None else []
    seen = set(frontier)
    for _ in range(BUFFER_DEPTH):
        for candidate in frontier:
            connections = nets.get(candidate, [])
            if any(pin == "SI" and inst != "PIN" for inst, pin in connections):
                return candidate
            if any(inst == "PIN" and pin.startswith("scan_out") for inst, pin in connections):
                return candidate
            if partition_inputs(connections, components):
                return candidate
        following = []
        for candidate in frontier:
            for inst, pin in nets.get(candidate, []):
                if inst == "PIN" or pin != "A" or not re.match(r"(BUF|INV|HB|CKINV|CKBUF)", components.get(inst, ("", None))[0]):
                    continue
                output = net_of[inst].get("Y")
                if output is not None and output not in seen:
                    seen.add(output)
                    following.append(output)
        frontier = following
    return None


def chain_lengths(components, pins, nets):
    net_of = defaultdict(dict)
    for net, connections in nets.items():
        for inst, pin in connections:
            net_of[inst][pin] = net
    scan_flops = [name for name, (master, _) in components.items() if SCAN_FLOP.search(master)]
    chains = {}
    for port in sorted(pins):
        match = SCAN_INPUT.fullmatch(port)
        if not match:
            continue
        net = net_of["PIN"].get(port)
        net = follow_buffers(net, nets, net_of, components)
        length = 0
        crossed = []
        visited = set()
        while net is not None:
            connections = nets.get(net, [])

            # through a partition, from its scan_in[k] to its scan_out[k]
            crossing = partition_inputs(connections, components)
            if crossing:
                inst, pin = crossing[0]
                if (inst, pin) in visited:
                    raise CheckError(f"chain {match.group(1)} loops at {inst}/{pin}")
                visited.add((inst, pin))
                crossed.append(inst)
                output = net_of[inst].get(pin.replace("scan_in", "scan_out"))
                net = follow_buffers(output, nets, net_of, components)
                continue

            loads = [inst for inst, pin in connections if inst != "PIN" and pin == "SI"]
            if not loads:
                break
            inst = loads[0]
            if inst in visited:
                raise CheckError(f"chain {match.group(1)} loops at {inst}")
            visited.add(inst)
            length += 1
            net = follow_buffers(net_of[inst].get("QN"), nets, net_of, components)
        ends = net is not None and ("PIN", f"scan_out[{match.group(1)}]") in nets.get(net, [])
        chains[int(match.group(1))] = (length, ends, crossed)
    return chains, len(scan_flops)


# ----------------------------------------------------------------------------
# top regions
# ----------------------------------------------------------------------------

def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b)


def placed_box(location, size):
    x, y, orientation = location
    width, height = size
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def row_boxes(rows, scale):
    boxes = []
    for x, y, count_x, count_y, step_x, step_y in rows:
        x0, y0 = float(x) / scale, float(y) / scale
        boxes.append((x0, y0, x0 + int(count_x) * float(step_x) / scale,
                      y0 + (int(count_y) - 1) * float(step_y) / scale + ROW_HEIGHT))
    return boxes


def read_straps(path):
    text = open(path, errors="replace").read()
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.M | re.S)
    straps = []
    if not section:
        return straps
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        for piece in re.split(r"\b(?:ROUTED|FIXED|COVER|NEW)\b", entry)[1:]:
            words = piece.split()
            shape = re.search(r"\+\s*SHAPE\s+(\S+)", piece)
            if len(words) < 2 or not words[1].isdigit() or int(words[1]) == 0:
                continue
            if not shape or shape.group(1) != "STRIPE":
                continue

            # A '*' repeats the coordinate of the point before it.
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", piece):
                last = points[-1] if points else (None, None)
                points.append((last[0] if x == "*" else float(x) / scale, last[1] if y == "*" else float(y) / scale))
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                straps.append((name.group(1), words[0], min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return straps


def free_boxes(core, blocks):
    # The core outside the partitions is cut into columns at every partition
    # edge, and each column into the gaps between the partitions it meets.
    # Pieces of equal height that abut are joined again.
    edges = sorted({core[0], core[2]} | {min(max(x, core[0]), core[2]) for box in blocks for x in (box[0], box[2])})
    pieces = []
    for x0, x1 in zip(edges, edges[1:]):
        if x1 - x0 < TOLERANCE_UM:
            continue
        covered = sorted((box[1], box[3]) for box in blocks if overlap(box[0], box[2], x0, x1) > TOLERANCE_UM)
        y = core[1]
        for low, high in covered + [(core[3], core[3])]:
            if min(low, core[3]) - y > TOLERANCE_UM:
                pieces.append((x0, y, x1, min(low, core[3])))
            y = max(y, high)

    merged = []
    for piece in sorted(pieces, key=lambda box: (box[1], box[3], box[0])):
        last = merged[-1] if merged else None
        if last and abs(last[1] - piece[1]) < TOLERANCE_UM and abs(last[3] - piece[3]) < TOLERANCE_UM and \
                abs(last[2] - piece[0]) < TOLERANCE_UM:
            merged[-1] = (last[0], last[1], piece[2], last[3])
        else:
            merged.append(piece)
    return sorted(merged, key=lambda box: (box[0], box[1]))


def touching(box, blocks, side):
    found = []
    for name, other in sorted(blocks.items()):
        if side in "WE":
            edge = other[2] - box[0] if side == "W" else other[0] - box[2]
            span = overlap(other[1], other[3], box[1], box[3])
        else:
            edge = other[3] - box[1] if side == "S" else other[1] - box[3]
            span = overlap(other[0], other[2], box[0], box[2])
        if abs(edge) < TOLERANCE_UM and span > TOLERANCE_UM:
            found.append(name)
    return "/".join(found)


def region_name(box, core, blocks):
    west, east, south, north = (touching(box, blocks, side) for side in "WESN")
    kind = "margin" if min(box[2] - box[0], box[3] - box[1]) < REGION_MIN_UM else "strip"
    if south and north:
        return f"centre channel between {south} and {north}"
    if south:
        return f"{kind} north of {south}"
    if north:
        return f"{kind} south of {north}"
    if west and east:
        return f"channel between {west} and {east}"
    if east and abs(box[0] - core[0]) < TOLERANCE_UM:
        return "west column"
    if west and abs(box[2] - core[2]) < TOLERANCE_UM:
        return "east column"
    return "margin"


def top_regions(rows, scale, components, sizes):
    boxes = row_boxes(rows, scale)
    core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))
    blocks = {}
    for name, (master, location) in components.items():
        if master not in PARTITIONS:
            continue
        if location is None:
            raise CheckError(f"partition {name} is not placed")
        if master not in sizes:
            raise CheckError(f"no LEF size for {master}")
        blocks[name] = placed_box(location, sizes[master])
    if not blocks:
        raise CheckError("no partition instances")

    regions = []
    for box in free_boxes(core, list(blocks.values())):
        holds_rows = any(overlap(row[0], row[2], box[0], box[2]) > TOLERANCE_UM and
                         overlap(row[1], row[3], box[1], box[3]) > TOLERANCE_UM for row in boxes)
        regions.append({"name": region_name(box, core, blocks), "box": box, "rows": holds_rows,
                        "direction": "vertical" if box[3] - box[1] >= box[2] - box[0] else "horizontal",
                        "cells": 0.0, "physical": 0.0})
    return regions


def fill_regions(regions, components, sizes, classes):
    unplaced = 0
    for master, location in components.values():
        if classes.get(master) != "CORE" or master not in sizes:
            continue
        if location is None:
            unplaced += 1
            continue
        cell = placed_box(location, sizes[master])
        key = "physical" if master.startswith(PHYSICAL_CELLS) else "cells"
        for region in regions:
            box = region["box"]
            width = overlap(cell[0], cell[2], box[0], box[2])
            height = overlap(cell[1], cell[3], box[1], box[3])
            if width > 0 and height > 0:
                region[key] += width * height
    return unplaced


def strap_count(straps, box, layer, rail):
    count = 0
    for net, strap_layer, x0, y0, x1, y1 in straps:
        if net != rail or strap_layer != layer:
            continue
        if x0 == x1 and box[0] < x0 < box[2] and overlap(y0, y1, box[1], box[3]) > STRAP_OVERLAP_UM:
            count += 1
        elif y0 == y1 and box[1] < y0 < box[3] and overlap(x0, x1, box[0], box[2]) > STRAP_OVERLAP_UM:
            count += 1
    return count


# ----------------------------------------------------------------------------
# spare cells
# ----------------------------------------------------------------------------

def spare_settings(settings, config):
    def value(name):
        text = settings.get(name, "")
        if not text:
            raise CheckError(f"{name} is not set in {config}")
        if "$" in text:
            raise CheckError(f"{name} is '{text}' in {config}, not a plain value")
        return text

    def number(name):
        try:
            result = float(value(name))
        except ValueError:
            raise CheckError(f"{name} is '{settings[name]}' in {config}, not a number")
        if result < 0:
            raise CheckError(f"{name} is {result:g} in {config}, below zero")
        return result

    plan = {
        "cells": value("SPARE_CELLS").split(),
        "tie_cell": value("SPARE_TIE_CELL"),
        "reach": number("SPARE_REACH"),
        "shift": number("SPARE_SHIFT"),
        "skip_beside": None,
    }
    ties = number("SPARE_TIES")
    if ties != int(ties) or ties < 1:
        raise CheckError(f"SPARE_TIES is {ties:g} in {config}, not a count")
    plan["ties"] = int(ties)
    if plan["reach"] == 0:
        raise CheckError(f"SPARE_REACH is 0 in {config}")
    if settings.get("SPARE_SKIP_BESIDE"):
        plan["skip_beside"] = value("SPARE_SKIP_BESIDE")
        plan["halo"] = (number("MACRO_ROWS_HALO_X"), number("MACRO_ROWS_HALO_Y"))
    return plan


def dbu_box(location, size, scale):
    return tuple(round(value * scale) for value in placed_box(location, size))


def skipped_beside(plan, components, sizes, classes, core, scale):
    # The channel west of the skipped block reaches back to the nearest
    # block wholly west of it, and the east strip runs to the core's edge.
    master = plan["skip_beside"]
    beside = [name for name, (other, _) in components.items() if other == master]
    if len(beside) != 1:
        raise CheckError(f"{len(beside)} components of SPARE_SKIP_BESIDE {master}, wanted 1")
    name = beside[0]
    if master not in sizes:
        raise CheckError(f"no LEF size for {master} (the partition LEFs come with --lef)")
    if components[name][1] is None:
        raise CheckError(f"{name} is not placed")
    box = dbu_box(components[name][1], sizes[master], scale)

    halo_x, halo_y = (round(value * scale) for value in plan["halo"])
    west = core[0]
    for other, (other_master, location) in components.items():
        if other == name or classes.get(other_master) != "BLOCK" or location is None:
            continue
        if other_master not in sizes:
            raise CheckError(f"no LEF size for {other_master}")
        other_box = dbu_box(location, sizes[other_master], scale)
        if other_box[2] <= box[0]:
            west = max(west, other_box[2] + halo_x)
    south, north = box[1] - halo_y, box[3] + halo_y
    return [(west, south, box[0], north), (box[2], south, core[2], north)]


def row_pieces(rows, scale, cuts):
    height = round(ROW_HEIGHT * scale)
    pieces = []
    for x, y, count_x, count_y, step_x, step_y in rows:
        for index in range(int(count_y)):
            x0, y0 = int(x), int(y) + index * int(step_y)
            x1, y1 = x0 + int(count_x) * int(step_x), y0 + height
            spans = [(x0, x1)]
            for west, south, east, north in cuts:
                if y1 <= south or y0 >= north:
                    continue
                kept = []
                for low, high in spans:
                    if low < west:
                        kept.append((low, min(high, west)))
                    if high > east:
                        kept.append((max(low, east), high))
                spans = kept
            pieces += [(low, high, y0, y1) for low, high in spans]
    return pieces


def row_rectangles(pieces):
    rectangles = []
    for x0, x1, y0, y1 in sorted(pieces):
        last = rectangles[-1] if rectangles else None
        if last and last[0] == x0 and last[1] == x1 and last[3] == y0:
            rectangles[-1] = (x0, x1, last[2], y1)
        else:
            rectangles.append((x0, x1, y0, y1))
    return rectangles


def grid_size(width, height, reach):
    # Fewest cells first, then the fewest columns
    best = None
    columns = 0
    while best is None or columns < best[0]:
        columns += 1
        left = reach - width / (2.0 * columns)
        if left <= 0:
            continue
        lines = max(1, math.ceil(height / (2.0 * left)))
        if best is None or columns * lines < best[0]:
            best = (columns * lines, columns, lines)
    return best[1], best[2]


def grid_points(rectangles, reach):
    points = []
    layout = []
    for x0, x1, y0, y1 in rectangles:
        width, height = x1 - x0, y1 - y0
        columns, lines = grid_size(width, height, reach)
        layout.append(((x0, y0, width, height), columns, lines))
        for j in range(lines):
            for i in range(columns):
                points.append((x0 + (i + 0.5) * width / columns, y0 + (j + 0.5) * height / lines))
    return points, layout


class SpareFailures:
    # A broken stage repeats one fault in every group, so each kind of
    # fault prints a few lines and a count.
    def __init__(self):
        self.kinds = defaultdict(list)

    def add(self, kind, text):
        self.kinds[kind].append(f"spares: {text}")

    def lines(self):
        result = []
        for kind, texts in self.kinds.items():
            result += texts[:SPARE_LINES_PER_KIND]
            if len(texts) > SPARE_LINES_PER_KIND:
                result.append(f"spares: {len(texts) - SPARE_LINES_PER_KIND} more {kind}")
        return result


def check_groups(plan, groups, components, statuses, sizes, scale, points, failures):
    centres = {}
    for group, names in sorted(groups.items()):
        boxes = []
        for name in names:
            master, location = components[name]
            if location is None or statuses.get(name) != "FIXED":
                failures.add("cells not fixed", f"group {group} cell {name} is {statuses.get(name, 'UNPLACED')}, not FIXED")
            if location is not None:
                boxes.append(dbu_box(location, sizes[master], scale))
        if boxes:
            centres[group] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2.0,
                              (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2.0)

        wanted = Counter(plan["cells"]) + Counter({plan["tie_cell"]: plan["ties"]})
        held = Counter(components[name][0] for name in names)
        differences = [f"{count} {master} missing" for master, count in sorted((wanted - held).items())]
        differences += [f"{count} {master} too many" for master, count in sorted((held - wanted).items())]
        if differences:
            failures.add("groups off the plan's mix", f"group {group} is off the plan's mix: {', '.join(differences)}")

    # grid points against group centres
    allowance = (plan["shift"] + SPARE_MATCH_MARGIN_UM) * scale
    matched = 0
    used = set()
    for x, y in points:
        near = [group for group, (cx, cy) in centres.items() if abs(cx - x) + abs(cy - y) <= allowance]
        used.update(near)
        if len(near) == 1:
            matched += 1
        elif not near:
            failures.add("grid points without a group",
                         f"grid point {x / scale:.3f} {y / scale:.3f} has no group within {allowance / scale:.3f} um")
        else:
            failures.add("grid points with several groups",
                         f"grid point {x / scale:.3f} {y / scale:.3f} has groups "
                         f"{' '.join(str(group) for group in near)} within {allowance / scale:.3f} um")
    for group, (cx, cy) in sorted(centres.items()):
        if group in used:
            continue
        distance = min((abs(cx - x) + abs(cy - y) for x, y in points), default=float("inf"))
        failures.add("groups off the grid", f"group {group} at {cx / scale:.3f} {cy / scale:.3f} is "
                     f"{distance / scale:.3f} um from the nearest grid point")
    return centres, matched


def signal_pins(pins):
    return {pin: shape for pin, shape in pins.items() if shape["use"] not in ("POWER", "GROUND")}


def net_map(nets):
    net_of = defaultdict(dict)
    for net, connections in nets.items():
        for inst, pin in connections:
            net_of[inst][pin] = net
    return net_of


def check_eco_spares(plan, group_of, components, net_of, lef_pins, eco, failures):
    # A spare that the ECO's list names must be a spare of a group, with
    # each of its signal pins listed and on the listed net. It is then held
    # to the list in place of the tie rules. Returns the spares so held.
    used = set()
    for name in sorted(eco):
        if name not in group_of:
            what = "a component but not a spare of a group" if name in components else "not a component"
            failures.add("listed spares that are not spares", f"the ECO's list names {name}, {what}")
            continue
        master = components[name][0]
        if master == plan["tie_cell"]:
            failures.add("listed spares that are not spares", f"the ECO's list names tie cell {name}")
            continue
        pins = signal_pins(lef_pins.get(master, {}))
        if not pins:
            failures.add("spares without LEF pins", f"no LEF pins for {master} of {name}")
            continue
        used.add(name)
        for pin, net in sorted(eco[name].items()):
            actual = net_of[name].get(pin)
            if pin not in pins:
                failures.add("listed pins not on their spare",
                             f"the ECO's list names pin {name}/{pin}, not a signal pin of {master}")
            elif actual != net:
                failures.add("used spare pins off their listed net",
                             f"used spare pin {name}/{pin} is on {actual or 'no net'}, the ECO's list says {net}")
            elif pins[pin]["direction"] != "INPUT" and TIE_NET.fullmatch(net):
                failures.add("used spare outputs on tie nets", f"used spare output {name}/{pin} drives tie net {net}")
        unlisted = sorted(set(pins) - set(eco[name]))
        if unlisted:
            failures.add("used spares with unlisted pins",
                         f"used spare {name} has pin {', '.join(unlisted)} not in the ECO's list")
    return used


def check_ties(plan, groups, group_of, components, nets, lef_pins, failures, used=None):
    # Spares that the ECO used (None without an ECO's list) leave the tie
    # rules, and a tie cell of their group may have lost every input, its
    # net with them.
    net_of = net_map(nets)
    eco = used is not None
    used = used or set()
    eco_groups = {group_of[name] for name in used}

    def own_tie_net(net, group):
        match = TIE_NET.fullmatch(net or "")
        return match is not None and int(match.group(1)) == group

    # tie cells and their nets
    for net, connections in sorted(nets.items()):
        match = TIE_NET.fullmatch(net)
        if not match:
            continue
        group = int(match.group(1))
        tie = net[:-len("_net")]
        outside = [f"{inst}/{pin}" for inst, pin in connections if group_of.get(inst) != group]
        if outside:
            failures.add("tie nets leaving their group",
                         f"tie net {net} reaches {', '.join(outside[:3])} outside group {group}")
        drivers = [pin for inst, pin in connections if inst == tie and components.get(inst, ("", None))[0] == plan["tie_cell"]
                   and lef_pins.get(plan["tie_cell"], {}).get(pin, {}).get("direction") == "OUTPUT"]
        if not drivers and not (not connections and group in eco_groups):
            failures.add("tie nets without their tie cell", f"tie net {net} is not driven by tie cell {tie}")

    reported = set()
    for group, names in sorted(groups.items()):
        for name in sorted(names):
            master = components[name][0]
            pins = lef_pins.get(master)
            if not pins:
                failures.add("spares without LEF pins", f"no LEF pins for {master} of {name}")
                continue
            if any(pin["use"] == "CLOCK" for pin in pins.values()):
                failures.add("clocked spares", f"spare {name} is a clocked cell ({master})")

            if name in used:
                continue
            if master == plan["tie_cell"]:
                for pin, shape in sorted(pins.items()):
                    if shape["direction"] == "OUTPUT" and net_of[name].get(pin) is None and group in eco_groups:
                        continue
                    if shape["direction"] == "OUTPUT" and net_of[name].get(pin) != f"{name}_net":
                        failures.add("tie cells off their net", f"tie cell {name} drives "
                                     f"{net_of[name].get(pin) or 'no net'}, not {name}_net")
                        reported.add((name, pin))
                continue

            for pin, shape in sorted(pins.items()):
                if shape["use"] in ("POWER", "GROUND"):
                    continue
                net = net_of[name].get(pin)
                if shape["direction"] == "INPUT" and net is None:
                    failures.add("untied spare inputs", f"spare input {name}/{pin} is not tied")
                elif shape["direction"] == "INPUT" and eco and not TIE_NET.fullmatch(net):
                    failures.add("used spares not in the ECO's list",
                                 f"spare input {name}/{pin} is on {net}, not a tie net of group {group}, "
                                 f"and {name} is not in the ECO's list")
                elif shape["direction"] == "INPUT" and not own_tie_net(net, group):
                    failures.add("spare inputs off their group's ties",
                                 f"spare input {name}/{pin} is on {net}, not a tie net of group {group}")
                elif shape["direction"] != "INPUT" and net is not None:
                    failures.add("driving spare outputs", f"spare output {name}/{pin} drives net {net}")
                else:
                    continue
                reported.add((name, pin))

    # Clock, scan or any other net on a spare pin not reported above
    for inst in sorted(set(group_of) - used):
        for pin, net in sorted(net_of[inst].items()):
            if (inst, pin) not in reported and not own_tie_net(net, group_of[inst]):
                failures.add("spare pins on other nets", f"spare pin {inst}/{pin} is on net {net}")


def left_out_of_reach(master, x, y, skipped):
    return bool(REPEATER.match(master)) and any(west <= x <= east and south <= y <= north
                                                for west, south, east, north in skipped)


def check_spares(level, def_file, config, lef_files, sizes, classes, rows, components, nets, scale, eco_files=None):
    failures = SpareFailures()
    passes = 0
    plan = spare_settings(read_settings(config), config)

    # A later ECO's list gives the pins, as they now are, of an earlier
    # ECO's spares that it rewired.
    eco = None
    for eco_file in eco_files or []:
        eco = eco or {}
        for name, pins in read_eco_spares(eco_file).items():
            eco.setdefault(name, {}).update(pins)
    statuses, blockages, has_nets = read_spare_layout(def_file)
    if not has_nets:
        raise CheckError("DEF has no NETS section")
    lef_pins = read_pins(lef_files)
    unknown = sorted({master for master, _ in components.values() if master not in sizes or master not in classes})
    if unknown:
        raise CheckError(f"no LEF size for {', '.join(unknown[:5])}")

    # row area and grid
    pieces = row_pieces(rows, scale, [])
    core = (min(piece[0] for piece in pieces), min(piece[2] for piece in pieces),
            max(piece[1] for piece in pieces), max(piece[3] for piece in pieces))
    skipped = skipped_beside(plan, components, sizes, classes, core, scale) if plan["skip_beside"] else []
    rectangles = row_rectangles(row_pieces(rows, scale, blockages + skipped))
    points, layout = grid_points(rectangles, round(plan["reach"] * scale))
    for (x0, y0, width, height), columns, lines in layout:
        print(f"spare rectangle {x0 / scale:.3f} {y0 / scale:.3f} {width / scale:.3f} x {height / scale:.3f} um, "
              f"{columns} x {lines}")

    # groups
    groups = defaultdict(list)
    for name in components:
        match = SPARE_NAME.match(name)
        if match:
            groups[int(match.group(1))].append(name)
    group_of = {name: group for group, names in groups.items() for name in names}
    if not groups:
        failures.add("levels without groups", f"{level} holds no spare group")
    centres, matched = check_groups(plan, groups, components, statuses, sizes, scale, points, failures)
    passes += matched

    # tie-offs and nets
    eco_used = None
    if eco is not None:
        listed_failures = sum(len(texts) for texts in failures.kinds.values())
        eco_used = check_eco_spares(plan, group_of, components, net_map(nets), lef_pins, eco, failures)
        if sum(len(texts) for texts in failures.kinds.values()) == listed_failures:
            passes += 1
    check_ties(plan, groups, group_of, components, nets, lef_pins, failures, eco_used)
    for net in sorted(set(nets) & set(components)):
        failures.add("nets named like components", f"net {net} carries the name of a component")

    # Reach counts every placed standard cell, the spares among them. At a
    # level with skipped areas the repeaters there are left out.
    cells = unplaced = left_out = 0
    beyond = []
    worst = (0.0, None)
    for name, (master, location) in sorted(components.items()):
        if classes[master] != "CORE" or master.startswith(PHYSICAL_CELLS):
            continue
        if location is None:
            unplaced += 1
            continue
        box = dbu_box(location, sizes[master], scale)
        x, y = (box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0
        if left_out_of_reach(master, x, y, skipped):
            left_out += 1
            continue
        cells += 1
        distance = min((abs(cx - x) + abs(cy - y) for cx, cy in centres.values()), default=float("inf")) / scale
        if distance > worst[0] or worst[1] is None:
            worst = (distance, name)
        if distance > SPARE_REACH_LIMIT_UM:
            beyond.append((distance, name, x / scale, y / scale))
    for distance, name, x, y in sorted(beyond, reverse=True):
        failures.add(f"cells beyond {SPARE_REACH_LIMIT_UM:g} um", f"cell {name} at {x:.3f} {y:.3f} is "
                     f"{distance:.3f} um from the nearest group centre, over {SPARE_REACH_LIMIT_UM:g} um")
    if cells and not beyond:
        passes += 1

    # figures
    spare_names = set(group_of)
    area = {name: sizes[master][0] * sizes[master][1] for name, (master, _) in components.items()}
    spare_area = sum(area[name] for name in spare_names)
    cell_area = sum(area[name] for name, (master, _) in components.items()
                    if classes[master] == "CORE" and not master.startswith(PHYSICAL_CELLS) and name not in spare_names)
    used = sum(area[name] for name, (master, _) in components.items() if not master.startswith(PHYSICAL_CELLS))
    core_um2 = core_area(rows, scale, ROW_HEIGHT)
    print(f"FIGURE spare_groups {len(groups)}")
    print(f"FIGURE spare_cells {len(spare_names)}")
    print(f"FIGURE spare_area_um2 {spare_area:.2f}")
    print(f"FIGURE std_cell_area_without_spares_um2 {cell_area:.2f}")
    print(f"FIGURE spare_share_pct {100.0 * spare_area / cell_area if cell_area else 0.0:.2f}")
    print(f"FIGURE core_utilization_pct {100.0 * used / core_um2:.2f}")
    print(f"FIGURE core_utilization_without_spares_pct {100.0 * (used - spare_area) / core_um2:.2f}")
    print(f"FIGURE spare_worst_reach_um {worst[0]:.3f} {worst[1] or 'none'}")
    if eco is not None:
        eco_groups = len({group_of[name] for name in eco_used})
        print(f"spare cells used by the ECOs: {len(eco_used)} in {eco_groups} group{'' if eco_groups == 1 else 's'} "
              f"({len(eco)} named in {', '.join(eco_files)}), {len(spare_names) - len(eco_used)} spare and tie cells "
              f"held to the plan")
        print(f"FIGURE spare_cells_used {len(eco_used)}")
    left = [f"{unplaced} unplaced"] + ([f"{left_out} repeaters beside {plan['skip_beside']}"] if skipped else [])
    print(f"spare reach: {cells} placed standard cells, spares included, {len(beyond)} over "
          f"{SPARE_REACH_LIMIT_UM:g} um; left out {' and '.join(left)}")
    return passes, failures.lines()


def check_targets(arguments, sizes, classes, die, rows, components, pins, nets, scale):
    targets = TARGETS[arguments.level]
    failures = []
    passes = 0

    # utilization at the start of placement
    if targets["utilization_pct"] is not None:
        start_def = arguments.floorplan_def or arguments.def_file
        _, start_rows, start_components, _, _ = read_def(start_def)
        unknown = sorted({master for master, _ in start_components.values() if master not in sizes})
        if unknown:
            failures.append(f"utilization: no LEF size for {', '.join(unknown[:5])}")
        else:
            used = sum(sizes[master][0] * sizes[master][1] for master, _ in start_components.values()
                       if not master.startswith(("TAPCELL", "FILLER", "DECAP")))
            area = core_area(start_rows, scale, 0.27)
            utilization = 100.0 * used / area
            if abs(utilization - targets["utilization_pct"]) > UTILIZATION_TOLERANCE_PCT:
                failures.append(f"utilization: {utilization:.1f}% against {targets['utilization_pct']}%")
            else:
                passes += 1
            print(f"utilization_pct {utilization:.1f}")

    # macro orientation
    macros = [(name, master, location) for name, (master, location) in components.items() if classes.get(master) == "BLOCK"]
    for name, master, location in macros:
        if location is None:
            failures.append(f"macro {name} is not placed")
        elif master.startswith("fakeregfile") and location[2] not in MACRO_ORIENTATIONS:
            failures.append(f"macro {name} has orientation {location[2]}")
        elif location[0] < die[0] or location[1] < die[1] or location[0] + sizes[master][0] > die[2] + 1e-3 or \
                location[1] + sizes[master][1] > die[3] + 1e-3:
            failures.append(f"macro {name} leaves the die")
        else:
            passes += 1
    print(f"macros {len(macros)}")

    # pin sides and layers
    layer_rank = {f"M{index}": index for index in range(1, 10)}
    for pin, (location, layer) in sorted(pins.items()):
        if pin in ("VDD", "VSS"):
            continue
        if location is None:
            failures.append(f"pin {pin} is not placed")
            continue
        wanted = next(side for pattern, side in targets["pin_sides"].items() if re.fullmatch(pattern, pin))
        side = pin_side(location, die)
        if side != wanted:
            failures.append(f"pin {pin} on side {side}, wanted {wanted}")
        elif layer and layer_rank.get(layer, 0) > layer_rank[targets["top_layer"]]:
            failures.append(f"pin {pin} on {layer}, above {targets['top_layer']}")
        else:
            passes += 1

    # routing layer setting
    if arguments.config:
        text = open(arguments.config).read()
        setting = re.search(r"^export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)", text, re.M)
        if not setting or setting.group(1) != targets["top_layer"]:
            failures.append(f"MAX_ROUTING_LAYER is {setting.group(1) if setting else 'unset'}, wanted {targets['top_layer']}")
        else:
            passes += 1

    # top regions
    if arguments.level == "ruo_top" and not arguments.lef:
        print("regions not checked: no partition LEFs given (--lef)")
    elif arguments.level == "ruo_top":
        try:
            regions = top_regions(rows, scale, components, sizes)
        except CheckError as error:
            failures.append(f"regions: {error}")
            regions = []
        unplaced = fill_regions(regions, components, sizes, classes)
        name_width = max([len(region["name"]) for region in regions] + [len("region")])
        if regions:
            print(f"{'region':<{name_width}}  {'x0':>7} {'y0':>7} {'x1':>7} {'y1':>7} {'width':>7} "
                  f"{'area':>8} {'cells':>8} {'util':>6} {'physical':>8}")
        total_area = total_cells = total_physical = 0.0
        for region in regions:
            x0, y0, x1, y1 = region["box"]
            area = (x1 - x0) * (y1 - y0)
            utilization = 100.0 * region["cells"] / area
            print(f"{region['name']:<{name_width}}  {x0:7.3f} {y0:7.3f} {x1:7.3f} {y1:7.3f} "
                  f"{min(x1 - x0, y1 - y0):7.3f} {area:8.1f} {region['cells']:8.1f} {utilization:5.1f}% "
                  f"{region['physical']:8.1f}")
            total_area += area
            total_cells += region["cells"]
            total_physical += region["physical"]

            # Utilization over 70% fails as a routability guard, because the
            # nets between the partitions also cross these regions.
            if utilization > REGION_UTILIZATION_LIMIT_PCT:
                failures.append(f"region {region['name']}: utilization {utilization:.1f}% over "
                                f"{REGION_UTILIZATION_LIMIT_PCT:g}%")
        if regions:
            print(f"{'total':<{name_width}}  {'':>39} {total_area:8.1f} {total_cells:8.1f} "
                  f"{100.0 * total_cells / total_area:5.1f}% {total_physical:8.1f}")
        if unplaced:
            print(f"unplaced cells {unplaced}")

        # supply straps by region
        straps = read_straps(arguments.def_file)
        for region in regions:
            x0, y0, x1, y1 = region["box"]
            label = f"straps {region['name']:<{name_width}}"
            if min(x1 - x0, y1 - y0) < REGION_MIN_UM:
                print(f"{label}  skipped, {min(x1 - x0, y1 - y0):.3f} um is under {REGION_MIN_UM:g} um")
                continue
            if not region["rows"]:
                print(f"{label}  skipped, holds no rows")
                continue
            counts = []
            for layer in STRAP_LAYERS[region["direction"]]:
                for rail in RAILS:
                    count = strap_count(straps, region["box"], layer, rail)
                    counts.append(f"{layer} {rail} {count:2d}")
                    if count:
                        passes += 1
                    else:
                        failures.append(f"region {region['name']}: no {rail} strap on {layer}")
            print(f"{label}  {region['direction']:<10}  " + "  ".join(counts))

    # scan chains
    chains, flops = chain_lengths(components, pins, nets)
    print(f"scan_flops {flops}")
    if len(chains) != targets["chains"]:
        failures.append(f"{len(chains)} scan_in ports, wanted {targets['chains']}")
    non_scan = sorted({master for master, _ in components.values() if re.match(r"DFF|DHLx|DLLx", master)})
    if non_scan:
        failures.append(f"flops without scan: {', '.join(non_scan)}")
    if not arguments.unstitched:
        # A chain through a partition counts only this level's flops here.
        # The partition's own check and the shift simulation judge the rest.
        for chain, (length, ends, crossed) in sorted(chains.items()):
            route = f" through {' '.join(crossed)}" if crossed else ""
            print(f"chain {chain} {length}{route}")
            if not ends:
                failures.append(f"chain {chain} does not reach scan_out[{chain}]")
            elif (length == 0 and not crossed) or length > CHAIN_LIMIT:
                failures.append(f"chain {chain} holds {length} flops")
            else:
                passes += 1
        stitched = sum(length for length, _, _ in chains.values())
        if stitched != flops:
            failures.append(f"chains hold {stitched} of {flops} scan flops")
    return passes, failures


def main():
    parser = argparse.ArgumentParser(description="floorplan, scan and spare-cell targets of a placed level")
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("def_file")
    parser.add_argument("--config", help="the level's flow settings (config.mk)")
    parser.add_argument("--floorplan-def", help="DEF after the scan swap, for the starting utilization")
    parser.add_argument("--lef", action="append", default=[], help="LEF files beyond the kit's")
    parser.add_argument("--unstitched", action="store_true", help="chains not stitched yet: count only")
    parser.add_argument("--spares-only", action="store_true", help="only the spare cells against the plan")
    parser.add_argument("--eco-spares", metavar="FILE", action="append", default=[],
                        help="spares that a metal-only ECO used (instance, pin, net a line), once for each ECO "
                             "in order: held to these lists in place of the tie rules")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lef_files = sorted(glob.glob(os.path.join(platform, "*.lef"))) + arguments.lef
    if not glob.glob(os.path.join(platform, "asap7sc7p5t_28_R_1x_*.lef")):
        raise CheckError(f"kit LEFs not found under {platform}")
    sizes, classes = read_sizes(lef_files)
    die, rows, components, pins, nets = read_def(arguments.def_file)
    if not rows:
        raise CheckError("DEF has no ROW lines")
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", open(arguments.def_file).read()).group(1))

    if arguments.spares_only:
        passes, failures = 0, []
    else:
        passes, failures = check_targets(arguments, sizes, classes, die, rows, components, pins, nets, scale)

    # spare cells
    if arguments.config:
        try:
            spare_passes, spare_failures = check_spares(arguments.level, arguments.def_file, arguments.config,
                                                        lef_files, sizes, classes, rows, components, nets, scale,
                                                        arguments.eco_spares)
        except CheckError as error:
            spare_passes, spare_failures = 0, [f"spares: {error}"]
        passes += spare_passes
        failures += spare_failures
    elif arguments.spares_only:
        raise CheckError("--spares-only needs the level's settings (--config)")
    elif arguments.eco_spares:
        raise CheckError("--eco-spares needs the level's settings (--config)")
    else:
        print("spares not checked: no settings given (--config)")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{passes} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        print(f"FAIL cannot run: {error}")
        print("0 passed, 1 failed")
        sys.exit(1)
