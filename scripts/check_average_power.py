#!/usr/bin/env python3
"""Hold the clock-gating ECO's average power over the whole workload run to its bound."""

import argparse
import json
import pathlib
import sys


def fail(message):
    print(f"FAIL check_average_power: {message}")
    sys.exit(1)


def average_power(path):
    if not path.is_file():
        fail(f"no sign-off report {path}")
    try:
        report = json.loads(path.read_text())
        check = report["checks"]["power"]
        value = check["figures"]["power_mw"]["value"]
    except (json.JSONDecodeError, KeyError, TypeError) as error:
        fail(f"{path} has no power check with a power_mw figure ({error})")
    if check.get("status") != "pass":
        fail(f"{path}: the power check did not pass ({check.get('status')})")
    if not isinstance(value, (int, float)) or value <= 0:
        fail(f"{path}: power_mw is {value!r}")
    return report.get("name", path.parent.name), float(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, type=pathlib.Path, help="report.json of the released database")
    parser.add_argument("--eco", required=True, type=pathlib.Path, help="report.json of the ECO's database")
    parser.add_argument("--ratio", required=True, type=float, help="largest ECO power as a share of the released")
    parser.add_argument("--bound", required=True, type=float, help="largest ECO power in mW")
    args = parser.parse_args()

    released_name, released = average_power(args.released)
    eco_name, eco = average_power(args.eco)
    limit = min(args.bound, args.ratio * released)
    saving = 100.0 * (1.0 - eco / released)
    line = (f"{eco_name} {eco:.2f} mW against {released_name} {released:.2f} mW, {saving:.1f}% lower, "
            f"limit {limit:.2f} mW (at most {args.bound:.2f} mW and {args.ratio:.2f} of the released)")
    if eco > limit:
        fail(line)
    print(f"PASS check_average_power: {line}")


if __name__ == "__main__":
    main()
