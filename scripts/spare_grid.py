#!/usr/bin/env python3
"""Place the spare-cell clusters at their grid points in the free sites of a finished layout."""

import argparse
import bisect
import math
import pathlib
import re
import sys


def fail(message):
    print(f"FAIL spare_grid: {message}")
    sys.exit(1)


# INPUTS
def read_sizes(paths):
    """Sizes and classes of the cells, and the M2 rectangles, pins and obstructions, of each cell that has some."""
    sizes = {}
    classes = {}
    m2_cells = {}
    for path in paths:
        macro = None
        layer = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and len(words) >= 2 and words[0] == "CLASS":
                classes[macro] = words[1]
            elif macro and len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif macro and layer == "M2" and len(words) >= 5 and words[0] == "RECT":
                m2_cells.setdefault(macro, []).append(tuple(float(value) for value in words[1:5]))
    return sizes, classes, m2_cells


def read_mix(path):
    mix = {}
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) != 4 or not words[3].isdigit():
            fail(f"{path}: cannot read '{line}'")
        kind, function, cell, count = words
        mix.setdefault(kind, []).append((function, cell, int(count)))
    for kind in ("full", "channel"):
        if kind not in mix:
            fail(f"{path} has no {kind} cluster")
    return mix


def read_def(path):
    text = pathlib.Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (\d+) (\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        site, x, y, orient, count, step = match.groups()
        rows.append((int(y), int(x), int(x) + int(count) * int(step), orient, int(step)))
    if not rows:
        fail(f"{path} has no rows")
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS")
    if start < 0 or end < 0:
        fail(f"{path} has no COMPONENTS section")
    components = []
    for entry in text[start:end].split(";")[1:]:
        entry = " ".join(entry.split())
        if not entry:
            continue
        match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not match:
            fail(f"{path}: unplaced or unread component '{entry[:80]}'")
        name, master, x, y, orient = match.groups()
        components.append((name, master, int(x), int(y), orient))
    return units, rows, components, m2_shapes(text)


def m2_shapes(text):
    """Boxes of the routed nets that a cell with M2 of its own must keep clear of: M2 wires, pads and patches as
    'M2', and M1 wires and the M1 pads of V1 vias as 'M1'."""
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS")
    if start < 0 or end < 0:
        fail("the DEF has no NETS section")
    boxes = []
    half = 9
    for statement in re.split(r"\+ ROUTED |\bNEW ", text[start:end])[1:]:
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        layer = words[0]
        points = []
        index = 1
        while index < len(words) and words[index] == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = points[-1][0] if values[0] == "*" else int(values[0])
            y = points[-1][1] if values[1] == "*" else int(values[1])
            points.append((x, y))
            index = close + 1
        rest = words[index:]
        if layer in ("M1", "M2") and len(points) >= 2:
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                boxes.append((layer, min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
        if rest and rest[0] in ("VIA12", "VIA23") and points:
            x, y = points[-1]
            boxes.append(("M2", x - 14, y - 9, x + 14, y + 9))
            if rest[0] == "VIA12":
                boxes.append(("M1", x - 9, y - 14, x + 9, y + 14))
        if layer in ("M1", "M2") and rest and rest[0] == "RECT" and points:
            x, y = points[-1]
            dx0, dy0, dx1, dy1 = (int(value) for value in rest[2:8] if value not in "()")
            boxes.append((layer, x + dx0, y + dy0, x + dx1, y + dy1))
    return boxes


# GRID
def grid_points(core, macros, reach, allowance, units):
    """Points of a staggered lattice in the open areas, and one point at mid-height in each macro pin channel."""
    x_low, y_low, x_high, y_high = core
    band_low = min(box[1] for box in macros)
    band_high = max(box[3] for box in macros)
    radius = (reach - allowance) * units
    pitch = 2 * radius
    points = []

    def lattice(y_from, y_to, first_parity):
        span = y_to - y_from
        intervals = max(1, math.ceil(span / radius))
        rows = [y_from + span * index / intervals for index in range(intervals + 1)]
        for index, y in enumerate(rows):
            offset = pitch / 2 if (index + first_parity) % 2 else 0.0
            x = x_low + offset
            while x < x_high + pitch / 2:
                points.append(("full", min(x, x_high), y))
                x += pitch
        return (len(rows) + first_parity) % 2

    parity = lattice(y_low, band_low, 0)
    lattice(band_high, y_high, parity)

    middle = (band_low + band_high) / 2
    edges = sorted([x_low] + [coordinate for box in macros for coordinate in (box[0], box[2])] + [x_high])
    for left, right in zip(edges[0::2], edges[1::2]):
        if right > left:
            points.append(("channel", (left + right) / 2, middle))
    return points


# PLACEMENT
def free_intervals(rows, components, sizes, units, excluded, wires, clearance):
    """Free stretches of each row, fill counted as free, and M2 wiring as taken."""
    taken = {}
    by_row = {}
    for row_y, row_x0, row_x1, _, _ in rows:
        by_row.setdefault(row_y, []).append((row_x0, row_x1))
    row_height = min(abs(a[0] - b[0]) for a, b in zip(rows, rows[1:]) if a[0] != b[0])
    row_ys = sorted(by_row)
    for x0, y0, x1, y1 in wires:
        for row_y in row_ys:
            if row_y >= y1:
                break
            if row_y + row_height <= y0:
                continue
            for row_x0, row_x1 in by_row[row_y]:
                if x0 - clearance < row_x1 and x1 + clearance > row_x0:
                    taken.setdefault((row_y, row_x0), []).append((x0 - clearance, x1 + clearance))
    for y, left, right in excluded:
        for row_y, row_x0, row_x1, _, _ in rows:
            if row_y == y and left < row_x1 and right > row_x0:
                taken.setdefault((row_y, row_x0), []).append((left, right))
    for name, master, x, y, orient in components:
        if master.startswith(("FILLER", "DECAP")):
            continue
        if master not in sizes:
            fail(f"no LEF size for {master}")
        width, height = (round(value * units) for value in sizes[master])
        for row_y, row_x0, row_x1, _, _ in rows:
            if y < row_y + 1 and y + height > row_y and x < row_x1 and x + width > row_x0:
                taken.setdefault((row_y, row_x0), []).append((x, x + width))
    free = {}
    for row_y, row_x0, row_x1, orient, step in rows:
        cursor = row_x0
        spans = []
        for left, right in sorted(taken.get((row_y, row_x0), [])):
            if left > cursor:
                spans.append([cursor, left])
            cursor = max(cursor, right)
        if row_x1 > cursor:
            spans.append([cursor, row_x1])
        free[(row_y, row_x0)] = (orient, step, spans)
    return free


def row_wires(rows, wires, row_height):
    """The boxes over each row, sorted by their left edge, with the longest box of the row."""
    row_ys = sorted({row[0] for row in rows})
    found = {y: [] for y in row_ys}
    for layer, x0, y0, x1, y1 in wires:
        first = max(0, (y0 - row_ys[0]) // row_height - 1)
        for row_y in row_ys[first:]:
            if row_y >= y1:
                break
            if row_y + row_height <= y0:
                continue
            found[row_y].append((x0, x1, y0, y1, layer))
    crossing = {}
    for row_y, boxes in found.items():
        boxes.sort()
        crossing[row_y] = ([box[0] for box in boxes], boxes, max((box[1] - box[0] for box in boxes), default=0))
    return crossing


def conflicts(crossing, row_y, x, width, height, orient, shapes, clearance, units):
    """Held boxes that the cell's own M2 would short or come too near, and held M1 over the cell."""
    lefts, boxes, longest = crossing[row_y]
    own = []
    for rx0, ry0, rx1, ry1 in shapes:
        if orient == "FS":
            ry0, ry1 = height / units - ry1, height / units - ry0
        own.append((x + round(rx0 * units), row_y + round(ry0 * units), x + round(rx1 * units), row_y + round(ry1 * units)))
    count = 0
    for index in range(bisect.bisect_left(lefts, x - longest - clearance), bisect.bisect_right(lefts, x + width + clearance)):
        x0, x1, y0, y1, layer = boxes[index]
        if x1 + clearance <= x or x0 - clearance >= x + width:
            continue
        if layer == "M1":
            count += x1 > x and x0 < x + width and y1 > row_y and y0 < row_y + height
        else:
            count += any(x0 - clearance < ox1 and x1 + clearance > ox0 and y0 < oy1 and y1 > oy0
                         for ox0, oy0, ox1, oy1 in own)
    return count


def place_cluster(number, kind, point, mix, sizes, free, crossing, m2_cells, row_height, units, clearance):
    """Each cell, widest first, to the free sites nearest the grid point."""
    cells = []
    for function, cell, count in mix[kind]:
        used = sum(1 for entry in cells if entry[1] == function)
        for index in range(count):
            cells.append((f"spare_{number:02d}_{function}_{used + index}", function, cell))
    px, py = point
    placed = []
    for name, function, cell in sorted(cells, key=lambda entry: -sizes[entry[2]][0]):
        width = round(sizes[cell][0] * units)
        window = (10 if placed else 20) * units
        best = None
        for (row_y, row_x0), (orient, step, spans) in free.items():
            centre_y = row_y + row_height / 2
            if abs(centre_y - py) > window:
                continue
            for index, (left, right) in enumerate(spans):
                if right - left < width or right < px - window or left > px + window:
                    continue
                x = min(max(px - width / 2, left), right - width)
                x = row_x0 + round((x - row_x0) / step) * step
                if x < left:
                    x += step
                if x + width > right:
                    x -= step
                if x < left or x + width > right:
                    continue
                candidates = [x]
                if cell in m2_cells:
                    # A cell with M2 of its own shorts a held M2 wire on its
                    # tracks and any held M1 over it, and no held net is
                    # routed again for a spare, so each such wire costs a
                    # millimetre of distance.
                    first = row_x0 + -(-(left - row_x0) // step) * step
                    candidates = range(int(first), int(right - width) + 1, step)
                for x in candidates:
                    distance = abs(x + width / 2 - px) + abs(centre_y - py)
                    if cell in m2_cells:
                        distance += 1000 * units * conflicts(crossing, row_y, x, width, row_height, orient,
                                                             m2_cells[cell], clearance, units)
                    if best is None or distance < best[0]:
                        best = (distance, (row_y, row_x0), index, int(x), orient)
        if best is None:
            fail(f"no free site for {name} near {px / units:.2f}, {py / units:.2f}")
        _, key, index, x, orient = best
        spans = free[key][2]
        left, right = spans[index]
        spans[index:index + 1] = [span for span in ([left, x], [x + width, right]) if span[1] > span[0]]
        if not placed:
            # The flop needs the longest free stretch, which can lie some way
            # off the point, so the rest of the cluster gathers round it.
            px, py = x + width / 2, key[0] + row_height / 2
        placed.append((name, cell, x, key[0], orient, x + width))
    return placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--mix", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--reach", type=float, default=20.0, help="largest distance in um from any cell to a whole cluster")
    parser.add_argument("--allowance", type=float, required=True,
                        help="um of the reach kept for the cluster's own extent and the distance to free sites")
    parser.add_argument("--exclude", help="sites where the router found a spare's pins shut in: row y, x from, x to")
    parser.add_argument("--clearance", type=int, default=36,
                        help="DEF units kept between a spare and the M2 wiring of the nets that stay")
    parser.add_argument("--margin", type=float, default=0.25, help="um of the reach kept when adding fill-in clusters")
    parser.add_argument("--most-extra", type=int, default=24, help="most fill-in clusters")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes, classes, m2_cells = read_sizes(args.lef)
    mix = read_mix(args.mix)
    units, rows, components, wires = read_def(args.def_path)
    if any(name.startswith("spare_") for name, *_ in components):
        fail(f"{args.def_path} already holds spare cells")
    row_height = round(min(sizes[cell][1] for kind in mix for _, cell, _ in mix[kind]) * units)
    core = (min(row[1] for row in rows), min(row[0] for row in rows),
            max(row[2] for row in rows), max(row[0] for row in rows) + row_height)
    macros = []
    for name, master, x, y, orient in components:
        if classes.get(master) == "BLOCK":
            width, height = (round(value * units) for value in sizes[master])
            macros.append((x, y, x + width, y + height))
    if not macros:
        fail(f"{args.def_path} has no macros")

    points = grid_points(core, macros, args.reach, args.allowance, units)
    excluded = []
    if args.exclude:
        for line in pathlib.Path(args.exclude).read_text().splitlines():
            if line.strip():
                excluded.append(tuple(int(value) for value in line.split()))
    free = free_intervals(rows, components, sizes, units, excluded, [], 0)
    crossing = row_wires(rows, wires, row_height)
    lines = [f"# cluster kind point_x point_y instance cell x y orient x_end (DEF units of {units} per um)"]

    # REACH
    # Each design cell's distance to the far corner of its nearest whole
    # cluster, as the reach check measures it on the final layout.
    cells = []
    for name, master, x, y, orient in components:
        if classes.get(master) == "BLOCK" or master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        width, height = (round(value * units) for value in sizes[master])
        cells.append((x + width / 2, y + height / 2))
    reach = [math.inf] * len(cells)

    def spread(placed):
        left = min(entry[2] for entry in placed)
        right = max(entry[5] for entry in placed)
        bottom = min(entry[3] for entry in placed)
        top = max(entry[3] for entry in placed) + row_height
        return (left + right) / 2, (bottom + top) / 2, (right - left + top - bottom) / 2

    def add(number, kind, x, y, placed):
        for name, cell, cx, cy, orient, end in placed:
            lines.append(f"{number:02d} {kind} {round(x)} {round(y)} {name} {cell} {cx} {cy} {orient} {end}")
        centre_x, centre_y, half = spread(placed)
        for index, (cell_x, cell_y) in enumerate(cells):
            distance = abs(cell_x - centre_x) + abs(cell_y - centre_y) + half
            if distance < reach[index]:
                reach[index] = distance

    for number, (kind, x, y) in enumerate(points):
        add(number, kind, x, y, place_cluster(number, kind, (x, y), mix, sizes, free, crossing, m2_cells, row_height,
                                              units, args.clearance))

    # FILL-IN CLUSTERS
    # A spare flop may not lie under held M2, so a cluster can land 10 um or
    # more from its grid point where free sites clear of held M2 are few,
    # and leave cells beyond the reach. A cluster is then added with its
    # grid point at the farthest such cell, until every cell is within the
    # reach less a margin. It is a full cluster if that brings the cell
    # within the margin, and otherwise one of the channel mix, whose small
    # cells find free sites nearer.
    limit = args.reach * units - args.margin * units
    extra = []
    while cells:
        index = max(range(len(cells)), key=lambda item: reach[item])
        if reach[index] <= limit:
            break
        if len(extra) == args.most_extra:
            fail(f"cells still beyond {args.reach - args.margin:.2f} um after {len(extra)} fill-in clusters")
        number = len(points) + len(extra)
        cell_x, cell_y = cells[index]
        for kind in ("full", "channel"):
            trial = {key: (orient, step, [list(span) for span in spans]) for key, (orient, step, spans) in free.items()}
            placed = place_cluster(number, kind, cells[index], mix, sizes, trial, crossing, m2_cells, row_height, units,
                                   args.clearance)
            centre_x, centre_y, half = spread(placed)
            if abs(cell_x - centre_x) + abs(cell_y - centre_y) + half <= limit:
                break
        else:
            fail(f"no cluster placed at {cell_x / units:.2f}, {cell_y / units:.2f} comes within "
                 f"{args.reach - args.margin:.2f} um of it")
        free.clear()
        free.update(trial)
        extra.append(kind)
        add(number, kind, cell_x, cell_y, placed)
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    kinds = [kind for kind, _, _ in points] + extra
    print(f"spare_grid: {len(kinds)} clusters ({kinds.count('full')} full, {kinds.count('channel')} channel), "
          f"{len(extra)} of them fill-in ({extra.count('full')} full, {extra.count('channel')} channel), "
          f"{len(lines) - 1} cells, lattice radius {args.reach - args.allowance:.2f} um, "
          f"farthest cell {max(reach, default=0) / units:.2f} um from a whole cluster")


if __name__ == "__main__":
    main()
