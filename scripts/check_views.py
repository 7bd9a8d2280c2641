#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import os
import re
import shlex
import subprocess
import sys
from collections import defaultdict

parser = argparse.ArgumentParser(description="Hand-off views against the routed layout that they came from.")
parser.add_argument("--views", default="build/pnr/views", help="folder of the views")
parser.add_argument("--layout", default="build/pnr/final", help="routed layout, as the path without its extension")
parser.add_argument("--lef", help="abstract; default the one in --views")
parser.add_argument("--def", dest="layout_def", help="DEF of the abstract's check; default the layout's")
parser.add_argument("--only", nargs="+", default=["files", "abstract", "liberty", "sdc", "scan"],
                    choices=["files", "abstract", "liberty", "sdc", "scan"])
parser.add_argument("--corners", default="SS TT FF")
parser.add_argument("--modes", default="func shift capture mbist tap")
parser.add_argument("--sdc-stem", default="constraints/uoq_", help="each mode's own SDC is this stem, the mode and .sdc")
parser.add_argument("--timer", default="", help="command that runs a timing script, such as the router with its exit option")
parser.add_argument("--work", default="build/pnr/view_work/check", help="folder for the timing sessions")
parser.add_argument("--model-ps", type=float, default=5.0, help="largest gap by which a model's port timing may be optimistic")
parser.add_argument("--model-pessimism-ps", type=float, default=10.0, help="largest gap by which it may be pessimistic")
parser.add_argument("--slack-ps", type=float, default=0.5, help="largest gap between the worst slacks of a written and an own SDC")
options = parser.parse_args()

CORNERS = options.corners.split()
MODES = options.modes.split()
LEF = options.lef or f"{options.views}/uoq.lef"
DEF = options.layout_def or f"{options.layout}.def"

# Ports whose model timing is held to the timer, by the clock of their delays.
PROBES = {
    "clk": (["dec_valid", "dec_uop[5]", "fill_in[0]", "ren_ready"], ["dec_ready", "ren_valid", "ren_uop[0]", "fill_out[0]"]),
    "apb_pclk": (["apb_psel", "apb_penable", "apb_paddr[0]", "apb_pwdata[0]"], ["apb_prdata[0]", "apb_pready", "apb_pslverr"]),
    "tap_tck": (["tap_tdi", "tap_tms"], ["tap_tdo"]),
}

problems = []


def fail(message):
    print(f"FAIL check_views: {message}")
    sys.exit(1)


def differ(message):
    problems.append(message)
    print(f"FAIL check_views: {message}")


def read(path):
    try:
        with (gzip.open(path, "rt") if path.endswith(".gz") else open(path)) as stream:
            return stream.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def digest(path, skip_line=None):
    hasher = hashlib.sha256()
    try:
        with open(path, "rb") as stream:
            for number, line in enumerate(stream):
                if number != skip_line:
                    hasher.update(line)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    return hasher.hexdigest()


# FILES
# Each view is there and not empty, and the copies are the layout's own.
def check_files():
    names = ["uoq.gds", "uoq.odb", "uoq.def", "uoq.v", "uoq.lef", "uoq_scan_chains.txt", "uoq_scan.stil"]
    names += [f"uoq_{corner}.{kind}" for corner in CORNERS for kind in ("spef", "lib")]
    names += [f"uoq_{mode}.sdc" for mode in MODES]
    for name in names:
        path = f"{options.views}/{name}"
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"view {path} is missing or empty")
    for kind in ("gds", "odb", "def", "v"):
        if digest(f"{options.views}/uoq.{kind}") != digest(f"{options.layout}.{kind}"):
            differ(f"view uoq.{kind} differs from {options.layout}.{kind}")
    # The SPEF views carry one comment line below the header's first line.
    extraction = digest(f"{options.layout}.spef")
    for corner in CORNERS:
        path = f"{options.views}/uoq_{corner}.spef"
        with open(path) as stream:
            stream.readline()
            note = stream.readline()
        if not note.startswith("//") or digest(path, skip_line=1) != extraction:
            differ(f"{path} is not the extraction {options.layout}.spef with its note")
    print(f"files: {len(names)} views present, copies equal to {options.layout}.*")


