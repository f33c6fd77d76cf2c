#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# abstract_check.py
# LEF and Liberty views against the layout and netlist
# ----------------------------------------------------------------------------

import argparse
import gzip
import re
import sys

SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
BIT = re.compile(r"^(.*)\[(\d+)\]$")

# The die edge that a pin shape touches is its side. A shape within this
# distance of an edge counts as on it (um).
EDGE_TOLERANCE = 0.5

# Arcs whose delays must fall from the slow view through the typical view to
# the fast one: clock to output, and the clock tree's own latency.
CLOCK_ARCS = ("rising_edge", "falling_edge", "min_clock_tree_path", "max_clock_tree_path")
CORNER_ORDER = ("fast", "typical", "slow")


class CannotRead(Exception):
    pass


def read_text(path):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            return file.read()
    except (OSError, UnicodeDecodeError) as error:
        raise CannotRead(f"{path}: {getattr(error, 'strerror', None) or error}")


def side(box, width, height):
    x0, y0, x1, y1 = box
    gaps = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
    name = min(gaps, key=gaps.get)
    return name if gaps[name] <= EDGE_TOLERANCE else "inside"


def merge(boxes):
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))


# ============================================================================
# Readers
# ============================================================================

def read_lef(path):
    text = read_text(path)
    macro = re.search(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M)
    if not macro:
        raise CannotRead(f"{path}: no MACRO")
    name, body = macro.group(1), macro.group(2)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise CannotRead(f"{path}: MACRO {name} has no SIZE")
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        pin_name, pin_body = pin.group(1), pin.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        boxes = [tuple(float(v) for v in rect.groups()) for rect in
                 re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body)]
        pins[pin_name] = {"direction": direction.group(1) if direction else None,
                          "use": use.group(1) if use else "SIGNAL",
                          "box": merge(boxes) if boxes else None}
    return {"name": name, "size": (float(size.group(1)), float(size.group(2))), "pins": pins}


def transform(point, origin, orientation):
    x, y = point
    turned = {"N": (x, y), "S": (-x, -y), "FN": (-x, y), "FS": (x, -y),
              "E": (y, -x), "W": (-y, x), "FE": (y, x), "FW": (-y, -x)}[orientation]
    return origin[0] + turned[0], origin[1] + turned[1]


