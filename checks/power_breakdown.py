#!/usr/bin/env python3
"""Power of the signed-off layout by kind of cell, from sign-off's power report of each instance.

Clock tree: the tree's buffers and the clock gates. Registers: every flip-flop. Hold buffers: the
buffers of hold repair and the delay cells of the ECOs. Macros: what their Liberty views give. The
macro allowance is the specification's power for each macro, which sign-off adds on top for the
static drop. The classes must add up to sign-off's total, or the script fails.
"""

import argparse
import json
import re
import sys
import tomllib

CLOCK_NAMES = re.compile(r"^(clkbuf_|clkinv_|macro_clock|axi_clk_delay)")
HOLD_NAMES = re.compile(r"^(hold\d|eco_skew|eco12_hold)")
MACROS = re.compile(r"^(fakeram|fakeregfile)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", help="sign-off output folder (report.json, power/instances.tsv)")
    parser.add_argument("--limits", required=True, help="the limits file with the macro powers")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    report = json.load(open(f"{args.signoff}/report.json"))
    figures = report["figures"]
    for key in ("power_mw", "macro_power_mw"):
        if key not in figures:
            sys.exit(f"power_breakdown: report.json has no figure {key}")
    limits = tomllib.load(open(args.limits, "rb"))
    macro_mw = limits["power"]["macro_mw"]

    classes = {"clock tree": 0.0, "registers": 0.0, "hold buffers": 0.0, "other logic": 0.0, "macros": 0.0}
    counts = dict.fromkeys(classes, 0)
    allowance = 0.0
    rows = 0
    with open(f"{args.signoff}/power/instances.tsv") as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_breakdown: unexpected header {header}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power_breakdown: cannot read '{line.strip()}'")
            name, cell, total = fields[0], fields[1], float(fields[5]) * 1e3
            rows += 1
            if MACROS.match(cell):
                kind = "macros"
                allowance += macro_mw[cell]
            elif CLOCK_NAMES.match(name) or cell.startswith("ICG"):
                kind = "clock tree"
            elif cell.startswith(("DFF", "SDF")):
                kind = "registers"
            elif HOLD_NAMES.match(name):
                kind = "hold buffers"
            else:
                kind = "other logic"
            classes[kind] += total
            if total > 0.0 or kind == "macros":
                counts[kind] += 1

    total = sum(classes.values()) + allowance
    lines = [f"Power by kind of cell, from {args.signoff}/power/instances.tsv ({rows} instances)", ""]
    lines.append(f"{'kind':<28}{'cells':>8}{'mW':>10}")
    logic = 0.0
    for kind in ("clock tree", "registers", "hold buffers", "other logic"):
        lines.append(f"{kind:<28}{counts[kind]:>8}{classes[kind]:>10.2f}")
        logic += classes[kind]
    lines.append(f"{'logic':<28}{'':>8}{logic:>10.2f}")
    lines.append(f"{'macros, Liberty views':<28}{counts['macros']:>8}{classes['macros']:>10.2f}")
    lines.append(f"{'macro allowance':<28}{'':>8}{allowance:>10.2f}")
    lines.append(f"{'total':<28}{'':>8}{total:>10.2f}")
    lines.append("")
    lines.append(f"sign-off: power_mw {figures['power_mw']:.2f}, macro_power_mw {figures['macro_power_mw']:.2f}, "
                 f"clock_power_mw {figures.get('clock_power_mw', float('nan')):.2f}, "
                 f"sequential_power_mw {figures.get('sequential_power_mw', float('nan')):.2f}, "
                 f"combinational_power_mw {figures.get('combinational_power_mw', float('nan')):.2f}")
    failures = []
    if abs(total - figures["power_mw"]) > 0.001 * figures["power_mw"]:
        failures.append(f"the classes add up to {total:.3f} mW, sign-off's total is {figures['power_mw']:.3f} mW")
    if abs(classes["macros"] + allowance - figures["macro_power_mw"]) > 0.001 * figures["macro_power_mw"]:
        failures.append(f"macros and allowance give {classes['macros'] + allowance:.3f} mW, sign-off's "
                        f"macro_power_mw is {figures['macro_power_mw']:.3f} mW")
    lines += [f"FAIL {failure}" for failure in failures] or ["PASS the classes add up to sign-off's figures"]
    open(args.out, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
