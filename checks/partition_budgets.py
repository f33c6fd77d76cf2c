#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# partition_budgets.py
# Partition port budgets from the top's timing, against closure
# ----------------------------------------------------------------------------

import argparse
import csv
import re
import sys
from pathlib import Path

PARTITIONS = ("ruo_bank", "ruo_apply")
DELAY = re.compile(
    r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{([^}]+)\}\]"
    r"(?: -(rise|fall))? -(min|max)(?: -add_delay)?"
    r"(?: -reference_pin \[get_pins \{([^}]+)\}\])? \[get_ports \{([^}]+)\}\]$")
REFERENCE = re.compile(r"^# Port delays on (\S+) count from the clock at (.+)\.$")
ARRIVAL = re.compile(r"([-0-9.]+):([-0-9.]+) ps at (slow|fast)")


class CannotRun(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise CannotRun(f"{path}: {error.strerror}")


def read_partition_sdc(path):
    """Clock, period, uncertainty, reference arrivals and the port delays."""
    sdc = {"kept": [], "delays": {}, "reference": None, "arrival": {}}
    for line in read_text(path).splitlines():
        found = REFERENCE.match(line)
        if found:
            sdc["clock"], sdc["reference"] = found.groups()
        if line.startswith("# Its arrival"):
            for early, late, corner in ARRIVAL.findall(line):
                sdc["arrival"][corner] = (float(early), float(late))
        found = re.match(r"create_clock -name (\S+) -period (\S+) \[get_ports \{clk\}\]", line)
        if found:
            sdc["clock"], sdc["period"] = found.group(1), float(found.group(2))
        found = re.match(r"set_clock_uncertainty -(setup|hold) (\S+) (\S+)$", line)
        if found and found.group(3) == sdc.get("clock"):
            sdc[found.group(1)] = float(found.group(2))
        found = DELAY.match(line)
        if found:
            kind, value, _clock, _edge, side, _reference, port = found.groups()
            sdc["delays"].setdefault(port, {"lines": [], "kind": kind})
            sdc["delays"][port]["lines"].append(line)
            worst = max if side == "max" else min
            previous = sdc["delays"][port].get(side)
            value = float(value)
            sdc["delays"][port][side] = value if previous is None else worst(previous, value)
        elif re.match(r"set_(input|output)_delay ", line):
            raise CannotRun(f"{path}: port delay of an unknown form: {line}")
        elif line.strip() and not line.startswith("#"):
            sdc["kept"].append(line)
    for key in ("clock", "period", "setup", "hold"):
        if key not in sdc:
            raise CannotRun(f"{path}: no {key} of the clock on clk")
    if sdc["reference"] and set(sdc["arrival"]) != {"slow", "fast"}:
        raise CannotRun(f"{path}: no arrival of the reference pin at both corners")
    if not sdc["reference"]:
        sdc["arrival"] = {"slow": (0.0, 0.0), "fast": (0.0, 0.0)}
    return sdc


def read_pins(path):
    try:
        with open(path, newline="") as table:
            return list(csv.DictReader(table, delimiter="\t"))
    except OSError as error:
        raise CannotRun(f"{path}: {error.strerror}")


def derive(sdc, slow_rows, fast_rows, partition):
    """Worst budget of every port over the partition's instances.

    The budget is the port delay that gives the partition alone the slack
    that the top gives it, in the frame of the partition's own constraints:
    an input delay counts from the reference register's late clock (max) or
    early clock (min), an output delay from its early (max) or late (min)
    clock, and the top's times count from the clock at the instance's clk
    pin on the same side.
    """
    reference_slow = sdc["arrival"]["slow"]
    reference_fast = sdc["arrival"]["fast"]
    budgets = {}
    every = []
    for side, rows in (("max", slow_rows), ("min", fast_rows)):
        for row in rows:
            if row["partition"] != partition or row["value"] == "-":
                continue
            value = float(row["value"])
            clock_early, clock_late = float(row["clock_early"]), float(row["clock_late"])
            if row["direction"] == "input" and side == "max":
                budget = value - clock_early - reference_slow[1]
            elif row["direction"] == "input":
                budget = value - clock_late - reference_fast[0]
            elif side == "max":
                budget = sdc["period"] + reference_slow[0] - sdc["setup"] - (value - clock_late)
            else:
                budget = reference_fast[1] + sdc["hold"] - (value - clock_early)
            every.append((row["instance"], row["pin"], side, budget))
            entry = budgets.setdefault(row["pin"], {"kind": row["direction"]})
            worst = max if side == "max" else min
            if side not in entry or worst(entry[side], budget) != entry[side]:
                entry[side] = budget
                entry[side + "_instance"] = row["instance"]
    return budgets, every


def beyond_closure(sdc, every):
    """Pins of every instance where the top takes more than the closure allowed.

    A maximum is exceeded where the top's outside delay is larger, a minimum
    where it is smaller. A pin with no closure delay on that side is counted
    too, since its partition was closed without a budget there.
    """
    misses = []
    for instance, port, side, budget in every:
        closure = sdc["delays"].get(port, {}).get(side)
        if closure is None:
            misses.append((instance, port, side, budget, None))
        elif (side == "max" and budget > closure + 0.05) or (side == "min" and budget < closure - 0.05):
            misses.append((instance, port, side, budget, closure))
    return misses


def write_budget_sdc(path, partition, mode, sdc, budgets):
    clock, reference = sdc["clock"], sdc["reference"]
    lines = [f"# {path.name}",
             f"# {partition} {mode} port budgets from the top's timing",
             "#",
             "# Worst over every instance of the partition: latest input arrival and",
             "# earliest output required time at the slow corner (max), earliest",
             "# arrival and latest required time at the fast corner (min).",
             "#"]
    if reference:
        lines.append(f"# Port delays on {clock} count from the clock at {reference}.")
    lines += ["", "# Clocks, derates, modes and port environment of the partition's own constraints"]
    lines += sdc["kept"]
    lines += ["", "# Port budgets"]
    kept = []
    for port in sorted(sdc["delays"]):
        entry = budgets.get(port, {})
        if "max" not in entry or "min" not in entry:
            kept.append(port)
            lines += sdc["delays"][port]["lines"]
            continue
        anchor = f" -reference_pin [get_pins {{{reference}}}]" if reference else ""
        for side in ("max", "min"):
            lines.append(f"set_{entry['kind']}_delay {entry[side]:.1f} -clock [get_clocks {{{clock}}}] "
                         f"-{side} -add_delay{anchor} [get_ports {{{port}}}]")
    if kept:
        lines.insert(lines.index("# Port budgets") + 1,
                     f"# Ports not timed at the top in {mode} (constant or no path) keep the closure values: "
                     + ", ".join(sorted({group_name(port) for port in kept})))
    path.write_text("\n".join(lines) + "\n")
    return kept


def group_name(port):
    return re.sub(r"\[\d+\]$", "", re.sub(r"^drn\d_", "drnN_", port))


def summary(sdc, budgets):
    """Port groups with the closure budget and the top's worst budget."""
    groups = {}
    for port, delays in sdc["delays"].items():
        name = group_name(port)
        group = groups.setdefault(name, {"kind": delays["kind"], "closure": {}, "top": {}, "instance": {}})
        for side, worst in (("max", max), ("min", min)):
            if side in delays:
                previous = group["closure"].get(side)
                group["closure"][side] = delays[side] if previous is None else worst(previous, delays[side])
            entry = budgets.get(port, {})
            if side in entry:
                previous = group["top"].get(side)
                if previous is None or worst(previous, entry[side]) != previous:
                    group["top"][side] = entry[side]
                    group["instance"][side] = entry[side + "_instance"]
    return groups


def main():
    parser = argparse.ArgumentParser(description="Partition port budgets from the top's timing")
    parser.add_argument("--handoff", required=True, help="hand-off folder with LEVEL/LEVEL_MODE.sdc")
    parser.add_argument("--pins", required=True, help="folder of the top's MODE_CORNER.tsv files")
    parser.add_argument("--modes", nargs="+", default=["func", "mbist", "shift"])
    parser.add_argument("--table", help="file for the budget table, one line a port group")
    arguments = parser.parse_args()

    handoff, pins = Path(arguments.handoff), Path(arguments.pins)
    passed = failed = 0
    table = ["mode\tpartition\tgroup\tdirection\tclosure_max\ttop_max\tinstance_max"
             "\tclosure_min\ttop_min\tinstance_min"]
    for mode in arguments.modes:
        try:
            slow_rows = read_pins(pins / f"{mode}_slow.tsv")
            fast_rows = read_pins(pins / f"{mode}_fast.tsv")
        except CannotRun as error:
            print(f"FAIL cannot run: {error}")
            failed += 1
            continue
        for partition in PARTITIONS:
            try:
                sdc = read_partition_sdc(handoff / partition / f"{partition}_{mode}.sdc")
            except CannotRun as error:
                print(f"FAIL cannot run: {error}")
                failed += 1
                continue
            budgets, every = derive(sdc, slow_rows, fast_rows, partition)
            if not budgets:
                print(f"FAIL {partition} {mode}: no pin of the partition in the top's timing")
                failed += 1
                continue
            out = handoff / partition / f"{partition}_{mode}_budget.sdc"
            kept = write_budget_sdc(out, partition, mode, sdc, budgets)
            misses = beyond_closure(sdc, every)
            instances = len({instance for instance, *_ in every})
            if misses:
                print(f"FAIL {partition} {mode}: the top takes more than the closure budget at "
                      f"{len(misses)} of {len(every)} pin budgets of {instances} instances")
                for instance, port, side, budget, closure in sorted(misses, key=lambda miss: miss[:3])[:40]:
                    allowed = "no closure budget" if closure is None else f"closure {closure:.1f} ps"
                    print(f"  {instance}/{port} {side} {budget:.1f} ps, {allowed}")
                if len(misses) > 40:
                    print(f"  and {len(misses) - 40} more")
                failed += 1
            else:
                print(f"PASS {partition} {mode}: {len(every)} pin budgets of {instances} instances "
                      f"within the closure budgets, {len(kept)} ports untimed at the top")
                passed += 1
            print(f"  budgets written to {out}")
            for name, group in sorted(summary(sdc, budgets).items()):
                closure, top, instance = group["closure"], group["top"], group["instance"]
                cells = [mode, partition, name, group["kind"]]
                for side in ("max", "min"):
                    cells += [f"{closure[side]:.1f}" if side in closure else "-",
                              f"{top[side]:.1f}" if side in top else "-", instance.get(side, "-")]
                table.append("\t".join(cells))
    if arguments.table:
        Path(arguments.table).write_text("\n".join(table) + "\n")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
