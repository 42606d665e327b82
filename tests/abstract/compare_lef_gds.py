# -----------------------------------------------------------------------------
# compare_lef_gds.py
# Abstract pins, outline and obstructions against the layout
# -----------------------------------------------------------------------------

import os
import sys

import klayout.db as db

routing_layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
chip_layers = ["TopVia2", "TopMetal2"]


def fail(message):
    print(f"FAIL lef_gds: {message}")
    sys.exit(1)


if len(sys.argv) != 4:
    fail("usage: compare_lef_gds.py LEF GDS CELL")
lef_path, gds_path, cell_name = sys.argv[1:]
for path in (lef_path, gds_path):
    if not os.path.isfile(path):
        fail(f"no file {path}")

# ---- Kit layer map ----
# The DEF reader of the flow writes pins on the PIN purpose and their names as text on the
# layer that the map gives for NAME, so both are taken from the kit's own map.
map_path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.map")
if not os.path.isfile(map_path):
    fail(f"no layer map {map_path}")
drawing = {}
pin_purpose = {}
label_layer = {}
fill_purpose = {}
outline_layer = None
with open(map_path) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) != 4 or fields[0].startswith("#"):
            continue
        name, purposes, number, datatype = fields[0], fields[1], int(fields[2]), int(fields[3])
        if name == "NAME" and purposes.endswith("/PIN"):
            label_layer[purposes[:-4]] = (number, datatype)
        elif name == "DIEAREA":
            outline_layer = (number, datatype)
        elif purposes.startswith("NET,") or purposes == "VIA":
            drawing[name] = (number, datatype)
        elif purposes == "PIN,LEFPIN":
            pin_purpose[name] = (number, datatype)
        elif purposes == "FILL":
            fill_purpose[name] = (number, datatype)
for name in routing_layers + chip_layers + ["TopVia1"]:
    if name not in drawing:
        fail(f"layer {name} is not in the kit's map")
for name in routing_layers:
    if name not in pin_purpose or name not in label_layer or name not in fill_purpose:
        fail(f"layer {name} has no pin, label or fill purpose in the kit's map")
if outline_layer is None:
    fail("the kit's map gives no outline layer")

# ---- LEF ----
# Every line of the macro is parsed, and a statement that the reader does not know fails.
unit = 1000
size = None
origin = (0.0, 0.0)
pins = {}
obstructions = {}
with open(lef_path) as handle:
    lines = [line.strip() for line in handle]
macro_found = False
section = None
pin = None
layer = None
for number, line in enumerate(lines, 1):
    if not line or line.startswith("#"):
        continue
    words = line.rstrip(";").split()
    keyword = words[0]
    if not macro_found:
        if keyword == "MACRO" and words[1] == cell_name:
            macro_found = True
        elif keyword == "DATABASE" and len(words) == 3:
            unit = int(words[2])
        continue
    if keyword == "END" and len(words) == 2 and words[1] == cell_name:
        break
    if section is None:
        if keyword == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif keyword == "ORIGIN":
            origin = (float(words[1]), float(words[2]))
        elif keyword == "PIN":
            section = "pin"
            pin = words[1]
            pins[pin] = []
        elif keyword == "OBS":
            section = "obs"
            layer = None
        elif keyword not in ("FOREIGN", "CLASS", "SYMMETRY", "SITE"):
            fail(f"{lef_path}:{number}: unparsed statement {line}")
        continue
    if keyword == "END" and section == "pin" and len(words) == 2 and words[1] == pin:
        section = None
    elif keyword == "END" and section == "obs" and len(words) == 1:
        section = None
    elif keyword == "LAYER":
        layer = words[1]
    elif keyword == "RECT" and len(words) == 5 and layer is not None:
        box = [float(word) for word in words[1:]]
        rectangle = db.DBox(box[0] + origin[0], box[1] + origin[1], box[2] + origin[0], box[3] + origin[1])
        if section == "pin":
            pins[pin].append((layer, rectangle))
        else:
            obstructions.setdefault(layer, []).append(rectangle)
    elif keyword in ("DIRECTION", "USE", "SHAPE", "PORT") or (keyword == "END" and len(words) == 1):
        continue
    else:
        fail(f"{lef_path}:{number}: unparsed statement {line}")
if not macro_found:
    fail(f"no macro {cell_name} in {lef_path}")
if size is None or not pins:
    fail(f"macro {cell_name} has no SIZE or no pins")
for name, shapes in pins.items():
    if not shapes:
        fail(f"pin {name} has no shape")
    for layer, rectangle in shapes:
        if layer not in routing_layers:
            fail(f"pin {name} is on {layer}, which is not a routing layer of the block")

# ---- GDS ----
layout = db.Layout()
layout.read(gds_path)
top = layout.cell(cell_name)
if top is None:
    fail(f"no cell {cell_name} in {gds_path}")
dbu = layout.dbu


def layer_index(number_datatype):
    index = layout.find_layer(*number_datatype)
    if index is None:
        index = layout.layer(*number_datatype)
    return index


def purposes_of(name):
    return [layer_index(purpose[name]) for purpose in (drawing, pin_purpose, fill_purpose) if name in purpose]


def to_region(boxes):
    region = db.Region()
    for box in boxes:
        region.insert(db.Box(round(box.left / dbu), round(box.bottom / dbu), round(box.right / dbu), round(box.top / dbu)))
    return region


misses = []

