#!/usr/bin/env python3
"""Tabulate the clock arrival of each changed leaf net's sinks before and after an ECO."""

import argparse
import collections
import pathlib
import re
import sys

LINE = re.compile(r"^LEAF (\S+) (\S+) (-?[0-9.]+)$")


def fail(message):
    print(f"FAIL leaf_table: {message}")
    sys.exit(1)


def read(path):
    if not path.is_file():
        fail(f"no report {path}")
    arrivals = {}
    for line in path.read_text().splitlines():
        if line.startswith("LEAF"):
            match = LINE.match(line)
            if not match:
                fail(f"{path}: cannot read '{line}'")
            net, pin, value = match.groups()
            arrivals[(net, pin)] = float(value)
    if not arrivals:
        fail(f"{path} has no LEAF lines")
    return arrivals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, type=pathlib.Path)
    parser.add_argument("--after", required=True, type=pathlib.Path)
    parser.add_argument("--corner", required=True)
    args = parser.parse_args()

    before = read(args.before)
    after = read(args.after)
    nets = collections.defaultdict(list)
    added = collections.Counter()
    for (net, pin), value in after.items():
        if (net, pin) in before:
            nets[net].append(value - before[(net, pin)])
        elif pin.startswith("spare_"):
            added[net] += 1
        else:
            fail(f"{net}/{pin} has no arrival before the ECO")
    for (net, pin) in before:
        if (net, pin) not in after:
            fail(f"{net}/{pin} lost its arrival after the ECO")
    print(f"Leaf nets with a spare flop, clock arrival of their sinks at {args.corner}, ps after minus before")
    print(f"{'leaf net':<48} {'sinks':>5} {'spares':>6} {'min':>7} {'max':>7} {'mean':>7}")
    for net in sorted(nets, key=lambda name: (len(name), name)):
        shifts = nets[net]
        print(f"{net:<48} {len(shifts):>5} {added[net]:>6} {min(shifts):>7.2f} {max(shifts):>7.2f} "
              f"{sum(shifts) / len(shifts):>7.2f}")
    every = [value for values in nets.values() for value in values]
    print(f"{'all':<48} {len(every):>5} {sum(added.values()):>6} {min(every):>7.2f} {max(every):>7.2f} "
          f"{sum(every) / len(every):>7.2f}")


if __name__ == "__main__":
    main()
