#!/usr/bin/env python3
"""Tables of make clock_gate_timing reports before and after an ECO, in RST.

Each report holds lines 'GATES CORNER MODE LABEL: VALUE'. The first table
gives the macro clock pins' arrival and slew by corner and mode, the second
the worst slack of each path class by corner and mode, before and after.
Fails on a line it cannot read, a missing report, or a corner and mode that
one report has and the other lacks.
"""

import argparse
import collections
import pathlib
import re
import sys

LINE = re.compile(r"^GATES (SS|TT|FF) (\w+) (.+?): (.+)$")
PIN = re.compile(r"^clock pin (\S+)$")
PIN_VALUE = re.compile(r"^arrival (-?[\d.]+|-?inf) ps, slew ([\d.]+) ps$")
PATH_VALUE = re.compile(r"^(-?[\d.]+) ps(?: at (\S+))?$")
CLASSES = ["macro input setup", "macro input hold", "macro output setup", "macro output hold",
           "gate enable setup", "gate enable hold", "block setup", "block hold"]
CORNERS = ["SS", "TT", "FF"]


def read(path):
    path = pathlib.Path(path)
    if not path.is_file():
        sys.exit(f"FAIL gate_timing_table: no report {path}")
    pins = collections.defaultdict(dict)
    paths = collections.defaultdict(dict)
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = LINE.match(line)
        if not match:
            sys.exit(f"FAIL gate_timing_table: {path}:{number} unread: {line}")
        corner, mode, label, value = match.groups()
        pin = PIN.match(label)
        if pin:
            found = PIN_VALUE.match(value)
            if not found:
                sys.exit(f"FAIL gate_timing_table: {path}:{number} unread pin value: {value}")
            arrival = float(found.group(1)) if "inf" not in found.group(1) else None
            pins[(corner, mode)][pin.group(1)] = (arrival, float(found.group(2)))
        elif label in CLASSES:
            if value == "no path":
                paths[(corner, mode)][label] = None
                continue
            found = PATH_VALUE.match(value)
            if not found:
                sys.exit(f"FAIL gate_timing_table: {path}:{number} unread slack: {value}")
            paths[(corner, mode)][label] = (float(found.group(1)), found.group(2))
        else:
            sys.exit(f"FAIL gate_timing_table: {path}:{number} unknown label: {label}")
    return pins, paths


def table(header, rows):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    args = parser.parse_args()
    pins0, paths0 = read(args.before)
    pins1, paths1 = read(args.after)
    if set(paths0) != set(paths1):
        sys.exit(f"FAIL gate_timing_table: corners and modes differ: {sorted(set(paths0) ^ set(paths1))}")
    modes = []
    for _, mode in paths0:
        if mode not in modes:
            modes.append(mode)

    def pin_cell(pins):
        arrivals = [arrival for arrival, _ in pins.values() if arrival is not None]
        slew = max(slew for _, slew in pins.values())
        if not arrivals:
            return "no clock edge", f"{slew:.1f}"
        return f"{min(arrivals):.1f} to {max(arrivals):.1f}", f"{slew:.1f}"

    rows = []
    for corner in CORNERS:
        for mode in modes:
            if (corner, mode) not in pins0:
                continue
            before, after = pin_cell(pins0[(corner, mode)]), pin_cell(pins1[(corner, mode)])
            rows.append([corner, mode, before[0], after[0], before[1], after[1]])
    print("Macro clock pins, 18 a layout (ps)")
    print()
    print(table(["Corner", "Mode", "Arrival before", "Arrival after", "Worst slew before", "Worst slew after"], rows))
    print()

    def slack(entry):
        if entry is None:
            return "no path"
        return f"{entry[0]:+.1f}"

    rows = []
    for corner in CORNERS:
        for mode in modes:
            if (corner, mode) not in paths0:
                continue
            row = [corner, mode]
            for label in CLASSES:
                before = paths0[(corner, mode)].get(label, "absent")
                after = paths1[(corner, mode)].get(label, "absent")
                before = "absent" if before == "absent" else slack(before)
                after = "absent" if after == "absent" else slack(after)
                row.append(f"{before} / {after}")
            rows.append(row)
    print("Worst slack before / after (ps); absent: no gate before the ECO")
    print()
    print(table(["Corner", "Mode"] + [label.replace("macro ", "").replace("gate enable", "enable") for label in CLASSES], rows))


if __name__ == "__main__":
    main()
