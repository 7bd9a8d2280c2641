#!/usr/bin/env python3
"""Run the hold ECO over every sign-off corner and mode, then time them all once more."""

import argparse
import concurrent.futures
import os
import pathlib
import re
import shlex
import shutil
import subprocess
import sys

SUMMARY = re.compile(r"^eco (\S+) (\S+): hold (-?[0-9.]+) ps, setup (-?[0-9.]+) ps, (\d+) endpoints under (\S+) ps$", re.M)


def run(command, log, env):
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=env)
    if result.returncode != 0:
        sys.exit(f"FAIL hold_rounds: {' '.join(command)} exited with {result.returncode}, see {log}")
    return log.read_text()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="routed layout as a path without extension")
    parser.add_argument("--dir", required=True, type=pathlib.Path)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--rounds", type=int, required=True)
    parser.add_argument("--passes", type=int, default=2)
    parser.add_argument("--target", type=float, required=True, help="hold slack goal in ps")
    parser.add_argument("--timer", required=True, help="router command that runs a Tcl script")
    parser.add_argument("--extractor", required=True, help="command that runs eco/extract.tcl")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--check-first", action="store_true",
                        help="time every corner and mode before any repair, and repair only those that miss")
    parser.add_argument("--check-target", type=float,
                        help="hold slack in ps that the first check holds each corner and mode to; --target if not given")
    args = parser.parse_args()

    work = args.dir
    logs = work / "logs"
    logs.mkdir(parents=True, exist_ok=True)
    timer = shlex.split(args.timer)
    extractor = shlex.split(args.extractor)
    scenarios = [(corner, mode) for corner in args.corners.split() for mode in args.modes.split()]

    def extract(prefix):
        env = dict(os.environ, ECO_FROM=str(prefix), ECO_TO=str(prefix))
        run(extractor + ["eco/extract.tcl"], logs / f"{prefix.name}_extract.log", env)
        if not prefix.with_suffix(".spef").is_file():
            sys.exit(f"FAIL hold_rounds: no parasitics were written for {prefix}")

    def session(corner, mode, current, target_prefix, log, check_only):
        env = dict(os.environ, CORNERS=corner, ECO_MODE=mode, ECO_FROM=str(current), ECO_TO=str(target_prefix))
        if check_only:
            env["ECO_CHECK_ONLY"] = "1"
        text = run(timer + ["eco/hold.tcl"], log, env)
        found = SUMMARY.findall(text)
        if not found:
            sys.exit(f"FAIL hold_rounds: no summary line in {log}")
        return found[0]

    # START
    # A round that repairs nothing writes no database, so the files of an
    # earlier run must not stand in for it.
    for old in work.glob("*"):
        if old.is_file() and re.match(r"(\d+_\w+|hold|check\d+)\.(odb|def|spef|txt)$", old.name):
            old.unlink()
    current = work / "0_start"
    for suffix in (".odb", ".def"):
        shutil.copyfile(args.start + suffix, current.with_suffix(suffix))
    extract(current)

    def check_all(layout, name, goal):
        with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
            futures = {pool.submit(session, corner, mode, layout, work / "unused",
                                   logs / f"{name}_{corner}_{mode}.log", True): (corner, mode)
                       for corner, mode in scenarios}
            results = {futures[future]: future.result() for future in futures}
        lines = [f"{corner} {mode}: hold {line[2]} ps, setup {line[3]} ps, {line[4]} endpoints under {line[5]} ps"
                 for (corner, mode), line in sorted(results.items())]
        (work / f"{name}.txt").write_text(f"layout {layout.name}\n" + "\n".join(lines) + "\n")
        print("\n".join(lines), flush=True)
        return [key for key in scenarios if float(results[key][2]) < goal or float(results[key][3]) < 0]

    step = 0
    failing = scenarios
    if args.check_first:
        # FIRST CHECK
        goal = args.target if args.check_target is None else args.check_target
        failing = check_all(current, "check0", goal)
        if not failing:
            for suffix in (".odb", ".def", ".spef"):
                shutil.copyfile(current.with_suffix(suffix), (work / "hold").with_suffix(suffix))
            print(f"PASS hold_rounds: {len(scenarios)} corners and modes at or above {goal} ps hold and 0 setup "
                  "with no repair")
            return
    for repair_pass in range(1, args.passes + 1):
        # REPAIR
        # Each corner and mode in turn, fast corner first, with a few rounds
        # where the routed buffers fall short of their estimate.
        for corner, mode in failing:
            for _ in range(args.rounds):
                step += 1
                target_prefix = work / f"{step}_{corner}_{mode}"
                line = session(corner, mode, current, target_prefix, logs / f"{target_prefix.name}.log", False)
                print(f"pass {repair_pass} step {step}: {corner} {mode} hold {line[2]} ps, setup {line[3]} ps, "
                      f"{line[4]} endpoints under {line[5]} ps", flush=True)
                if not target_prefix.with_suffix(".odb").is_file():
                    break
                extract(target_prefix)
                current = target_prefix

        # CHECK
        # Every corner and mode timed again on the final wires.
        failing = check_all(current, f"check{repair_pass}", args.target)
        if not failing:
            break

    for suffix in (".odb", ".def", ".spef"):
        shutil.copyfile(current.with_suffix(suffix), (work / "hold").with_suffix(suffix))
    if failing:
        sys.exit("FAIL hold_rounds: under the hold goal or setup after "
                 f"{args.passes} passes: {', '.join(f'{corner} {mode}' for corner, mode in failing)}")
    print(f"PASS hold_rounds: {len(scenarios)} corners and modes at or above {args.target} ps hold and 0 setup")


if __name__ == "__main__":
    main()