def read_def(path):
    """Die size and the signal pins of a DEF, in um."""
    try:
        lines = []
        with open(path) as file:
            for line in file:
                lines.append(line)
                if line.startswith("END PINS"):
                    break
    except OSError as error:
        raise CannotRead(f"{path}: {error.strerror}")
    text = "".join(lines)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not (units and die and section):
        raise CannotRead(f"{path}: no UNITS, DIEAREA or PINS section")
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(v) for v in die.groups())
    pins = {}
    for entry in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        boxes = []
        for port in entry.split("+ PORT")[1:] or [entry]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                continue
            origin = (int(place.group(1)), int(place.group(2)))
            shapes = re.findall(r"\+ LAYER \S+(?: \+ \w+ \S+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            for shape in shapes or [("0", "0", "0", "0")]:
                corners = [transform((int(shape[0]), int(shape[1])), origin, place.group(3)),
                           transform((int(shape[2]), int(shape[3])), origin, place.group(3))]
                boxes.append(tuple((v - o) / scale for v, o in zip(
                    (min(c[0] for c in corners), min(c[1] for c in corners),
                     max(c[0] for c in corners), max(c[1] for c in corners)), (x0, y0, x0, y0))))
        pins[name] = {"direction": direction.group(1) if direction else None,
                      "use": use.group(1) if use else "SIGNAL",
                      "box": merge(boxes) if boxes else None}
    return {"size": ((x1 - x0) / scale, (y1 - y0) / scale), "pins": pins}


def read_netlist(path, level):
    """Ports of the level's module: name to (direction, width)."""
    text = read_text(path)
    module = re.search(r"\bmodule\s+" + re.escape(level) + r"\b(.*?)\bendmodule", text, re.S)
    if not module:
        raise CannotRead(f"{path}: no module {level}")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\b\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", module.group(1), re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.replace("\\", "").split(","):
            ports[name.strip()] = (direction, width)
    if not ports:
        raise CannotRead(f"{path}: module {level} has no ports")
    return ports


def read_liberty(path):
    """Name of the one cell and its ports: name to (direction, width)."""
    text = read_text(path)
    widths = {name: int(width) for name, width in re.findall(
        r'\btype\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{[^}]*?\bbit_width\s*:\s*(\d+)', text)}
    cell = re.search(r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text)
    if not cell:
        raise CannotRead(f"{path}: no cell")
    ports = {}
    depth, position = 1, cell.end()
    group = re.compile(r'(\b(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{)|([{}])')
    current = None
    while depth and position < len(text):
        found = group.search(text, position)
        if not found:
            break
        position = found.end()
        if found.group(1):
            if depth == 1:
                current = {"kind": found.group(2), "name": found.group(3), "start": position}
            depth += 1
        elif found.group(4) == "{":
            depth += 1
        else:
            depth -= 1
            if depth == 1 and current:
                body = text[current["start"]:position]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", body)
                bus_type = re.search(r"\bbus_type\s*:\s*\"?(\w+)", body)
                width = widths.get(bus_type.group(1), 0) if bus_type else 1
                ports[current["name"]] = (direction.group(1) if direction else None, width)
                current = None
    if depth:
        raise CannotRead(f"{path}: cell {cell.group(1)} is not closed")
    return cell.group(1), ports


def closing_brace(text, start):
    """Position just past the brace that closes the group opened before start."""
    depth = 1
    for found in re.finditer(r"[{}]", text[start:]):
        depth += 1 if found.group() == "{" else -1
        if not depth:
            return start + found.end()
    return None


def read_delays(path):
    """Smallest delay of each pin's clock arcs: (pin, related pin, type) to ps."""
    text = read_text(path)
    delays = {}
    for pin in re.finditer(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text):
        end = closing_brace(text, pin.end())
        if end is None:
            raise CannotRead(f"{path}: pin {pin.group(1)} is not closed")
        for arc in re.split(r"\btiming\s*\(\s*\)\s*\{", text[pin.end():end])[1:]:
            kind = re.search(r"\btiming_type\s*:\s*\"?(\w+)", arc)
            if not kind or kind.group(1) not in CLOCK_ARCS:
                continue
            related = re.search(r'\brelated_pin\s*:\s*"?([^";\s]+)', arc)
            values = [float(v) for table in re.findall(r"\bcell_(?:rise|fall)\s*\([^)]*\)\s*\{\s*values\s*\(([^)]*)\)", arc)
                      for v in re.findall(r"-?[\d.]+(?:e-?\d+)?", table)]
            if not values:
                raise CannotRead(f"{path}: pin {pin.group(1)} has a {kind.group(1)} arc without delays")
            key = (pin.group(1), related.group(1) if related else "", kind.group(1))
            delays[key] = min(delays.get(key, values[0]), min(values))
    return delays


# ============================================================================
# Checks
# ============================================================================

class Findings:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, good, what, detail="", count=1):
        print(f"{'PASS' if good else 'FAIL'} {what}{': ' + detail if detail else ''}")
        if good:
            self.passed += count
        else:
            self.failed += count

    def failures(self, found, shown=20):
        """One line for each of the first findings, then one for the rest."""
        for what, detail in found[:shown]:
            self.check(False, what, detail)
        if len(found) > shown:
            self.check(False, f"{len(found) - shown} more findings like the above", count=len(found) - shown)


def buses(pins):
    """Bit pins of a layout or LEF grouped into ports: name to width."""
    widths = {}
    for name in pins:
        bit = BIT.match(name)
        base = bit.group(1) if bit else name
        widths[base] = widths.get(base, 0) + 1
    return widths


