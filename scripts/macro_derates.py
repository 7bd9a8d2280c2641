#!/usr/bin/env python3
import argparse
import gzip
import math
import os
import pathlib
import re
import statistics
import sys
import tempfile

# KIT LIBRARIES
# The cell sets of corner_libs in flow/config.mk, by family, date stamp and suffix.
FAMILIES = [("AO", "211120", ".lib.gz"), ("INVBUF", "220122", ".lib.gz"), ("OA", "211120", ".lib.gz"),
            ("SIMPLE", "211120", ".lib.gz"), ("SEQ", "220123", ".lib")]
THRESHOLDS = ["LVT", "SLVT"]
CORNERS = ["TT", "SS", "FF"]
MACRO = "*/fakeregfile_64x64"

DELAY_TABLES = ("cell_rise", "cell_fall")
CHECK_TABLES = ("rise_constraint", "fall_constraint")
KEPT_GROUPS = {"library", "cell", "pin", "timing", *DELAY_TABLES, *CHECK_TABLES}
ARC_ATTRIBUTES = ("related_pin", "timing_type", "timing_sense", "when", "sdf_cond")

# Share of all delay arcs, slowest at TT first, whose corner spread sets the delay factors.
SLOWEST_SHARE = 0.10

# A check ratio is taken only where TT and the corner both need at least this many ps. The kit's
# check tables cross zero, and below 10 ps a step of a picosecond or two moves a ratio by 20% or more.
CHECK_FLOOR_PS = 10.0

# The register file's own margin in the 900 MHz constraints, which the corner spread multiplies.
BASE_EARLY = 0.90
BASE_LATE = 1.10


class LibertyError(Exception):
    pass


