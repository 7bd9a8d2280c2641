#!/usr/bin/env python3
import argparse
import sys

from bench import BenchError, run

parser = argparse.ArgumentParser(description="Memory BIST through the TAP on a netlist, with planted faults.")
parser.add_argument("--simulator", required=True, help="simulator command; sources and plusargs follow it")
parser.add_argument("--cells", required=True, help="cell models")
parser.add_argument("--macro", default="model/fakeregfile_64x64.v")
parser.add_argument("--log-prefix", required=True)
parser.add_argument("--timeout", type=int, default=900)
parser.add_argument("design", nargs="+", help="one netlist, or the RTL files")
options = parser.parse_args()

# FAULT PLANS
# Stuck bits at both ends of the row and bit ranges, of either value, and
# bridges in a slot bank and in the side bank. Two faults of one run are in
# different banks.
plans = {
    "clean": [],
    "stuck1_bridge_side": ["+sram_stuck_bank=5", "+sram_stuck_row=37", "+sram_stuck_bit=12",
                           "+sram_stuck_value=1", "+sram_bridge_bank=8", "+sram_bridge_bit=40"],
    "stuck0_bridge_slot": ["+sram_stuck_bank=0", "+sram_stuck_row=63", "+sram_stuck_bit=63",
                           "+sram_stuck_value=0", "+sram_bridge_bank=3", "+sram_bridge_bit=0"],
}

sources = [options.cells] + options.design + [options.macro, "tests/mbist_tap_tb.sv"]
failed = 0
for name, plusargs in plans.items():
    log = f"{options.log_prefix}_{name}.log"
    try:
        lines, seconds = run(options.simulator, sources, plusargs, log, "MBIST", options.timeout)
        status = next(line for line in lines if line.startswith("MBIST PASS")).split()[-1]
        print(f"PASS mbist {name}: status {status} as expected ({seconds:.0f} s)")
    except BenchError as error:
        failed += 1
        print(f"FAIL mbist {name}: {error}")

design = options.design[0] if len(options.design) == 1 else f"{len(options.design)} RTL files"
if failed:
    print(f"FAIL check_mbist: {failed} of {len(plans)} runs on {design}")
    sys.exit(1)
print(f"PASS check_mbist: {len(plans)} runs through the TAP on {design}")
