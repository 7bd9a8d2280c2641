#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

parser = argparse.ArgumentParser(description="SLVT share of the standard cells of a flat netlist.")
parser.add_argument("netlist")
parser.add_argument("--top", default="uoq")
parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
options = parser.parse_args()

# Taps, fillers and decaps hold no logic and are left out of both counts, as
# are the macros.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
FLAVOUR = re.compile(r"^\w+_ASAP7_75t_(L|SL|R)$")
MACROS = {"fakeregfile_64x64"}
DECLARATIONS = {"input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri"}

# TOKENS
# Escaped names may hold any printable character and end at white space.
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bodhBODH][0-9a-fA-FxzXZ_]+|\d+|[^\s\w\\]")


def fail(message):
    print(f"FAIL check_slvt: {message}")
    sys.exit(1)


try:
    with open(options.netlist) as stream:
        text = stream.read()
except OSError as error:
    fail(f"cannot read {options.netlist}: {error}")
text = re.sub(r"//[^\n]*", "", text)
text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)

# STATEMENTS
# Every statement of the netlist must be a declaration, an assignment or a
# cell instance of the one top module.
modules = []
flavours = Counter()
physical = Counter()
macros = 0
statement = []
for token in TOKEN.findall(text):
    statement.append(token)
    if token != ";" and not (token == "endmodule" and len(statement) == 1):
        continue
    head = statement[0]
    if head == "module":
        modules.append(statement[1])
    elif head == "endmodule" or head in DECLARATIONS:
        pass
    elif len(statement) >= 4 and statement[2] == "(" and re.fullmatch(r"\\\S+|[A-Za-z_][\w$]*", statement[1]):
        if PHYSICAL.match(head):
            physical[head] += 1
        elif head in MACROS:
            macros += 1
        elif FLAVOUR.match(head):
            flavours[FLAVOUR.match(head).group(1)] += 1
        else:
            fail(f"{options.netlist}: instance {statement[1]} of unknown cell {head}")
    else:
        fail(f"{options.netlist}: cannot read statement: {' '.join(statement)[:120]}")
    statement = []
if statement:
    fail(f"{options.netlist}: text after the last statement: {' '.join(statement)[:120]}")
if modules != [options.top]:
    fail(f"{options.netlist}: modules {modules}, expected only {options.top}")

# SHARE
cells = sum(flavours.values())
if cells == 0:
    fail(f"{options.netlist}: no standard cells")
share = 100.0 * flavours["SL"] / cells
left_out = ", ".join(f"{count} {name}" for name, count in sorted(physical.items())) or "none"
print(f"cells {cells}: SLVT {flavours['SL']}, LVT {flavours['L']}, RVT {flavours['R']}")
print(f"left out: {macros} macros; taps, fillers and decaps: {left_out}")
verdict = "PASS" if share <= options.limit else "FAIL"
print(f"{verdict} check_slvt: SLVT share {share:.2f}% of {cells} cells on {options.netlist} (at most {options.limit:g}%)")
sys.exit(0 if verdict == "PASS" else 1)