# LIBERTY READER
OPEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{\s*')
CLOSE = re.compile(r'\}\s*;?\s*')
SIMPLE = re.compile(r'(\w+)\s*:\s*("[^"]*"|[^;"{}]*?)\s*(?:;|$)\s*')
COMPLEX = re.compile(r'(\w+)\s*\(((?:"[^"]*"|[^()"])*)\)\s*;?\s*')


class Group:
    __slots__ = ("kind", "name", "attributes", "children")

    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.children = []

    def groups(self, kind):
        return [child for child in self.children if child.kind == kind]


def logical_lines(path):
    opener = gzip.open if path.suffix == ".gz" else open
    in_comment = False
    pending = ""
    first = 0
    with opener(path, "rt") as handle:
        for number, line in enumerate(handle, 1):
            if in_comment:
                end = line.find("*/")
                if end < 0:
                    continue
                line = line[end + 2:]
                in_comment = False
            if "/*" in line:
                line = re.sub(r"/\*.*?\*/", " ", line)
                start = line.find("/*")
                if start >= 0:
                    line = line[:start]
                    in_comment = True
            line = line.strip()
            if not pending:
                first = number
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            line = pending + line
            pending = ""
            if line:
                yield first, line
    if pending or in_comment:
        raise LibertyError(f"{path.name}: file ends inside a continued line or a comment")


# Every statement is parsed, and only the groups that hold timing arcs are kept.
def read_liberty(path):
    if not path.is_file():
        raise LibertyError(f"{path}: no such file")
    top = Group("file", path.name)
    stack = [top]
    try:
        for number, line in logical_lines(path):
            position = 0
            while position < len(line):
                match = OPEN.match(line, position)
                if match:
                    kind = match.group(1)
                    group = None
                    if stack[-1] and kind in KEPT_GROUPS:
                        group = Group(kind, match.group(2).strip().strip('"'))
                        stack[-1].children.append(group)
                    stack.append(group)
                    position = match.end()
                    continue
                match = CLOSE.match(line, position)
                if match:
                    if len(stack) == 1:
                        raise LibertyError(f"{path.name}:{number}: closing brace outside any group")
                    stack.pop()
                    position = match.end()
                    continue
                match = SIMPLE.match(line, position)
                if match and match.end() > position:
                    if stack[-1]:
                        stack[-1].attributes[match.group(1)] = match.group(2).strip('"')
                    position = match.end()
                    continue
                match = COMPLEX.match(line, position)
                if match:
                    if stack[-1]:
                        stack[-1].attributes[match.group(1)] = match.group(2).strip()
                    position = match.end()
                    continue
                raise LibertyError(f"{path.name}:{number}: cannot parse: {line[position:position + 60]}")
    except (OSError, EOFError, UnicodeDecodeError) as error:
        raise LibertyError(f"{path.name}: cannot read: {error}") from None
    if len(stack) != 1:
        raise LibertyError(f"{path.name}: {len(stack) - 1} groups left open at end of file")
    libraries = top.groups("library")
    if len(libraries) != 1:
        raise LibertyError(f"{path.name}: expected one library group, found {len(libraries)}")
    return libraries[0]


def numbers(text, path, what):
    try:
        return [float(value) for row in re.findall(r'"([^"]*)"', text) or [text] for value in row.split(",")]
    except ValueError:
        raise LibertyError(f"{path.name}: {what}: not a list of numbers") from None


# TABLE POINTS
# The point of every table is the middle index of both axes, the same position at every corner.
def middle_point(table, path, what):
    index_1 = numbers(table.attributes.get("index_1", ""), path, what + " index_1")
    index_2 = numbers(table.attributes["index_2"], path, what + " index_2") if "index_2" in table.attributes else [0.0]
    values = numbers(table.attributes.get("values", ""), path, what + " values")
    if len(values) != len(index_1) * len(index_2):
        raise LibertyError(f"{path.name}: {what}: {len(values)} values for a {len(index_1)}x{len(index_2)} table")
    row, column = len(index_1) // 2, len(index_2) // 2
    position = (row, len(index_1), index_1[row], column, len(index_2), index_2[column])
    return position, values[row * len(index_2) + column]


def arc_points(library, path, table_kinds, timing_types):
    points = {}
    for cell in library.groups("cell"):
        for pin in cell.groups("pin"):
            for timing in pin.groups("timing"):
                arc = tuple(timing.attributes.get(name, "") for name in ARC_ATTRIBUTES)
                if timing_types and arc[1] not in timing_types:
                    continue
                for table in timing.children:
                    if table.kind not in table_kinds:
                        continue
                    key = (cell.name, pin.name, *arc, table.kind)
                    while key in points:
                        key = key + ("repeated",)
                    what = f"{cell.name}/{pin.name} from {arc[0]} {arc[1]} {table.kind}"
                    points[key] = middle_point(table, path, what)
    return points


def library_paths(folder, families=FAMILIES):
    for family, stamp, suffix in families:
        for threshold in THRESHOLDS:
            for corner in CORNERS:
                name = f"asap7sc7p5t_{family}_{threshold}_{corner}_nldm_{stamp}{suffix}"
                yield family, threshold, corner, folder / name


def corner_points(folder, families, table_kinds, timing_types=()):
    found = {corner: {} for corner in CORNERS}
    conditions = {}
    for family, threshold, corner, path in library_paths(folder, families):
        library = read_liberty(path)
        unit = library.attributes.get("time_unit")
        if unit != "1ps":
            raise LibertyError(f"{path.name}: time_unit is {unit}, expected 1ps")
        conditions.setdefault(corner, (library.attributes.get("nom_voltage"),
                                       library.attributes.get("nom_temperature")))
        for key, point in arc_points(library, path, table_kinds, timing_types).items():
            found[corner][(family, threshold, *key)] = point
    keys = set(found["TT"])
    for corner in CORNERS[1:]:
        if set(found[corner]) != keys:
            differing = sorted(keys ^ set(found[corner]))
            raise LibertyError(f"TT and {corner} differ in {len(differing)} tables, "
                               f"first {' '.join(differing[0][:4])} {differing[0][-1]}")
    points = {}
    for key in sorted(keys):
        positions = {found[corner][key][0] for corner in CORNERS}
        if len(positions) != 1:
            raise LibertyError(f"{' '.join(key[:4])} {key[-1]}: table axes differ between corners")
        points[key] = {corner: found[corner][key][1] for corner in CORNERS}
    positions = [found["TT"][key][0] for key in keys]
    return points, positions, conditions


def round_up(value):
    return math.ceil(round(value * 100, 6)) / 100


def round_down(value):
    return math.floor(round(value * 100, 6)) / 100


def summary(values):
    return f"min {min(values):.3f}, median {statistics.median(values):.3f}, max {max(values):.3f}"


def axis_summary(positions, axis):
    offset = 0 if axis == 1 else 3
    values = sorted({position[offset + 2] for position in positions})
    sizes = sorted({f"{position[offset] + 1} of {position[offset + 1]}" for position in positions})
    shown = ", ".join(f"{value:g}" for value in values[:4]) + (", ..." if len(values) > 4 else "")
    return f"index_{axis} point {' / '.join(sizes)} ({shown})"


# DELAY SPREAD
def delay_spread(folder):
    delays, positions, conditions = corner_points(folder, FAMILIES, DELAY_TABLES)
    if not delays:
        raise LibertyError("no cell_rise or cell_fall table found")
    for corner in CORNERS:
        voltage, temperature = conditions[corner]
        print(f"{corner}: {voltage} V, {temperature} C")
    if min(values["TT"] for values in delays.values()) <= 0:
        raise LibertyError("a delay at the middle point is not positive at TT")

    tt_delays = sorted((values["TT"] for values in delays.values()), reverse=True)
    threshold = tt_delays[math.ceil(SLOWEST_SHARE * len(tt_delays)) - 1]
    slowest = [values for values in delays.values() if values["TT"] >= threshold]
    print(f"delay: {len(delays)} cell_rise and cell_fall tables, at the middle of both axes")
    print(f"  {axis_summary(positions, 1)} ps input slew")
    print(f"  {axis_summary(positions, 2)} fF load")
    print(f"  slowest {SLOWEST_SHARE:.0%}: {len(slowest)} arcs with TT delay >= {threshold:.2f} ps "
          f"(TT {summary([values['TT'] for values in slowest])} ps)")
    for label, group in (("all arcs", list(delays.values())), ("slowest", slowest)):
        for corner in ("SS", "FF"):
            print(f"  {label:8s} {corner}/TT: {summary([values[corner] / values['TT'] for values in group])}")
    late = max(values["SS"] / values["TT"] for values in slowest)
    early = min(values["FF"] / values["TT"] for values in slowest)
    return {"ss_delay": late, "ff_delay": early, "slowest": len(slowest), "arcs": len(delays), "threshold": threshold}


# CHECK SPREAD
def check_spread(folder):
    sequential = [family for family in FAMILIES if family[0] == "SEQ"]
    checks, positions, _ = corner_points(folder, sequential, CHECK_TABLES, ("setup_rising", "hold_rising"))
    found = {}
    for check, corner in (("setup_rising", "SS"), ("hold_rising", "FF")):
        tables = [values for key, values in checks.items() if key[5] == check]
        if not tables:
            raise LibertyError(f"no {check} rise_constraint or fall_constraint table in the SEQ libraries")
        usable = [values for values in tables if min(values["TT"], values[corner]) >= CHECK_FLOOR_PS]
        print(f"{check}: {len(tables)} tables, at the middle of both axes")
        print(f"  TT {summary([values['TT'] for values in tables])} ps, "
              f"{sum(values['TT'] <= 0 for values in tables)} at or below zero")
        print(f"  {len(usable)} tables need >= {CHECK_FLOOR_PS:g} ps at both TT and {corner}")
        if not usable:
            raise LibertyError(f"no {check} table needs {CHECK_FLOOR_PS:g} ps at TT and {corner}, so no ratio")
        ratios = [values[corner] / values["TT"] for values in usable]
        print(f"  {corner}/TT: {summary(ratios)}")
        found[check] = (max(ratios), len(usable))
    print(f"  check point: {axis_summary(positions, 1)} ps data slew, {axis_summary(positions, 2)} ps clock slew")
    return {"ss_setup": found["setup_rising"][0], "setup_tables": found["setup_rising"][1],
            "ff_hold": found["hold_rising"][0], "hold_tables": found["hold_rising"][1]}


# FACTORS
def factors(spread):
    ss_delay = round_up(spread["ss_delay"])
    ff_delay = round_down(spread["ff_delay"])
    return {
        "ss_delay": ss_delay,
        "ff_delay": ff_delay,
        "slow_late": round_up(BASE_LATE * ss_delay),
        "fast_early": round_down(BASE_EARLY * ff_delay),
        "slow_setup": max(1.0, round_up(spread["ss_setup"])),
        "fast_hold": max(1.0, round_up(spread["ff_hold"])),
    }


def check_lines(option, factor, ratio, check, corner):
    if factor == 1.0:
        return [f"    # The kit's flops need no more {check} at {corner} than at TT (largest ratio {ratio:.3f}), so the",
                f"    # register file keeps its own {check} time."]
    return [f"    # {check.capitalize()} time by the {corner} spread of the kit's flops",
            f"    set_timing_derate {option} {factor:.2f} [get_lib_cells {MACRO}]"]


def derate_tcl(spread, factor):
    command = f"set_timing_derate {{}} [get_lib_cells {MACRO}]"
    lines = [
        "# Generated by scripts/macro_derates.py from the kit's Liberty. Do not edit by hand.",
        "",
        "# KIT SPREAD",
        f"# The slowest {SLOWEST_SHARE:.0%} of the kit's delay arcs ({spread['slowest']} of {spread['arcs']}, "
        f"at least {spread['threshold']:.2f} ps at TT in the",
        f"# middle of each table) reach {spread['ss_delay']:.3f} times their TT delay at SS and "
        f"{spread['ff_delay']:.3f} times at FF. Where the",
        f"# kit's flops need {CHECK_FLOOR_PS:g} ps or more at both corners, setup grows up to "
        f"{spread['ss_setup']:.3f} times at SS ({spread['setup_tables']} tables)",
        f"# and hold up to {spread['ff_hold']:.3f} times at FF ({spread['hold_tables']} tables). "
        f"Check factors are never below 1.00.",
        "",
        "# CORNER ROLE",
        "# Sign-off names the role of its single corner, and make may still export the flow's CORNERS",
        "# to it, so the role comes first. A session with both corners or none takes both sides.",
        "if {[info exists ::SIGNOFF_ROLE]} {",
        "    set macro_roles [list $::SIGNOFF_ROLE]",
        "} elseif {[info exists ::env(SIGNOFF_ROLE)]} {",
        "    set macro_roles [list $::env(SIGNOFF_ROLE)]",
        "} elseif {[info exists ::env(CORNERS)]} {",
        "    set macro_roles [string map {SS slow TT typical FF fast} $::env(CORNERS)]",
        "} else {",
        "    set macro_roles {slow fast}",
        "}",
        "foreach macro_role $macro_roles {",
        "    if {$macro_role ni {slow typical fast}} {",
        '        error "macro derates: unknown corner role $macro_role"',
        "    }",
        "}",
        "",
        "# REGISTER FILE",
        "# The typical role keeps the margins of the common constraints.",
        "if {\"slow\" in $macro_roles} {",
        f"    # Delays by the SS spread {factor['ss_delay']:.2f} on the {BASE_LATE:.2f} margin",
        "    " + command.format(f"-late -cell_delay {factor['slow_late']:.2f}"),
        *check_lines("-late -cell_check", factor["slow_setup"], spread["ss_setup"], "setup", "SS"),
        "}",
        "if {\"fast\" in $macro_roles} {",
        f"    # Delays by the FF spread {factor['ff_delay']:.2f} on the {BASE_EARLY:.2f} margin",
        "    " + command.format(f"-early -cell_delay {factor['fast_early']:.2f}"),
        *check_lines("-early -cell_check", factor["fast_hold"], spread["ff_hold"], "hold", "FF"),
        "}",
    ]
    return "\n".join(lines) + "\n"


def write_atomic(path, text):
    path.parent.mkdir(parents=True, exist_ok=True)
    handle, temporary = tempfile.mkstemp(dir=path.parent, prefix=path.name + ".")
    with os.fdopen(handle, "w") as stream:
        stream.write(text)
    os.chmod(temporary, 0o644)
    os.replace(temporary, path)


def main():
    parser = argparse.ArgumentParser(description="Derive the register file's corner derates from the kit's Liberty.")
    parser.add_argument("library_folder", type=pathlib.Path, help="the kit's NLDM folder")
    parser.add_argument("output", type=pathlib.Path, help="Tcl file to write")
    options = parser.parse_args()
    missing = [path.name for *_, path in library_paths(options.library_folder) if not path.is_file()]
    if missing:
        print(f"FAIL macro_derates: {options.library_folder} lacks {len(missing)} of the kit's libraries: "
              f"{', '.join(missing)}", file=sys.stderr)
        return 1
    try:
        spread = delay_spread(options.library_folder)
        spread.update(check_spread(options.library_folder))
    except LibertyError as error:
        print(f"FAIL macro_derates: {error}", file=sys.stderr)
        return 1
    factor = factors(spread)
    print(f"factors: SS delay {factor['ss_delay']:.2f}, FF delay {factor['ff_delay']:.2f}, "
          f"SS setup {factor['slow_setup']:.2f}, FF hold {factor['fast_hold']:.2f}")
    if factor["fast_hold"] != round_up(spread["ff_hold"]) or factor["slow_setup"] != round_up(spread["ss_setup"]):
        print("  a check ratio under 1.0 was raised to 1.00, so the typical check is never shrunk")
    print(f"slow: late delay {factor['slow_late']:.2f}, early delay {BASE_EARLY:.2f}, setup {factor['slow_setup']:.2f}")
    print(f"fast: early delay {factor['fast_early']:.2f}, late delay {BASE_LATE:.2f}, hold {factor['fast_hold']:.2f}")
    write_atomic(options.output, derate_tcl(spread, factor))
    print(f"wrote {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
