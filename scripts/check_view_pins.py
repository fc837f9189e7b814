# Abstract pins against the streamed layout

import re
import sys

import klayout.db as db

lef_path, gds_path, lyt_path = sys.argv[1:4]
print(f"check_view_pins: {lef_path} against {gds_path}", flush=True)

# Read the pins of the abstract
pins = {}
size = None
pin = None
layer = None
with open(lef_path) as lef:
    for line in lef:
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE" and pin is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"use": "SIGNAL", "rects": []}
        elif pin is not None and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            left, bottom, right, top = (float(word) for word in words[1:5])
            pins[pin]["rects"].append((layer, db.DBox(left, bottom, right, top)))
        elif pin is not None and words[:2] == ["END", pin]:
            pin = None
if size is None or not pins:
    print(f"FAIL view_pins: no macro size or no pin in {lef_path}")
    sys.exit(1)

# Find the label and pin layers of each metal in the KLayout technology
with open(lyt_path) as lyt:
    mapping = re.findall(r"'(M\d)\.(LABEL|PIN) : (\d+)/(\d+)'", lyt.read())
if not mapping:
    print(f"FAIL view_pins: no label or pin layers in {lyt_path}")
    sys.exit(1)
layer_numbers = {(name, purpose): (int(number), int(datatype)) for name, purpose, number, datatype in mapping}

# Read the labels and pin shapes of the top cell
options = db.LoadLayoutOptions()
options.create_other_layers = False
for index, (number, datatype) in enumerate(layer_numbers.values()):
    options.layer_map.map(db.LayerInfo(number, datatype), index)
layout = db.Layout()
layout.read(gds_path, options)
tops = layout.top_cells()
if len(tops) != 1:
    print(f"FAIL view_pins: {len(tops)} top cells in {gds_path}")
    sys.exit(1)
top = tops[0]
labels = {}
shapes = {}
for (name, purpose), (number, datatype) in layer_numbers.items():
    index = layout.find_layer(number, datatype)
    if index is None:
        continue
    for shape in top.shapes(index).each():
        if purpose == "LABEL" and shape.is_text():
            labels.setdefault(shape.text_string, []).append((name, shape.text_dpos))
        elif purpose == "PIN" and (shape.is_box() or shape.is_polygon()):
            shapes.setdefault(name, []).append(shape.dbox if shape.is_box() else shape.dpolygon.bbox())
label_count = sum(len(found) for found in labels.values())
shape_count = sum(len(found) for found in shapes.values())
print(f"check_view_pins: {len(pins)} pins in the abstract, {label_count} labels and {shape_count} pin shapes in the layout", flush=True)

# Hold every pin of the abstract to its shapes and label in the layout
# A coordinate may differ by half a database unit, since the abstract rounds to 1 nm.
tolerance = 0.001
failures = 0
by_side = {}
for name, pin in sorted(pins.items()):
    problems = []
    for layer, rect in pin["rects"]:
        if not any(abs(box.left - rect.left) <= tolerance and abs(box.bottom - rect.bottom) <= tolerance
                   and abs(box.right - rect.right) <= tolerance and abs(box.top - rect.top) <= tolerance
                   for box in shapes.get(layer, [])):
            problems.append(f"no pin shape on {layer} at {rect}")
    found = labels.get(name, [])
    inside = [(layer, point) for layer, point in found
              if any(layer == rect_layer and rect.enlarged(tolerance, tolerance).contains(point)
                     for rect_layer, rect in pin["rects"])]
    if not found:
        problems.append("no label in the layout")
    elif not inside:
        problems.append(f"label on {found[0][0]} at {found[0][1]} lies outside every pin shape of the abstract")
    if problems:
        failures += 1
        print(f"FAIL view_pins {name}: {'; '.join(problems)}")
        continue
    layer, rect = pin["rects"][0]
    if pin["use"] in ("POWER", "GROUND"):
        side = "top"
    elif rect.left <= tolerance:
        side = "west"
    elif rect.right >= size[0] - tolerance:
        side = "east"
    elif rect.bottom <= tolerance:
        side = "south"
    elif rect.top >= size[1] - tolerance:
        side = "north"
    else:
        side = "inside"
    by_side[(side, layer)] = by_side.get((side, layer), 0) + 1

# Hold every label of the layout to a pin of the abstract
for name in sorted(set(labels) - set(pins)):
    failures += 1
    print(f"FAIL view_pins {name}: labelled in the layout, not a pin of the abstract")

for (side, layer), count in sorted(by_side.items()):
    print(f"check_view_pins: {count:5d} pins on the {side} side, {layer}")
if any(side == "inside" for side, layer in by_side):
    failures += 1
    print("FAIL view_pins: signal pins off the block's edge")
if failures:
    print(f"FAIL view_pins: {failures} pins differ between {lef_path} and {gds_path}")
    sys.exit(1)
print(f"PASS view_pins: {len(pins)} pins of the abstract match the layout's pin shapes and labels")
