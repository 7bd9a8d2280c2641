#!/usr/bin/env python3
"""Put the wiring of the routed nets of one DEF into another DEF of the same design."""

import argparse
import pathlib
import re
import sys


def fail(message):
    print(f"FAIL def_splice: {message}")
    sys.exit(1)


def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.M | re.S)
    if not match:
        fail(f"{path} has no {name} section")
    return match


def entries(body):
    """The section's entries by name, each from its '- ' line to the line that ends with ';'."""
    found = {}
    order = []
    current = []
    for line in body.splitlines(keepends=True):
        if not current and not line.lstrip().startswith("- "):
            fail(f"cannot read the line '{line.strip()[:60]}'")
        current.append(line)
        if line.rstrip().endswith(";"):
            name = current[0].split()[1]
            found[name] = "".join(current)
            order.append(name)
            current = []
    if current:
        fail("an entry does not end")
    return found, order


def routing(entry, name):
    """The paths of a net's entry after '+ ROUTED', which must be its last part."""
    body = entry.rstrip()
    if not body.endswith(";"):
        fail(f"the entry of {name} does not end with ';'")
    parts = re.split(r"\s\+ ", body[:-1])
    if not parts[-1].startswith("ROUTED ") or sum(part.startswith("ROUTED ") for part in parts) != 1:
        fail(f"the wiring of {name} is not the last part of its entry")
    return parts[-1][len("ROUTED "):].rstrip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--into", required=True, type=pathlib.Path, help="DEF that keeps every other net's wiring")
    parser.add_argument("--routed", required=True, type=pathlib.Path, help="DEF whose listed nets were routed")
    parser.add_argument("--nets", required=True, type=pathlib.Path, nargs="+", help="files of net names")
    parser.add_argument("--branches", type=pathlib.Path,
                        help="file of lines 'branch net layer x y via': the branch's wiring and a via at x y from the "
                             "net's wire on the layer are added to the net's wiring, which stays")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    for path in [args.into, args.routed] + args.nets + ([args.branches] if args.branches else []):
        if not path.is_file():
            fail(f"no file {path}")
    branches = []
    if args.branches:
        for line in args.branches.read_text().splitlines():
            words = line.split()
            if len(words) != 6 or not words[3].isdigit() or not words[4].isdigit():
                fail(f"{args.branches}: cannot read the line '{line}'")
            branches.append(words)
    kept = {words[1] for words in branches}
    names = sorted({name for path in args.nets for name in path.read_text().split()} - kept)
    if not names and not branches:
        fail("no nets are listed")
    into = args.into.read_text()
    routed = args.routed.read_text()

    into_nets = section(into, "NETS", args.into)
    into_entries, order = entries(into_nets.group(2))
    routed_entries, _ = entries(section(routed, "NETS", args.routed).group(2))

    # VIAS
    # A via that the router made for these nets is defined in its DEF only.
    into_vias = section(into, "VIAS", args.into)
    via_entries, via_order = entries(into_vias.group(2))
    routed_vias, _ = entries(section(routed, "VIAS", args.routed).group(2))
    added_vias = []

    def take_vias(entry):
        for via in set(re.findall(r"\S+", entry)) & set(routed_vias):
            if via not in via_entries:
                via_entries[via] = routed_vias[via]
                via_order.append(via)
                added_vias.append(via)
            elif via_entries[via] != routed_vias[via]:
                fail(f"via {via} differs between the two DEFs")

    for name in names:
        if name not in into_entries:
            fail(f"{args.into} has no net {name}")
        entry = routed_entries.get(name)
        if entry is None or "ROUTED" not in entry:
            fail(f"{args.routed} has no wiring for {name}")
        take_vias(entry)
        into_entries[name] = entry

    # BRANCHES
    # The branch's paths and its via onto the net's wire follow the net's own
    # paths as new paths, so the net's wiring stays as it was, word for word.
    for branch, name, layer, x, y, via in branches:
        entry = routed_entries.get(branch)
        if entry is None:
            fail(f"{args.routed} has no branch {branch}")
        if name not in into_entries:
            fail(f"{args.into} has no net {name}")
        paths = routing(entry, branch)
        take_vias(paths)
        own = into_entries[name]
        routing(own, name)
        into_entries[name] = (own.rstrip()[:-1].rstrip() + "\n      NEW " + paths
                              + f"\n      NEW {layer} ( {x} {y} ) {via} ;\n")

    nets_text = f"NETS {into_nets.group(1)} ;\n" + "".join(into_entries[name] for name in order) + "END NETS\n"
    vias_text = f"VIAS {len(via_order)} ;\n" + "".join(via_entries[name] for name in via_order) + "END VIAS\n"
    text = into[:into_vias.start()] + vias_text + into[into_vias.end():into_nets.start()] + nets_text \
        + into[into_nets.end():]
    args.out.write_text(text)
    print(f"def_splice: {len(names)} nets of {args.routed} put into {args.into}, {len(branches)} branches added to "
          f"{len(kept)} nets, {len(added_vias)} vias added")


if __name__ == "__main__":
    main()
