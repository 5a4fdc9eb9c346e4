#!/usr/bin/env python3
"""Power of a layout on the workload by class of cell, by unit and per macro clock edge, from a table
of every instance's power (sign-off's power/instances.tsv or one in the same format)."""

import argparse
import json
import re
import sys
import tomllib

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

CLOCK_NAMES = re.compile(r"^(clkbuf_|clkinv_|macro_clock|macro_lead|axi_clk_delay)")
HOLD_NAMES = re.compile(r"^(hold|eco_|eco12_hold)")
DELAY_CELLS = re.compile(r"^HB\d+xp67")
PHYSICAL_CELLS = ("FILLER", "TAPCELL", "DECAP")
GENERATE_SCOPE = re.compile(r"^g_\w+\[\d+\]$")
MACRO_CLOCK_PINS = {"fakeram": ("clk",), "fakeregfile": ("rclk", "wclk")}
OUTPUT_PINS = ("Y", "CON", "SN", "QN", "Q", "GCLK", "H", "L")

CLASSES = ["clock tree", "clock gates", "registers", "hold and delay cells", "other logic"]
TOP_LEVEL = "(top level)"

# The table is what sign-off summed, so its classes meet sign-off's figures to float rounding.
SUM_TOLERANCE_MW = 0.001

# Figures are compared as printed to three decimals, so a difference must clear rounding.
AGAINST_TOLERANCE_MW = 0.005


def macro_kind(cell):
    for prefix in MACRO_CLOCK_PINS:
        if cell.startswith(prefix):
            return prefix
    return None


def classify(name, cell):
    if macro_kind(cell):
        return "macro"
    if cell.startswith("ICG"):
        return "clock gates"
    if CLOCK_NAMES.match(name):
        return "clock tree"
    if cell.startswith(("DFF", "SDF")):
        return "registers"
    if HOLD_NAMES.match(name) or DELAY_CELLS.match(cell):
        return "hold and delay cells"
    return "other logic"


def unit_of(name):
    # Generate scopes (g_pair[2]) stay with the instance below them.
    parts = name.split(".")
    if len(parts) == 1:
        return TOP_LEVEL
    scope = []
    for part in parts[:-1]:
        scope.append(part)
        if not GENERATE_SCOPE.match(part):
            break
    return ".".join(scope)


def name_prefix(name):
    return re.sub(r"[\d_]*$", "", re.match(r"^[A-Za-z_]*", name).group(0)) or "_"


def empty_figure():
    return {"cells": 0, "mw": 0.0, "internal_mw": 0.0, "switching_mw": 0.0, "leakage_mw": 0.0}


def add(figure, powers, count=True):
    figure["cells"] += 1 if count else 0
    figure["internal_mw"] += powers[0]
    figure["switching_mw"] += powers[1]
    figure["leakage_mw"] += powers[2]
    figure["mw"] += powers[3]


def add_to_row(rows, key, column, power):
    row = rows.setdefault(key, {"cells": 0, "mw": 0.0, "classes": {}, "counts": {}})
    row["cells"] += 1
    row["counts"][column] = row["counts"].get(column, 0) + 1
    row["mw"] += power
    row["classes"][column] = row["classes"].get(column, 0.0) + power


def read_table(path):
    classes = {kind: empty_figure() for kind in CLASSES}
    macros = {}
    units = {}
    top_names = {}
    top_logic = {}
    physical = empty_figure()
    rows = 0
    try:
        table = open(path)
    except OSError as error:
        sys.exit(f"power_breakdown: cannot read the power table: {error}")
    with table:
        header = table.readline().rstrip("\n").split("\t")
        if header != HEADER:
            sys.exit(f"power_breakdown: {path} has the header {header}, not {HEADER}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                powers = [float(value) * 1e3 for value in fields[2:6]]
            except ValueError:
                powers = []
            if len(fields) != 6 or len(powers) != 4:
                sys.exit(f"power_breakdown: {path} line {number} cannot be read: '{line.strip()}'")
            name, cell = fields[0], fields[1]
            rows += 1

            # Fill and taps are summed but not counted as cells
            if cell.startswith(PHYSICAL_CELLS):
                add(physical, powers)
                add(classes["other logic"], powers, count=False)
                continue

            kind = classify(name, cell)
            if kind == "macro":
                macros[name] = {"cell": cell, **empty_figure()}
                add(macros[name], powers)
                column = "macros"
            else:
                add(classes[kind], powers)
                column = kind
            unit = unit_of(name)
            add_to_row(units, unit, column, powers[3])
            if unit == TOP_LEVEL:
                add_to_row(top_names, name_prefix(name), column, powers[3])
                if kind in ("hold and delay cells", "other logic"):
                    top_logic[name] = (kind, powers[3])
    if rows == 0:
        sys.exit(f"power_breakdown: {path} has no instances")
    return classes, macros, units, top_names, top_logic, physical, rows


def read_activity(path, program="power_breakdown"):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"{program}: cannot read the activity: {error}")

    # The file ends with the Tcl that applies the rates, which is skipped.
    for number, line in enumerate(lines, start=1):
        if not line.startswith('set "::so::activity('):
            continue
        match = pattern.match(line)
        if not match:
            sys.exit(f"{program}: {path} line {number} cannot be read: '{line}'")
        activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        sys.exit(f"{program}: {path} sets no activity")
    return activity


