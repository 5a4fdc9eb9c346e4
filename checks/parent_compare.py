#!/usr/bin/env python3
"""Port slack of a parent built for one layout, reading an older and a newer layout's views."""

import argparse
import sys
from pathlib import Path

GROUPS = ["adc_raw_in", "raw_out", "stream_ready", "stream_out", "axi_in", "axi_out", "resets"]
CLOCKS = ["clk", "axi_clk"]

# The older netlist must measure the insertion that the parent was balanced to.
ARRIVAL_TOLERANCE = 0.1


def tcl_words(text):
    words = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
        elif text[position] == "{":
            depth = 0
            for end in range(position, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            else:
                raise ValueError("unbalanced braces")
            words.append(text[position + 1:end])
            position = end + 1
        elif text[position] in '}"\\[]$':
            raise ValueError(f"unexpected {text[position]!r}")
        else:
            end = position
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(text[position:end])
            position = end
    return words


def tcl_dict(text):
    words = tcl_words(text)
    if len(words) % 2:
        raise ValueError("odd number of words in a dict")
    return dict(zip(words[0::2], words[1::2]))


def read_results(path):
    try:
        entries = tcl_dict(Path(path).read_text())
        slacks = {}
        for group in GROUPS:
            values = tcl_dict(entries[group])
            slacks[group] = {delay: float(values[delay]) for delay in ("max", "min")}
        insertions = {}
        for key in ("insertion", "netlist_insertion"):
            if key in entries:
                values = tcl_dict(entries[key])
                insertions[key] = {clock: float(values[clock]) for clock in CLOCKS}
    except (OSError, KeyError, ValueError) as error:
        raise SystemExit(f"parent_compare: cannot read {path}: {error!r}")
    return slacks, insertions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--older", required=True, help="results of the layout that the parent was built for")
    parser.add_argument("--newer", required=True, help="results of the layout that replaces it")
    parser.add_argument("--insertion", required=True, help="folder of the netlist runs that set the insertion")
    parser.add_argument("--corners", default="SS TT FF")
    parser.add_argument("--label", default="")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lines = []
    failures = 0
    if arguments.label:
        lines.append(f"parent built for 2.1: {arguments.label}")
    for corner in arguments.corners.split():
        _, parent = read_results(Path(arguments.insertion) / f"parent_netlist_{corner}.txt")
        older, older_timed = read_results(Path(arguments.older) / f"parent_model_{corner}.txt")
        newer, newer_timed = read_results(Path(arguments.newer) / f"parent_model_{corner}.txt")
        _, older_arrival = read_results(Path(arguments.older) / f"parent_netlist_{corner}.txt")
        _, newer_arrival = read_results(Path(arguments.newer) / f"parent_netlist_{corner}.txt")
        insertion = parent["insertion"]
        for name, results in (("2.1", older_timed), ("2.2", newer_timed)):
            if any(abs(results["insertion"][clock] - insertion[clock]) > 0.05 for clock in CLOCKS):
                raise SystemExit(f"parent_compare: the {name} model of {corner} was not timed at 2.1's insertion")
        if "netlist_insertion" not in older_arrival or "netlist_insertion" not in newer_arrival:
            raise SystemExit(f"parent_compare: a netlist run of {corner} has no mean clock arrival of its own")

        lines.append("")
        lines.append(f"{corner}, parent insertion clk {insertion['clk']:.1f} ps, axi_clk {insertion['axi_clk']:.1f} ps")
        lines.append(f"  {'group':<13} {'delay':<5} {'2.1 model':>10} {'2.2 model':>10} {'difference':>11}")
        worst = None
        negative = 0
        for group in GROUPS:
            for delay in ("max", "min"):
                before = older[group][delay]
                after = newer[group][delay]
                mark = ""
                if after < 0:
                    negative += 1
                    mark = "  FAIL"
                if worst is None or after < worst[0]:
                    worst = (after, f"{group} {delay}")
                lines.append(f"  {group:<13} {delay:<5} {before:10.1f} {after:10.1f} {after - before:+11.1f}{mark}")

        lines.append(f"  {'mean arrival':<13} {'':<5} {'2.1':>10} {'2.2':>10} {'difference':>11}")
        arrival_faults = []
        for clock in CLOCKS:
            before = older_arrival["netlist_insertion"][clock]
            after = newer_arrival["netlist_insertion"][clock]
            lines.append(f"  {clock:<13} {'':<5} {before:10.1f} {after:10.1f} {after - before:+11.1f}")
            if abs(before - insertion[clock]) > ARRIVAL_TOLERANCE:
                arrival_faults.append(f"FAIL parent21_{corner}_{clock}: 2.1's netlist measures {before:.1f} ps, "
                                      f"the parent was built for {insertion[clock]:.1f} ps")
        lines.extend(arrival_faults)

        ok = negative == 0 and not arrival_faults
        failures += 0 if ok else 1
        lines.append(f"{'PASS' if ok else 'FAIL'} parent21_{corner}: worst slack with 2.2's model "
                     f"{worst[0]:+.1f} ps ({worst[1]}), {negative} negative of {2 * len(GROUPS)}")

    text = "\n".join(lines) + "\n"
    Path(arguments.out).write_text(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
