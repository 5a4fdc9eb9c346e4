#!/usr/bin/env python3
"""Gives every cell pin of a flat netlist the activity of its net, from a SAIF file of the nets."""

import argparse
import re
import sys

TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\"])+')
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)\s*$", re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def parse_saif(text):
    """Nested lists of atoms, escapes kept."""
    stack = [[]]
    for token in TOKEN.findall(text):
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) == 1:
                raise ValueError("unbalanced ')'")
            item = stack.pop()
            stack[-1].append(item)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1:
        raise ValueError("unbalanced '('")
    return stack[0][0]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def render(item):
    if isinstance(item, list):
        return "(" + " ".join(render(part) for part in item) + ")"
    return item


def find_scope(root, path):
    node = root
    for name in path:
        found = [item for item in node if isinstance(item, list) and len(item) > 1
                 and item[0] == "INSTANCE" and unescape(item[1]) == name]
        if not found:
            raise KeyError(name)
        node = found[0]
    return node


def net_activity(scope):
    """Net name to its state durations, as text."""
    nets = {}
    for item in scope:
        if isinstance(item, list) and item and item[0] == "NET":
            for entry in item[1:]:
                nets[unescape(entry[0])] = " ".join(render(part) for part in entry[1:])
    return nets


def parse_netlist(text):
    """Instances of a flat netlist as (cell, name, [(pin, net)]), bus pins split into bits."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.DOTALL)
    modules = len(re.findall(r"^\s*module\s", text, re.MULTILINE))
    if modules != 1:
        raise ValueError(f"the netlist holds {modules} modules, not one flat module")
    instances = []
    for statement in text.split(";"):
        words = statement.split()
        if not words or words[0] in KEYWORDS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise ValueError(f"cannot read '{' '.join(words)[:120]}'")
        cell, name, body = match.groups()
        name = name[1:] if name.startswith("\\") else name
        pins = []
        for pin, expression in CONNECTION.findall(body):
            if expression.startswith("{"):
                bits = [bit.strip() for bit in expression[1:-1].split(",")]
                for index, net in enumerate(bits):
                    pins.append((f"{pin}[{len(bits) - 1 - index}]", net))
            elif expression:
                pins.append((pin, expression))
        instances.append((cell, name, pins))
    return instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="flat netlist of the design")
    parser.add_argument("--saif", required=True, help="activity of the nets")
    parser.add_argument("--scope", required=True, help="instance path of the design in the SAIF file, such as scu_tb/dut")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        root = parse_saif(open(args.saif).read())
        if not root or root[0] != "SAIFILE":
            raise ValueError("no SAIFILE")
        scope = find_scope(root, args.scope.split("/"))
        instances = parse_netlist(open(args.netlist).read())
    except (OSError, ValueError) as error:
        sys.exit(f"saif_pins: {error}")
    except KeyError as error:
        sys.exit(f"saif_pins: {args.saif} has no instance {error} on the path {args.scope}")
    nets = net_activity(scope)
    if not nets or not instances:
        sys.exit(f"saif_pins: {len(nets)} nets in the scope {args.scope}, {len(instances)} instances in the netlist")

    # Nets are written as they were read, and each instance below gets its pins from them.
    written = 0
    missing = set()
    with open(args.out, "w") as out:
        out.write("(SAIFILE\n")
        for item in root[1:]:
            if isinstance(item, list) and item[0] != "INSTANCE":
                out.write(render(item) + "\n")
        path = args.scope.split("/")
        for name in path:
            out.write(f"(INSTANCE {escape(name)}\n")
        out.write("(NET\n")
        for net, durations in nets.items():
            out.write(f"({escape(net)} {durations})\n")
        out.write(")\n")
        for cell, name, pins in instances:
            lines = []
            for pin, net in pins:
                if net in nets:
                    lines.append(f"({escape(pin)} {nets[net]})\n")
                else:
                    missing.add(net)
            if lines:
                out.write(f"(INSTANCE {escape(name)}\n(NET\n{''.join(lines)}))\n")
                written += len(lines)
        out.write(")\n" * len(path) + ")\n")

    print(f"saif_pins: {written} pins of {len(instances)} instances from {len(nets)} nets, "
          f"{len(missing)} nets without activity{': ' + ' '.join(sorted(missing)[:5]) if missing else ''}")


if __name__ == "__main__":
    main()
