#!/usr/bin/env python3
"""Place the spare clusters and route their nets among held wires, moving spares whose pins the wires shut in."""

import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys

SHUT_IN = re.compile(r"No access point for (spare_\w+)/\w+")


def run(command, log, env):
    with open(log, "w") as stream:
        return subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=env).returncode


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
    release = work / "release.txt"
    release.write_text("")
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
                   SPARE_REPORTS=str(work / "reports"), SPARE_RELEASE=str(release))
        (work / "reports").mkdir(exist_ok=True)
        log = logs / f"held_route_{attempt}.log"
        status = run(timer + ["eco/spares_route.tcl"], log, env)
        if status == 0:
            print(f"PASS spare_place: routed among held wires at attempt {attempt}")
            print((logs / f"grid_{attempt}.log").read_text().strip())
            return

        # SHUT IN
        # A spare whose pins the held wires leave no access gives up its
        # sites, and the cluster is placed again.
        names = sorted(set(SHUT_IN.findall(log.read_text())))
        if not names:
            # VIOLATIONS
            # A held net in a violation with a spare or its net is routed
            # again in the next attempt.
            report = work / "reports" / "held_route_drc.rpt"
            found = set()
            if report.is_file():
                for line in report.read_text().splitlines():
                    sources = re.findall(r"(net|inst):(\S+)", line)
                    if any(name.startswith("spare_") for _, name in sources):
                        found.update(name for kind, name in sources if kind == "net" and not name.startswith("spare_"))
            if not found:
                sys.exit(f"FAIL spare_place: routing stopped for another reason, see {log}")
            nets = sorted(set(release.read_text().split()) | found)
            release.write_text("\n".join(nets) + "\n")
            print(f"spare_place: attempt {attempt}, {len(found)} held nets in violations with the spares are "
                  f"released", flush=True)
            continue
        places = {}
        for line in placement.read_text().splitlines():
            if not line.startswith("#"):
                fields = line.split()
                places[fields[4]] = fields
        lines = excluded.read_text().splitlines()
        for name in names:
            fields = places[name]
            lines.append(f"{fields[7]} {fields[6]} {fields[9]}")
        excluded.write_text("\n".join(lines) + "\n")
        print(f"spare_place: attempt {attempt}, {len(names)} spares shut in: {' '.join(names)}", flush=True)
    sys.exit(f"FAIL spare_place: spares still shut in after {args.rounds} attempts")


if __name__ == "__main__":
    main()