# ---- Outline ----
outline = db.Box(round(origin[0] / dbu), round(origin[1] / dbu), round((origin[0] + size[0]) / dbu), round((origin[1] + size[1]) / dbu))
boundaries = [shape.bbox() for shape in top.shapes(layer_index(outline_layer)).each()]
if len(boundaries) != 1:
    misses.append(f"outline: {len(boundaries)} boundary shapes on {outline_layer[0]}/{outline_layer[1]}, one expected")
elif boundaries[0] != outline:
    misses.append(f"outline: LEF SIZE {outline} against the GDS boundary {boundaries[0]}")
if not top.bbox().inside(outline):
    misses.append(f"outline: GDS shapes reach {top.bbox()} outside the LEF outline {outline}")

# ---- Pins ----
# Each LEF rectangle must lie within pin shapes of its layer. The net there must carry a text
# of the pin's name and no other name. Nets are traced on a flat copy of the top level's
# pin layers and of the supply grid (Metal5, TopVia1, TopMetal1), because the supply pins
# carry one text each for all their straps.
traced_layers = sorted({layer for shapes in pins.values() for layer, rectangle in shapes} | {"Metal5", "TopMetal1"})
flat = db.Layout()
flat.dbu = dbu
flat_top = flat.create_cell(cell_name)
for name in traced_layers + ["TopVia1"]:
    recursive = name in ("Metal5", "TopVia1", "TopMetal1")
    target = flat.layer(*drawing[name])
    purposes = [drawing[name]] + ([pin_purpose[name]] if name in pin_purpose else [])
    for purpose in purposes:
        if recursive:
            flat_top.shapes(target).insert(db.Region(top.begin_shapes_rec(layer_index(purpose))))
        else:
            flat_top.shapes(target).insert(top.shapes(layer_index(purpose)))
    if name in label_layer:
        flat_top.shapes(flat.layer(*label_layer[name])).insert(top.shapes(layer_index(label_layer[name])))

extraction = db.LayoutToNetlist(db.RecursiveShapeIterator(flat, flat_top, []))
traced = {}
for name in traced_layers:
    traced[name] = extraction.make_polygon_layer(flat.find_layer(*drawing[name]), name)
    text = extraction.make_text_layer(flat.find_layer(*label_layer[name]), f"{name}_text")
    extraction.connect(traced[name])
    extraction.connect(traced[name], text)
via = extraction.make_polygon_layer(flat.find_layer(*drawing["TopVia1"]), "TopVia1")
extraction.connect(via)
extraction.connect(traced["Metal5"], via)
extraction.connect(via, traced["TopMetal1"])
extraction.extract_netlist()

gds_labels = {}
for name in routing_layers:
    for shape in top.shapes(layer_index(label_layer[name])).each():
        if shape.is_text():
            gds_labels.setdefault(shape.text_string, set()).add(name)

pin_shapes = {name: db.Region(top.shapes(layer_index(pin_purpose[name]))) for name in routing_layers}
checked = 0
for name, shapes in sorted(pins.items()):
    for layer, rectangle in shapes:
        checked += 1
        box = to_region([rectangle])
        if not (box - pin_shapes[layer]).is_empty():
            misses.append(f"pin {name}: {layer} {rectangle} is not covered by GDS pin shapes of {layer}")
            continue
        net = extraction.probe_net(traced[layer], rectangle.center())
        net_name = net.expanded_name() if net is not None else None
        if net_name != name:
            misses.append(f"pin {name}: {layer} {rectangle} lies on GDS net {net_name}")
    if name not in gds_labels:
        misses.append(f"pin {name}: no text of that name on a pin label layer of the GDS")
    elif gds_labels[name] - {layer for layer, rectangle in shapes}:
        misses.append(f"pin {name}: GDS text on {sorted(gds_labels[name])}, LEF pin on {sorted({layer for layer, rectangle in shapes})}")
for name in sorted(set(gds_labels) - set(pins)):
    misses.append(f"pin {name}: GDS pin text without a LEF pin")

# ---- Obstructions ----
# Every shape of a routing layer that is not a LEF pin must lie under the layer's
# obstructions, and the layers that the chip owns must be empty. Only the layout under the
# gaps of the obstructions is read, which is nothing where a layer is obstructed whole.
coverage = []
for name in routing_layers:
    allowed = to_region(obstructions.get(name, []) + [rectangle for shapes in pins.values() for layer, rectangle in shapes if layer == name])
    uncovered = 0
    extent = db.Box()
    for index in purposes_of(name):
        gaps = db.Region(top.bbox(index)) - allowed
        for gap in gaps.each():
            found = db.Region(top.begin_shapes_rec_overlapping(index, gap.bbox())) & db.Region(gap)
            if not found.is_empty():
                uncovered += found.count()
                extent += found.bbox()
    if uncovered:
        misses.append(f"obstruction: {uncovered} GDS shapes of {name} outside its obstructions and pins, within {extent.to_dtype(dbu)}")
    covered = to_region(obstructions.get(name, [])).merged().area() * dbu * dbu
    coverage.append(f"{name} {100.0 * covered / (size[0] * size[1]):.1f}%")
for name in chip_layers:
    if any(not top.bbox(index).empty() for index in purposes_of(name)):
        misses.append(f"obstruction: the GDS has shapes on {name}, which the chip owns")

for miss in misses:
    print(f"MISS {miss}")
print(f"pins {len(pins)}, rectangles {checked}, GDS pin texts {len(gds_labels)}, outline {size[0]} x {size[1]} um")
print(f"obstructed share of the outline: {', '.join(coverage)}")
if misses:
    fail(f"{len(misses)} differences between {os.path.basename(lef_path)} and {os.path.basename(gds_path)}")
print("PASS lef_gds: pins, outline and obstructions of the LEF match the GDS")
