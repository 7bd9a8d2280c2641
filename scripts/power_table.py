#!/usr/bin/env python3
"""Print power by group and IR drop from sign-off reports as an RST table."""

import argparse
import json
import pathlib
import re
import sys

GROUPS = ["clock", "sequential", "combinational", "macro", "leakage"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="LABEL:WINDOW:path/to/report.json")
    args = parser.parse_args()

    rows = []
    for entry in args.reports:
        label, window, path = entry.split(":", 2)
        path = pathlib.Path(path)
        if not path.is_file():
            sys.exit(f"FAIL power_table: no report {path}")
        report = json.loads(path.read_text())
        figures = report.get("figures", {})
        names = ["power_mw"] + [f"{group}_power_mw" for group in GROUPS]
        missing = [name for name in names if name not in figures]
        if missing:
            sys.exit(f"FAIL power_table: {path} lacks {', '.join(missing)}")
        cells = [label, window] + [f"{figures[name]:.2f}" for name in names]
        # The drop of each rail stands in the ir check's items, such as
        # 'drop/VDD' with '2.0819 % (at most 2.4), ...'.
        ir = report.get("checks", {}).get("ir")
        for rail in ("VDD", "VSS"):
            if ir is None:
                cells.append("not run")
                continue
            texts = [item.get("text", "") for item in ir.get("items", []) if item.get("name") == f"drop/{rail}"]
            if len(texts) != 1 or not re.match(r"^[\d.]+ %", texts[0]):
                sys.exit(f"FAIL power_table: {path} has no drop of {rail} in its ir check")
            cells.append(f"{float(texts[0].split()[0]):.3f}")
        rows.append(cells)

    header = ["Database", "Window", "Total mW"] + [f"{group.capitalize()} mW" for group in GROUPS] + ["VDD drop %", "VSS drop %"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
