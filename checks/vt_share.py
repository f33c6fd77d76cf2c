#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# vt_share.py
# Share of SLVT standard cells
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter

SLVT_LIMIT_PCT = 28.0

CELL = re.compile(r"^[A-Za-z0-9_]+_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s+(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\(", re.M)


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def def_masters(path):
    text = open(path, errors="replace").read()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path}: no COMPONENTS section")
    masters = []
    unplaced = 0
    for entry in section.group(2).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if not match:
            if entry.strip():
                raise CheckError(f"{path}: unread component entry '{entry.strip()[:60]}'")
            continue
        if re.search(r"\+\s+(PLACED|FIXED|COVER)\b", entry):
            masters.append(match.group(2))
        else:
            unplaced += 1
    if len(masters) + unplaced != int(section.group(1)):
        raise CheckError(f"{path}: {len(masters) + unplaced} components read, header says {section.group(1)}")
    return masters, unplaced


def verilog_masters(path):
    text = open(path, errors="replace").read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    if not re.search(r"^\s*module\s", text, re.M):
        raise CheckError(f"{path}: no module")
    return [match.group(1) for match in VERILOG_INSTANCE.finditer(text)], 0


# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="share of SLVT cells among placed standard cells")
    parser.add_argument("files", nargs="+",
                        help="DEF or Verilog netlists; name a partition once for each placement")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT_PCT, help="limit in percent")
    arguments = parser.parse_args()

    total = Counter()
    for path in arguments.files:
        if path.endswith(".def"):
            masters, unplaced = def_masters(path)
        else:
            masters, unplaced = verilog_masters(path)
        counts = Counter()
        for master in masters:
            match = CELL.match(master)
            if match and not PHYSICAL.match(master):
                counts[match.group(1)] += 1
        cells = sum(counts.values())
        if cells == 0:
            raise CheckError(f"{path}: no placed standard cell")
        note = f", {unplaced} unplaced components left out" if unplaced else ""
        print(f"{path}: {cells} cells, SLVT {counts['SL']} ({100.0 * counts['SL'] / cells:.1f}%){note}")
        total.update(counts)

    cells = sum(total.values())
    share = 100.0 * total["SL"] / cells
    flavours = "  ".join(f"{name} {total[name]}" for name in ("R", "L", "SL", "SRAM") if total[name])
    print(f"cells {cells}  {flavours}")
    if share <= arguments.limit:
        print(f"PASS slvt_share_pct {share:.2f} (limit {arguments.limit:g})")
        print("1 passed, 0 failed")
        return 0
    print(f"FAIL slvt_share_pct {share:.2f} (limit {arguments.limit:g})")
    print("0 passed, 1 failed")
    return 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL cannot run: {error}")
        print("0 passed, 1 failed")
        sys.exit(1)
