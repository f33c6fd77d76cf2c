#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_splice.py
# Routed ECO nets into the edited DEF, then checked
# ----------------------------------------------------------------------------

import argparse
import re
import sys


class SpliceError(Exception):
    pass


def sections(text):
    """Splits a DEF into the text before NETS, the net entries, and the rest."""
    start = re.search(r"^NETS\s+(\d+)\s*;\s*$", text, re.M)
    end = re.search(r"^END NETS\s*$", text, re.M)
    if not start or not end:
        raise SpliceError("DEF has no NETS section")
    body = text[start.end():end.start()]
    entries = {}
    order = []
    for entry in re.split(r"(?m)^\s*-\s+", body)[1:]:
        name = entry.split(None, 1)[0]
        if name in entries:
            raise SpliceError(f"net {name} is given twice")
        entries[name] = "    - " + entry.rstrip() + "\n"
        order.append(name)
    return text[:start.start()], entries, order, text[end.start():]


def connections(entry):
    head = entry.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def routing(entry):
    return entry.split("+", 1)[1] if "+" in entry else ""


def components(text):
    match = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        raise SpliceError("DEF has no COMPONENTS section")
    return match.group(1)


def layers_of(entry):
    return set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", entry))


def main():
    parser = argparse.ArgumentParser(description="splice the ECO's routed nets and check the result")
    parser.add_argument("start", help="DEF of the layout before the ECO")
    parser.add_argument("edited", help="DEF after the netlist edits, changed nets unrouted")
    parser.add_argument("routed", help="DEF of the router's session")
    parser.add_argument("changed", help="list of the changed nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    changed = [line.strip() for line in open(args.changed) if line.strip()]
    start_text = open(args.start).read()
    edited_text = open(args.edited).read()
    routed_text = open(args.routed).read()
    head, edited, order, tail = sections(edited_text)
    start_head, start, start_order, start_tail = sections(start_text)
    _, routed, _, _ = sections(routed_text)

    failures = []

    # Every changed net takes the router's wiring, and keeps its pins.
    for name in changed:
        if name not in edited:
            failures.append(f"changed net {name} missing from the edited DEF")
            continue
        if name not in routed:
            failures.append(f"changed net {name} missing from the routed DEF")
            continue
        if connections(routed[name]) != connections(edited[name]):
            failures.append(f"changed net {name} has other pins after routing")
        if len(connections(edited[name])) > 1 and "ROUTED" not in routed[name]:
            failures.append(f"changed net {name} is not routed")
        edited[name] = routed[name]

    # Nothing but the changed nets may differ from the start: the same cells
    # in the same places, the same pins, and the same wiring on every other
    # net.
    if components(edited_text) != components(start_text):
        failures.append("the components differ from the start")
    if re.sub(r"^NETS\s+\d+", "", head, flags=re.M) != re.sub(r"^NETS\s+\d+", "", start_head, flags=re.M):
        failures.append("the DEF before NETS differs from the start")
    if tail != start_tail:
        failures.append("the DEF after NETS differs from the start")
    moved = set()
    for name in set(start) | set(edited):
        if name in changed:
            continue
        if name not in start or name not in edited:
            failures.append(f"net {name} was added or removed but is not on the changed list")
        elif edited[name] != start[name]:
            moved.add(name)
    for name in sorted(moved):
        failures.append(f"net {name} changed but is not on the changed list")
    for name in changed:
        if name in start and name in edited and connections(start[name]) == connections(edited[name]):
            failures.append(f"net {name} is on the changed list but keeps its pins")

    layers = set()
    for name in changed:
        layers |= layers_of(edited.get(name, ""))
    wire_names = [name for name in changed if name not in start]

    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        print(f"ECO splice: {len(failures)} failures")
        return 1

    text = head + f"NETS {len(order)} ;\n" + "".join(edited[name] for name in order) + tail
    open(args.out, "w").write(text)
    print(f"ECO splice: {len(changed)} nets rerouted ({len(wire_names)} new), "
          f"{len(order) - len(changed)} nets and every component as before")
    print(f"ECO splice: rerouted wires on {' '.join(sorted(layers, key=lambda layer: int(layer[1:])))}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, SpliceError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
