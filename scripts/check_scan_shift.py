#!/usr/bin/env python3
import argparse
import os
import re
import sys

from bench import BenchError, require, run

CHAINS = 24

parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a netlist.")
parser.add_argument("--simulator", required=True, help="simulator command; sources and plusargs follow it")
parser.add_argument("--cells", required=True, help="cell models")
parser.add_argument("--macro", default="model/fakeregfile_64x64.v")
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True, help="chain file of the layout flow")
parser.add_argument("--log", required=True)
parser.add_argument("--vcd", help="activity of the last shift cycles, written only when every chain passes")
parser.add_argument("--timeout", type=int, default=900)
options = parser.parse_args()

# CHAIN FILE
# Lines are: chain position kind instance clock. Positions of a chain run
# from 0 without gaps.
def read_chains(path):
    require(path)
    members = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if (len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit()
                    or fields[2] not in ("flop", "latch") or fields[4] not in ("clk", "apb_pclk")):
                raise BenchError(f"{path}:{number}: cannot read line: {line.rstrip()}")
            members.setdefault(int(fields[0]), []).append((int(fields[1]), fields[2], fields[4]))
    if sorted(members) != list(range(CHAINS)):
        raise BenchError(f"{path}: chains {sorted(members)}, expected 0 to {CHAINS - 1}")
    for chain, elements in members.items():
        if sorted(position for position, _, _ in elements) != list(range(len(elements))):
            raise BenchError(f"{path}: positions of chain {chain} are not 0 to {len(elements) - 1}")
    return members


try:
    chains = read_chains(options.chains)
    flops = {chain: sum(kind == "flop" for _, kind, _ in elements) for chain, elements in chains.items()}
    latches = {chain: sum(kind == "latch" for _, kind, _ in elements) for chain, elements in chains.items()}

    plusargs = [f"+chain_length_{chain}={flops[chain]}" for chain in range(CHAINS)]
    vcd = options.vcd
    if vcd:
        if os.path.exists(vcd):
            os.remove(vcd)
        plusargs.append(f"+vcd={vcd}")
    sources = [options.cells, options.netlist, options.macro, "tests/scan_shift_tb.sv"]
    lines, seconds = run(options.simulator, sources, plusargs, options.log, "SCAN", options.timeout)

    measured = {}
    for line in lines:
        match = re.fullmatch(r"SCAN chain (\d+) length (\d+) PASS", line)
        if match:
            measured[int(match.group(1))] = int(match.group(2))
    if sorted(measured) != list(range(CHAINS)):
        raise BenchError(f"SCAN: the bench reported chains {sorted(measured)}, expected all {CHAINS}")
    if vcd and not os.path.isfile(vcd):
        raise BenchError(f"SCAN: no activity file {vcd}")
except BenchError as error:
    if options.vcd and os.path.exists(options.vcd):
        os.remove(options.vcd)
    print(f"FAIL check_scan_shift: {error}")
    sys.exit(1)

# REPORT
# Every flop inverts, so a chain with an odd number of flops returns the
# complement of what entered it. Lockup latches add no cycle.
print(f"{'chain':>5} {'flops':>6} {'latches':>8} {'measured':>9} {'inverts':>8}")
for chain in range(CHAINS):
    print(f"{chain:>5} {flops[chain]:>6} {latches[chain]:>8} {measured[chain]:>9} {'yes' if flops[chain] % 2 else 'no':>8}")
lengths = sorted(flops.values())
print(f"PASS check_scan_shift: {CHAINS} chains of {lengths[0]} to {lengths[-1]} flops shift as the chain file "
      f"says on {options.netlist} ({sum(flops.values())} flops, {sum(latches.values())} lockup latches, {seconds:.0f} s)")
