#!/usr/bin/env python3
"""Give the listed nets of a DEF the wiring they have in an earlier DEF of the design, or none if they had none there.

With the ECO's nets set back so, the layout holds the earlier wiring alone, and its extraction shows what the
ECO's own wires do to the nets around them.
"""

import argparse
import pathlib
import re
import sys


def fail(message):
    print(f"FAIL def_restore: {message}")
    sys.exit(1)


def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.M | re.S)
    if not match:
        fail(f"{path} has no {name} section")
    return match


def entries(body, path):
    found = {}
    order = []
    current = []
    for line in body.splitlines(keepends=True):
        if not current and not line.lstrip().startswith("- "):
            fail(f"{path}: cannot read the line '{line.strip()[:60]}'")
        current.append(line)
        if line.rstrip().endswith(";"):
            name = current[0].split()[1]
            found[name] = "".join(current)
            order.append(name)
            current = []
    if current:
        fail(f"{path}: an entry does not end")
    return found, order


def split_wiring(entry, name):
    """The entry up to its wiring, and the wiring after '+ ROUTED', which must be the entry's last part."""
    body = entry.rstrip()
    if not body.endswith(";"):
        fail(f"the entry of {name} does not end with ';'")
    match = list(re.finditer(r"\s\+ ROUTED ", body))
    if not match:
        return body[:-1].rstrip(), None
    if len(match) > 1 or re.search(r"\s\+ ", body[match[0].end():]):
        fail(f"the wiring of {name} is not the last part of its entry")
    return body[:match[0].start()], body[match[0].end():-1].rstrip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, type=pathlib.Path, help="DEF of the ECO")
    parser.add_argument("--earlier", required=True, type=pathlib.Path, help="DEF of the layout before the ECO")
    parser.add_argument("--nets", required=True, type=pathlib.Path, nargs="+", help="files of the ECO's nets")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    for path in [args.def_path, args.earlier] + args.nets:
        if not path.is_file():
            fail(f"no file {path}")
    names = sorted({name for path in args.nets for name in path.read_text().split()})
    if not names:
        fail("no nets are listed")
    text = args.def_path.read_text()
    nets = section(text, "NETS", args.def_path)
    current, order = entries(nets.group(2), args.def_path)
    earlier, _ = entries(section(args.earlier.read_text(), "NETS", args.earlier).group(2), args.earlier)

    restored = removed = 0
    for name in names:
        if name not in current:
            fail(f"{args.def_path} has no net {name}")
        head, _ = split_wiring(current[name], name)
        wiring = split_wiring(earlier[name], name)[1] if name in earlier else None
        if wiring is None:
            current[name] = head + " ;\n"
            removed += 1
        else:
            current[name] = head + "\n      + ROUTED " + wiring + " ;\n"
            restored += 1

    nets_text = f"NETS {nets.group(1)} ;\n" + "".join(current[name] for name in order) + "END NETS\n"
    args.out.write_text(text[:nets.start()] + nets_text + text[nets.end():])
    print(f"def_restore: {restored} nets given their earlier wiring and {removed} nets left without wiring in {args.out}")


if __name__ == "__main__":
    main()
