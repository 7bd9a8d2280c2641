#!/usr/bin/env python3
"""List the cells and nets that an ECO added, removed or changed.

Compares two DEF files of one block, the start of the ECO and its result:
components by name (master, place and orientation) and nets by the pins that
they join. Fill and tap cells, which the finishing stage takes out and puts
back, are counted by master and not listed one by one. Wiring is not
compared. Prints an RST section body; fails if either file lacks its
COMPONENTS or NETS section.
"""

import argparse
import collections
import re
import sys

FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def read_def(path):
    components = {}
    nets = {}
    section = None
    seen = set()
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                    seen.add(section)
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            if statement[0] == "-":
                if section == "COMPONENTS":
                    name, master = statement[1], statement[2]
                    place = None
                    for index, word in enumerate(statement):
                        if word in ("PLACED", "FIXED", "FIRM", "COVER") and statement[index + 1] == "(":
                            place = (statement[index + 2], statement[index + 3], statement[index + 5])
                    components[name] = (master, place)
                else:
                    name = statement[1]
                    pins = set()
                    index = 2
                    # Pins come as ( inst pin ) up to the first '+' or ';'.
                    while index < len(statement) and statement[index] == "(":
                        pins.add((statement[index + 1], statement[index + 2]))
                        index += 4
                    nets[name] = pins
            statement = []
    missing = {"COMPONENTS", "NETS"} - seen
    if missing:
        sys.exit(f"FAIL eco_changes: {path} has no {' or '.join(sorted(missing))} section")
    return components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("result")
    parser.add_argument("--units", type=float, default=1000.0, help="DEF units per um")
    args = parser.parse_args()
    before, before_nets = read_def(args.start)
    after, after_nets = read_def(args.result)

    def um(place):
        return f"({int(place[0]) / args.units:.3f}, {int(place[1]) / args.units:.3f}) {place[2]}"

    added = sorted(name for name in after if name not in before)
    removed = sorted(name for name in before if name not in after)
    changed = sorted(name for name in after if name in before and after[name] != before[name])
    fill_added = collections.Counter(after[name][0] for name in added if FILL.match(after[name][0]))
    fill_removed = collections.Counter(before[name][0] for name in removed if FILL.match(before[name][0]))

    print(f"Start: {args.start}, {len(before)} components, {len(before_nets)} nets")
    print(f"Result: {args.result}, {len(after)} components, {len(after_nets)} nets")
    print()
    rows = []
    for name in added:
        if not FILL.match(after[name][0]):
            rows.append(("added", name, after[name][0], um(after[name][1])))
    for name in removed:
        if not FILL.match(before[name][0]):
            rows.append(("removed", name, before[name][0], um(before[name][1])))
    for name in changed:
        (master0, place0), (master1, place1) = before[name], after[name]
        if FILL.match(master0) and FILL.match(master1):
            continue
        what = []
        if master0 != master1:
            what.append(f"{master0} to {master1}")
        if place0 != place1:
            what.append(f"{um(place0)} to {um(place1)}")
        rows.append(("changed", name, master1, "; ".join(what)))
    print(f"Cells other than fill and taps: {sum(row[0] == 'added' for row in rows)} added, "
          f"{sum(row[0] == 'removed' for row in rows)} removed, {sum(row[0] == 'changed' for row in rows)} changed")
    for kind, name, master, where in rows:
        print(f"  {kind:8s} {name:45s} {master:24s} {where}")
    print(f"Fill and tap cells: {sum(fill_added.values())} added, {sum(fill_removed.values())} removed")
    for master in sorted(set(fill_added) | set(fill_removed)):
        print(f"  {master:24s} +{fill_added[master]} -{fill_removed[master]}")

    net_rows = []
    for name in sorted(set(after_nets) | set(before_nets)):
        old, new = before_nets.get(name), after_nets.get(name)
        if old == new:
            continue
        if old is None:
            net_rows.append(("added", name, sorted(new), []))
        elif new is None:
            net_rows.append(("removed", name, [], sorted(old)))
        else:
            net_rows.append(("changed", name, sorted(new - old), sorted(old - new)))
    print()
    print(f"Nets: {sum(row[0] == 'added' for row in net_rows)} added, "
          f"{sum(row[0] == 'removed' for row in net_rows)} removed, {sum(row[0] == 'changed' for row in net_rows)} changed")
    for kind, name, gained, lost in net_rows:
        text = []
        if gained:
            text.append("+" + " +".join(f"{inst}/{pin}" for inst, pin in gained))
        if lost:
            text.append("-" + " -".join(f"{inst}/{pin}" for inst, pin in lost))
        print(f"  {kind:8s} {name}: {' '.join(text)}")


if __name__ == "__main__":
    main()
