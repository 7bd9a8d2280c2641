#!/usr/bin/env python3
import collections
import os
import re
import struct
import sys
import zlib

import klayout.db as db
import numpy as np

DIE_WIDTH = 800  # pixels
FINE = 4  # cells and wires are painted on a grid this much finer, then averaged
MARGIN = 16
TICK = 9
CELL_GAIN = 1.6  # rows are about half full, so cell cover is boosted to read as solid
WIRE_ALPHA = 0.35
TEXT_PITCH = 62  # text units per pixel, about 11 pixels to a capital

WHITE = (255, 255, 255)
DIE = (246, 246, 246)
ROWS = (232, 228, 218)
MACRO = (150, 150, 150)
MACRO_EDGE = (80, 80, 80)
OUTLINE = (60, 60, 60)
MARK = (225, 25, 30)
MARK_SIZE = 7  # pixels: marked cells are drawn at least this size, over everything

# CELL UNITS
# The first rule that matches the instance name wins. Cells that no rule
# names, such as port, hold and repair buffers and the glue that synthesis
# left at the top, take the unit of the cells they share nets with.
UNITS = {
    "fill": ("FILL PIPE", (230, 85, 0)),
    "queue": ("QUEUE DATAPATH", (50, 115, 200)),
    "bank": ("BANK WRAPPERS", (60, 165, 60)),
    "control": ("CONTROL AND TEST", (150, 70, 170)),
    "clock": ("CLOCK TREE", (25, 25, 25)),
}
UNIT_RULES = [
    (r"u_fill\.", "fill"),
    (r"u_queue\.", "queue"),
    (r"u_bank\d+\.", "bank"),
    (r"clkbuf_|u_bank\d+_u_ram_clock", "clock"),
    (r"(u_apb|u_counters|u_tap|u_mbist|u_\w+_sync)\.|scan_", "control"),
]
NEIGHBOUR_FANOUT = 24
SKIPPED_CELLS = re.compile(r"FILLER|TAPCELL")

# PORT GROUPS
PORT_GROUPS = {
    "fill": ("FILL BUS", UNITS["fill"][1]),
    "decode": ("DECODE", (0, 165, 175)),
    "rename": ("RENAME", (225, 35, 135)),
    "apb": ("APB", (110, 60, 210)),
    "test": ("TAP AND SCAN", (150, 100, 30)),
    "clock": ("CLOCKS AND RESETS", (25, 25, 25)),
}
PORT_RULES = [
    (r"fill_", "fill"),
    (r"(clk|rst_n|apb_pclk|apb_presetn|tap_tck|tap_trst_n)$", "clock"),
    (r"dec_", "decode"),
    (r"ren_", "rename"),
    (r"apb_", "apb"),
    (r"tap_|scan_", "test"),
]


def first_match(rules, name):
    for pattern, group in rules:
        if re.match(pattern, name):
            return group
    return None


def read_lefs(paths):
    macros = {}
    sites = {}
    for path in paths:
        name = kind = None
        try:
            stream = open(path)
        except OSError as error:
            sys.exit(f"{path}: {error.strerror}")
        with stream:
            for line in stream:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] in ("MACRO", "SITE") and len(fields) > 1:
                    kind, name = fields[0], fields[1]
                    if kind == "MACRO":
                        macros[name] = {"class": None, "size": None}
                elif fields[0] == "END" and len(fields) > 1 and fields[1] == name:
                    kind = name = None
                elif kind == "MACRO" and fields[0] == "CLASS" and macros[name]["class"] is None:
                    macros[name]["class"] = fields[1]
                elif fields[0] == "SIZE" and kind == "MACRO" and macros[name]["size"] is None:
                    macros[name]["size"] = (float(fields[1]), float(fields[3]))
                elif fields[0] == "SIZE" and kind == "SITE":
                    sites[name] = (float(fields[1]), float(fields[3]))
    missing = [name for name, macro in macros.items() if macro["size"] is None]
    if not macros or missing:
        sys.exit(f"LEF: no macros read, or no size for {' '.join(missing[:5])}")
    return macros, sites


