#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drc_window_account.py
# DRC windows crossed by the ECO's rerouted nets
# ----------------------------------------------------------------------------

import argparse
import collections
import math
import pathlib
import re
import sys

import klayout.db as db

# The sign-off DRC cuts the die into squares of about 10 um and checks a
# draw of them, one GDS per window. A window's GDS holds every shape that
# touches the square plus a margin, whole, so long wires run far past it.
# Small shapes (cuts and pin stubs) stay near the square, so the square
# that holds most of them names the window.
WINDOW_UM = 10
SMALL_UM = 0.05


def squares_of_die(width, height):
    columns = math.ceil(width / WINDOW_UM)
    rows = math.ceil(height / WINDOW_UM)
    return columns, rows, width / columns, height / rows


def net_points(def_text, nets):
    """Segments of each named net's routing, in um."""
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", def_text, re.M).group(1))
    body = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", def_text, re.M | re.S).group(1)
    segments = collections.defaultdict(list)
    for entry in re.split(r"(?m)^\s*-\s+", body)[1:]:
        name = entry.split(None, 1)[0]
        if name not in nets:
            continue
        for wire in re.split(r"\b(?:ROUTED|NEW)\b", entry)[1:]:
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", wire.split("RECT")[0]):
                previous = points[-1] if points else (None, None)
                x = previous[0] if x == "*" else float(x) / units
                y = previous[1] if y == "*" else float(y) / units
                points.append((x, y))
            if len(points) == 1:
                points.append(points[0])
            segments[name] += list(zip(points, points[1:]))
    return segments


def crossed(segments, pitch_x, pitch_y):
    squares = set()
    for (x0, y0), (x1, y1) in segments:
        steps = max(1, int(max(abs(x1 - x0), abs(y1 - y0)) / 0.5))
        for step in range(steps + 1):
            x = x0 + (x1 - x0) * step / steps
            y = y0 + (y1 - y0) * step / steps
            squares.add((int(x // pitch_x), int(y // pitch_y)))
    return squares


def window_square(path, pitch_x, pitch_y):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    votes = collections.Counter()
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            box = shape.dbbox()
            if box.width() < SMALL_UM and box.height() < SMALL_UM:
                centre = box.center()
                votes[int(centre.x // pitch_x), int(centre.y // pitch_y)] += 1
    if not votes:
        raise SystemExit(f"FAIL {path}: no small shape to place the window")
    return votes.most_common(1)[0][0]


def main():
    parser = argparse.ArgumentParser(description="which DRC windows of each run cross the ECO's nets")
    parser.add_argument("def_file", help="DEF of the ECO's layout")
    parser.add_argument("nets", help="list of the changed nets")
    parser.add_argument("runs", nargs="+", help="drc folders of sign-off runs, as NAME=FOLDER")
    args = parser.parse_args()

    text = pathlib.Path(args.def_file).read_text()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [float(value) / units for value in
           re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]
    columns, rows, pitch_x, pitch_y = squares_of_die(die[2] - die[0], die[3] - die[1])
    nets = set(pathlib.Path(args.nets).read_text().split())
    segments = net_points(text, nets)
    missing = sorted(nets - set(segments))
    if missing:
        print(f"FAIL nets without routing in the DEF: {' '.join(missing)}")
        return 1

    by_net = {name: crossed(parts, pitch_x, pitch_y) for name, parts in segments.items()}
    wanted = set().union(*by_net.values())

    checked = {}
    for run in args.runs:
        name, folder = run.split("=", 1)
        windows = sorted(pathlib.Path(folder).glob("window*.gds"))
        if not windows:
            print(f"FAIL {folder}: no window of the DRC run")
            return 1
        checked[name] = {window_square(path, pitch_x, pitch_y) for path in windows}
        print(f"run {name}: {len(windows)} windows, {len(checked[name] & wanted)} of them crossed by a changed net")

    print(f"die of {columns} x {rows} windows of {pitch_x:.3f} x {pitch_y:.3f} um; "
          f"changed nets cross {len(wanted)}")
    print("window  x_um     y_um     nets  checked by")
    covered = set()
    for square in sorted(wanted):
        runs = [name for name, squares in checked.items() if square in squares]
        covered |= {square} if runs else set()
        count = sum(square in squares for squares in by_net.values())
        print(f"{square[0]:2d},{square[1]:<3d}  {die[0] + square[0] * pitch_x:7.2f}  "
              f"{die[1] + square[1] * pitch_y:7.2f}  {count:4d}  {' '.join(runs) or 'not checked'}")
    print(f"windows crossed by a changed net: {len(wanted)}, checked by some run: {len(covered)}, "
          f"not checked: {len(wanted - covered)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
