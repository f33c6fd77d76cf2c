#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_report.py
# Spare cells of a final layout, for the hand-off
# ----------------------------------------------------------------------------

import argparse
import re
import sys

SPARE = re.compile(r"^spare_g(\d+)_")
TIE = re.compile(r"^spare_g\d+_tie\d+$")


def read_eco_spares(path):
    # The ECO stage's list of the spares it used: instance, pin and net
    # separated by tabs, one pin a line, '#' starting a comment line.
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    used = set()
    for number, line in enumerate(text.splitlines(), 1):
        line = line.rstrip()
        if not line or line.lstrip().startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 3 or any(not field or any(char.isspace() for char in field) for field in fields):
            raise ValueError(f"{path} line {number} not read, wanted instance, pin and net separated by tabs: '{line}'")
        used.add(fields[0].replace("\\", ""))
    return used


def main():
    parser = argparse.ArgumentParser(description="spare cells of a final DEF as a table")
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    parser.add_argument("--eco-spares", metavar="NAME=FILE", action="append", default=[],
                        help="spares that a metal-only ECO used, to be marked with its name, once for each ECO "
                             "in order")
    arguments = parser.parse_args()

    # A spare is marked with the first ECO whose list names it. A later list
    # also names the earlier spares that its ECO rewired.
    used = None
    lists = []
    for argument in arguments.eco_spares:
        name, _, path = argument.rpartition("=")
        try:
            names = read_eco_spares(path)
        except (OSError, UnicodeDecodeError, ValueError) as error:
            print(f"FAIL cannot run: ECO spare list not read: {error}")
            return 1
        lists.append(path)
        used = used or {}
        for spare in names:
            used.setdefault(spare, name or path)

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

    # Spares that the ECO used, marked in a last column, with the used and
    # free spares of every group. Tie cells are neither.
    if used is not None:
        unknown = sorted(name for name in used if name not in spares or TIE.match(name))
        if unknown:
            print(f"FAIL {' or '.join(lists)} names {', '.join(unknown[:5])}, not a spare in {arguments.def_file}")
            return 1
        counts = {}
        for name in spares:
            if not TIE.match(name):
                group = counts.setdefault(int(SPARE.match(name).group(1)), [0, 0])
                group[0 if name in used else 1] += 1

    with open(arguments.out, "w") as table:
        table.write("# spare cells of the final layout, written by flow/scripts/spare_report.py\n")
        if used is not None:
            table.write("# eco: the ECO that used the spare, free, or tie for a tie cell\n")
        table.write("instance\tcell\tstatus\tx_um\ty_um\torient\ttie_nets" +
                    ("\teco" if used is not None else "") + "\n")
        for name in sorted(spares, key=order):
            master, status, x, y, orient, ties = spares[name]
            mark = ""
            if used is not None:
                mark = "\t" + ("tie" if TIE.match(name) else used.get(name, "free"))
            table.write(f"{name}\t{master}\t{status}\t{x:.3f}\t{y:.3f}\t{orient}\t{','.join(sorted(ties)) or '-'}"
                        f"{mark}\n")
        if used is not None:
            table.write("# group\tused\tfree\n")
            for group, (group_used, group_free) in sorted(counts.items()):
                table.write(f"# g{group}\t{group_used}\t{group_free}\n")
            total_used = sum(value[0] for value in counts.values())
            total_free = sum(value[1] for value in counts.values())
            table.write(f"# total\t{total_used}\t{total_free}\n")
    groups = {SPARE.match(name).group(1) for name in spares}
    print(f"{len(spares)} spare cells in {len(groups)} groups written to {arguments.out}")
    if used is not None:
        eco_groups = sum(1 for value in counts.values() if value[0])
        by_eco = {}
        for spare, eco in used.items():
            by_eco[eco] = by_eco.get(eco, 0) + 1
        print(f"spares used by the ECOs: {total_used} in {eco_groups} group{'' if eco_groups == 1 else 's'} "
              f"({', '.join(f'{eco} {count}' for eco, count in by_eco.items())}), {total_free} free")
    return 0


if __name__ == "__main__":
    sys.exit(main())