def check_lef(findings, level, lef, layout):
    named = lef["name"] == level
    findings.check(named, f"LEF macro name {lef['name']}", "" if named else f"expected {level}")
    same_size = all(abs(a - b) < 0.001 for a, b in zip(lef["size"], layout["size"]))
    findings.check(same_size, "LEF size {:g} x {:g} um".format(*lef["size"]),
                   "" if same_size else "layout die is {:g} x {:g} um".format(*layout["size"]))

    for supply, use in SUPPLIES.items():
        pin = lef["pins"].get(supply)
        good = pin is not None and pin["use"] == use and pin["box"] is not None
        findings.check(good, f"LEF supply pin {supply}",
                       "present with USE " + use if good else "missing, without USE " + use + " or without shapes")

    lef_signals = {n: p for n, p in lef["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    def_signals = {n: p for n, p in layout["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    found = [(f"LEF pin {name}", "in the layout, missing in the LEF")
             for name in sorted(set(def_signals) - set(lef_signals))]
    found += [(f"LEF pin {name}", "in the LEF, not in the layout")
              for name in sorted(set(lef_signals) - set(def_signals))]
    edges = {}
    for name in sorted(set(lef_signals) & set(def_signals)):
        lef_pin, def_pin = lef_signals[name], def_signals[name]
        if lef_pin["direction"] != def_pin["direction"]:
            found.append((f"LEF pin {name} direction",
                          f"{lef_pin['direction']} in the LEF, {def_pin['direction']} in the layout"))
        lef_side = side(lef_pin["box"], *lef["size"]) if lef_pin["box"] else "no shape"
        def_side = side(def_pin["box"], *layout["size"]) if def_pin["box"] else "no shape"
        if lef_side != def_side:
            found.append((f"LEF pin {name} edge", f"{lef_side} in the LEF, {def_side} in the layout"))
        edges[lef_side] = edges.get(lef_side, 0) + 1
    findings.failures(found)
    if not found:
        count = ", ".join(f"{edges[e]} {e}" for e in sorted(edges))
        findings.check("inside" not in edges and "no shape" not in edges,
                       f"LEF pins {len(lef_signals)} match the layout by name, direction and edge", count)


def check_liberty(findings, level, path, netlist):
    try:
        cell, ports = read_liberty(path)
    except CannotRead as error:
        findings.check(False, "cannot read", str(error))
        return
    name = path.rsplit("/", 1)[-1]
    findings.check(cell == level, f"{name} cell {cell}", "" if cell == level else f"expected {level}")
    found = [(f"{name} port {port}", "in the netlist, missing in the Liberty")
             for port in sorted(set(netlist) - set(ports))]
    found += [(f"{name} port {port}", "in the Liberty, not in the netlist")
              for port in sorted(set(ports) - set(netlist))]
    found += [(f"{name} port {port}", "{} {} bit(s) in the Liberty, {} {} in the netlist".format(
               *ports[port], *netlist[port])) for port in sorted(set(ports) & set(netlist))
              if ports[port] != netlist[port]]
    findings.failures(found)
    if not found:
        findings.check(True, f"{name} ports {len(ports)} match the netlist by name, direction and width")


def check_corners(findings, paths):
    """Every clock arc must be faster at a faster corner.

    A view written in a session that had a slower corner loaded as well takes
    that corner's delays, which hides hold misses where the view is used."""
    views = {}
    for path in paths:
        corner = re.search(r"_(" + "|".join(CORNER_ORDER) + r")\.lib(?:\.gz)?$", path)
        if corner:
            views[corner.group(1)] = path
    named = [c for c in CORNER_ORDER if c in views]
    if len(named) < 2:
        findings.check(False, "corner order", "needs at least two views named _fast, _typical or _slow")
        return
    try:
        delays = {corner: read_delays(views[corner]) for corner in named}
    except CannotRead as error:
        findings.check(False, "cannot read", str(error))
        return
    for faster, slower in zip(named, named[1:]):
        arcs = sorted(set(delays[faster]) & set(delays[slower]))
        found = [(f"corner order {pin} from {related or 'clock tree'} ({kind})",
                  f"{delays[faster][(pin, related, kind)]:g} ps in the {faster} view, "
                  f"{delays[slower][(pin, related, kind)]:g} ps in the {slower} view")
                 for pin, related, kind in arcs
                 if not delays[faster][(pin, related, kind)] < delays[slower][(pin, related, kind)]]
        missing = set(delays[faster]) ^ set(delays[slower])
        found += [(f"corner order {pin} ({kind})", f"arc in one of the {faster} and {slower} views only")
                  for pin, related, kind in sorted(missing)]
        findings.failures(found)
        if not arcs:
            findings.check(False, f"corner order {faster} against {slower}", "no clock arc to compare")
        elif not found:
            findings.check(True, f"corner order: {len(arcs)} clock arcs faster in the {faster} view "
                                 f"than in the {slower} view")


def main():
    parser = argparse.ArgumentParser(description="LEF and Liberty views against the layout and netlist")
    parser.add_argument("level", help="module and macro name")
    parser.add_argument("--lef", required=True, help="LEF abstract")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF of the level")
    parser.add_argument("--netlist", required=True, help="final Verilog netlist")
    parser.add_argument("--liberty", action="append", default=[], help="timing view, once a corner")
    arguments = parser.parse_args()

    findings = Findings()
    try:
        lef = read_lef(arguments.lef)
        layout = read_def(arguments.layout)
        netlist = read_netlist(arguments.netlist, arguments.level)
    except CannotRead as error:
        findings.check(False, "cannot read", str(error))
        print(f"{findings.passed} passed, {findings.failed} failed")
        return 1

    # The layout's pins must also be the netlist's ports, or the LEF check
    # would compare two views that both differ from the design.
    layout_ports = buses([n for n, p in layout["pins"].items() if p["use"] not in ("POWER", "GROUND")])
    differ = sorted(set(layout_ports) ^ set(netlist))
    differ += [n for n in set(layout_ports) & set(netlist) if layout_ports[n] != netlist[n][1]]
    findings.check(not differ, f"layout pins against the netlist's {len(netlist)} ports",
                   ", ".join(sorted(differ)[:10]) if differ else "")

    check_lef(findings, arguments.level, lef, layout)
    if not arguments.liberty:
        findings.check(False, "no Liberty view given")
    for path in arguments.liberty:
        check_liberty(findings, arguments.level, path, netlist)
    check_corners(findings, arguments.liberty)

    print(f"{findings.passed} passed, {findings.failed} failed")
    return 1 if findings.failed else 0


if __name__ == "__main__":
    sys.exit(main())
