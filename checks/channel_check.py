#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# channel_check.py
# Channel widths around the partitions at the top
# ----------------------------------------------------------------------------

import argparse
import re
import sys

CHANNEL_LIMIT_UM = 10.0
PARTITIONS = ("ruo_bank", "ruo_apply")
PARTITION_COUNT = 5
TOLERANCE_UM = 0.001


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:2] == ["END", macro]:
                macro = None
    return sizes


def read_top(path, sizes):
    text = open(path, errors="replace").read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise CheckError(f"{path}: no UNITS line")
    scale = float(units.group(1))

    rows = re.findall(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.M)
    if not rows:
        raise CheckError(f"{path}: no ROW lines, so the core is unknown")
    site = re.search(r"^\s*ROW\s+\S+\s+(\S+)", text, re.M).group(1)
    row_height = 0.27 if site.startswith("asap7sc7p5t") else None
    if row_height is None:
        raise CheckError(f"{path}: unknown site {site}")
    x0 = min(float(x) for x, _, _, _, _, _ in rows) / scale
    y0 = min(float(y) for _, y, _, _, _, _ in rows) / scale
    x1 = max((float(x) + int(count_x) * float(step_x)) / scale for x, _, count_x, _, step_x, _ in rows)
    y1 = max((float(y) + (int(count_y) - 1) * float(step_y)) / scale + row_height
             for _, y, _, count_y, _, step_y in rows)
    core = (x0, y0, x1, y1)

    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path}: no COMPONENTS section")
    blocks = {}
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if not match or match.group(2) not in PARTITIONS:
            continue
        name, master = match.group(1).replace("\\", ""), match.group(2)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if not place:
            raise CheckError(f"{path}: {name} is not placed")
        if master not in sizes:
            raise CheckError(f"no LEF size for {master}")
        width, height = sizes[master]
        if place.group(4) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = float(place.group(2)) / scale, float(place.group(3)) / scale
        blocks[name] = (x, y, x + width, y + height)
    return core, blocks


# ----------------------------------------------------------------------------
# Gaps
# ----------------------------------------------------------------------------

def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b)


def blocked(box, region, blocks):
    return any(overlap(other[0], other[2], region[0], region[2]) > TOLERANCE_UM and
               overlap(other[1], other[3], region[1], region[3]) > TOLERANCE_UM
               for other in blocks.values() if other != box)


def gaps(core, blocks, logic_sides):
    found = []
    names = sorted(blocks)

    # between partitions that face each other with nothing in between
    for index, name_a in enumerate(names):
        for name_b in names[index + 1:]:
            a, b = blocks[name_a], blocks[name_b]
            span_x = overlap(a[0], a[2], b[0], b[2])
            span_y = overlap(a[1], a[3], b[1], b[3])
            if span_x > TOLERANCE_UM and span_y > TOLERANCE_UM:
                found.append((f"{name_a} / {name_b}", "overlap", -min(span_x, span_y)))
            elif span_y > TOLERANCE_UM:
                left, right = (a, b) if a[0] < b[0] else (b, a)
                region = (left[2], max(a[1], b[1]), right[0], min(a[3], b[3]))
                if not blocked(None, region, blocks):
                    found.append((f"{name_a} / {name_b}", "vertical channel", right[0] - left[2]))
            elif span_x > TOLERANCE_UM:
                low, high = (a, b) if a[1] < b[1] else (b, a)
                region = (max(a[0], b[0]), low[3], min(a[2], b[2]), high[1])
                if not blocked(None, region, blocks):
                    found.append((f"{name_a} / {name_b}", "horizontal channel", high[1] - low[3]))

    # between a partition and the core edge, unless the top keeps its own
    # logic on that side
    for name in names:
        box = blocks[name]
        if min(box[0] - core[0], box[1] - core[1], core[2] - box[2], core[3] - box[3]) < -TOLERANCE_UM:
            found.append((name, "outside the core", min(box[0] - core[0], box[1] - core[1],
                                                         core[2] - box[2], core[3] - box[3])))
            continue
        sides = {
            "W": ((core[0], box[1], box[0], box[3]), box[0] - core[0]),
            "E": ((box[2], box[1], core[2], box[3]), core[2] - box[2]),
            "S": ((box[0], core[1], box[2], box[1]), box[1] - core[1]),
            "N": ((box[0], box[3], box[2], core[3]), core[3] - box[3]),
        }
        for side, (region, width) in sides.items():
            if side in logic_sides or blocked(box, region, blocks):
                continue
            found.append((f"{name} / core {side}", "edge channel", width))
    return found


def main():
    parser = argparse.ArgumentParser(description="channel widths between the partitions of the top")
    parser.add_argument("def_file", help="the top's placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="the partitions' LEF views")
    parser.add_argument("--logic-sides", default="N,W",
                        help="core sides where the top places its own logic, not a channel")
    parser.add_argument("--limit", type=float, default=CHANNEL_LIMIT_UM, help="widest channel in um")
    arguments = parser.parse_args()
    logic_sides = {side.strip() for side in arguments.logic_sides.split(",") if side.strip()}

    core, blocks = read_top(arguments.def_file, read_sizes(arguments.lef))
    print(f"core {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}")
    passed = 0
    failed = 0
    if len(blocks) != PARTITION_COUNT:
        print(f"FAIL {len(blocks)} partition instances, expected {PARTITION_COUNT}")
        failed += 1

    for where, kind, width in gaps(core, blocks, logic_sides):
        if 0.0 <= width <= arguments.limit + TOLERANCE_UM and kind.endswith("channel"):
            print(f"PASS {where} {kind} {width:.3f} um")
            passed += 1
        else:
            print(f"FAIL {where} {kind} {width:.3f} um (limit {arguments.limit:g})")
            failed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"FAIL cannot run: {error}")
        print("0 passed, 1 failed")
        sys.exit(1)
