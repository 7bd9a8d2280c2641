#!/usr/bin/env python3
import collections
import os
import re
import struct
import sys
import zlib

import klayout.db as db
import numpy as np

SCALE = 3  # pixels per gcell
LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


def read_segments(path):
    wires = []
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) == 6 and fields[2] == fields[5]:
                wires.append((int(fields[0]), int(fields[1]), int(fields[3]), int(fields[4]), fields[2]))
    if not wires:
        sys.exit(f"{path}: no wire segments")
    return wires


def read_tracks(def_file):
    # Tracks per DEF unit across each layer and axis; a layer can have
    # several patterns, such as M2 with seven in each row.
    density = collections.Counter()
    units = None
    with open(def_file) as stream:
        for line in stream:
            found = re.match(r"TRACKS ([XY]) \S+ DO \S+ STEP (\d+) LAYER (\S+)", line)
            if found:
                density[(found.group(3), found.group(1))] += 1 / int(found.group(2))
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                break
    if units is None or not density:
        sys.exit(f"{def_file}: no units or tracks")
    return density, units


def read_layout(def_file):
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.environ["TECH_LEF"]] + os.environ["SC_LEF"].split() + os.environ["ADDITIONAL_LEFS"].split()
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 1
    lefdef.produce_obstructions = True
    lefdef.produce_routing = False
    lefdef.produce_cell_outlines = False
    layout = db.Layout()
    layout.read(def_file, options)
    return layout, layout.top_cells()[0]


def coverage(region, cells_x, cells_y, gcell, scale):
    # Share of each gcell that the region covers.
    covered = np.zeros((cells_y, cells_x))
    edges_x = np.arange(cells_x + 1) * gcell
    edges_y = np.arange(cells_y + 1) * gcell
    for polygon in region.merged().each():
        for piece in polygon.decompose_trapezoids():
            box = piece.bbox()
            left, right = box.left * scale, box.right * scale
            bottom, top = box.bottom * scale, box.top * scale
            overlap_x = np.clip(np.minimum(edges_x[1:], right) - np.maximum(edges_x[:-1], left), 0, None)
            overlap_y = np.clip(np.minimum(edges_y[1:], top) - np.maximum(edges_y[:-1], bottom), 0, None)
            columns = np.nonzero(overlap_x)[0]
            rows = np.nonzero(overlap_y)[0]
            if len(columns) and len(rows):
                covered[rows[0]:rows[-1] + 1, columns[0]:columns[-1] + 1] += np.outer(
                    overlap_y[rows[0]:rows[-1] + 1], overlap_x[columns[0]:columns[-1] + 1])
    return np.clip(covered / (gcell * gcell), 0, 1)


