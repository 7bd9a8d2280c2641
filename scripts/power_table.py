#!/usr/bin/env python3
"""Print power by group and IR drop from sign-off reports as an RST table."""

import argparse
import json
import pathlib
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
        ir = figures.get("ir_drop_pct")
        cells = [label, window] + [f"{figures[name]:.2f}" for name in names]
        cells.append("not run" if ir is None else f"{ir:.3f}")
        rows.append(cells)

    header = ["Database", "Window", "Total mW"] + [f"{group.capitalize()} mW" for group in GROUPS] + ["IR drop %"]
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
