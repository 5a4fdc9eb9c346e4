#!/usr/bin/env python3
"""Hold and delay cells of a layout by class, against the most that each class may have.

Goals come from the TOML file named by GOALS (a [goals] table with crossing, port, macro and other)
and from HOLD_GOAL_CROSSING, HOLD_GOAL_PORT, HOLD_GOAL_MACRO and HOLD_GOAL_OTHER, which override it.
A class with no goal takes the reference's count, so that it may not grow past it.
"""

import argparse
import json
import os
import sys
import tomllib

CLASSES = ("crossing", "port", "macro", "other")


def fail_input(message):
    print(f"FAIL input: {message}")
    sys.exit(1)


def read_figures(path):
    try:
        with open(path) as stream:
            figures = json.load(stream)
    except (OSError, ValueError) as error:
        fail_input(f"cannot read {path} ({error})")
    classes = figures.get("classes", {})
    for name in CLASSES:
        cells = classes.get(name, {}).get("cells")
        if not isinstance(cells, int):
            fail_input(f"{path} has no cell count for the class {name}")
    if sum(classes[name]["cells"] for name in CLASSES) != figures.get("cells"):
        fail_input(f"{path}: the classes do not add up to its {figures.get('cells')} cells")
    return figures


def read_goals(reference):
    goals = {}
    if os.environ.get("GOALS"):
        try:
            with open(os.environ["GOALS"], "rb") as stream:
                table = tomllib.load(stream)
        except (OSError, tomllib.TOMLDecodeError) as error:
            fail_input(f"cannot read GOALS={os.environ['GOALS']} ({error})")
        table = table.get("goals", table)
        unknown = set(table) - set(CLASSES)
        if unknown:
            fail_input(f"GOALS names no such class: {', '.join(sorted(unknown))}")
        goals.update(table)
    for name in CLASSES:
        value = os.environ.get(f"HOLD_GOAL_{name.upper()}", "")
        if value != "":
            goals[name] = value
    for name in CLASSES:
        if name not in goals and reference is not None:
            goals[name] = reference["classes"][name]["cells"]
    for name, value in goals.items():
        try:
            goals[name] = int(value)
        except (TypeError, ValueError):
            fail_input(f"the goal of {name} is not a whole number ({value!r})")
    return goals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("figures", help="figures of the layout (JSON of hold_classes.tcl)")
    parser.add_argument("--reference", help="figures of the release to compare with")
    args = parser.parse_args()

    figures = read_figures(args.figures)
    reference = read_figures(args.reference) if args.reference else None
    goals = read_goals(reference)

    failures = 0
    for name in CLASSES:
        row = figures["classes"][name]
        if name not in goals:
            print(f"FAIL {name}: no goal and no reference")
            failures += 1
            continue
        over = row["cells"] > goals[name]
        failures += over
        median = row.get("median_slack_ps")
        detail = f"{row['cells']} cells, at most {goals[name]}"
        if median is not None:
            detail += f", median hold slack {median:.1f} ps at FF"
        if reference is not None and reference["classes"][name].get("median_slack_ps") is not None:
            detail += f" (reference {reference['classes'][name]['median_slack_ps']:.1f} ps)"
        print(f"{'FAIL' if over else 'PASS'} {name}: {detail}")

    if failures:
        print(f"hold goals: {failures} of {len(CLASSES)} classes failed")
        sys.exit(1)
    print(f"hold goals: every class within its goal ({figures['cells']} cells)")


if __name__ == "__main__":
    main()
