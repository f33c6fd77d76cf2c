#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# floorplan_check.py
# Floorplan and scan targets of a placed level
# ----------------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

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


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets of a placed level")
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("def_file")
    parser.add_argument("--config", help="the level's flow settings (config.mk)")
    parser.add_argument("--floorplan-def", help="DEF after the scan swap, for the starting utilization")
    parser.add_argument("--lef", action="append", default=[], help="LEF files beyond the kit's")
    parser.add_argument("--unstitched", action="store_true", help="chains not stitched yet: count only")
    arguments = parser.parse_args()
    targets = TARGETS[arguments.level]
    failures = []
    passes = 0

    platform = os.path.expandvars("$FLOW_HOME/platforms/asap7/lef")
    lef_files = sorted(glob.glob(os.path.join(platform, "*.lef"))) + arguments.lef
    if not glob.glob(os.path.join(platform, "asap7sc7p5t_28_R_1x_*.lef")):
        raise CheckError(f"kit LEFs not found under {platform}")
    sizes, classes = read_sizes(lef_files)
    die, rows, components, pins, nets = read_def(arguments.def_file)
    if not rows:
        raise CheckError("DEF has no ROW lines")
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", open(arguments.def_file).read()).group(1))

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
