#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_breakdown.py
# Placed cells of a level by the step that made them
# ----------------------------------------------------------------------------
"""Count a level's placed cells by the step of the flow that made them.

The layout tools name the cells that they insert, so the name tells the
step: clock tree and clock delay buffers, hold buffers (with the top's
budget pads), port buffers and the buffers of timing and design repair. Flops are told by their master,
physical cells (fill, tap, decap, boundary) by their master or name, and
everything else is the logic of synthesis. Spare gates and their tie cells
(``spare_g*``) form a class of their own, which the placed count of the
function leaves out. Partitions and SRAMs are counted apart as macros.
"""

import argparse
import re
import sys

STEPS = [
    ("macro", None),
    ("physical", re.compile(r"^(FILLER|TAP|DECAP|PHY_|WELLTAP|ENDCAP)")),
    ("spare", re.compile(r"^spare_g\d+_")),
    ("flop", None),
    ("clock tree", re.compile(r"^(clkbuf_|clkload|clkdelay|clone_clk|cts_)")),
    ("hold buffer", re.compile(r"^(hold\d|budget_pad)")),
    ("port buffer", re.compile(r"^(input|output)\d")),
    ("repair buffer", re.compile(r"^(rebuffer|load_slew|max_length|max_cap|wire\d|split\d|sizeup|place\d|repair|buffer\d)")),
]

PHYSICAL_MASTER = re.compile(r"^(FILLER|TAPCELL|DECAP)")
FLOP_MASTER = re.compile(r"^(SDF|DFF|ICG|DHL|DLL)")


def read_components(path):
    text = open(path, errors="replace").read()
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS section")
    return re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M)


def step_of(name, master, macros):
    bare = name.replace("\\", "").split("/")[-1]
    if master in macros:
        return "macro"
    if PHYSICAL_MASTER.match(master) or STEPS[1][1].match(bare):
        return "physical"
    if STEPS[2][1].match(bare):
        return "spare"
    for step, pattern in STEPS[4:]:
        if pattern.match(bare):
            return step
    if FLOP_MASTER.match(master):
        return "flop"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--macro", action="append", default=[], help="master of a macro or partition")
    args = parser.parse_args()

    counts = {}
    for name, master in read_components(args.def_file):
        step = step_of(name, master, set(args.macro))
        counts[step] = counts.get(step, 0) + 1

    order = ["logic", "flop", "clock tree", "port buffer", "repair buffer", "hold buffer", "spare", "physical", "macro"]
    placed = sum(counts.get(step, 0) for step in order if step not in ("spare", "physical", "macro"))
    for step in order:
        print(f"{step:14s} {counts.get(step, 0):8d}")
    print(f"{'placed':14s} {placed:8d}")
    print(f"{'with spares':14s} {placed + counts.get('spare', 0):8d}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL cannot run: {error}")
        sys.exit(1)
