#!/usr/bin/env python3
"""Registers and macros behind each clock gate and ungated clock root of a layout, with how often
their clocks run and how often they take new data on the workload."""

import argparse
import json
import re
import sys

from power_breakdown import CLOCK_NAMES, MACRO_CLOCK_PINS, macro_kind, read_activity, read_def, unit_of

ROOTS = ("clk", "axi_clk")
TREE_CELLS = re.compile(r"^(BUF|INV|HB\d)")
REGISTER_OUTPUTS = ("QN", "Q")


def is_register(cell):
    return cell.startswith(("DFF", "SDF"))


def macro_pins(cell):
    kind = macro_kind(cell)
    return MACRO_CLOCK_PINS[kind] if kind else None


def read_powers(path):
    powers = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            sys.exit(f"gating_report: {path} has the header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                powers[fields[0]] = float(fields[-1]) * 1e3
            except (ValueError, IndexError):
                sys.exit(f"gating_report: {path} line {number} cannot be read: '{line.strip()}'")
    return powers


def trace(cells, nets, pin_net, root_net, name, clock):
    """Groups of the tree from one root: each gate starts a group of its own."""
    groups = []
    pending = [(name, None, root_net, clock)]
    seen = set()
    while pending:
        group_name, parent, start, root = pending.pop()
        group = {"group": group_name, "parent": parent, "clock": root, "registers": [], "macros": [],
                 "gates": [], "tree": [], "other_loads": []}
        groups.append(group)
        queue = [start]
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in nets[net]:
                cell = cells.get(instance)
                if instance == "PIN" or cell is None:
                    continue
                if TREE_CELLS.match(cell):
                    if pin == "A":
                        group["tree"].append(instance)
                        if (instance, "Y") in pin_net:
                            queue.append(pin_net[(instance, "Y")])
                    continue
                if cell.startswith("ICG"):
                    if pin == "CLK":
                        group["gates"].append(instance)
                        if (instance, "GCLK") in pin_net:
                            pending.append((instance, group_name, pin_net[(instance, "GCLK")], root))
                    elif pin != "GCLK":
                        group["other_loads"].append(f"{instance}.{pin}")
                    continue
                if is_register(cell) and pin == "CLK":
                    group["registers"].append(instance)
                elif macro_pins(cell) and pin in macro_pins(cell):
                    group["macros"].append(f"{instance}.{pin}")
                else:
                    group["other_loads"].append(f"{instance}.{pin}")
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="routed layout (DEF)")
    parser.add_argument("--activity", required=True, help="workload activity in sign-off's format")
    parser.add_argument("--instances", help="power of every instance, for the tree and register power")
    parser.add_argument("--out", required=True, help="text report")
    parser.add_argument("--json", required=True, help="every figure")
    args = parser.parse_args()

    cells, nets = read_def(args.layout, "gating_report")
    pin_net = {}
    for net, connections in nets.items():
        for connection in connections:
            pin_net[connection] = net
    activity = read_activity(args.activity, "gating_report")
    powers = read_powers(args.instances) if args.instances else None

    # Trace every root
    failures = []
    groups = []
    for root in ROOTS:
        root_net = pin_net.get(("PIN", root))
        if root_net is None:
            sys.exit(f"gating_report: {args.layout} has no net on the port {root}")
        groups += trace(cells, nets, pin_net, root_net, root, root)

    # Every register and macro clock pin is on a tree
    clocked = {register for group in groups for register in group["registers"]}
    unclocked = sorted(name for name, cell in cells.items() if is_register(cell) and name not in clocked)
    if unclocked:
        failures.append(f"{len(unclocked)} registers on no traced tree, such as {unclocked[0]}")
    macro_clocks = {pin for group in groups for pin in group["macros"]}
    for name, cell in cells.items():
        for pin in macro_pins(cell) or ():
            if f"{name}.{pin}" not in macro_clocks:
                failures.append(f"macro clock pin {name}.{pin} on no traced tree")
    for group in groups:
        if group["other_loads"]:
            failures.append(f"{group['group']} also drives {len(group['other_loads'])} pins that are not clock pins, "
                            f"such as {group['other_loads'][0]}")

    # Rates on the workload
    def rate(pin):
        if pin not in activity:
            sys.exit(f"gating_report: the activity has no rate for {pin}")
        return activity[pin][0]

    core_rate = rate("clk")
    for group in groups:
        is_gate = group["group"] not in ROOTS
        group["edges_per_s"] = rate(f"{group['group']}.GCLK" if is_gate else group["group"])
        group["share_of_core"] = group["edges_per_s"] / core_rate
        if is_gate:
            group["enable_duty"] = activity.get(f"{group['group']}.ENA", (None, None))[1]
        cycles = group["edges_per_s"] / 2
        changes = []
        for register in group["registers"]:
            outputs = [f"{register}.{pin}" for pin in REGISTER_OUTPUTS if f"{register}.{pin}" in activity]
            if not outputs:
                sys.exit(f"gating_report: the activity has no rate for the output of {register}")
            changes.append(activity[outputs[0]][0] / cycles if cycles else 0.0)
        group["data_per_cycle_mean"] = sum(changes) / len(changes) if changes else None
        group["data_per_cycle_max"] = max(changes) if changes else None
        group["spare_registers"] = sum(1 for register in group["registers"] if register.startswith("spare_"))
        units = {}
        for register, change in zip(group["registers"], changes):
            units.setdefault(unit_of(register), []).append(change)
        group["units"] = {unit: {"registers": len(values), "data_per_cycle_mean": sum(values) / len(values),
                                 "holding_cycles_per_s": sum(cycles * (1 - value) for value in values)}
                          for unit, values in units.items()}

        # Register clock cycles that bring no new data
        group["holding_cycles_per_s"] = sum(cycles * (1 - change) for change in changes)
        if powers is not None:
            tree = group["tree"] + ([group["group"]] if is_gate else [])
            group["tree_mw"] = sum(powers.get(cell, 0.0) for cell in tree)
            group["registers_mw"] = sum(powers.get(register, 0.0) for register in group["registers"])
    groups.sort(key=lambda group: -group["holding_cycles_per_s"])

    # Tree cells that the breakdown would not class as clock tree
    tree_cells = [cell for group in groups for cell in group["tree"]]
    misnamed = [cell for cell in tree_cells if not CLOCK_NAMES.match(cell)]

    # Report
    lines = [f"Clock gating on the workload, from {args.layout} and {args.activity}", ""]
    title = (f"{'group':<50}{'clock':>8}{'regs':>6}{'macros':>7}{'edges/s':>11}{'of core':>9}"
             f"{'data mean':>10}{'max':>6}{'holding/s':>11}")
    if powers is not None:
        title += f"{'tree mW':>9}{'regs mW':>9}"
    lines.append(title)
    for group in groups:
        mean = group["data_per_cycle_mean"]
        top = group["data_per_cycle_max"]
        text = (f"{group['group']:<50}{group['clock']:>8}{len(group['registers']):>6}{len(group['macros']):>7}"
                f"{group['edges_per_s']:>11.3e}{100 * group['share_of_core']:>8.2f}%"
                f"{mean if mean is not None else float('nan'):>10.3f}{top if top is not None else float('nan'):>6.2f}"
                f"{group['holding_cycles_per_s']:>11.3e}")
        if powers is not None:
            text += f"{group['tree_mw']:>9.3f}{group['registers_mw']:>9.3f}"
        lines.append(text)
    lines.append("")
    lines.append("Ungated roots by unit")
    lines.append(f"{'root and unit':<50}{'regs':>6}{'data mean':>10}{'holding/s':>11}")
    for group in groups:
        if group["group"] not in ROOTS:
            continue
        for unit, figure in sorted(group["units"].items(), key=lambda item: -item[1]["holding_cycles_per_s"]):
            lines.append(f"{group['group'] + ' ' + unit:<50}{figure['registers']:>6}"
                         f"{figure['data_per_cycle_mean']:>10.3f}{figure['holding_cycles_per_s']:>11.3e}")
    lines.append("")
    lines.append("edges/s counts both transitions of the group's clock. 'data' is the registers' output toggles "
                 "per clock cycle (1.00 is new data in every cycle). 'holding/s' is register clock cycles a "
                 "second that bring no new data, the sort key.")
    lines.append(f"Traced {len(groups)} groups, {len(clocked)} registers, {len(macro_clocks)} macro clock pins and "
                 f"{len(tree_cells)} tree cells; {len(misnamed)} tree cells are not named as clock tree"
                 + (f" (such as {misnamed[0]})" if misnamed else "") + ".")
    if powers is not None:
        lines.append(f"Clock tree and gates traced: {sum(group['tree_mw'] for group in groups):.3f} mW.")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    if not failures:
        lines.append("PASS every register and macro clock pin is on a traced tree, and the trees drive nothing else")
    open(args.out, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))

    result = {
        "generated_by": "checks/gating_report.py",
        "layout": args.layout,
        "activity": args.activity,
        "core_edges_per_s": core_rate,
        "groups": [{key: value for key, value in group.items() if key != "tree"}
                   | {"tree_cells": len(group["tree"])} for group in groups],
        "tree_cells_not_named_clock": misnamed,
        "failures": failures,
    }
    with open(args.json, "w") as handle:
        json.dump(result, handle, indent=1)
        handle.write("\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
