import os
import re
import sys

import pya

environment = os.environ
cell_name = environment["CHECK_CELL"]
report_path = environment["CHECK_REPORT"]


# LEF
# The abstract is read as written by the router: one macro, its size, each pin's rectangles by
# layer and the obstructions by layer.
def read_lef(path):
    size = None
    origin = (0.0, 0.0)
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    section = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO":
                if words[1] != cell_name:
                    sys.exit(f"lef_gds: {path} holds {words[1]}, not {cell_name}")
                section = "macro"
            elif section == "macro" and keyword == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif section == "macro" and keyword == "ORIGIN":
                origin = (float(words[1]), float(words[2]))
            elif section == "macro" and keyword == "PIN":
                pin = words[1]
                pins[pin] = {"use": "SIGNAL", "shapes": []}
                section = "pin"
            elif section == "pin" and keyword == "USE":
                pins[pin]["use"] = words[1]
            elif section == "pin" and keyword == "LAYER":
                layer = words[1]
            elif section == "pin" and keyword == "RECT":
                values = [float(word) for word in words[1:5]]
                pins[pin]["shapes"].append((layer, values))
            elif section == "pin" and keyword == "END" and len(words) > 1 and words[1] == pin:
                section = "macro"
            elif section == "pin" and keyword not in ("DIRECTION", "PORT", "END", "SHAPE", "ANTENNAGATEAREA",
                                                        "ANTENNADIFFAREA"):
                sys.exit(f"lef_gds: {path} line {number}: unread line in pin {pin}: {line.strip()}")
            elif section == "macro" and keyword == "OBS":
                section = "obs"
            elif section == "obs" and keyword == "LAYER":
                layer = words[1]
            elif section == "obs" and keyword == "RECT":
                obstructions.setdefault(layer, []).append([float(word) for word in words[1:5]])
            elif section == "obs" and keyword == "END":
                section = "macro"
    if size is None:
        sys.exit(f"lef_gds: {path} gives no size for {cell_name}")
    if not pins:
        sys.exit(f"lef_gds: {path} gives no pins for {cell_name}")
    return size, origin, pins, obstructions


# LAYER MAP
# Pin shapes, labels and the outline are found on the layers that the kit's stream technology gives.
def read_layer_map(path):
    with open(path) as technology:
        text = technology.read()
    entries = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        entries[name] = (int(layer), int(datatype))
    if "DIEAREA" not in entries:
        sys.exit(f"lef_gds: no DIEAREA layer in {path}")
    return entries


size, origin, pins, obstructions = read_lef(environment["CHECK_LEF"])
layer_map = read_layer_map(environment["CHECK_TECH"])

layout = pya.Layout()
layout.read(environment["CHECK_GDS"])
cell = layout.cell(cell_name)
if cell is None:
    sys.exit(f"lef_gds: {environment['CHECK_GDS']} has no cell {cell_name}")
grid = layout.dbu


def layer_index(name):
    if name not in layer_map:
        return None
    layer, datatype = layer_map[name]
    return layout.find_layer(pya.LayerInfo(layer, datatype))


def to_box(values):
    x1, y1, x2, y2 = (round(value / grid) for value in values)
    return pya.Box(x1, y1, x2, y2)


failures = []
lines = []

# OUTLINE
# The LEF's size from its origin must be the GDS outline on the die area layer.
outline_index = layer_index("DIEAREA")
outline = pya.Region(cell.begin_shapes_rec(outline_index)) if outline_index is not None else pya.Region()
expected = to_box((-origin[0], -origin[1], size[0] - origin[0], size[1] - origin[1]))
if outline.is_empty():
    failures.append("outline: no shape on the die area layer")
elif outline.bbox() != expected:
    failures.append(f"outline: LEF {expected.to_dtype(grid)}, GDS {outline.bbox().to_dtype(grid)}")
