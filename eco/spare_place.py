#!/usr/bin/env python3
"""Place the spare clusters and route their nets among held wires, moving spares that the held wires shut in or cover."""

import argparse
import os
import pathlib
import re
import shlex
import shutil
import subprocess
import sys

SHUT_IN = re.compile(r"No access point for (spare_\w+)/\w+")
BOX = re.compile(r"bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)")


def run(command, log, env):
    with open(log, "w") as stream:
        return subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=env).returncode


def fail(message):
    sys.exit(f"FAIL spare_place: {message}")


def in_violations(report, places, branches):
    """The spares in the router's violations, named cells and a tie net's cells by the marker, and the taps of the
    branches in them."""
    names = set()
    taps = set()
    if not report.is_file():
        return names, taps
    sources = []
    for line in report.read_text().splitlines():
        if "srcs:" in line:
            sources = re.findall(r"(net|inst):(\S+)", line)
            continue
        box = BOX.search(line)
        if not box or not any(name.startswith("spare_") for _, name in sources):
            continue
        x0, y0, x1, y1 = (round(float(value) * 1000) for value in box.groups())
        for kind, name in sources:
            if kind == "inst" and name.startswith("spare_"):
                names.add(name)
            elif kind == "net" and name.startswith("spare_branch_"):
                if name not in branches:
                    fail(f"no tap is listed for {name}")
                taps.add(branches[name])
            elif kind == "net" and name.startswith("spare_"):
                cluster = name.split("_")[1]
                near = {spare for spare, fields in places.items() if fields[0] == cluster
                        and int(fields[6]) - 500 < x1 and int(fields[9]) + 500 > x0
                        and int(fields[7]) - 500 < y1 and int(fields[7]) + 770 > y0}
                names |= near or {f"spare_{cluster}_TIELO_{name.rsplit('_', 1)[1]}"}
        sources = []
    return names, taps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="finished layout as a path without extension")
    parser.add_argument("--dir", required=True, type=pathlib.Path)
    parser.add_argument("--grid", required=True, help="command line of the grid script, less --exclude and --out")
    parser.add_argument("--timer", required=True, help="router command that runs a Tcl script")
    parser.add_argument("--rounds", type=int, default=6)
    args = parser.parse_args()

    work = args.dir
    logs = work / "logs"
    logs.mkdir(parents=True, exist_ok=True)
    excluded = work / "excluded.txt"
    excluded.write_text("")
    taps = work / "taps_excluded.txt"
    taps.write_text("")
    placement = work / "placement.txt"
    timer = shlex.split(args.timer)

    for attempt in range(1, args.rounds + 1):
        # PLACE
        grid = shlex.split(args.grid) + ["--exclude", str(excluded), "--out", str(placement)]
        if run(grid, logs / f"grid_{attempt}.log", os.environ) != 0:
            sys.exit(f"FAIL spare_place: {(logs / f'grid_{attempt}.log').read_text().strip()}")
        env = dict(os.environ, SPARE_FROM=args.start, SPARE_TO=str(work / "placed"), SPARE_PLACEMENT=str(placement))
        if run(timer + ["eco/spares.tcl"], logs / f"placed_{attempt}.log", env) != 0:
            sys.exit(f"FAIL spare_place: placement stopped, see {logs / f'placed_{attempt}.log'}")

        # ROUTE
        env = dict(os.environ, SPARE_FROM=str(work / "placed"), SPARE_TO=str(work / "held_routed"),
                   SPARE_REPORTS=str(work / "reports"), SPARE_TAPS_EXCLUDED=str(taps))
        (work / "reports").mkdir(exist_ok=True)
        log = logs / f"held_route_{attempt}.log"
        for old in (work / "held_routed.covered", work / "held_routed.branches", work / "reports" / "held_route_drc.rpt"):
            old.unlink(missing_ok=True)
        status = run(timer + ["eco/spares_route.tcl"], log, env)
        if status == 0:
            print(f"PASS spare_place: routed among held wires at attempt {attempt}")
            print((logs / f"grid_{attempt}.log").read_text().strip())
            return

        # SHUT IN, COVERED OR IN A VIOLATION
        # A spare whose pins the held wires leave no access, a flop under a
        # held net's M2 and a spare in a violation with a held net give up
        # their sites, and the cluster is placed again; a branch in a
        # violation gives up its tap on the leaf net. No held net is routed
        # again for a spare.
        places = {}
        for line in placement.read_text().splitlines():
            if not line.startswith("#"):
                fields = line.split()
                places[fields[4]] = fields
        report = work / "reports" / "held_route_drc.rpt"
        if report.is_file():
            shutil.copyfile(report, work / "reports" / f"held_route_drc_{attempt}.rpt")
        names = set(SHUT_IN.findall(log.read_text()))
        reason = "shut in"
        covered = work / "held_routed.covered"
        if not names and covered.is_file():
            names = {line.split()[0] for line in covered.read_text().splitlines() if line.strip()}
            reason = "under held M2"
        if not names:
            branches = {}
            listed = work / "held_routed.branches"
            if listed.is_file():
                for line in listed.read_text().splitlines():
                    words = line.split()
                    branches[words[0]] = f"{words[1]} {words[3]} {words[4]}"
            names, new_taps = in_violations(report, places, branches)
            reason = "in violations with held nets"
            if new_taps:
                lines = taps.read_text().splitlines() + sorted(new_taps)
                taps.write_text("\n".join(lines) + "\n")
                print(f"spare_place: attempt {attempt}, {len(new_taps)} taps of branches in violations are not used "
                      f"again: {', '.join(sorted(new_taps))}", flush=True)
                if not names:
                    continue
        if not names:
            sys.exit(f"FAIL spare_place: routing stopped for another reason, see {log}")
        unknown = sorted(names - set(places))
        if unknown:
            sys.exit(f"FAIL spare_place: {' '.join(unknown)} not in the placement")
        lines = excluded.read_text().splitlines()
        for name in sorted(names):
            fields = places[name]
            lines.append(f"{fields[7]} {fields[6]} {fields[9]}")
        excluded.write_text("\n".join(lines) + "\n")
        print(f"spare_place: attempt {attempt}, {len(names)} spares {reason}: {' '.join(sorted(names))}", flush=True)
    fail(f"spares still shut in, covered or in violations after {args.rounds} attempts")


if __name__ == "__main__":
    main()