# ABSTRACT
def parse_def(path):
    text = read(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, flags=re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, flags=re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, flags=re.M | re.S)
    if not units or not die or not section:
        fail(f"{path}: no UNITS, DIEAREA or PINS section")
    scale = int(units.group(1))
    pins = {}
    for entry in section.group(2).split(";")[:-1]:
        name = re.match(r"\s*- (\S+) \+ NET", entry)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        location = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not name or not direction or not location:
            fail(f"{path}: cannot read pin entry: {' '.join(entry.split())[:120]}")
        if location.group(3) != "N":
            fail(f"{path}: pin {name.group(1)} has orientation {location.group(3)}, which this check does not turn")
        x, y = int(location.group(1)), int(location.group(2))
        shapes = set()
        for layer, x0, y0, x1, y1 in re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            shapes.add((layer, int(x0) + x, int(y0) + y, int(x1) + x, int(y1) + y))
        if not shapes:
            fail(f"{path}: pin {name.group(1)} has no shape")
        pins[name.group(1)] = (direction.group(1), shapes)
    if len(pins) != int(section.group(1)):
        fail(f"{path}: PINS declares {section.group(1)} pins and holds {len(pins)}")
    layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+) ", text))
    box = tuple(int(value) for value in die.groups())
    return scale, box, pins, layers


def parse_lef(path, units):
    text = read(path)
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\b", text, flags=re.M | re.S)
    if not macro:
        fail(f"{path}: no MACRO section")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, flags=re.M)
    origin = re.search(r"^\s*ORIGIN (\S+) (\S+) ;", body, flags=re.M)
    if not size:
        fail(f"{path}: macro {macro.group(1)} has no SIZE")
    if origin and (float(origin.group(1)) != 0 or float(origin.group(2)) != 0):
        fail(f"{path}: ORIGIN {origin.group(1)} {origin.group(2)} is not handled")
    # Shapes are counted in the DEF's database units.
    def dbu(value):
        return round(float(value) * units)

    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", body, flags=re.M | re.S):
        direction = re.search(r"DIRECTION (\w+) ;", pin)
        use = re.search(r"USE (\w+) ;", pin)
        shapes = set()
        layer = None
        for line in pin.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) != 6:
                    fail(f"{path}: pin {name}: cannot read line: {line.strip()}")
                shapes.add((layer, *(dbu(value) for value in words[1:5])))
        if not direction or not use or not shapes:
            fail(f"{path}: pin {name} lacks a direction, a use or a shape")
        pins[name] = (direction.group(1), use.group(1), shapes)
    obstruction = re.search(r"^  OBS\n(.*?)^  END\s*$", body, flags=re.M | re.S)
    if not obstruction:
        fail(f"{path}: macro {macro.group(1)} has no OBS section")
    blocked = set(re.findall(r"LAYER (\S+) ;", obstruction.group(1)))
    return macro.group(1), (dbu(size.group(1)), dbu(size.group(2))), pins, blocked


def sides(shapes, width, height):
    found = set()
    for layer, x0, y0, x1, y1 in shapes:
        found |= {side for side, edge in (("W", x0 == 0), ("E", x1 == width), ("S", y0 == 0), ("N", y1 == height)) if edge}
    return "".join(sorted(found)) or "inside"