lines.append(f"outline: LEF {size[0]} x {size[1]} um, GDS {outline.bbox().to_dtype(grid)}")

# LABELS
# Only the cell's own labels count, so that the partitions inside a merged top are left out.
labels = {}
for name, (layer, datatype) in layer_map.items():
    if not name.endswith(".LABEL"):
        continue
    index = layer_index(name)
    if index is None:
        continue
    for shape in cell.shapes(index).each():
        if shape.is_text():
            labels.setdefault(shape.text_string, []).append((name[:-len(".LABEL")], shape.text_pos))

missing = sorted(set(pins) - set(labels))
extra = sorted(set(labels) - set(pins))
for name in missing:
    failures.append(f"pin {name}: in the LEF, with no label in the GDS")
for name in extra:
    failures.append(f"pin {name}: labelled in the GDS, not in the LEF")

# PIN SHAPES
# Every rectangle of a LEF pin must lie within the GDS pin shapes on its layer, and the pin's label
# must stand on that layer inside one of its rectangles.
pin_regions = {}
checked = 0
for name, pin in sorted(pins.items()):
    if not pin["shapes"]:
        failures.append(f"pin {name}: no rectangle in the LEF")
        continue
    for layer, values in pin["shapes"]:
        if layer not in pin_regions:
            index = layer_index(layer + ".PIN")
            pin_regions[layer] = pya.Region(cell.shapes(index)) if index is not None else pya.Region()
            pin_regions[layer].merge()
        box = pya.Region(to_box(values))
        if not (box - pin_regions[layer]).is_empty():
            failures.append(f"pin {name}: LEF rectangle {values} on {layer} is not covered by GDS pin shapes")
        checked += 1
    if name in labels:
        placed = False
        for layer, position in labels[name]:
            for shape_layer, values in pin["shapes"]:
                if shape_layer == layer and to_box(values).contains(position):
                    placed = True
        if not placed:
            failures.append(f"pin {name}: no GDS label inside its LEF rectangles on their layer")

# OBSTRUCTIONS
# Every metal layer drawn anywhere in the GDS must be covered, over the extent of its shapes, by
# the LEF's obstructions and pins on that layer.
metals = sorted((name for name in layer_map if re.fullmatch(r"M\d+", name)), key=lambda name: int(name[1:]))
drawn = []
for layer in metals:
    index = layer_index(layer)
    if index is None or cell.bbox(index).empty():
        continue
    drawn.append(layer)
    cover = pya.Region()
    for values in obstructions.get(layer, []):
        cover.insert(to_box(values))
    for pin in pins.values():
        for shape_layer, values in pin["shapes"]:
            if shape_layer == layer:
                cover.insert(to_box(values))
    if not (pya.Region(cell.bbox(index)) - cover).is_empty():
        failures.append(f"obstruction: {layer} is drawn in the GDS over {cell.bbox(index).to_dtype(grid)}, "
                        f"beyond the LEF's obstructions and pins")
lines.append(f"obstructions: {', '.join(drawn)} drawn in the GDS, {', '.join(obstructions)} obstructed in the LEF")

supplies = sorted(name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND"))
lines.append(f"pins: {len(pins)} in the LEF ({len(supplies)} supply: {', '.join(supplies)}), "
             f"{len(labels)} labelled in the GDS, {checked} rectangles checked")

with open(report_path, "w") as report:
    for line in lines:
        report.write(line + "\n")
    for failure in failures:
        report.write("FAIL " + failure + "\n")
    verdict = "LEF GDS CHECK FAIL" if failures else "LEF GDS CHECK PASS"
    report.write(f"{verdict}: {cell_name}, {len(failures)} failures\n")

for line in lines:
    print(line)
for failure in failures[:20]:
    print("FAIL " + failure)
print(f"{'LEF GDS CHECK FAIL' if failures else 'LEF GDS CHECK PASS'}: {cell_name}, {len(failures)} failures")
sys.exit(1 if failures else 0)
