#!/usr/bin/env python3
import glob
import os
import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: cell_models.py OUTPUT.v")
output = sys.argv[1]

# KIT MODELS
# The kit ships its cell models for the RVT flavour only. The netlist uses the
# LVT and SLVT cells, which have the same functions, so every module is
# written once for each of those suffixes.
model_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
sources = sorted(glob.glob(os.path.join(model_dir, "asap7sc7p5t_*_RVT_TT_*.v")))
if len(sources) != 5:
    sys.exit(f"cell_models: expected five model files in {model_dir}, found {len(sources)}")

modules = {}
primitives = {}
for path in sources:
    with open(path) as stream:
        text = stream.read()
    for match in re.finditer(r"(?ms)^primitive\s+(\w+)\b.*?^endprimitive", text):
        primitives.setdefault(match.group(1), match.group(0))
    for match in re.finditer(r"(?ms)^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text):
        modules.setdefault(match.group(1), match.group(0))
if not modules or not primitives:
    sys.exit("cell_models: no modules or primitives read from the kit's models")

# CLOCK TO OUTPUT
# Flops and latches get 20 ps from clock to output. A zero-delay clock tree
# reaches its leaves in successive delta cycles, and without this delay a
# flop on a late branch would capture the new value of its neighbour.
delayed = 0
body = []
for base, text in modules.items():
    if re.search(r"\baltos_(dff|latch)", text) and "GCLK" not in text:
        text, count = re.subn(r"^(\s*)buf \((Q|QN),", r"\1buf #(0.02) (\2,", text, flags=re.M)
        if count != 1:
            sys.exit(f"cell_models: {base} has {count} output buffers, expected one")
        delayed += 1
    body.append((base, text))

# PHYSICAL CELLS
# Taps, fillers and decaps have no model in the kit and no signal pins, so
# they get empty modules in case a netlist lists them.
physical = ["TAPCELL", "TAPCELL_WITH_FILLER", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2", "DECAPx2b",
            "DECAPx4", "DECAPx6", "DECAPx10"]

with open(output, "w") as stream:
    stream.write("`timescale 1ns/1ps\n")
    for text in primitives.values():
        stream.write(text + "\n\n")
    for suffix in ("L", "SL"):
        for base, text in body:
            stream.write("`celldefine\n")
            stream.write(text.replace(f"{base}_ASAP7_75t_R", f"{base}_ASAP7_75t_{suffix}", 1))
            stream.write("\n`endcelldefine\n\n")
        for base in physical:
            stream.write(f"module {base}_ASAP7_75t_{suffix};\nendmodule\n\n")
print(f"cell_models: {len(modules)} cells in two flavours, {delayed} with a clock-to-output delay, to {output}")
