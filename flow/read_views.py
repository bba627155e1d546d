"""Read the streamed layout and the abstract in KLayout and hold one against the other."""

import os
import sys

import klayout.db as db

views = os.environ["VIEWS"]
result_path = os.environ["RESULT"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
pdk = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
top_name = "fce"
faults = []

# GDS layer numbers of the layers that carry pins, and the outline layer
pin_layers = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
outline_layer = (189, 4)
drawing, pin, label = 0, 2, 25


def finish(summary):
    with open(result_path, "w") as result:
        for fault in faults:
            print(f"FAIL gds {fault}")
            result.write(f"FAIL gds {fault}\n")
        if not faults:
            print(f"PASS gds {summary}")
            result.write(f"PASS gds {summary}\n")
    sys.exit(1 if faults else 0)


# Layout
layout = db.Layout()
try:
    layout.read(os.path.join(views, "fce.gds"))
except RuntimeError as error:
    faults.append(f"fce.gds does not read: {error}")
    finish("")
tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    faults.append(f"top cells {tops}, expected only {top_name}")
    finish("")
top = layout.cell(top_name)


def layout_region(number, datatype, box=None):
    index = layout.find_layer(number, datatype)
    if index is None:
        return db.Region()
    if box is None:
        return db.Region(top.shapes(index))
    shapes = top.begin_shapes_rec_touching(index, box)
    shapes.max_depth = 0
    return db.Region(shapes)


def layout_labels(number):
    index = layout.find_layer(number, label)
    found = {}
    if index is not None:
        for shape in top.shapes(index).each():
            if shape.is_text():
                found.setdefault(shape.text_string, []).append(shape.text_pos)
    return found


# Abstract, with the pin names kept on its shapes
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.lef_files = [os.path.join(pdk, "sg13g2_stdcell", "lef", "sg13g2_tech.lef")]
lefdef.produce_pin_names = True
lefdef.pin_property_name = "pin"
abstract = db.Layout()
try:
    abstract.read(os.path.join(views, "fce.lef"), options)
except RuntimeError as error:
    faults.append(f"fce.lef does not read: {error}")
    finish("")
macro = abstract.cell(top_name)
if macro is None:
    faults.append("fce.lef holds no macro fce")
    finish("")

# Outline
outline = layout_region(*outline_layer)
index = abstract.find_layer(*outline_layer)
macro_outline = db.Region() if index is None else db.Region(macro.shapes(index))
if outline.is_empty() or macro_outline.is_empty() or not (outline ^ macro_outline).is_empty():
    faults.append(f"outline {macro_outline.bbox()} in the abstract, {outline.bbox()} in the layout")

# Every pin shape of the abstract lies on the layout's metal, under a label of the same name
pins = {}
for layer, number in pin_layers.items():
    index = abstract.find_layer(number, pin)
    if index is None:
        continue
    labels = layout_labels(number)
    for shape in macro.shapes(index).each():
        name = shape.property("pin")
        box = shape.box
        pins.setdefault(name, []).append(layer)
        if not (db.Region(box) - layout_region(number, drawing, box)).is_empty():
            faults.append(f"pin {name} on {layer} at {box} is not covered by {layer} in the layout")
        if name not in ("VDD", "VSS") and not any(box.contains(point) for point in labels.get(name, [])):
            faults.append(f"pin {name} on {layer} at {box} has no label {name} in the layout")

# Each supply has a label on TopMetal1 that lies on one of its straps
labels = layout_labels(pin_layers["TopMetal1"])
index = abstract.find_layer(pin_layers["TopMetal1"], pin)
for name in ("VDD", "VSS"):
    straps = [s.box for s in macro.shapes(index).each() if s.property("pin") == name] if index is not None else []
    if not straps:
        faults.append(f"{name} has no TopMetal1 pin in the abstract")
    elif not any(box.contains(point) for box in straps for point in labels.get(name, [])):
        faults.append(f"no {name} label of the layout lies on a {name} strap of the abstract")

signals = len([name for name in pins if name not in ("VDD", "VSS")])
bbox = outline.bbox()
finish(
    f"top cell {top_name}, outline {bbox.width() * layout.dbu:.2f} x {bbox.height() * layout.dbu:.2f} um in both, "
    f"{signals} signal pins and {sum(len(pins.get(name, [])) for name in ('VDD', 'VSS'))} supply shapes "
    f"of the abstract on the layout's metal and labels"
)
