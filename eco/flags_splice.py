#!/usr/bin/env python3
"""Takes the wires of the changed nets from the scratch routing DEF into the edited DEF.

Every other line of the edited DEF is kept as it is, so the held nets keep their wires exactly.
"""

import argparse
import re
import sys


def net_entries(lines):
    """Index of each net entry of the NETS section: name -> (first line, last line)."""
    entries = {}
    inside = False
    start = None
    name = None
    for number, line in enumerate(lines):
        stripped = line.strip()
        if re.match(r"^NETS \d+ ;$", stripped):
            inside = True
            continue
        if stripped == "END NETS":
            break
        if not inside:
            continue
        if start is None:
            match = re.match(r"^- (\S+)", stripped)
            if not match:
                raise ValueError(f"line {number + 1}: expected a net entry, got: {stripped[:60]}")
            start = number
            name = match.group(1)
        if stripped.endswith(";"):
            entries[name] = (start, number)
            start = None
    if not inside or start is not None:
        raise ValueError("no complete NETS section")
    return entries


def pins(entry):
    """The connections of a net entry, from the text ahead of its first property."""
    return sorted(re.findall(r"\( (\S+) (\S+) \)", " ".join(entry).split(" + ")[0]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--edit", required=True, help="edited DEF, without wires on the changed nets")
    parser.add_argument("--routed", required=True, help="scratch DEF with the changed nets routed")
    parser.add_argument("--nets", required=True, help="list of the changed nets")
    parser.add_argument("--branches", required=True,
                        help="nets that keep their wires, each with the scratch net of its branch")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as stream:
        changed = [line.strip() for line in stream if line.strip() and not line.startswith("#")]
    with open(args.edit) as stream:
        edit = stream.read().split("\n")
    with open(args.routed) as stream:
        routed = stream.read().split("\n")

    with open(args.branches) as stream:
        branches = dict(line.split() for line in stream if line.strip() and not line.startswith("#"))

    edit_entries = net_entries(edit)
    routed_entries = net_entries(routed)
    replacement = {}

    # A branch's wires are added to the net's own, which stay as they are.
    for name, branch in branches.items():
        first, last = edit_entries[name]
        entry = edit[first:last + 1]
        if not entry[-1].rstrip().endswith(";") or not any("+ ROUTED" in line for line in entry):
            sys.exit(f"splice: net {name} has no wires to keep in the edited DEF")
        first_routed, last_routed = routed_entries[branch]
        branch_entry = routed[first_routed:last_routed + 1]
        if not set(pins(branch_entry)) <= set(pins(entry)):
            sys.exit(f"splice: branch {branch} has pins that net {name} lacks")
        wires = [line for line in branch_entry[1:]]
        if not wires or "+ ROUTED" not in wires[0]:
            sys.exit(f"splice: the router left branch {branch} without wires")
        wires[0] = wires[0].replace("+ ROUTED", "NEW", 1)
        entry[-1] = entry[-1].rstrip()[:-1].rstrip()
        replacement[first] = (last, entry + wires)

    for name in changed:
        if name in branches:
            continue
        if name not in edit_entries or name not in routed_entries:
            sys.exit(f"splice: net {name} is missing from {'the edited' if name not in edit_entries else 'the routed'} DEF")
        first, last = edit_entries[name]
        if any("ROUTED" in line for line in edit[first:last + 1]):
            sys.exit(f"splice: net {name} still has wires in the edited DEF")
        first_routed, last_routed = routed_entries[name]
        entry = routed[first_routed:last_routed + 1]
        if not any("+ ROUTED" in line for line in entry):
            sys.exit(f"splice: the router left net {name} without wires")
        if pins(entry) != pins(edit[first:last + 1]):
            sys.exit(f"splice: net {name} has other pins in the routed DEF")
        replacement[first] = (last, entry)

    out = []
    number = 0
    while number < len(edit):
        if number in replacement:
            last, entry = replacement[number]
            out.extend(entry)
            number = last + 1
        else:
            out.append(edit[number])
            number += 1
    with open(args.out, "w") as stream:
        stream.write("\n".join(out))
    print(f"splice: wires of {len(replacement)} nets taken into {args.out}")


if __name__ == "__main__":
    main()
