#!/usr/bin/env python3
"""Compare the parasitics of the nets that an ECO left alone between two SPEF files."""

import argparse
import sys

TOLERANCE = 1e-6
HEADER = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
          "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"}
CAP_UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "UF": 1e6}
RES_UNITS = {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


def fail(message):
    print(f"FAIL spef_compare: {message}")
    sys.exit(1)


class Net:
    __slots__ = ("name", "total", "ground", "coupling", "resistors", "pins")

    def __init__(self, name, total):
        self.name = name
        self.total = total
        self.ground = {}
        self.coupling = {}
        self.resistors = {}
        self.pins = []


def read_spef(path):
    names = {}
    nets = {}
    owners = {}
    delimiter = ":"
    cap_scale = res_scale = None
    section = "header"
    net = None

    def real(token):
        if token[0] != "*":
            return token
        cut = token.find(delimiter)
        if cut < 0:
            return names[token]
        return names[token[:cut]] + token[cut:]

    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    number = 0
    line = ""
    try:
        with handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0].startswith("//"):
                    continue
                head = words[0]

                # NET SECTIONS
                if section == "*CAP":
                    if len(words) == 3:
                        node = real(words[1])
                        net.ground[node] = net.ground.get(node, 0.0) + float(words[2]) * cap_scale
                        continue
                    if len(words) == 4:
                        pair = tuple(sorted((real(words[1]), real(words[2]))))
                        net.coupling[pair] = net.coupling.get(pair, 0.0) + float(words[3]) * cap_scale
                        continue
                elif section == "*RES":
                    if len(words) == 4:
                        pair = tuple(sorted((real(words[1]), real(words[2]))))
                        net.resistors.setdefault(pair, []).append(float(words[3]) * res_scale)
                        continue
                elif section == "*CONN":
                    if head in ("*P", "*I") and len(words) >= 3 and words[2] in ("I", "O", "B"):
                        pin = real(words[1])
                        net.pins.append(pin)
                        owners[pin] = net.name
                        continue
                if section in ("*D_NET", "*CONN", "*CAP", "*RES"):
                    if head in ("*CONN", "*CAP", "*RES") and len(words) == 1:
                        section = head
                        continue
                    if head == "*END" and len(words) == 1:
                        section = "nets"
                        net = None
                        continue
                    raise ValueError

                # HEADER, NAME MAP AND PORTS
                if head == "*D_NET" and len(words) == 3 and section in ("header", "*NAME_MAP", "*PORTS", "nets"):
                    if cap_scale is None or res_scale is None:
                        fail(f"{path} has no *C_UNIT or *R_UNIT line ahead of its first *D_NET")
                    if not names:
                        fail(f"{path} has no *NAME_MAP")
                    name = real(words[1])
                    if name in nets:
                        fail(f"{path}:{number}: net {name} has a second *D_NET section")
                    net = Net(name, float(words[2]) * cap_scale)
                    nets[name] = net
                    section = "*D_NET"
                elif section == "header" and head in HEADER:
                    if head == "*DELIMITER":
                        delimiter = words[1]
                    elif head == "*C_UNIT":
                        cap_scale = float(words[1]) * CAP_UNITS[words[2].upper()]
                    elif head == "*R_UNIT":
                        res_scale = float(words[1]) * RES_UNITS[words[2].upper()]
                elif head in ("*NAME_MAP", "*PORTS") and len(words) == 1 and section in ("header", "*NAME_MAP"):
                    section = head
                elif section == "*NAME_MAP" and len(words) == 2 and head[0] == "*" and head[1:].isdigit():
                    names[head] = words[1]
                elif section == "*PORTS" and len(words) >= 2 and words[1] in ("I", "O", "B"):
                    pass
                else:
                    raise ValueError
    except (ValueError, KeyError, IndexError, AttributeError, TypeError):
        fail(f"{path}:{number}: cannot read the line '{line.strip()}'")
    except UnicodeDecodeError as error:
        fail(f"cannot read {path}: {error}")
    if section not in ("nets", "header", "*NAME_MAP", "*PORTS"):
        fail(f"{path}: the last *D_NET section has no *END")
    if not names:
        fail(f"{path} has no *NAME_MAP")
    if not nets:
        fail(f"{path} has no *D_NET section")
    return nets, owners, delimiter


def same(first, second):
    return first == second or abs(first - second) <= TOLERANCE * max(abs(first), abs(second))


def same_values(first, second):
    if first == second:
        return True
    if first.keys() != second.keys():
        return False
    return all(same(value, second[key]) for key, value in first.items())


def same_resistors(first, second):
    if first == second:
        return True
    if first.keys() != second.keys():
        return False
    for key, values in first.items():
        others = second[key]
        if len(values) != len(others):
            return False
        if not all(same(value, other) for value, other in zip(sorted(values), sorted(others))):
            return False
    return True


def partners(name, before, after, owners, delimiter):
    """Nets on the far side of the coupling caps that differ."""
    own = set(before.ground) | set(after.ground) | set(before.pins) | set(after.pins) | {name}
    found = set()
    for pair in set(before.coupling) | set(after.coupling):
        first, second = before.coupling.get(pair), after.coupling.get(pair)
        if first is not None and second is not None and same(first, second):
            continue
        for node in pair:
            if node in own:
                continue
            owner = owners.get(node)
            if owner is None:
                owner = node.rsplit(delimiter, 1)[0]
            found.add(owner)
    return sorted(found)


