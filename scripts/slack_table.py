#!/usr/bin/env python3
"""Count setup or hold endpoints under a margin in sign-off's timing facts, by mode, corner and path class."""

import argparse
import collections
import pathlib
import sys

MODES = ["func", "shift", "capture", "mbist", "tap"]
CORNERS = ["SS", "TT", "FF"]
CLASSES = ["macro input", "macro output", "window and compactor", "decode input", "rename output",
           "fill bus", "APB and TAP", "scan shift", "other port", "other register"]
CHECKS = {
    "setup": ("max", {"setup", "output setup", "recovery", "latch setup"}),
    "hold": ("min", {"hold", "output hold", "removal"}),
}


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else ""


def classify(endpoint, startpoint, macros):
    start_port = "/" not in startpoint
    end_port = "/" not in endpoint
    ends = [name for name in (startpoint if start_port else "", endpoint if end_port else "") if name]
    if instance(endpoint) in macros:
        return "macro input"
    if instance(startpoint) in macros:
        return "macro output"
    if start_port and startpoint.startswith("dec_") or end_port and endpoint.startswith("dec_"):
        return "decode input"
    if end_port and endpoint.startswith("ren_") or start_port and startpoint.startswith("ren_"):
        return "rename output"
    if any(name.startswith("fill_") for name in ends):
        return "fill bus"
    if any(name.startswith(("apb_", "tap_")) for name in ends):
        return "APB and TAP"
    if ends:
        return "other port"
    if endpoint.endswith("/SI") or "scan_lockup_" in endpoint or "scan_lockup_" in startpoint:
        return "scan shift"
    if endpoint.startswith(("u_queue.u_window.", "u_queue.u_compactor.")):
        return "window and compactor"
    if endpoint.startswith(("u_apb.", "u_tap.")):
        return "APB and TAP"
    return "other register"


def read_facts(path, side, kinds):
    macros = set()
    slacks = []
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "macro_pin":
            macros.add(instance(fields[1]))
        elif fields[0] == "slack" and fields[1] == side:
            if len(fields) != 7:
                sys.exit(f"FAIL slack_table: {path}: unparsed slack line: {line[:120]}")
            if fields[2] in kinds:
                slacks.append((float(fields[4]), fields[5], fields[6]))
    if not slacks:
        sys.exit(f"FAIL slack_table: {path}: no {side} slack rows")
    return macros, slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", type=pathlib.Path, help="sign-off's timing folder (MODE/CORNER/sta.tsv)")
    parser.add_argument("--check", choices=sorted(CHECKS), required=True)
    parser.add_argument("--margin-ps", type=float, default=0.0)
    parser.add_argument("--corners", default=" ".join(CORNERS))
    parser.add_argument("--list", type=pathlib.Path, help="write every endpoint under the margin here")
    args = parser.parse_args()
    side, kinds = CHECKS[args.check]
    margin = args.margin_ps / 1000.0

    rows = []
    listed = []
    for mode in MODES:
        for corner in args.corners.split():
            path = args.timing / mode / corner / "sta.tsv"
            if not path.is_file():
                sys.exit(f"FAIL slack_table: {path} is missing")
            macros, slacks = read_facts(path, side, kinds)
            counts = collections.Counter()
            worst = {}
            for slack, endpoint, startpoint in slacks:
                kind = classify(endpoint, startpoint, macros)
                worst[kind] = min(worst.get(kind, slack), slack)
                if slack < margin:
                    counts[kind] += 1
                    listed.append(f"{mode}\t{corner}\t{kind}\t{slack * 1000:.2f}\t{endpoint}\t{startpoint}")
            rows.append((mode, corner, len(slacks), counts, worst))

    used = [name for name in CLASSES if any(name in worst for _, _, _, _, worst in rows)]
    header = ["Mode", "Corner", "Endpoints"] + used + ["All", "Worst (ps)"]
    table = []
    for mode, corner, total, counts, worst in rows:
        cells = [mode, corner, str(total)] + [str(counts[name]) for name in used]
        cells += [str(sum(counts.values())), f"{min(worst.values()) * 1000:.1f}"]
        table.append(cells)
    widths = [max(len(row[column]) for row in [header] + table) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(f"{args.check.capitalize()} endpoints under {args.margin_ps:+g} ps")
    print()
    print(rule)
    print("  ".join(name.ljust(width) for name, width in zip(header, widths)))
    print(rule)
    for row in table:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)))
    print(rule)
    worst_by_class = {}
    for _, _, _, _, worst in rows:
        for name, slack in worst.items():
            worst_by_class[name] = min(worst_by_class.get(name, slack), slack)
    print()
    print("Worst slack by class (ps): " + ", ".join(f"{name} {worst_by_class[name] * 1000:.1f}" for name in used))
    if args.list:
        args.list.write_text("\n".join(listed) + "\n")


if __name__ == "__main__":
    main()