def macro_edges(macros, activity, workload_ns):
    if "clk" not in activity:
        sys.exit("power_breakdown: the activity has no rate for the clk port")
    core_rate = activity["clk"][0]
    core_cycles = core_rate * workload_ns * 1e-9 / 2
    for name, macro in macros.items():
        macro["clock_pins"] = {}
        total_rate = 0.0
        for pin in MACRO_CLOCK_PINS[macro_kind(macro["cell"])]:
            key = f"{name}.{pin}"
            if key not in activity:
                sys.exit(f"power_breakdown: the activity has no rate for {key}")
            rate = activity[key][0]
            total_rate += rate
            macro["clock_pins"][pin] = {
                "edges_per_s": rate,
                "edges": rate * workload_ns * 1e-9,
                "share_of_core_cycles": rate / core_rate,
            }
        macro["edges"] = total_rate * workload_ns * 1e-9
        dynamic_mw = macro["internal_mw"] + macro["switching_mw"]
        macro["pj_per_edge"] = macro["mw"] * 1e9 / total_rate if total_rate else None
        macro["dynamic_pj_per_edge"] = dynamic_mw * 1e9 / total_rate if total_rate else None
    return core_rate, core_cycles


def read_def(path, program="power_breakdown"):
    """Cells and the connections of every net of a layout, ports as ('PIN', name)."""
    cells = {}
    nets = {}
    section = None
    current = None
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"{program}: cannot read the layout: {error}")
    with handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith(("COMPONENTS ", "NETS ")):
                section = stripped.split()[0]
                continue
            if stripped.startswith("END "):
                section = None
                current = None
                continue
            if section == "COMPONENTS" and stripped.startswith("- "):
                fields = stripped.split()
                if not fields[2].startswith(PHYSICAL_CELLS):
                    cells[fields[1].replace("\\", "")] = fields[2]
            elif section == "NETS":
                if stripped.startswith("- "):
                    fields = stripped.split()
                    current = fields[1].replace("\\", "")
                    nets[current] = []
                    tokens = fields[2:]
                elif current is not None:
                    tokens = stripped.split()
                else:
                    continue

                # Connections come before the first '+' of the statement
                for index, token in enumerate(tokens):
                    if token in ("+", ";"):
                        current = None
                        break
                    if token == "(" and index + 3 < len(tokens) and tokens[index + 3] == ")":
                        nets[current].append((tokens[index + 1].replace("\\", ""), tokens[index + 2]))
    if not cells or not nets:
        sys.exit(f"{program}: {path} has no components or no nets")
    return cells, nets


def fed_units(cells, nets, names):
    """For each named cell, the units whose registers, gates or macros its output reaches through logic."""
    pin_net = {connection: net for net, connections in nets.items() for connection in connections}
    reached = {}

    def reach(instance):
        if instance in reached:
            return reached[instance]
        reached[instance] = set()
        found = set()
        for pin in OUTPUT_PINS:
            net = pin_net.get((instance, pin))
            for load, load_pin in nets.get(net, ()):
                if load == instance:
                    continue
                cell = cells.get(load, "")
                if load == "PIN":
                    found.add("(ports)")
                elif cell.startswith(("DFF", "SDF", "ICG")) or macro_kind(cell):
                    found.add(unit_of(load))
                elif cell:
                    found |= reach(load)
        reached[instance] = found
        return found

    sys.setrecursionlimit(max(sys.getrecursionlimit(), 100000))
    return {name: reach(name) for name in names}


def rounded(value):
    if isinstance(value, float):
        return round(value, 6)
    if isinstance(value, dict):
        return {key: rounded(item) for key, item in value.items()}
    if isinstance(value, list):
        return [rounded(item) for item in value]
    return value


