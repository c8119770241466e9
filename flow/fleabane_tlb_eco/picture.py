import os
import re

import pya

# INPUTS
# The window of the change, the cells in it as outlines, the used spares filled, the cells whose
# pins the change moved in another colour, and the wiring of every rerouted net on M2 to M4.
environment = os.environ
window = [int(value) for value in open(environment["PICTURE_WINDOW"]).read().strip().split(",")]
rerouted = {line.strip() for line in open(environment["PICTURE_NETS"]) if line.strip()}
spares = {line.split(",")[0] for line in list(open(environment["PICTURE_SPARES"]))[1:]}
moved = set(re.findall(r"\{\{(\S+)\} \S+ \{\S+\} \S+\}", open(environment["PICTURE_PLAN"]).read()))

sizes = {}
for path in environment["PICTURE_LEFS"].split():
    macro = None
    for line in open(path):
        words = line.split()
        if len(words) == 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("change")
layers = {name: layout.layer(index, 0) for index, name in enumerate(["cell", "spare", "moved", "M2", "M3", "M4", "via"])}
unit = 1000


def inside(x, y):
    return window[0] <= x <= window[2] and window[1] <= y <= window[3]


# CELLS
section = None
current = None
for line in open(environment["PICTURE_DEF"]):
    if line.startswith(("COMPONENTS", "NETS", "SPECIALNETS", "PINS")):
        section = line.split()[0]
        continue
    if line.startswith("END "):
        section = None
        continue
    if section == "COMPONENTS":
        match = re.match(r"\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \) (\w+)", line)
        if not match or match.group(2) not in sizes:
            continue
        name, master = match.group(1).replace("\\", ""), match.group(2)
        x, y = int(match.group(3)), int(match.group(4))
        if not inside(x, y):
            continue
        width, height = sizes[master]
        if match.group(5) in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = pya.Box(x, y, x + int(width * unit), y + int(height * unit))
        layer = "spare" if name in spares else "moved" if name in moved else "cell"
        top.shapes(layers[layer]).insert(box if layer != "cell" else pya.Path([box.p1, pya.Point(box.right, box.bottom),
                                                                               box.p2, pya.Point(box.left, box.top),
                                                                               box.p1], 10))
    elif section == "NETS":
        match = re.match(r"\s*- (\S+)", line)
        if match:
            current = match.group(1).replace("\\", "")
        if current not in rerouted:
            continue
        for layer, body in re.findall(r"(M[1-4]) ((?:\( [-\d*]+ [-\d*]+(?: \d+)? \) ?)+)", line):
            points = []
            for x, y in re.findall(r"\( ([-\d*]+) ([-\d*]+)", body):
                x = points[-1][0] if x == "*" else int(x)
                y = points[-1][1] if y == "*" else int(y)
                points.append((x, y))
            if layer in layers and len(points) > 1:
                top.shapes(layers[layer]).insert(pya.Path([pya.Point(*p) for p in points], 120))
            if points:
                top.shapes(layers["via"]).insert(pya.Box(points[-1][0] - 60, points[-1][1] - 60,
                                                         points[-1][0] + 60, points[-1][1] + 60))

# PICTURE
view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("change").cell_index(), index)
colours = {"cell": 0xb0b0b0, "spare": 0xff8000, "moved": 0x8000ff, "M2": 0x2060ff, "M3": 0xe02020, "M4": 0x10a010,
           "via": 0x000000}
for name, layer in layers.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(layers).index(name)}/0@{index + 1}"
    properties.fill_color = colours[name]
    properties.frame_color = colours[name]
    properties.dither_pattern = 0 if name in ("spare", "moved", "M2", "M3", "M4", "via") else 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_box(pya.DBox(window[0] / unit, window[1] / unit, window[2] / unit, window[3] / unit))
view.save_image(environment["PICTURE_FILE"], 1400, int(1400 * (window[3] - window[1]) / (window[2] - window[0])))