def picofarad(value):
    return "absent" if value is None else f"{value:.6g}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="SPEF of the released layout")
    parser.add_argument("--after", required=True, help="SPEF of the ECO's layout")
    parser.add_argument("--changed", required=True, nargs="+", help="files of the nets that the ECO changed or added, one a line")
    parser.add_argument("--report", help="file to write the report to")
    parser.add_argument("--wiring-only", action="store_true",
                        help="pass on equal resistors alone, and report the capacitance that moved")
    args = parser.parse_args()

    listed = []
    for path in args.changed:
        try:
            with open(path) as handle:
                listed += [line.strip() for line in handle]
        except (OSError, UnicodeDecodeError) as error:
            fail(f"cannot read {path}: {error}")
    listed = sorted({name for name in listed if name and not name.startswith("#")})
    before, before_owners, _delimiter = read_spef(args.before)
    after, owners, delimiter = read_spef(args.after)
    owners = {**before_owners, **owners}

    # COMPARE UNTOUCHED NETS
    # The SPEF escapes the dots and brackets of hierarchical names.
    skip = set(listed)
    plain = {name.replace("\\", "") for name in listed}
    compared = 0
    wired = []
    coupled = []
    totals = []
    missing = []
    moved = []
    for name in sorted(before):
        if name in skip or name.replace("\\", "") in plain:
            continue
        old = before[name]
        new = after.get(name)
        if new is None:
            missing.append(name)
            continue
        compared += 1
        faults = []
        if not same_values(old.ground, new.ground):
            faults.append("ground cap")
        if not same_resistors(old.resistors, new.resistors):
            faults.append("resistance")
        if faults == ["ground cap"] and args.wiring_only:
            moved.append((name, old.total, new.total))
        elif faults:
            wired.append((name, old.total, new.total, " and ".join(faults)))
        elif not same_values(old.coupling, new.coupling):
            coupled.append((name, old.total, new.total, partners(name, old, new, owners, delimiter)))
        elif not same(old.total, new.total):
            totals.append((name, old.total, new.total))
    unlisted = sorted(name for name in after
                      if name not in before and name not in skip and name.replace("\\", "") not in plain)
    if args.wiring_only:
        moved += [(name, old, new) for name, old, new, _ in coupled] + totals
        coupled, totals = [], []
    differ = len(wired) + len(coupled) + len(totals)

    # REPORT
    lines = [f"SPEF comparison of {args.after} against {args.before}",
             f"nets in before: {len(before)}, nets in after: {len(after)}",
             f"listed as changed or added: {len(listed)}",
             f"untouched nets compared: {compared}",
             f"identical: {compared - differ - len(moved)}",
             f"differing in ground cap or resistance: {len(wired)}"]
    for name, old, new, faults in wired:
        lines.append(f"  {name} before {picofarad(old)} pF, after {picofarad(new)} pF, {faults} differs")
    if args.wiring_only:
        shifts = sorted(abs(new - old) / old for name, old, new in moved if old)
        largest = max((abs(new - old) for name, old, new in moved), default=0.0)
        lines.append(f"same resistors, capacitance moved: {len(moved)}"
                     + (f", by at most {100 * shifts[-1]:.2f}% and {100 * shifts[len(shifts) // 2]:.3f}% at the median"
                        f", and at most {1000 * largest:.3f} fF" if shifts else ""))
        for name, old, new in sorted(moved, key=lambda item: -abs(item[2] - item[1]) / (item[1] or 1))[:20]:
            lines.append(f"  {name} before {picofarad(old)} pF, after {picofarad(new)} pF")
    lines.append(f"differing only in coupling caps: {len(coupled)}")
    for name, old, new, nets in coupled:
        lines.append(f"  {name} before {picofarad(old)} pF, after {picofarad(new)} pF, "
                     f"coupling partners {' '.join(nets) or 'none'}")
    lines.append(f"differing only in total cap: {len(totals)}")
    lines += [f"  {name} before {picofarad(old)} pF, after {picofarad(new)} pF" for name, old, new in totals]
    lines.append(f"untouched nets of before missing from after: {len(missing)}")
    lines += [f"  {name}" for name in missing]
    lines.append(f"nets of after neither in before nor listed: {len(unlisted)}")
    lines += [f"  {name}" for name in unlisted]
    lines.append("listed nets, total cap in pF before and after:")
    for name in listed:
        old = before[name].total if name in before else None
        new = after[name].total if name in after else None
        lines.append(f"  {name} {picofarad(old)} {picofarad(new)}")

    if differ:
        name, old, new = (wired or coupled or totals)[0][:3]
        verdict = (f"FAIL spef_compare: {differ} of {compared} untouched nets differ, such as {name} "
                   f"(before {picofarad(old)} pF, after {picofarad(new)} pF)")
    elif missing:
        verdict = (f"FAIL spef_compare: {len(missing)} untouched nets of {args.before} are missing from "
                   f"{args.after}, such as {missing[0]}")
    elif not compared:
        verdict = "FAIL spef_compare: no untouched net is in both files"
    elif args.wiring_only:
        verdict = (f"PASS spef_compare: {compared} untouched nets keep their resistors, "
                   f"{len(moved)} of them with capacitance moved")
    else:
        verdict = f"PASS spef_compare: {compared} untouched nets equal"
    lines.append(verdict)

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        try:
            with open(args.report, "w") as handle:
                handle.write(text)
        except OSError as error:
            fail(f"cannot write {args.report}: {error}")
    sys.exit(0 if verdict.startswith("PASS") else 1)


if __name__ == "__main__":
    main()
