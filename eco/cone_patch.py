#!/usr/bin/env python3
"""Compare two synthesized netlists and write the gates that a functional ECO must add.

A register, clock gate, macro input or output port whose fan-in cone differs between the base
netlist and the new one is a changed endpoint. The cone of each changed endpoint is copied from the
new netlist, except where a net of the new cone has the same structure as a net of the base, which
the layout already holds. The patch names the base's driver of that net, so the ECO connects to it.
"""

import argparse
import fnmatch
import hashlib
import re
import sys
from collections import defaultdict

# Cells that bound a cone: registers, clock gates and macros.
BOUNDARY = re.compile(r"^(DFF|SDF|ICG|fakeram|fakeregfile)")
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
MACRO_OUTPUTS = re.compile(r"^(rd_out|rdata_out)")


def function_of(master):
    """The cell's logic function: drive strength and threshold flavour don't change it."""
    return re.sub(r"x\d+(p\d+)?_ASAP7_75t_\w+$", "", master)


def read_netlist(path):
    """Instances as {name: (master, {pin: [bit nets]})}, and the port directions."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[[^\]]+\])?\s*([^;]+);", text,
                                              flags=re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(v) for v in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    body = text[text.index(");") + 2:]
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w\[\]\.$]*)\s*\((.*?)\);", re.M | re.S)
    for master, name, pins in pattern.findall(body):
        if master in ("wire", "input", "output", "module", "assign"):
            continue
        name = name[1:] if name.startswith("\\") else name
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", pins):
            if net.startswith("{"):
                bits = [b.strip() for b in net[1:-1].split(",")]
                bits = [b[1:] if b.startswith("\\") else b for b in bits]
                connections[pin] = list(reversed(bits))
            elif net:
                connections[pin] = [net[1:] if net.startswith("\\") else net]
        instances[name] = (master, connections)
    return instances, ports


def is_output(master, pin):
    if master.startswith(("fakeram", "fakeregfile")):
        return bool(MACRO_OUTPUTS.match(pin))
    return pin in OUTPUTS


class Netlist:
    def __init__(self, path):
        self.instances, self.ports = read_netlist(path)
        self.driver = {}
        for name, (master, connections) in self.instances.items():
            for pin, bits in connections.items():
                if is_output(master, pin):
                    for index, net in enumerate(bits):
                        self.driver[net] = (name, pin, index)
        self.signatures = {}

    def signature(self, net):
        """A hash of the net's cone down to registers, clock gates, macros and ports."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.signatures[current] = f"port:{current}" if current in self.ports else f"open:{current}"
                stack.pop()
                continue
            name, pin, index = source
            master, connections = self.instances[name]
            if BOUNDARY.match(master):
                self.signatures[current] = f"cell:{name}/{pin}[{index}]"
                stack.pop()
                continue
            inputs = [(p, bits[0]) for p, bits in sorted(connections.items()) if not is_output(master, p)]
            if function_of(master) in ("BUF", "HB1", "HB2", "HB3", "HB4"):
                if inputs[0][1] not in self.signatures:
                    stack.append(inputs[0][1])
                    continue
                self.signatures[current] = self.signatures[inputs[0][1]]
                stack.pop()
                continue
            missing = [n for _, n in inputs if n not in self.signatures]
            if missing:
                stack.extend(missing)
                continue
            text = function_of(master) + "/" + pin + "(" + ",".join(f"{p}={self.signatures[n]}" for p, n in inputs) + ")"
            self.signatures[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.signatures[net]

    def endpoints(self):
        """Every register, clock gate and macro input pin, and every output port."""
        points = {}
        for name, (master, connections) in self.instances.items():
            if not BOUNDARY.match(master):
                continue
            for pin, bits in connections.items():
                if is_output(master, pin) or pin in ("CLK", "clk"):
                    continue
                for index, net in enumerate(bits):
                    points[(name, pin, index)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                points[("port", port, 0)] = port
        return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="synthesized netlist of the layout's RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--prefix", default="eco_", help="name prefix of the new cells and nets")
    parser.add_argument("--endpoints", nargs="+", required=True,
                        help="patterns of the registers and clock gates whose function the RTL change touches")
    parser.add_argument("--layout", required=True, help="DEF of the layout that the ECO changes")
    parser.add_argument("--out", required=True, help="patch file, read by the ECO script")
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    base = Netlist(args.base)
    new = Netlist(args.new)

    # Cells of the layout. Repair has removed some gates of the base netlist, so only the ones
    # still there can be reused.
    placed = set()
    in_components = False
    for line in open(args.layout):
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components and line.startswith("- "):
            placed.add(line.split()[1].replace("\\", ""))

    # Nets of the base by structure, so that the ECO can reuse what the layout holds
    base_by_signature = {}
    for net, (name, pin, index) in base.driver.items():
        master = base.instances[name][0]
        if BOUNDARY.match(master) or name not in placed:
            continue
        base_by_signature.setdefault(base.signature(net), (name, pin))

    base_points = base.endpoints()
    # Endpoints named as changed. Synthesis maps unchanged logic differently too, so a difference in
    # structure alone is no change of function; the equivalence check proves the rest.
    changed = []
    restructured = 0
    for point, net in sorted(new.endpoints().items()):
        name = point[0]
        if name != "port" and name not in base.instances:
            continue
        old_net = base_points.get(point)
        if old_net is None:
            raise SystemExit(f"cone_patch: {name}/{point[1]} has no pin in the base netlist")
        if new.signature(net) == base.signature(old_net):
            continue
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.endpoints):
            changed.append((point, net))
        else:
            restructured += 1
    if not changed:
        raise SystemExit("cone_patch: no endpoint matches " + " ".join(args.endpoints))
    new_registers = sorted(n for n, (m, _) in new.instances.items()
                           if BOUNDARY.match(m) and n not in base.instances)
    removed_registers = sorted(n for n, (m, _) in base.instances.items()
                               if BOUNDARY.match(m) and n not in new.instances)

    # Cones of the changed endpoints and of the new registers
    copied = {}
    reference = {}

    def net_reference(net):
        if net in reference:
            return reference[net]
        source = new.driver.get(net)
        if source is None:
            if net not in new.ports:
                raise SystemExit(f"cone_patch: net {net} has no driver and is no port")
            reference[net] = f"port {net}"
            return reference[net]
        name, pin, index = source
        master, connections = new.instances[name]
        if BOUNDARY.match(master):
            if name not in base.instances:
                reference[net] = f"new {args.prefix}{net}"
            else:
                reference[net] = f"pin {name} {pin} {index}"
            return reference[net]
        reused = base_by_signature.get(new.signature(net))
        if reused:
            reference[net] = f"pin {reused[0]} {reused[1]} 0"
            return reference[net]
        reference[net] = f"new {args.prefix}{net}"
        if name not in copied:
            copied[name] = None
            for p, bits in connections.items():
                if not is_output(master, p):
                    net_reference(bits[0])
        return reference[net]

    for (name, pin, index), net in changed:
        net_reference(net)
    for name in new_registers:
        master, connections = new.instances[name]
        for pin, bits in connections.items():
            for bit in bits:
                if not is_output(master, pin) and pin not in ("CLK", "clk"):
                    net_reference(bit)

    def pin_list(name):
        master, connections = new.instances[name]
        items = []
        for pin, bits in sorted(connections.items()):
            if is_output(master, pin):
                items.append(f"{pin} {{new {args.prefix}{bits[0]}}}")
            elif pin in ("CLK", "clk") and BOUNDARY.match(master):
                items.append(f"{pin} {{clock {bits[0]}}}")
            else:
                items.append(f"{pin} {{{net_reference(bits[0])}}}")
        return " ".join(items)

    with open(args.out, "w") as out:
        out.write("# Functional patch, written by eco/cone_patch.py from the two synthesized netlists\n")
        out.write(f"# base {args.base}\n# new {args.new}\n")
        for name in new_registers:
            out.write(f"register {{{name}}} {new.instances[name][0]} {{{pin_list(name)}}}\n")
        for name in sorted(copied):
            out.write(f"gate {{{args.prefix}{name}}} {new.instances[name][0]} {{{pin_list(name)}}}\n")
        for (name, pin, index), net in changed:
            if name == "port":
                out.write(f"endpoint port {{{pin}}} 0 {{{net_reference(net)}}}\n")
            else:
                out.write(f"endpoint {{{name}}} {pin} {index} {{{net_reference(net)}}}\n")
        for name in removed_registers:
            out.write(f"removed_register {{{name}}}\n")

    print(f"cone_patch: {len(changed)} changed endpoints, {len(new_registers)} new registers, "
          f"{len(copied)} gates to copy, {len(removed_registers)} registers gone, "
          f"{restructured} other endpoints mapped differently")
    for (name, pin, index), net in changed:
        print(f"  changed {name}/{pin}[{index}]")


if __name__ == "__main__":
    main()
