# Velourite-LLX picture of the release 1.2 patch
#
# Run as: klayout -zz -rd def_file=DEF -rd nets_file=LIST -rd out_file=PNG
#   -r flow/eco_image.py

import re

import pya

names = set(open(nets_file).read().split())

# Read the placement of the control region and the spares, and the wires of
# the rerouted nets
cells = []
wires = []
section = None
current = None
with open(def_file) as channel:
    for line in channel:
        if line.startswith(("COMPONENTS", "NETS")):
            section = line.split()[0]
            continue
        if line.startswith("END "):
            section = None
            continue
        if section == "COMPONENTS":
            match = re.match(r"\s*- (\S+) (\S+) (?:\+ SOURCE \w+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match and match.group(1).startswith(("u_ctrl.", "u_spare_ctrl_")):
                cells.append((match.group(1), int(match.group(3)), int(match.group(4))))
        elif section == "NETS":
            match = re.match(r"\s+- (\S+)", line)
            if match:
                current = match.group(1) if match.group(1) in names else None
            if current is None:
                continue
            for layer, x1, y1, x2, y2 in re.findall(
                    r"(?:ROUTED|NEW) (M\d) \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line):
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                wires.append((current, int(layer[1]), int(x1), int(y1), int(x2), int(y2)))

# Draw them in a new layout, one layer for each kind
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
region_layer = layout.layer(1, 0)
spare_layer = layout.layer(2, 0)
used_layer = layout.layer(3, 0)
metal_layers = {level: layout.layer(10 + level, 0) for level in range(1, 8)}
used = set()
for line in open(nets_file.replace("eco_nets.txt", "eco_plan.tcl")):
    match = re.match(r"\s*\{(u_spare_\S+) ", line)
    if match:
        used.add(match.group(1))
for name, x, y in cells:
    if name.startswith("u_spare_"):
        layer = used_layer if name in used else spare_layer
        top.shapes(layer).insert(pya.Box(x, y, x + 700, y + 270))
    else:
        top.shapes(region_layer).insert(pya.Box(x, y, x + 400, y + 270))
half = 150
for name, level, x1, y1, x2, y2 in wires:
    top.shapes(metal_layers[level]).insert(
        pya.Box(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))

# Frame the wires with a margin and save the picture
view = pya.LayoutView()
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "eco"
colours = {region_layer: 0xC8C8C8, spare_layer: 0x4060FF, used_layer: 0xFF2020}
colours.update({metal_layers[level]: colour for level, colour in
                zip(range(1, 8), (0x808080, 0x00A000, 0xE08000, 0xA000A0, 0x00A0C0, 0xC00000, 0x000000))})
for layer, colour in colours.items():
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = layer
    properties.source_cellview = index
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
box = pya.Box()
for name, level, x1, y1, x2, y2 in wires:
    box += pya.Box(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_box(box.to_dtype(layout.dbu).enlarged(5, 5))
view.save_image(out_file, 900, 900)
print(f"images: {out_file}, {len(wires)} wire segments of {len(names)} nets, "
      f"{sum(1 for c in cells if not c[0].startswith('u_spare_'))} control cells")
