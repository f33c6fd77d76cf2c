#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_report.py
# Spare cells of a final layout, for the hand-off
# ----------------------------------------------------------------------------

import argparse
import re
import sys

SPARE = re.compile(r"^spare_g(\d+)_")


def main():
    parser = argparse.ArgumentParser(description="spare cells of a final DEF as a table")
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = open(arguments.def_file, errors="replace").read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if not (units and components and nets):
        print(f"FAIL cannot run: {arguments.def_file} lacks its units, components or nets")
        return 1
    scale = float(units.group(1))

    # Cells
    spares = {}
    for entry in components.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match and SPARE.match(match.group(1)):
            name, master, status, x, y, orient = match.groups()
            spares[name] = [master, status, int(x) / scale, int(y) / scale, orient, set()]

    # Tie nets, on the inputs of a spare and the output of a tie cell
    for entry in nets.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry):
            if instance in spares:
                spares[instance][5].add(match.group(1))

    if not spares:
        print(f"FAIL no spare cell in {arguments.def_file}")
        return 1

    def order(name):
        return int(SPARE.match(name).group(1)), name

    with open(arguments.out, "w") as table:
        table.write("# spare cells of the final layout, written by flow/scripts/spare_report.py\n")
        table.write("instance\tcell\tstatus\tx_um\ty_um\torient\ttie_nets\n")
        for name in sorted(spares, key=order):
            master, status, x, y, orient, ties = spares[name]
            table.write(f"{name}\t{master}\t{status}\t{x:.3f}\t{y:.3f}\t{orient}\t{','.join(sorted(ties)) or '-'}\n")
    groups = {SPARE.match(name).group(1) for name in spares}
    print(f"{len(spares)} spare cells in {len(groups)} groups written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
