#!/usr/bin/env python3
"""Hold every standard cell of the layout within reach of a whole spare cluster."""

import argparse
import collections
import re
import sys

SPARE = re.compile(r"^spare_(\d\d)_([A-Z0-9]+)_(\d+)$")
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
PLACES = ("PLACED", "FIXED", "COVER")
ORIENTS = {"N", "S", "FN", "FS", "E", "W", "FE", "FW"}
ROTATED = {"E", "W", "FE", "FW"}


def fail(message):
    print(f"FAIL check_spare_reach: {message}")
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")


def read_mix(path):
    kinds = collections.defaultdict(collections.Counter)
    for number, line in enumerate(read_lines(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 4 or not words[3].isdigit() or int(words[3]) < 1:
            fail(f"{path}:{number}: cannot read the mix line '{line.strip()}'")
        kind, _function, cell, count = words
        kinds[kind][cell] += int(count)
    if not kinds:
        fail(f"{path} lists no spare cells")
    return kinds


def read_lef(path, macros):
    macro = None
    block = None
    for number, line in enumerate(read_lines(path), 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if macro is None:
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
                macros[macro] = {"class": None, "size": None}
            continue
        if block is not None:
            if words[0] == "END" and (block == "OBS" or words[1:2] == [block]):
                block = None
            continue
        if words[0] == "PIN" and len(words) > 1:
            block = words[1]
        elif words[0] == "OBS":
            block = "OBS"
        elif words[0] == "CLASS" and len(words) > 1:
            macros[macro]["class"] = words[1]
        elif words[0] == "SIZE":
            try:
                if words[2] != "BY":
                    raise ValueError
                macros[macro]["size"] = (float(words[1]), float(words[3]))
            except (IndexError, ValueError):
                fail(f"{path}:{number}: cannot read the SIZE of {macro}")
        elif words == ["END", macro]:
            macro = None
    if macro is not None:
        fail(f"{path} ends inside MACRO {macro}")


def read_def(path):
    units = None
    found = False
    declared = None
    components = []
    statement = []
    start = 0
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if not found:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    try:
                        units = int(words[3])
                    except (IndexError, ValueError):
                        fail(f"{path}:{number}: cannot read the UNITS statement")
                elif words[0] == "COMPONENTS":
                    found = True
                    try:
                        declared = int(words[1])
                    except (IndexError, ValueError):
                        fail(f"{path}:{number}: cannot read the COMPONENTS count")
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                if statement:
                    fail(f"{path}:{start}: the component '{' '.join(statement)}' has no closing ';'")
                break
            if not statement:
                start = number
            statement.extend(words)
            if words[-1] == ";":
                components.append((start, statement))
                statement = []
        else:
            if found:
                fail(f"{path}: the COMPONENTS section has no END COMPONENTS")
    if not found:
        fail(f"{path} has no COMPONENTS section")
    if not units:
        fail(f"{path} has no UNITS DISTANCE MICRONS statement")
    if declared != len(components):
        fail(f"{path}: COMPONENTS declares {declared} components and the section holds {len(components)}")

    placed = {}
    for number, statement in components:
        if statement[0] != "-" or len(statement) < 4 or statement[2] in ("+", ";"):
            fail(f"{path}:{number}: cannot read the component '{' '.join(statement)}'")
        name, master = statement[1], statement[2]
        place = None
        for index, word in enumerate(statement):
            if word == "UNPLACED" and statement[index - 1] == "+":
                fail(f"{path}:{number}: {name} is not placed")
            if word in PLACES and statement[index - 1] == "+":
                words = statement[index + 1:index + 6]
                try:
                    if len(words) < 5 or words[0] != "(" or words[3] != ")" or words[4] not in ORIENTS:
                        raise ValueError
                    place = (int(words[1]), int(words[2]), words[4])
                except ValueError:
                    fail(f"{path}:{number}: cannot read the place of {name} in '{' '.join(statement)}'")
        if place is None:
            fail(f"{path}:{number}: {name} is not placed")
        if name in placed:
            fail(f"{path}:{number}: {name} is in the COMPONENTS section twice")
        placed[name] = (master, place[0] / units, place[1] / units, place[2])
    return placed


def outline(macros, master, x, y, orient):
    width, height = macros[master]["size"]
    if orient in ROTATED:
        width, height = height, width
    return x, y, x + width, y + height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout with the spare cells")
    parser.add_argument("--mix", required=True, help="spare mix with the cells of each kind of cluster")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, may be given more than once")
    parser.add_argument("--reach", type=float, default=20.0, help="largest Manhattan distance in um")
    args = parser.parse_args()

    kinds = read_mix(args.mix)
    macros = {}
    for path in args.lef:
        read_lef(path, macros)
    for kind, cells in sorted(kinds.items()):
        for cell in sorted(cells):
            if cell not in macros or macros[cell]["size"] is None:
                fail(f"cell {cell} of the {kind} mix is in none of the LEFs")
    components = read_def(args.def_file)

    # SORT COMPONENTS
    cells = []
    members = collections.defaultdict(list)
    for name, (master, x, y, orient) in components.items():
        if master not in macros or macros[master]["size"] is None:
            fail(f"master {master} of {name} is in none of the LEFs")
        if name.startswith("spare_"):
            match = SPARE.match(name)
            if not match:
                fail(f"{name} does not follow the spare_CC_FUNCTION_N naming")
            members[match.group(1)].append((name, master, outline(macros, master, x, y, orient)))
            continue
        if macros[master]["class"] == "BLOCK" or master.startswith(PHYSICAL):
            continue
        left, bottom, right, top = outline(macros, master, x, y, orient)
        cells.append((name, (left + right) / 2, (bottom + top) / 2))
    if not cells:
        fail(f"{args.def_file} has no design standard cells")
    if not members:
        fail(f"{args.def_file} has no spare clusters (no component named spare_CC_FUNCTION_N)")

    # CLUSTERS
    # A cluster is reduced to the centre and half perimeter of its bounding
    # box, because the Manhattan distance to the farthest corner is the
    # distance to the centre plus half the width and half the height.
    clusters = []
    counts = collections.Counter()
    for cluster in sorted(members):
        have = collections.Counter(master for _name, master, _box in members[cluster])
        matched = [kind for kind in sorted(kinds) if kinds[kind] == have]
        if len(matched) != 1:
            best = min(sorted(kinds), key=lambda kind: sum(((kinds[kind] - have) + (have - kinds[kind])).values()))
            missing = ", ".join(f"{count} {cell}" for cell, count in sorted((kinds[best] - have).items()))
            extra = ", ".join(f"{count} {cell}" for cell, count in sorted((have - kinds[best]).items()))
            faults = ([f"lacks {missing}"] if missing else []) + ([f"has {extra} extra"] if extra else [])
            fail(f"cluster {cluster} matches no kind of the mix, against the {best} mix it {' and '.join(faults)}")
        counts[matched[0]] += 1
        boxes = [box for _name, _master, box in members[cluster]]
        left = min(box[0] for box in boxes)
        bottom = min(box[1] for box in boxes)
        right = max(box[2] for box in boxes)
        top = max(box[3] for box in boxes)
        clusters.append((cluster, (left + right) / 2, (bottom + top) / 2, (right - left + top - bottom) / 2))

    # DISTANCES
    worst = None
    beyond = []
    for name, x, y in sorted(cells):
        reach = None
        for cluster, centre_x, centre_y, half in clusters:
            distance = abs(x - centre_x) + abs(y - centre_y) + half
            if reach is None or distance < reach[0]:
                reach = (distance, cluster)
        if worst is None or reach[0] > worst[0]:
            worst = (reach[0], reach[1], name, x, y)
        # Leave room for float rounding, so that a cell at exactly the reach passes.
        if reach[0] > args.reach + 1e-9:
            beyond.append(name)

    distance, cluster, name, x, y = worst
    kinds_found = ", ".join(f"{counts[kind]} {kind}" for kind in kinds)
    summary = f"{len(clusters)} clusters ({kinds_found})"
    if beyond:
        fail(f"{len(beyond)} cells beyond {args.reach:.1f} um, such as {name} at {x:.3f}, {y:.3f} "
             f"with {distance:.3f} um to cluster {cluster}")
    print(f"PASS check_spare_reach: {len(cells)} cells, {summary}, farthest cell {name} at "
          f"{x:.3f}, {y:.3f} is {distance:.3f} um from cluster {cluster}")


if __name__ == "__main__":
    main()
