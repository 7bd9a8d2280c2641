#!/usr/bin/env python3
import argparse
import hashlib
import json
import math
import sys
import tomllib

# The requirement is 3% static drop per rail at 1.25 times the larger of the
# workload and scan-shift power. Drop is linear in current, so the drop that
# sign-off measures at the workload's power is scaled by the power ratio.
LIMIT_PCT = 3.0
MARGIN = 1.25
SHIFT_KEYS = {"shift_power_mw", "macro_liberty_mw", "macros", "parasitics", "annotated_pins", "pins"}

parser = argparse.ArgumentParser(description="Static IR drop at 1.25 times the scan-shift power.")
parser.add_argument("--report", required=True, help="sign-off report with ir_drop_pct and power_mw")
parser.add_argument("--shift-power", required=True, help="shift power written by scripts/shift_power.tcl")
parser.add_argument("--limits", default="signoff/uoq.limits.toml")
parser.add_argument("--def", dest="layout", help="DEF of the shift power, held to the report's own inputs")
options = parser.parse_args()


def fail(message):
    print(f"FAIL check_shift_ir: {message}")
    sys.exit(1)


def positive(value, what):
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value) or value <= 0:
        fail(f"{what} is {value!r}, not a positive number")
    return float(value)


# MACRO POWER
# Sign-off adds a fixed power to each macro on top of its Liberty figure, and
# the shift figure gets the same addition.
try:
    with open(options.limits, "rb") as stream:
        limits = tomllib.load(stream)
    macro_mw = positive(limits["power"]["macro_mw"]["fakeregfile_64x64"], "the macro power of the limits")
except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
    fail(f"cannot read the macro power from {options.limits}: {error!r}")

# SHIFT POWER
shift = {}
try:
    with open(options.shift_power) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 2 or fields[0] not in SHIFT_KEYS or fields[0] in shift:
                fail(f"{options.shift_power}:{number}: cannot read line: {line.rstrip()}")
            shift[fields[0]] = fields[1]
except OSError as error:
    fail(f"cannot read {options.shift_power}: {error}")
if set(shift) != SHIFT_KEYS:
    fail(f"{options.shift_power} lacks {sorted(SHIFT_KEYS - set(shift))}")
try:
    cells_mw = positive(float(shift["shift_power_mw"]), "the shift power")
    macros = int(shift["macros"])
except ValueError as error:
    fail(f"{options.shift_power}: {error}")
if macros < 0:
    fail(f"{options.shift_power}: {macros} macros")
shift_mw = cells_mw + macros * macro_mw

# WORKLOAD DROP
try:
    with open(options.report) as stream:
        report = json.load(stream)
except (OSError, json.JSONDecodeError) as error:
    fail(f"no sign-off figures: cannot read {options.report}: {error}")
figures = report.get("figures") if isinstance(report, dict) else None
if not isinstance(figures, dict) or "ir_drop_pct" not in figures or "power_mw" not in figures:
    fail(f"{options.report} has no figures ir_drop_pct and power_mw; sign-off's power and ir checks must run first")
workload_drop = positive(figures["ir_drop_pct"], "ir_drop_pct")
workload_mw = positive(figures["power_mw"], "power_mw")

# The report keeps a hash of each file that it read. A report of another
# layout than the one of the shift power fails.
if options.layout:
    inputs = report.get("inputs", {})
    if options.layout in inputs:
        try:
            with open(options.layout, "rb") as stream:
                digest = hashlib.sha256(stream.read()).hexdigest()
        except OSError as error:
            fail(f"cannot read {options.layout}: {error}")
        if digest != inputs[options.layout]:
            fail(f"{options.report} was made on another {options.layout} than the one of the shift power")
    else:
        print(f"note: {options.report} does not name {options.layout}, so their match is unchecked")

drop = workload_drop * MARGIN * shift_mw / workload_mw
print(f"workload: {workload_mw:.3f} mW, worst rail drop {workload_drop:.3f}% ({options.report})")
print(f"shift: {cells_mw:.3f} mW from the shift activity + {macros} x {macro_mw:g} mW for the macros = {shift_mw:.3f} mW"
      f" (parasitics {shift['parasitics']}, {shift['annotated_pins']} of {shift['pins']} pins annotated)")
print(f"drop at {MARGIN} x shift power = {workload_drop:.3f}% x {MARGIN} x {shift_mw:.3f} / {workload_mw:.3f} = {drop:.3f}%")
verdict = "PASS" if drop <= LIMIT_PCT else "FAIL"
print(f"{verdict} check_shift_ir: {drop:.3f}% at {MARGIN} x scan-shift power (at most {LIMIT_PCT:g}% per rail)")
sys.exit(0 if verdict == "PASS" else 1)
