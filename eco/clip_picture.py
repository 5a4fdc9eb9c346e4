#!/usr/bin/env python3
"""Draw a layout with an ECO's cells and the spare cells marked.

Writes a PNG of the placed cells of a DEF: macros dark grey, other cells light grey, the ECO's
cells (if a list is given) red and the spare cells blue, the marked cells drawn a little larger so
that they show. Spares that a metal-only ECO uses (its spares.rpt) are red too, and the wires of
its changed nets (a list of net names) are drawn in orange. Fillers and taps are left out.
"""

import argparse
import re
import struct
import zlib

import numpy

SCALE = 4.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--cells", help="eco_cells.txt of an ECO")
    parser.add_argument("--used", help="spares.rpt of a metal-only ECO")
    parser.add_argument("--nets", help="changed_nets.txt of a metal-only ECO")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the cell sizes")
    parser.add_argument("--out", required=True, help="PNG file")
    args = parser.parse_args()

    sizes = {}
    for lef in args.lef:
        for name, width, height in re.findall(r"^MACRO (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.S | re.M):
            sizes[name] = (float(width), float(height))
    eco = set()
    if args.cells:
        eco = {line.split()[1].replace("\\", "") for line in open(args.cells) if line.strip()}
    if args.used:
        for line in open(args.used):
            if not line.strip():
                break
            if line.startswith("spare_"):
                eco.add(line.split()[0])
    changed = set()
    if args.nets:
        changed = {line.strip() for line in open(args.nets) if line.strip() and not line.startswith("#")}

    text = open(args.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    width = int(die[2] * SCALE)
    height = int(die[3] * SCALE)
    layers = {"macro": [], "cell": [], "eco": [], "spare": []}
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED|FIRM) \( (\d+) (\d+) \) (\w+)", components, re.M):
        if master.startswith(("FILLER", "TAPCELL")):
            continue
        cell_width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        left = float(x) / units * SCALE
        top = height - (float(y) / units + cell_height) * SCALE
        box = (left, top, left + cell_width * SCALE, top + cell_height * SCALE)
        name = name.replace("\\", "")
        if master.startswith(("fakeram", "fakeregfile")):
            layers["macro"].append(box)
        elif name in eco or name.startswith("eco12_"):
            layers["eco"].append(box)
        elif name.startswith("spare_"):
            layers["spare"].append(box)
        else:
            layers["cell"].append(box)

    colours = {"macro": (96, 96, 96), "cell": (208, 208, 208), "eco": (224, 0, 0), "spare": (0, 64, 255)}
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
    for layer in ("macro", "cell", "eco", "spare"):
        grow = 2 if layer in ("eco", "spare") else 0
        for x0, y0, x1, y1 in layers[layer]:
            image[max(0, int(y0) - grow):min(height, int(y1) + 1 + grow),
                  max(0, int(x0) - grow):min(width, int(x1) + 1 + grow)] = colours[layer]
    # Wires of the changed nets, each segment of a route as a line of two pixels
    segments = 0
    if changed:
        nets = text[text.index("\nNETS"):text.index("END NETS")]
        for entry in re.split(r"\n\s*- ", nets)[1:]:
            if entry.split()[0] not in changed:
                continue
            for path in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
                points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", path)
                last = None
                for x, y in points:
                    x = last[0] if x == "*" else float(x) / units
                    y = last[1] if y == "*" else float(y) / units
                    if last is not None:
                        left, right = sorted((last[0], x))
                        low, high = sorted((last[1], y))
                        image[max(0, int(height - high * SCALE) - 1):min(height, int(height - low * SCALE) + 1),
                              max(0, int(left * SCALE) - 1):min(width, int(right * SCALE) + 1)] = (255, 128, 0)
                        segments += 1
                    last = (x, y)

    # The ECO's cells go on top of its wires.
    if changed:
        for x0, y0, x1, y1 in layers["eco"]:
            image[max(0, int(y0) - 3):min(height, int(y1) + 4), max(0, int(x0) - 3):min(width, int(x1) + 4)] = colours["eco"]
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(args.out, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))
    print(f"clip_picture: {len(layers['eco'])} ECO cells, {len(layers['spare'])} spare cells, "
          f"{len(layers['cell'])} other cells, {segments} wire segments, {width} x {height} pixels")


if __name__ == "__main__":
    main()
