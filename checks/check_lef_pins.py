# LEF pin shapes of the abstract against the pin shapes and labels of the GDS
# Run by KLayout: klayout -zz -r checks/check_lef_pins.py -rd lef=... -rd gds=... -rd lyt=...

import re
import sys

import pya

failures = 0


def check(name, ok, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures += 1


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        print(f"FAIL input: cannot read {path} ({error})")
        sys.exit(1)


# Layer map of the GDS merge
# The technology file maps each routing layer to a drawing, a label and a pin layer.
layer_map = {}
for name, purpose, layer, datatype in re.findall(
        r"'(\w+)\.(PIN|LABEL) : (\d+)/(\d+)'", read_text(lyt)):
    layer_map[(name, purpose)] = (int(layer), int(datatype))
if not layer_map:
    print(f"FAIL input: no pin or label layers in {lyt}")
    sys.exit(1)

# Abstract
lef_text = read_text(lef)
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", lef_text, re.M)
lef_pins = {}
for pin_name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", lef_text, re.M | re.S):
    shapes = []
    for port in re.findall(r"PORT(.*?)END", body, re.S):
        layer = None
        for line in port.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
            if found:
                shapes.append((layer, tuple(float(value) for value in found.groups())))
    lef_pins[pin_name] = shapes
check("lef_read", size is not None and len(lef_pins) > 0,
      f"{len(lef_pins)} pins, {sum(len(shapes) for shapes in lef_pins.values())} shapes")

# Layout
layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
dbu = layout.dbu


def boxes_on(name, purpose):
    if (name, purpose) not in layer_map:
        return []
    index = layout.find_layer(*layer_map[(name, purpose)])
    if index is None:
        return []
    return [shape for shape in top.shapes(index).each() if shape.is_box() or shape.is_polygon()]


def labels_on(name):
    if (name, "LABEL") not in layer_map:
        return []
    index = layout.find_layer(*layer_map[(name, "LABEL")])
    if index is None:
        return []
    return [shape for shape in top.shapes(index).each(pya.Shapes.STexts)]


# Die
width = top.dbbox().width()
height = top.dbbox().height()
ok = size is not None and abs(float(size.group(1)) - width) < 0.001 and abs(float(size.group(2)) - height) < 0.001
check("size", ok, f"LEF {size.group(1) if size else '?'} x {size.group(2) if size else '?'} um, "
      f"GDS {width:.3f} x {height:.3f} um")

# Every LEF pin shape must be a GDS pin shape of the same layer. Each pin needs its label on one
# of its shapes at least, since a supply net is labelled once however many straps it has, and no
# shape may carry another pin's label.
pin_boxes = {}
label_at = {}
for layer in {layer for shapes in lef_pins.values() for layer, _ in shapes}:
    pin_boxes[layer] = [shape.dbbox() for shape in boxes_on(layer, "PIN")]
    label_at[layer] = [(shape.text_string, shape.text_dpos) for shape in labels_on(layer)]

missing = []
unlabelled = []
mislabelled = []
for pin_name, shapes in sorted(lef_pins.items()):
    labelled = False
    for layer, (x0, y0, x1, y1) in shapes:
        rect = pya.DBox(x0, y0, x1, y1)
        match = [box for box in pin_boxes.get(layer, [])
                 if abs(box.left - rect.left) <= dbu and abs(box.bottom - rect.bottom) <= dbu
                 and abs(box.right - rect.right) <= dbu and abs(box.top - rect.top) <= dbu]
        if not match:
            missing.append(f"{pin_name} {layer} ({x0}, {y0})")
            continue
        names = {text for text, position in label_at.get(layer, []) if match[0].contains(position)}
        labelled = labelled or pin_name in names
        if names - {pin_name}:
            mislabelled.append(f"{pin_name} {layer} ({x0}, {y0}) has {sorted(names)}")
    if not labelled:
        unlabelled.append(pin_name)
shape_count = sum(len(shapes) for shapes in lef_pins.values())
check("pin_shapes", not missing, f"{shape_count - len(missing)} of {shape_count} LEF shapes drawn as GDS pins "
      f"{missing[:5]}")
check("pin_labels", not unlabelled and not mislabelled,
      f"{len(lef_pins) - len(unlabelled)} of {len(lef_pins)} pins labelled in the GDS, "
      f"{len(mislabelled)} shapes with another label {(unlabelled + mislabelled)[:5]}")

# Every GDS label must name a LEF pin.
strays = sorted({text for labels in label_at.values() for text, _ in labels} - set(lef_pins))
check("gds_labels", not strays, f"{len(strays)} GDS labels without a LEF pin {strays[:5]}")

if failures:
    print(f"{failures} pin checks failed")
    sys.exit(1)
print("every pin check passed")
