#!/usr/bin/env python3
import argparse
import sys

from bench import BenchError, run

parser = argparse.ArgumentParser(description="Four-state reset simulation of the RTL or a netlist.")
parser.add_argument("--simulator", required=True, help="simulator command; sources and plusargs follow it")
parser.add_argument("--cells", required=True, help="cell models, which also give the RTL its clock gate cell")
parser.add_argument("--macro", default="model/fakeregfile_64x64.v")
parser.add_argument("--log", required=True)
parser.add_argument("--timeout", type=int, default=600)
parser.add_argument("design", nargs="+", help="RTL files or one netlist")
options = parser.parse_args()

try:
    sources = [options.cells] + options.design + [options.macro, "tests/reset_x_tb.sv"]
    lines, seconds = run(options.simulator, sources, [], options.log, "RESET X", options.timeout)
    known = [line.split()[2] for line in lines if line.endswith(" PASS known")]
    if len(known) != 13:
        raise BenchError(f"RESET X: {len(known)} outputs reported known, expected 13")
except BenchError as error:
    print(f"FAIL check_reset_x: {error}")
    sys.exit(1)

design = options.design[0] if len(options.design) == 1 else f"{len(options.design)} RTL files"
print(f"PASS check_reset_x: {len(known)} control outputs ({known[0]} to {known[-1]}) known after reset from all-X"
      f" on {design} ({seconds:.0f} s)")