def check_abstract():
    def_scale, box, def_pins, used_layers = parse_def(DEF)
    name, size, lef_pins, blocked = parse_lef(LEF, def_scale)
    if box[:2] != (0, 0):
        fail(f"{DEF}: the die does not start at 0 0")
    width, height = box[2], box[3]
    if size != (width, height):
        differ(f"abstract size {size[0]} x {size[1]} differs from the DEF's die {width} x {height} (database units)")
    for pin in sorted(set(def_pins) - set(lef_pins)):
        differ(f"abstract lacks pin {pin}")
    for pin in sorted(set(lef_pins) - set(def_pins)):
        differ(f"abstract pin {pin} is not in the DEF")
    counts = defaultdict(int)
    for pin in sorted(set(def_pins) & set(lef_pins)):
        def_direction, def_shapes = def_pins[pin]
        lef_direction, use, lef_shapes = lef_pins[pin]
        def_side, lef_side = sides(def_shapes, width, height), sides(lef_shapes, width, height)
        def_layers, lef_layers = sorted({shape[0] for shape in def_shapes}), sorted({shape[0] for shape in lef_shapes})
        if lef_direction != def_direction:
            differ(f"abstract pin {pin} is {lef_direction} where the DEF has {def_direction}")
        if lef_side != def_side:
            differ(f"abstract pin {pin} on side {lef_side} where the DEF has {def_side}")
        if lef_layers != def_layers:
            differ(f"abstract pin {pin} on layers {' '.join(lef_layers)} where the DEF has {' '.join(def_layers)}")
        elif lef_shapes != def_shapes:
            differ(f"abstract pin {pin} shapes differ from the DEF's on {' '.join(def_layers)}")
        counts[(lef_side, " ".join(lef_layers))] += 1
    for pin, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if pin in lef_pins and lef_pins[pin][1] != use:
            differ(f"abstract pin {pin} has USE {lef_pins[pin][1]}, not {use}")
    for layer in sorted(used_layers - blocked):
        differ(f"abstract has no obstruction on {layer}, which the layout routes on")
    print(f"abstract: macro {name}, {size[0] / def_scale:g} x {size[1] / def_scale:g} um, {len(lef_pins)} pins,"
          f" obstructions on {' '.join(sorted(blocked))}")
    print("abstract pins by side and layer: " + ", ".join(f"{side} {layers} {count}" for (side, layers), count in sorted(counts.items())))


# TIMING SESSIONS
def session(name, corners, sdc, commands, strict):
    os.makedirs(f"{options.work}/{name}", exist_ok=True)
    script = f"{options.work}/{name}/session.tcl"
    spef = [f"read_spef -corner {corner} {options.layout}.spef" for corner in corners]
    # Unconstrained endpoints are counted rather than refused, because
    # memory BIST stops some clocks; any other fault stops the session.
    read = [f"read_sdc {sdc}"]
    if strict:
        read = [f"if {{[catch {{read_tree_constraints {sdc}}} message] && ![string match *unconstrained* $message]}} {{ error $message }}",
                'puts "CHECK BEGIN unconstrained"', f"check_setup -unconstrained_endpoints", 'puts "CHECK END"']
    # The parasitics are read again after the constraints, since an output
    # load set after them is not timed until they are.
    lines = ["source flow/route_setup.tcl", f"read_db {options.layout}.odb", *spef, "set ::clock_tree_built 1", *read, *spef]
    with open(script, "w") as stream:
        stream.write("\n".join(lines + commands) + "\n")
    if not options.timer:
        fail("no --timer to run the timing sessions")
    environment = dict(os.environ, CORNERS=" ".join(corners), REPORTS_DIR=f"{options.work}/{name}")
    try:
        run = subprocess.run(shlex.split(options.timer) + [script], env=environment, capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"timing session {name} did not run: {error}")
    with open(f"{options.work}/{name}/session.log", "w") as stream:
        stream.write(run.stdout + run.stderr)
    if run.returncode != 0 or "CHECK DONE" not in run.stdout:
        fail(f"timing session {name} failed (exit {run.returncode}), see {options.work}/{name}/session.log")
    return run.stdout


def blocks(output):
    found = {}
    for key, text in re.findall(r"^CHECK BEGIN (.+?)\n(.*?)^CHECK END", output, flags=re.M | re.S):
        found[key] = text
    return found


