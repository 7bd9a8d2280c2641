#!/usr/bin/env python3
"""Count hold endpoints under a margin in sign-off's timing facts, by mode, corner and class."""

import argparse
import collections
import pathlib
import sys

MODES = ["func", "shift", "capture", "mbist", "tap"]
CORNERS = ["SS", "TT", "FF"]
CLASSES = ["input port", "output port", "scan shift", "register", "macro input"]
CHECKS = {"hold", "removal", "output hold"}


def classify(check, endpoint, startpoint, macros):
    if check == "output hold":
        return "output port"
    if "/" not in startpoint:
        return "input port"
    if endpoint.split("/")[0] in macros:
        return "macro input"
    if endpoint.endswith("/SI") or endpoint.startswith("scan_lockup_") or startpoint.startswith("scan_lockup_"):
        return "scan shift"
    return "register"


def read_facts(path):
    macros = set()
    slacks = []
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "macro_pin":
            macros.add(fields[1].split("/")[0])
        elif fields[0] == "slack" and fields[1] == "min":
            if len(fields) != 7 or fields[2] not in CHECKS:
                sys.exit(f"FAIL hold_table: {path}: unparsed slack line: {line[:120]}")
            slacks.append((fields[2], float(fields[4]), fields[5], fields[6]))
    if not slacks:
        sys.exit(f"FAIL hold_table: {path}: no hold slack rows")
    return macros, slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", type=pathlib.Path, help="sign-off's timing folder (MODE/CORNER/sta.tsv)")
    parser.add_argument("--margin-ps", type=float, default=10.0)
    parser.add_argument("--list", type=pathlib.Path, help="write every endpoint under the margin here")
    args = parser.parse_args()
    margin = args.margin_ps / 1000.0

    rows = []
    listed = []
    for mode in MODES:
        for corner in CORNERS:
            path = args.timing / mode / corner / "sta.tsv"
            if not path.is_file():
                sys.exit(f"FAIL hold_table: {path} is missing")
            macros, slacks = read_facts(path)
            counts = collections.Counter()
            worst = {}
            for check, slack, endpoint, startpoint in slacks:
                kind = classify(check, endpoint, startpoint, macros)
                worst[kind] = min(worst.get(kind, slack), slack)
                if slack < margin:
                    counts[kind] += 1
                    listed.append(f"{mode}\t{corner}\t{kind}\t{slack * 1000:.2f}\t{endpoint}\t{startpoint}")
            rows.append((mode, corner, len(slacks), counts, worst))

    header = ["Mode", "Corner", "Endpoints"] + [name.capitalize() for name in CLASSES] + ["All", "Worst (ps)"]
    table = []
    for mode, corner, total, counts, worst in rows:
        cells = [mode, corner, str(total)] + [str(counts[name]) for name in CLASSES]
        cells += [str(sum(counts.values())), f"{min(worst.values()) * 1000:.1f}"]
        table.append(cells)
    widths = [max(len(row[column]) for row in [header] + table) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(f"Hold endpoints under +{args.margin_ps:g} ps")
    print()
    print(rule)
    print("  ".join(name.ljust(width) for name, width in zip(header, widths)))
    print(rule)
    for row in table:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)))
    print(rule)
    if args.list:
        args.list.write_text("\n".join(listed) + "\n")


if __name__ == "__main__":
    main()