def colour(usage):
    # Blue at no use, green at half, yellow at three quarters, red at full,
    # white above.
    stops = np.array([0.0, 0.5, 0.75, 1.0, 1.25])
    colours = np.array([[20, 30, 110], [40, 170, 60], [240, 220, 40], [220, 30, 30], [255, 255, 255]])
    return np.stack([np.interp(usage, stops, colours[:, channel]) for channel in range(3)], axis=-1)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: congestion_map.py SEGMENTS DEF PNG")
    segments_file, def_file, picture = sys.argv[1:]
    wires = read_segments(segments_file)
    density, units = read_tracks(def_file)
    layout, top = read_layout(def_file)
    die = top.bbox()

    # GCELL GRID
    # Segments are in DEF units. Global routes join gcell centres, so the
    # commonest step between neighbouring centres is the gcell size.
    centres = sorted({wire[0] for wire in wires} | {wire[2] for wire in wires})
    gcell = collections.Counter(b - a for a, b in zip(centres, centres[1:])).most_common(1)[0][0]
    scale = layout.dbu * units
    cells_x = int(np.ceil(die.right * scale / gcell))
    cells_y = int(np.ceil(die.top * scale / gcell))

    # DEMAND
    # A wire counts one track in each gcell that it crosses and half a track
    # in the two where it ends.
    demand = {layer: np.zeros((cells_y, cells_x)) for layer in LAYERS}
    direction = collections.defaultdict(collections.Counter)
    for x1, y1, x2, y2, layer in wires:
        if layer not in demand:
            sys.exit(f"{segments_file}: wire on {layer}, outside {LAYERS[0]} to {LAYERS[-1]}")
        row = demand[layer]
        if y1 == y2 and x1 != x2:
            direction[layer]["X"] += 1
            first, last = sorted((x1 // gcell, x2 // gcell))
            row[y1 // gcell, first:last + 1] += 1
            row[y1 // gcell, first] -= 0.5
            row[y1 // gcell, last] -= 0.5
        elif x1 == x2 and y1 != y2:
            direction[layer]["Y"] += 1
            first, last = sorted((y1 // gcell, y2 // gcell))
            row[first:last + 1, x1 // gcell] += 1
            row[first, x1 // gcell] -= 0.5
            row[last, x1 // gcell] -= 0.5

    # CAPACITY
    # Tracks across each gcell less the share covered by supply straps, macro
    # obstructions and pins of the same layer.
    shapes = collections.defaultdict(db.Region)
    for index in layout.layer_indexes():
        name = layout.get_info(index).name.split(".")[0]
        if name in demand:
            shapes[name].insert(top.begin_shapes_rec(index))
    capacity = {}
    for layer in LAYERS:
        runs = direction[layer].most_common(1)[0][0] if direction[layer] else "X"
        across = density[(layer, "Y" if runs == "X" else "X")]
        if across == 0:
            sys.exit(f"{def_file}: no tracks across {layer}")
        free = 1 - coverage(shapes[layer], cells_x, cells_y, gcell, scale)
        capacity[layer] = gcell * across * free

    # MAP
    usage = np.zeros((cells_y, cells_x))
    for layer in LAYERS:
        ratio = np.where(capacity[layer] >= 0.5, demand[layer] / np.maximum(capacity[layer], 0.5),
                         np.where(demand[layer] > 0, 1.25, 0))
        usage = np.maximum(usage, ratio)
    pixels = colour(np.repeat(np.repeat(usage, SCALE, axis=0), SCALE, axis=1))

    # Macros are outlined in black.
    macros = [instance.bbox() for instance in top.each_inst()
              if min(instance.bbox().width(), instance.bbox().height()) * layout.dbu > 5]
    for box in macros:
        left, right = (int(value * scale / gcell * SCALE) for value in (box.left, box.right))
        bottom, top_edge = (int(value * scale / gcell * SCALE) for value in (box.bottom, box.top))
        pixels[bottom:top_edge, [left, right - 1]] = 0
        pixels[[bottom, top_edge - 1], left:right] = 0
    write_png(picture, pixels[::-1])

    # FIGURES
    # The fill band is the height of the placement regions of the fill
    # stages, and the macro row the span of the macros.
    regions = [box for index in layout.layer_indexes() if layout.get_info(index).name == "REGIONS"
               for box in (shape.bbox() for shape in top.shapes(index).each())]
    areas = {"die": (0, cells_x, 0, cells_y)}
    if regions:
        low = min(box.bottom for box in regions) * scale / gcell
        high = max(box.top for box in regions) * scale / gcell
        areas["fill band"] = (0, cells_x, int(low), int(np.ceil(high)))
    if macros:
        areas["macro row"] = tuple(int(value * scale / gcell) for value in (
            min(box.left for box in macros), max(box.right for box in macros),
            min(box.bottom for box in macros), max(box.top for box in macros)))
    print(f"Global route use of the free tracks, gcell {gcell / units:.3f} um")
    print(f"{'area':<10} {'layer':<6} {'use %':>6} {'gcells over 100 %':>18}")
    for name, (left, right, bottom, top_edge) in areas.items():
        for layer in LAYERS:
            used = demand[layer][bottom:top_edge, left:right]
            free = capacity[layer][bottom:top_edge, left:right]
            share = 100 * used.sum() / free.sum() if free.sum() > 0 else float("nan")
            over = int(np.count_nonzero(used > free + 0.5))
            print(f"{name:<10} {layer:<6} {share:6.1f} {over:18d}")


if __name__ == "__main__":
    main()