def sdc_delays(text):
    delays = {}
    for line in text.splitlines():
        found = re.match(r"set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\]( -clock_fall)?.* \[get_ports \{(\S+)\}\]$", line)
        if found:
            delays.setdefault(found.group(4), (found.group(1), found.group(2), found.group(3) or ""))
    return delays


# LIBERTY
TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[^\s(){}:;,\\"]+|[(){}:;,]|\\', re.S)


def parse_liberty(path):
    root = {"type": "file", "args": [], "attrs": {}, "groups": []}
    stack = [root]
    statement = []
    for token in TOKEN.findall(read(path)):
        if token.startswith("/*") or token == "\\":
            continue
        if token == "{":
            head = statement
            if len(head) < 3 or head[1] != "(" or head[-1] != ")":
                fail(f"{path}: cannot read group head {' '.join(head)[:80]}")
            group = {"type": head[0], "args": [word.strip('"') for word in head[2:-1] if word != ","], "attrs": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
            statement = []
        elif token == "}":
            if statement or len(stack) == 1:
                fail(f"{path}: unbalanced group near {' '.join(statement)[:80]}")
            stack.pop()
        elif token == ";":
            if len(statement) >= 3 and statement[1] == ":":
                stack[-1]["attrs"][statement[0]] = statement[2].strip('"')
            elif len(statement) >= 3 and statement[1] == "(":
                stack[-1]["attrs"].setdefault(statement[0], []).append([word.strip('"') for word in statement[2:-1] if word != ","])
            else:
                fail(f"{path}: cannot read statement {' '.join(statement)[:80]}")
            statement = []
        else:
            statement.append(token)
    if len(stack) != 1 or statement or len(root["groups"]) != 1:
        fail(f"{path}: the file does not hold one closed library group")
    return root["groups"][0]


def table_value(library, table, point):
    if table["args"] == ["scalar"]:
        return float(table["attrs"]["values"][0][0])
    template = next((group for group in library["groups"] if group["type"] == "lu_table_template" and group["args"] == table["args"]), None)
    if template is None:
        fail(f"table template {table['args']} is not in the library")
    axes = []
    for number in (1, 2):
        variable = template["attrs"].get(f"variable_{number}")
        if variable is None:
            break
        index = table["attrs"].get(f"index_{number}", template["attrs"].get(f"index_{number}"))
        axes.append(([float(value) for value in index[0][0].split(",")], point[variable]))
    rows = [[float(value) for value in row.split(",")] for row in table["attrs"]["values"][0]]

    def along(values, index, at):
        if len(index) == 1:
            return values[0]
        low = max(0, min(len(index) - 2, sum(1 for value in index if value <= at) - 1))
        share = (at - index[low]) / (index[low + 1] - index[low])
        return values[low] + share * (values[low + 1] - values[low])

    if len(axes) == 1:
        return along(rows[0] if len(rows) == 1 else [row[0] for row in rows], *axes[0])
    return along([along(row, *axes[1]) for row in rows], *axes[0])


def model_value(library, cell, port, clock, types, early, pick, load=0.0):
    pin = next((group for group in cell["groups"] if group["type"] == "pin" and group["args"] == [port]), None)
    if pin is None:
        for bus in (group for group in cell["groups"] if group["type"] == "bus"):
            pin = next((group for group in bus["groups"] if group["type"] == "pin" and group["args"] == [port]), pin)
    if pin is None:
        fail(f"model has no pin {port}")
    point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0, "input_net_transition": 0.0,
             "total_output_net_capacitance": load}
    found = {}
    for timing in (group for group in pin["groups"] if group["type"] == "timing"):
        attrs = timing["attrs"]
        if attrs.get("related_pin") != clock or attrs.get("timing_type") not in types or ("sdf_cond" in attrs) != early:
            continue
        tables = [group for group in timing["groups"] if group["type"] in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")]
        if tables:
            found[attrs["timing_type"]] = pick(table_value(library, table, point) for table in tables)
    return found


def check_liberty():
    written = read(f"{options.views}/uoq_func.sdc")
    delays = sdc_delays(written)
    loads = dict((port, float(value)) for value, port in re.findall(r"^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]$", written, flags=re.M))
    # The check constraints are the written functional ones without drivers,
    # port budgets and uncertainty, with each probed port at 0 on its clock edge.
    dropped = ("set_driving_cell ", "set_input_delay ", "set_output_delay ", "set_clock_uncertainty ")
    kept = [line for line in written.splitlines() if not line.startswith(dropped)]
    commands = {"input": [], "output": []}
    probes = []
    for clock, (inputs, outputs) in PROBES.items():
        for port in inputs + outputs:
            if port not in delays or delays[port][1] != clock:
                fail(f"uoq_func.sdc has no delay for {port} on {clock}")
            direction, clock, fall = delays[port]
            kept.append(f"set_{direction}_delay 0 -clock [get_clocks {{{clock}}}]{fall} [get_ports {{{port}}}]")
            path = f"-from [get_ports {{{port}}}] -to [get_clocks {{{clock}}}]" if direction == "input" else f"-from [get_clocks {{{clock}}}] -to [get_ports {{{port}}}]"
            for side in ("max", "min"):
                commands[direction] += [f'puts "CHECK BEGIN {port} {side}"', f"report_checks {path} -path_delay {side} -format full -digits 3", 'puts "CHECK END"']
            probes.append((direction, port, clock))
    # The models carry the derates in their setup and hold times and leave
    # them off their clock-to-output arcs, which the level above derates, so
    # the outputs are timed without them.
    commands = commands["input"] + ["unset_timing_derate"] + commands["output"] + ['puts "CHECK DONE"']
    sdc = f"{options.work}/model_check.sdc"
    os.makedirs(options.work, exist_ok=True)
    with open(sdc, "w") as stream:
        stream.write("\n".join(kept) + "\n")

    for corner in CORNERS:
        path = f"{options.views}/uoq_{corner}.lib"
        library = parse_liberty(path)
        cells = [group for group in library["groups"] if group["type"] == "cell"]
        if library["args"] != [f"uoq_{corner}"] or len(cells) != 1 or cells[0]["args"] != ["uoq"]:
            differ(f"{path} is not library uoq_{corner} with the one cell uoq")
            continue
        cell = cells[0]
        kit = parse_kit_corner(corner)
        for key in ("nom_voltage", "nom_temperature"):
            if float(library["attrs"].get(key, "nan")) != kit[key]:
                differ(f"{path}: {key} {library['attrs'].get(key)} is not the kit's {kit[key]:g} at {corner}")
        supplies = {group["args"][0]: group["attrs"].get("pg_type") for group in cell["groups"] if group["type"] == "pg_pin"}
        if supplies != {"VDD": "primary_power", "VSS": "primary_ground"}:
            differ(f"{path}: pg_pin groups are {supplies}, not VDD primary_power and VSS primary_ground")
        maps = {entry[0] for entry in library["attrs"].get("voltage_map", [])}
        if not {"VDD", "VSS"} <= maps:
            differ(f"{path}: voltage_map lacks VDD or VSS")
        pins = [group for group in cell["groups"] if group["type"] == "pin"]
        pins += [pin for bus in cell["groups"] if bus["type"] == "bus" for pin in bus["groups"] if pin["type"] == "pin"]
        unrelated = [pin["args"][0] for pin in pins if pin["attrs"].get("related_power_pin") != "VDD" or pin["attrs"].get("related_ground_pin") != "VSS"]
        if unrelated:
            differ(f"{path}: {len(unrelated)} pins lack related_power_pin VDD or related_ground_pin VSS, such as {unrelated[0]}")

        reports = blocks(session(f"model_{corner}", [corner], sdc, commands, strict=False))
        compared = 0
        for direction, port, clock in probes:
            timer = {}
            for side in ("max", "min"):
                timer[side] = path_times(reports.get(f"{port} {side}"), f"{corner} {port} {side}")
            if direction == "input":
                for side, check in (("max", "setup"), ("min", "hold")):
                    launch, capture, arrival, slack = timer[side]
                    margin = capture[1] - launch[1] - slack if side == "max" else launch[1] - capture[1] - slack
                    kind = f"{check}_{'rising' if capture[0] == 'rise' else 'falling'}"
                    model = model_value(library, cell, port, clock, {kind}, False, max).get(kind)
                    compared += compare(corner, port, f"{check} to {clock} {capture[0]}", model, margin)
            else:
                for side, early, pick in (("max", False, max), ("min", True, min)):
                    launch, capture, arrival, slack = timer[side]
                    kind = f"{'rising' if launch[0] == 'rise' else 'falling'}_edge"
                    model = model_value(library, cell, port, clock, {kind}, early, pick, loads.get(port, 0.0)).get(kind)
                    compared += compare(corner, port, f"{'late' if side == 'max' else 'early'} clock-to-output from {clock} {launch[0]}", model, arrival - launch[1])
        print(f"liberty {corner}: {compared} port figures compared, supplies and corner checked")


def parse_kit_corner(corner):
    files = os.environ.get(f"{corner}_LIB_FILES", "").split()
    if not files:
        fail(f"{corner}_LIB_FILES is not set, so the corner's kit libraries are unknown")
    text = read(files[0])
    found = {key: re.search(rf"^\s*{key}\s*:\s*([-0-9.]+)\s*;", text, flags=re.M) for key in ("nom_voltage", "nom_temperature")}
    if not all(found.values()):
        fail(f"{files[0]}: no nom_voltage or nom_temperature")
    return {key: float(match.group(1)) for key, match in found.items()}


def path_times(text, what):
    if text is None or "No paths found" in text:
        fail(f"no timing path for {what}")
    edges = re.findall(r"^\s*[-\d.]+\s+([-\d.]+)\s+clock \S+?('?) \((rise|fall) edge\)", text, flags=re.M)
    arrival = re.search(r"^\s*([-\d.]+)\s+data arrival time", text, flags=re.M)
    slack = re.search(r"^\s*([-\d.]+)\s+slack \((?:MET|VIOLATED)\)", text, flags=re.M)
    if len(edges) != 2 or not arrival or not slack:
        fail(f"cannot read the timing path for {what}")
    # A primed clock is the inverted one, so its rise is the port's fall.
    flip = {"rise": "fall", "fall": "rise"}
    launch, capture = ((flip[edge] if prime else edge, float(time)) for time, prime, edge in edges)
    return launch, capture, float(arrival.group(1)), float(slack.group(1))


def compare(corner, port, what, model, timer):
    if model is None:
        differ(f"model {corner} has no {what} arc for {port}")
        return 0
    # A model that asks for more setup or hold, or gives a later late output
    # or an earlier early one, is safe for the level above, so it may stray
    # further on that side.
    gap = model - timer
    pessimism = -gap if what.startswith("early") else gap
    print(f"  {corner} {port:14} {what:40} model {model:9.2f} timer {timer:9.2f} ps")
    if pessimism < -options.model_ps or pessimism > options.model_pessimism_ps:
        side = "optimistic" if pessimism < 0 else "pessimistic"
        differ(f"model {corner} {port} {what}: {model:.2f} ps, the timer gives {timer:.2f} ps ({side})")
    return 1


# SDC
def worst_slacks(output, what):
    found = {}
    for key, text in blocks(output).items():
        if key == "unconstrained":
            count = re.search(r"There are (\d+) unconstrained endpoints", text)
            found[key] = int(count.group(1)) if count else 0
            continue
        slacks = [float(value) for value in re.findall(r"\s([-\d.]+) \((?:MET|VIOLATED)\)$", text, flags=re.M)]
        if not slacks:
            fail(f"cannot read the worst slack of {what} {key}")
        found[key] = min(slacks)
    return found


def check_sdc():
    commands = []
    for corner in CORNERS:
        for side in ("max", "min"):
            commands += [f'puts "CHECK BEGIN {corner} {side}"', f"report_checks -path_delay {side} -scenes {corner} -group_path_count 1 -format end -digits 3", 'puts "CHECK END"']
    commands.append('puts "CHECK DONE"')
    for mode in MODES:
        path = f"{options.views}/uoq_{mode}.sdc"
        text = read(path)
        # The written file must stand alone: no sourced procedures, no tree flag.
        commands_used = {line.split()[0] for line in text.splitlines() if line.strip() and not line.startswith("#")}
        procedures = [word for word in ("at_mean_arrival", "mean_clock_arrival", "clock_arrival", "clock_tree_built") if word in text]
        if "source" in commands_used or procedures:
            differ(f"{path} sources a file or uses a sourced procedure: {' '.join(procedures) or 'source'}")
        references = set(re.findall(r"-reference_pin \[get_pins \{(\S+)\}\]", text))
        own = worst_slacks(session(f"sdc_{mode}_own", CORNERS, f"{options.sdc_stem}{mode}.sdc", commands, strict=True), f"{mode} own")
        alone = worst_slacks(session(f"sdc_{mode}_written", CORNERS, path, commands, strict=True), f"{mode} written")
        if alone.pop("unconstrained", None) != own.pop("unconstrained", None):
            differ(f"{path} leaves another number of endpoints unconstrained than the mode's own SDC")
        for key in (f"{corner} {side}" for corner in CORNERS for side in ("max", "min")):
            written, reference = alone.get(key, float("nan")), own.get(key, float("nan"))
            print(f"  {mode:8} {key:7} written {written:9.3f} own {reference:9.3f} ps")
            if not abs(written - reference) <= options.slack_ps:
                differ(f"{path}: worst {key} slack {written:.3f} ps where the mode's own SDC gives {reference:.3f} ps")
        print(f"sdc {mode}: read alone in a fresh session, {len(references)} reference pins, worst slacks at {' '.join(CORNERS)} compared")


# SCAN
def parse_netlist(path):
    text = re.sub(r"//[^\n]*", "", read(path))
    loads = defaultdict(list)
    cells = {}
    outputs = set()
    for kind, names in re.findall(r"^\s*output\s+(?:\[(\d+):0\]\s+)?(\S+?);", text, flags=re.M):
        outputs |= {names} if not kind else {f"{names}[{bit}]" for bit in range(int(kind) + 1)}
    for cell, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", text, flags=re.M | re.S):
        if cell in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^\s()]+)\s*\)", body)}
        cells[name.lstrip("\\")] = (cell, pins)
        for pin, net in pins.items():
            loads[net].append((name.lstrip("\\"), pin))
    if not cells:
        fail(f"{path}: no cell instances")
    return cells, loads, outputs