def points(tokens):
    # Points of one DEF path, with '*' repeating the coordinate before.
    found = []
    x = y = None
    index = 0
    while index < len(tokens):
        if tokens[index] == "RECT":
            break
        if tokens[index] == "(":
            x = x if tokens[index + 1] == "*" else int(tokens[index + 1])
            y = y if tokens[index + 2] == "*" else int(tokens[index + 2])
            found.append((x, y))
            index = tokens.index(")", index)
        index += 1
    return found


def read_def(path):
    design = {"units": None, "die": None, "complete": False, "rows": [], "cells": [], "pins": [], "nets": []}
    section = None
    current = None
    try:
        stream = open(path)
    except OSError as error:
        sys.exit(f"{path}: {error.strerror}")
    with stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            head = fields[0]
            try:
                if head == "END" and len(fields) > 1:
                    if fields[1] == "DESIGN":
                        design["complete"] = True
                    section = None
                    continue
                if section is None:
                    if head == "UNITS":
                        design["units"] = int(fields[3])
                    elif head == "DIEAREA":
                        corners = points(fields[1:])
                        xs, ys = zip(*corners)
                        design["die"] = (min(xs), min(ys), max(xs), max(ys))
                    elif head == "ROW":
                        site, x, y = fields[2], int(fields[3]), int(fields[4])
                        design["rows"].append((site, x, y, int(fields[7]), int(fields[9]), int(fields[11])))
                    elif head in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                        section = head
                    continue

                if section == "COMPONENTS" and head == "-":
                    place = fields.index("(")
                    x, y = int(fields[place + 1]), int(fields[place + 2])
                    if not SKIPPED_CELLS.match(fields[2]):
                        design["cells"].append((fields[1], fields[2], x, y, fields[place + 4]))
                elif section == "PINS":
                    if head == "-":
                        current = {"name": fields[1], "power": "SPECIAL" in fields}
                        design["pins"].append(current)
                    elif head == "+" and len(fields) > 1 and fields[1] in ("PLACED", "FIXED"):
                        current["at"] = (int(fields[3]), int(fields[4]))
                elif section == "NETS":
                    if head == "-":
                        current = {"name": fields[1], "cells": [], "pins": [], "wires": []}
                        design["nets"].append(current)
                        fields = fields[2:]
                        head = fields[0] if fields else ""
                    if head == "(" and not current["wires"] and "ROUTED" not in fields:
                        index = 0
                        while index < len(fields) and fields[index] == "(":
                            kind = "pins" if fields[index + 1] == "PIN" else "cells"
                            current[kind].append(fields[index + 2] if kind == "pins" else fields[index + 1])
                            index = fields.index(")", index) + 1
                    if "ROUTED" in fields or head == "NEW":
                        start = fields.index("ROUTED") + 1 if "ROUTED" in fields else 1
                        route = points(fields[start + 1:])
                        current["wires"].extend(zip(route, route[1:]))
            except (ValueError, IndexError, AttributeError, TypeError):
                sys.exit(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
    if not design["complete"]:
        sys.exit(f"{path}: no END DESIGN, the DEF is cut short")
    if design["units"] is None or design["die"] is None:
        sys.exit(f"{path}: no UNITS or DIEAREA")
    if not design["cells"] or not design["rows"]:
        sys.exit(f"{path}: no placed cells or rows")
    return design


def assign_units(cells, nets):
    unit = {}
    for name, *_ in cells:
        found = first_match(UNIT_RULES, name)
        if found:
            unit[name] = found

    # Narrow nets first, as clocks, resets and scan enable say nothing of a
    # unit. The wide nets then settle the buffer trees that drive them.
    for fanout in (NEIGHBOUR_FANOUT, None):
        neighbours = collections.defaultdict(list)
        for net in nets:
            if len(net["cells"]) > 1 and (fanout is None or len(net["cells"]) <= fanout):
                for name in net["cells"]:
                    if name not in unit:
                        neighbours[name].extend(other for other in net["cells"] if other != name)

        # Chains of buffers take a few passes to reach their unit.
        for _ in range(30):
            settled = {}
            for name, others in neighbours.items():
                if name in unit:
                    continue
                votes = collections.Counter(unit[other] for other in others if other in unit)
                if votes:
                    settled[name] = votes.most_common(1)[0][0]
            if not settled:
                break
            unit.update(settled)
    left = [name for name, *_ in cells if name not in unit]
    for name in left:
        unit[name] = "control"
    return unit, len(left)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def text_mask(text):
    # Coverage of each pixel by the glyphs of the default KLayout font.
    shapes = db.TextGenerator.default_generator().text(text, 0.001)
    box = shapes.bbox()
    columns = box.width() // TEXT_PITCH + 2
    rows = box.height() // TEXT_PITCH + 2
    cover = np.array(shapes.rasterize(db.Point(box.left - TEXT_PITCH // 2, box.bottom - TEXT_PITCH // 2),
                                      db.Vector(TEXT_PITCH, TEXT_PITCH), columns, rows))
    return np.clip(cover / TEXT_PITCH ** 2, 0, 1)[::-1]


def smooth(values):
    padded = np.pad(values, 1, mode="edge")
    height, width = values.shape
    return sum(padded[row:row + height, column:column + width] for row in range(3) for column in range(3)) / 9


def blend(pixels, top, left, alpha, colour):
    height, width = alpha.shape
    area = pixels[top:top + height, left:left + width]
    area[:] = area * (1 - alpha[..., None]) + np.array(colour) * alpha[..., None]


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: layout_picture.py DEF PNG LEF...")
    def_file, picture = sys.argv[1:3]
    macros, sites = read_lefs(sys.argv[3:])
    design = read_def(def_file)
    units = design["units"]
    die_left, die_bottom, die_right, die_top = design["die"]

    # GRID
    # Rows and cells are painted as labels on the fine grid, with y counted
    # from the die top.
    fine = DIE_WIDTH * FINE / (die_right - die_left)
    die_height = int(np.ceil((die_top - die_bottom) * fine / FINE))
    labels = np.zeros((die_height * FINE, DIE_WIDTH * FINE), np.uint8)

    def paint(mask, x, y, width, height, value):
        left = int((x - die_left) * fine)
        right = max(left + 1, int(round((x + width - die_left) * fine)))
        top = int((die_top - y - height) * fine)
        bottom = max(top + 1, int(round((die_top - y) * fine)))
        mask[max(top, 0):bottom, max(left, 0):right] = value

    names = ["die", "rows", "macro"] + list(UNITS)
    label = {name: index for index, name in enumerate(names)}
    for site, x, y, count_x, count_y, step in design["rows"]:
        if site not in sites:
            sys.exit(f"{def_file}: row of site {site}, not in the LEF files")
        width, height = (value * units for value in sites[site])
        paint(labels, x, y, max(step, width) * (count_x - 1) + width, height * count_y, label["rows"])

    unit, unmatched = assign_units(design["cells"], design["nets"])

    # MARKED CELLS
    # LAYOUT_PICTURE_MARK, a pattern of instance names, picks cells to be drawn
    # as squares over everything else, such as the gates of an ECO; the
    # legend gives them LAYOUT_PICTURE_MARK_LABEL.
    mark_rule = os.environ.get("LAYOUT_PICTURE_MARK", "")
    marked = []
    blocks = []
    counts = collections.Counter()
    for name, cell, x, y, orient in design["cells"]:
        if cell not in macros:
            sys.exit(f"{def_file}: cell {cell} of {name} is in no LEF file")
        width, height = (value * units for value in macros[cell]["size"])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if macros[cell]["class"] == "BLOCK":
            blocks.append((name, x, y, width, height))
            paint(labels, x, y, width, height, label["macro"])
            continue
        paint(labels, x, y, width, height, label[unit[name]])
        counts[unit[name]] += 1
        if mark_rule and re.fullmatch(mark_rule, name):
            marked.append((x + width / 2, y + height / 2))
    if mark_rule and not marked:
        sys.exit(f"{def_file}: no instance matches LAYOUT_PICTURE_MARK {mark_rule}")

    # SHARES
    # Each pixel mixes the colours of its labels by area. Cell shares are
    # smoothed over three pixels and boosted, so that the rows read as an
    # even tint, and the rows and die behind them take what is left.
    shape = (die_height, FINE, DIE_WIDTH, FINE)
    share = {name: (labels == index).reshape(shape).mean(axis=(1, 3)) for name, index in label.items()}
    for name in UNITS:
        share[name] = smooth(share[name])
    cells = sum(share[name] for name in UNITS) * CELL_GAIN
    boost = CELL_GAIN / np.maximum(cells, 1)
    back = np.clip(1 - np.minimum(cells, 1) - share["macro"], 0, 1)
    base = share["die"] + share["rows"]

    # FILL BUS WIRES
    # Only the nets of the fill bus and its stages are drawn, and only as a
    # tint of the empty rows behind the cells, to show the band that the bus
    # takes across the block. Drawn over the cells, any wires grey them out.
    wires = np.zeros_like(labels, dtype=bool)
    fill_pins = {pin["name"] for pin in design["pins"] if first_match(PORT_RULES, pin["name"]) == "fill"}
    for net in design["nets"]:
        if not (any(unit.get(name) == "fill" for name in net["cells"]) or set(net["pins"]) & fill_pins):
            continue
        for (x1, y1), (x2, y2) in net["wires"]:
            paint(wires, min(x1, x2), min(y1, y2), abs(x2 - x1), abs(y2 - y1), True)
    tint = smooth(wires.reshape(shape).mean(axis=(1, 3)))
    tint = np.minimum(tint * FINE, 1)[..., None] * WIRE_ALPHA
    rows = np.array(ROWS) * (1 - tint) + np.array(UNITS["fill"][1]) * tint

    die = (share["die"] / np.maximum(base, 1e-9) * back)[..., None] * np.array(DIE)
    die += (share["rows"] / np.maximum(base, 1e-9) * back)[..., None] * rows
    die += share["macro"][..., None] * np.array(MACRO)
    for name, (_, colour) in UNITS.items():
        die += (share[name] * boost)[..., None] * np.array(colour)

    # MACROS
    # Edges and the bank number on each register file.
    scale = fine / FINE
    for name, x, y, width, height in blocks:
        left = int((x - die_left) * scale)
        right = int(round((x + width - die_left) * scale)) - 1
        top = int((die_top - y - height) * scale)
        bottom = int(round((die_top - y) * scale)) - 1
        die[top:bottom + 1, [left, right]] = MACRO_EDGE
        die[[top, bottom], left:right + 1] = MACRO_EDGE
        bank = re.match(r"u_bank(\d+)\.", name)
        if bank:
            mask = text_mask(bank.group(1))
            blend(die, (top + bottom - mask.shape[0]) // 2, (left + right - mask.shape[1]) // 2 + 1, mask, WHITE)

    # Marked cells: a square with a dark edge at each cell's centre.
    half = MARK_SIZE // 2
    for x, y in marked:
        column = int((x - die_left) * scale)
        row = int((die_top - y) * scale)
        top, left = max(row - half, 0), max(column - half, 0)
        die[top:row + half + 1, left:column + half + 1] = OUTLINE
        die[top + 1:row + half, left + 1:column + half] = MARK

    # FRAME AND PORTS
    # Ports are ticks outside the die edge they sit on.
    width = DIE_WIDTH + 2 * MARGIN
    pixels = np.full((die_height + 2 * MARGIN, width, 3), WHITE, float)
    pixels[MARGIN:MARGIN + die_height, MARGIN:MARGIN + DIE_WIDTH] = die
    pixels[MARGIN - 1, MARGIN - 1:MARGIN + DIE_WIDTH + 1] = OUTLINE
    pixels[MARGIN + die_height, MARGIN - 1:MARGIN + DIE_WIDTH + 1] = OUTLINE
    pixels[MARGIN - 1:MARGIN + die_height + 1, [MARGIN - 1, MARGIN + DIE_WIDTH]] = OUTLINE
    ports = collections.defaultdict(list)
    for pin in design["pins"]:
        if pin["power"]:
            continue
        group = first_match(PORT_RULES, pin["name"])
        if group is None or "at" not in pin:
            sys.exit(f"{def_file}: port {pin['name']} has no group or no place")
        ports[group].append(pin["at"])

    # Ticks are three pixels wide, and the smaller groups are drawn last, so
    # that a lone clock or reset is not hidden under a bus.
    for group in sorted(ports, key=lambda name: -len(ports[name])):
        colour = PORT_GROUPS[group][1]
        for x, y in ports[group]:
            column = MARGIN + int((x - die_left) * scale)
            row = MARGIN + int((die_top - y) * scale)
            distance = {"west": x - die_left, "east": die_right - x, "south": y - die_bottom, "north": die_top - y}
            edge = min(distance, key=distance.get)
            if edge == "west":
                pixels[row - 1:row + 2, MARGIN - 1 - TICK:MARGIN - 2] = colour
            elif edge == "east":
                pixels[row - 1:row + 2, MARGIN + DIE_WIDTH + 2:MARGIN + DIE_WIDTH + 1 + TICK] = colour
            elif edge == "north":
                pixels[MARGIN - 1 - TICK:MARGIN - 2, column - 1:column + 2] = colour
            else:
                pixels[MARGIN + die_height + 2:MARGIN + die_height + 1 + TICK, column - 1:column + 2] = colour

    # LEGEND
    # Cells on the left and ports on the right, four entries a column, or
    # five with marked cells.
    cell_keys = [(label, colour, "box") for label, colour in UNITS.values()]
    wire_tint = tuple(np.array(ROWS) * (1 - WIRE_ALPHA) + np.array(UNITS["fill"][1]) * WIRE_ALPHA)
    cell_keys += [("REGISTER FILE", MACRO, "box"), ("EMPTY ROWS", ROWS, "box"), ("FILL BUS WIRES", wire_tint, "box")]
    if marked:
        cell_keys.append((os.environ.get("LAYOUT_PICTURE_MARK_LABEL", "MARKED CELLS"), MARK, "box"))
    port_keys = [(label, colour, "tick") for label, colour in PORT_GROUPS.values()]
    line = 17
    per_column = 5 if marked else 4
    legend = np.full((line * (per_column + 1) + 8, width, 3), WHITE, float)
    column_left = MARGIN
    for title, keys in (("CELLS", cell_keys), ("PORTS", port_keys)):
        mask = text_mask(title)
        blend(legend, 2, column_left, mask, OUTLINE)
        for start in range(0, len(keys), per_column):
            widest = 0
            for row, (text, colour, style) in enumerate(keys[start:start + per_column]):
                top = 2 + line * (row + 1)
                if style == "box":
                    legend[top + 1:top + 11, column_left:column_left + 10] = colour
                else:
                    legend[top + 1:top + 11, column_left + 3:column_left + 6] = colour
                mask = text_mask(text)
                blend(legend, top, column_left + 15, mask, OUTLINE)
                widest = max(widest, mask.shape[1])
            column_left += 15 + widest + 22
        column_left += 12
    if column_left > width:
        sys.exit(f"legend needs {column_left} pixels, the picture has {width}")
    write_png(picture, np.clip(np.vstack([pixels, legend]), 0, 255).round())

    print(f"{picture}: {width} x {pixels.shape[0] + legend.shape[0]} pixels, "
          f"{die_height / (die_top - die_bottom) * units:.2f} pixels per um")
    print("cells by unit: " + ", ".join(f"{name} {counts[name]}" for name in UNITS)
          + f", {unmatched} matched no unit and drawn as control")
    print("ports by group: " + ", ".join(f"{name} {len(ports[name])}" for name in PORT_GROUPS))
    print(f"register files: {len(blocks)}")


if __name__ == "__main__":
    main()