def compare(current, reference):
    rows = []
    for section in ("classes", "macros"):
        names = list(reference.get(section, {}))
        names += [name for name in current[section] if name not in names]
        for name in names:
            ours = current[section].get(name, {}).get("mw")
            theirs = reference.get(section, {}).get(name, {}).get("mw")
            rows.append((name, theirs, ours))
    return rows


def table_lines(title, rows, columns, short):
    lines = [f"{title:<26}{'cells':>7}" + "".join(f"{short[column]:>9}" for column in columns) + f"{'total':>9}"]
    for key, figure in sorted(rows.items(), key=lambda item: -item[1]["mw"]):
        lines.append(f"{key:<26}{figure['cells']:>7}"
                     + "".join(f"{figure['classes'].get(column, 0.0):>9.3f}" for column in columns)
                     + f"{figure['mw']:>9.3f}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", help="sign-off output folder (report.json, power/instances.tsv, "
                        "activity/activity.tcl), or any folder with --instances")
    parser.add_argument("--limits", required=True, help="limits file with the macro allowance")
    parser.add_argument("--out", required=True, help="text report")
    parser.add_argument("--json", help="every figure, for --against of a later run")
    parser.add_argument("--against", help="reference JSON; fails where a class or macro is higher")
    parser.add_argument("--instances", help="power table in sign-off's format, for a folder that is not "
                        "a sign-off run")
    parser.add_argument("--workload-ns", type=float, help="workload length, where no report.json gives it")
    parser.add_argument("--total-mw", type=float, help="total of the table without the allowance, to check "
                        "the sum against where no report.json gives it")
    parser.add_argument("--activity", help="activity in sign-off's format (default: the folder's)")
    parser.add_argument("--no-edges", action="store_true", help="leave the macro clock edges out, for "
                        "a table without an activity file")
    parser.add_argument("--def", dest="layout", help="the layout (DEF), to attribute top-level logic to the "
                        "units that it feeds")
    parser.add_argument("--label", help="what the table is, for the report's first line")
    args = parser.parse_args()

    # Sign-off figures
    figures = None
    try:
        figures = json.load(open(f"{args.signoff}/report.json"))["figures"]
    except FileNotFoundError:
        if not args.instances:
            sys.exit(f"power_breakdown: {args.signoff} has no report.json")
    except (json.JSONDecodeError, KeyError) as error:
        sys.exit(f"power_breakdown: cannot read {args.signoff}/report.json: {error}")
    if figures is not None:
        for key in ("power_mw", "macro_power_mw", "workload_ns"):
            if key not in figures:
                sys.exit(f"power_breakdown: report.json has no figure {key}")
    workload_ns = args.workload_ns or (figures or {}).get("workload_ns")
    if not workload_ns:
        sys.exit("power_breakdown: no workload length (report.json or --workload-ns)")

    limits = tomllib.load(open(args.limits, "rb"))
    allowances = limits.get("power", {}).get("macro_mw", {})

    table_path = args.instances or f"{args.signoff}/power/instances.tsv"
    classes, macros, units, top_names, top_logic, physical, rows = read_table(table_path)
    if not macros:
        sys.exit(f"power_breakdown: {table_path} has no macro")
    missing = sorted({macro["cell"] for macro in macros.values()} - set(allowances))
    if missing:
        sys.exit(f"power_breakdown: {args.limits} has no macro allowance for {', '.join(missing)}")
    allowance = sum(allowances[macro["cell"]] for macro in macros.values())

    core_rate = core_cycles = None
    if not args.no_edges:
        activity = read_activity(args.activity or f"{args.signoff}/activity/activity.tcl")
        core_rate, core_cycles = macro_edges(macros, activity, workload_ns)

    macro_total = {key: sum(macro[key] for macro in macros.values())
                   for key in ("mw", "internal_mw", "switching_mw", "leakage_mw")}
    table_total = {key: sum(figure[key] for figure in classes.values()) + macro_total[key]
                   for key in macro_total}
    logic = sum(classes[kind]["mw"] for kind in CLASSES)

    # Sums against sign-off's own
    if figures is not None:
        pairs = [
            ("table and allowance against power_mw", table_total["mw"] + allowance, figures["power_mw"]),
            ("macro views and allowance against macro_power_mw", macro_total["mw"] + allowance,
             figures["macro_power_mw"]),
        ]
        for part in ("internal", "switching", "leakage"):
            if f"{part}_power_mw" in figures:
                pairs.append((f"{part} power against {part}_power_mw", table_total[f"{part}_mw"],
                              figures[f"{part}_power_mw"]))
        if "clock_power_mw" in figures:
            pairs.append(("clock tree and clock gates against clock_power_mw",
                          classes["clock tree"]["mw"] + classes["clock gates"]["mw"], figures["clock_power_mw"]))
        if "sequential_power_mw" in figures:
            pairs.append(("registers against sequential_power_mw", classes["registers"]["mw"],
                          figures["sequential_power_mw"]))
        if "combinational_power_mw" in figures:
            pairs.append(("hold, delay and other logic against combinational_power_mw",
                          classes["hold and delay cells"]["mw"] + classes["other logic"]["mw"],
                          figures["combinational_power_mw"]))
    elif args.total_mw is not None:
        pairs = [("table against --total-mw", table_total["mw"], args.total_mw)]
    else:
        sys.exit("power_breakdown: no total to check the table against (report.json or --total-mw)")
    checks = [{"check": what, "ours_mw": ours, "reference_mw": theirs,
               "pass": abs(ours - theirs) <= SUM_TOLERANCE_MW} for what, ours, theirs in pairs]

    # By class
    label = args.label or table_path
    lines = [f"Generated by checks/power_breakdown.py from {label}.",
             f"Power on the workload by class, unit and macro clock edge: {rows} instances, "
             f"workload {workload_ns:.1f} ns"
             + (f" ({core_cycles:.0f} core cycles)" if core_cycles else ""), ""]
    lines.append("By class")
    lines.append(f"{'class':<48}{'cells':>7}{'mW':>9}{'internal':>10}{'switching':>10}{'leakage':>9}")
    for kind in CLASSES:
        figure = classes[kind]
        lines.append(f"{kind:<48}{figure['cells']:>7}{figure['mw']:>9.3f}{figure['internal_mw']:>10.3f}"
                     f"{figure['switching_mw']:>10.3f}{figure['leakage_mw']:>9.3f}")
    lines.append(f"{'logic':<48}{'':>7}{logic:>9.3f}")
    for name, macro in sorted(macros.items()):
        lines.append(f"{name:<48}{1:>7}{macro['mw']:>9.3f}{macro['internal_mw']:>10.3f}"
                     f"{macro['switching_mw']:>10.3f}{macro['leakage_mw']:>9.3f}")
    lines.append(f"{'macro views':<48}{len(macros):>7}{macro_total['mw']:>9.3f}")
    lines.append(f"{'table':<48}{'':>7}{table_total['mw']:>9.3f}{table_total['internal_mw']:>10.3f}"
                 f"{table_total['switching_mw']:>10.3f}{table_total['leakage_mw']:>9.3f}")
    lines.append(f"{'macro allowance (limits, not in the table)':<48}{'':>7}{allowance:>9.3f}")
    lines.append(f"{'table and allowance':<48}{'':>7}{table_total['mw'] + allowance:>9.3f}")
    lines.append(f"Fill, tap and decap cells: {physical['cells']}, {physical['mw']:.3f} mW (in other logic, "
                 "not counted as cells).")
    lines.append("")

    # By unit
    columns = CLASSES + ["macros"]
    short = {"clock tree": "tree", "clock gates": "gates", "registers": "regs",
             "hold and delay cells": "hold", "other logic": "other", "macros": "macros"}
    lines.append("By unit (mW)")
    lines += table_lines("unit", units, columns, short)
    lines.append("")
    lines.append("Top-level cells by name (mW)")
    lines += table_lines("name", {prefix + "*": row for prefix, row in top_names.items()}, columns, short)
    lines.append("")
    fed = {}
    if args.layout:
        cells, nets = read_def(args.layout)
        missing = [name for name in top_logic if name not in cells]
        if missing:
            sys.exit(f"power_breakdown: {len(missing)} cells of the table are not in {args.layout}, "
                     f"such as {missing[0]}")
        for name, units_reached in fed_units(cells, nets, top_logic).items():
            key = next(iter(units_reached)) if len(units_reached) == 1 else (
                "(several units)" if units_reached else "(nothing)")
            kind, power = top_logic[name]
            add_to_row(fed, key, kind, power)
        lines.append("Top-level hold and other logic by the unit that its output reaches")
        lines.append(f"{'unit fed':<26}{'hold cells':>11}{'mW':>9}{'other cells':>12}{'mW':>9}{'total mW':>10}")
        for unit, row in sorted(fed.items(), key=lambda item: -item[1]["mw"]):
            lines.append(f"{unit:<26}{row['counts'].get('hold and delay cells', 0):>11}"
                         f"{row['classes'].get('hold and delay cells', 0.0):>9.3f}"
                         f"{row['counts'].get('other logic', 0):>12}{row['classes'].get('other logic', 0.0):>9.3f}"
                         f"{row['mw']:>10.3f}")
        lines.append("")

    # Macro clock edges
    if core_rate:
        lines.append("Macro clock edges on the workload (both transitions of each clock pin)")
        lines.append(f"{'macro':<48}{'pin':>5}{'edges/s':>12}{'edges':>9}{'of core':>9}{'mW':>8}"
                     f"{'pJ/edge':>9}{'dynamic':>9}")
        for name, macro in sorted(macros.items()):
            for index, (pin, clock) in enumerate(macro["clock_pins"].items()):
                text = (f"{name if index == 0 else '':<48}{pin:>5}{clock['edges_per_s']:>12.4g}"
                        f"{clock['edges']:>9.0f}{100 * clock['share_of_core_cycles']:>8.2f}%")
                if index == 0:
                    text += (f"{macro['mw']:>8.3f}{macro['pj_per_edge']:>9.3f}"
                             f"{macro['dynamic_pj_per_edge']:>9.3f}")
                lines.append(text)
        lines.append(f"Core clock {core_rate:.5g} edges/s. 'of core' is the pin's rate over the core "
                     "clock's, so an ungated clk pin reads 100% and an ungated axi_clk pin 50%.")
        lines.append("pJ/edge is the macro's whole power over its clock edges, 'dynamic' leaves out leakage.")
    else:
        lines.append("Macro clock edges not measured (--no-edges).")
    lines.append("")

    # Checks
    if figures is not None:
        lines.append("sign-off: " + ", ".join(f"{key} {figures[key]:.3f}" for key in (
            "power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw")
            if key in figures))
    failures = 0
    for check in checks:
        failures += 0 if check["pass"] else 1
        lines.append(f"{'PASS' if check['pass'] else 'FAIL'} {check['check']}: {check['ours_mw']:.4f} against "
                     f"{check['reference_mw']:.4f} mW (tolerance {SUM_TOLERANCE_MW} mW)")

    # Against a reference
    over = []
    if args.against:
        try:
            reference = json.load(open(args.against))
        except (OSError, json.JSONDecodeError) as error:
            sys.exit(f"power_breakdown: cannot read the reference: {error}")
        lines.append("")
        lines.append(f"Against {args.against} (fails where higher by more than {AGAINST_TOLERANCE_MW} mW)")
        lines.append(f"{'class or macro':<48}{'reference':>10}{'this':>10}{'change':>10}")
        for name, theirs, ours in compare({"classes": classes, "macros": macros}, reference):
            if theirs is None or ours is None:
                over.append(name)
                side = "the reference" if theirs is None else "this table"
                lines.append(f"{name:<48}{'':>30}  FAIL not in {side}")
                continue
            change = round(ours - theirs, 3) + 0.0
            verdict = ""
            if change > AGAINST_TOLERANCE_MW:
                over.append(name)
                verdict = "  FAIL higher"
            lines.append(f"{name:<48}{theirs:>10.3f}{ours:>10.3f}{change:>+10.3f}{verdict}")
        if "table_mw" in reference:
            change = table_total["mw"] - reference["table_mw"]
            lines.append(f"{'table':<48}{reference['table_mw']:>10.3f}{table_total['mw']:>10.3f}{change:>+10.3f}")
        if over:
            lines.append("FAIL higher than the reference or missing: " + ", ".join(over))
        else:
            lines.append("PASS no class or macro is higher than the reference")

    open(args.out, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))

    if args.json:
        result = {
            "generated_by": f"checks/power_breakdown.py from {label}",
            "instances": rows,
            "workload_ns": workload_ns,
            "core_cycles": core_cycles,
            "classes": classes,
            "macros": macros,
            "macro_views_mw": macro_total["mw"],
            "logic_mw": logic,
            "table_mw": table_total["mw"],
            "allowance_mw": allowance,
            "units": {unit: {"cells": row["cells"], "mw": row["mw"],
                             **{f"{column}_mw": value for column, value in row["classes"].items()}}
                      for unit, row in units.items()},
            "top_level_by_name": {prefix: {"cells": row["cells"], "mw": row["mw"]}
                                  for prefix, row in top_names.items()},
            "top_level_logic_by_unit_fed": {unit: {"cells": row["cells"], "mw": row["mw"],
                                                   "hold_cells": row["counts"].get("hold and delay cells", 0),
                                                   "hold_mw": row["classes"].get("hold and delay cells", 0.0)}
                                            for unit, row in fed.items()},
            "signoff_figures": {key: value for key, value in (figures or {}).items() if key.endswith("power_mw")},
            "checks": checks,
        }
        with open(args.json, "w") as handle:
            json.dump(rounded(result), handle, indent=1)
            handle.write("\n")

    sys.exit(1 if failures or over else 0)


if __name__ == "__main__":
    main()