def trace(cells, loads, outputs, chain):
    # From the scan-in port, each step follows buffers and inverters to the
    # next scan input, lockup latch or the scan-out port.
    steps = []
    net = f"scan_in[{chain}]"
    inverted = 0
    for _ in range(100000):
        frontier = [(net, inverted, 0)]
        found = []
        while frontier:
            current, parity, depth = frontier.pop()
            if current in outputs and current.startswith("scan_out["):
                found.append(("out", current, parity))
            for name, pin in loads.get(current, []):
                cell, pins = cells[name]
                if cell.startswith("SDFH") and pin == "SI":
                    found.append(("flop", name, parity))
                elif cell.startswith("DLL") and pin == "D":
                    found.append(("latch", name, parity))
                elif pin == "A" and re.match(r"(BUF|HB\d|INV)", cell) and "Y" in pins and depth < 16:
                    frontier.append((pins["Y"], parity ^ cell.startswith("INV"), depth + 1))
        if len(found) != 1:
            fail(f"chain {chain}: after {len(steps)} cells the netlist shows {len(found)} next scan cells: {found[:3]}")
        kind, name, parity = found[0]
        steps.append((kind, name, parity))
        if kind == "out":
            return steps
        cell, pins = cells[name]
        net = pins["QN"] if kind == "flop" else pins["Q"]
        inverted = 1 if kind == "flop" else 0
    fail(f"chain {chain} does not reach scan_out[{chain}]")


def check_scan():
    chain_file = f"{options.views}/uoq_scan_chains.txt"
    chains = {}
    members = defaultdict(list)
    for number, line in enumerate(read(chain_file).splitlines(), 1):
        fields = line.split()
        if line.startswith("#"):
            continue
        if fields[:1] == ["chain"] and len(fields) == 6:
            chains[int(fields[1])] = fields[2:]
        elif len(fields) == 5 and fields[2] in ("flop", "latch"):
            members[int(fields[0])].append((fields[2], fields[3]))
        else:
            fail(f"{chain_file}:{number}: cannot read line: {line}")
    stil = read(f"{options.views}/uoq_scan.stil")
    scan_chains = {}
    for name, body in re.findall(r'ScanChain "chain(\d+)" \{(.*?)\n  \}', stil, flags=re.S):
        fields = dict(re.findall(r"^\s*(ScanLength|ScanIn|ScanOut|ScanInversion) \"?([^\";]+)\"?;", body, flags=re.M))
        cells = re.findall(r'(!?)\s*"([^"]+)"', body.split("ScanCells", 1)[-1])
        if len(fields) != 4 or "ScanCells" not in body:
            fail(f"uoq_scan.stil: cannot read ScanChain chain{name}")
        scan_chains[int(name)] = (fields, cells)
    netlist = parse_netlist(f"{options.views}/uoq.v")
    if sorted(chains) != sorted(members) or sorted(chains) != sorted(scan_chains) or not chains:
        fail("the chain file and the STIL file name different chains")
    flops = latches = 0
    for chain in sorted(chains):
        steps = trace(*netlist, chain)
        traced = [(kind, name) for kind, name, parity in steps[:-1]]
        if steps[-1][1] != f"scan_out[{chain}]":
            differ(f"chain {chain} ends at {steps[-1][1]} in the netlist")
        if chains[chain][:2] != [f"scan_in[{chain}]", f"scan_out[{chain}]"] or members[chain] != traced:
            first = next((index for index, pair in enumerate(zip(members[chain], traced)) if pair[0] != pair[1]), min(len(members[chain]), len(traced)))
            differ(f"chain {chain}: the chain file parts from the netlist at position {first}")
            continue
        if [int(chains[chain][2]), int(chains[chain][3])] != [sum(kind == "flop" for kind, name in traced), sum(kind == "latch" for kind, name in traced)]:
            differ(f"chain {chain}: the chain file's counts do not match its cells")
        # Inversion of each scan cell against the one before it.
        expected = []
        parity = 0
        for kind, name, step_parity in steps:
            parity ^= step_parity
            if kind in ("flop", "out"):
                expected.append((parity, name))
                parity = 0
        fields, cells = scan_chains[chain]
        flop_cells = [(1 if bang else 0, name) for bang, name in cells]
        total = sum(flag for flag, name in expected) % 2
        if (fields["ScanIn"], fields["ScanOut"]) != (f"scan_in[{chain}]", f"scan_out[{chain}]") or int(fields["ScanLength"]) != len(expected) - 1:
            differ(f"uoq_scan.stil chain{chain}: ports or length differ from the netlist")
        elif flop_cells != expected[:-1] or int(fields["ScanInversion"]) != total:
            differ(f"uoq_scan.stil chain{chain}: cells or inversions differ from the netlist")
        flops += len(expected) - 1
        latches += sum(kind == "latch" for kind, name in traced)
    print(f"scan: {len(chains)} chains with {flops} flops and {latches} lockup latches traced in uoq.v against the chain file and the STIL file")


for part, check in (("files", check_files), ("abstract", check_abstract), ("liberty", check_liberty), ("sdc", check_sdc), ("scan", check_scan)):
    if part in options.only:
        check()
if problems:
    fail(f"{len(problems)} differences between the views and the layout")
print(f"PASS check_views: {' '.join(options.only)} agree with the layout")
