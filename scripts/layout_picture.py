# ------------------------------------------------------------------------------
# layout_picture.py    Small PNG of a placed or routed DEF
# ------------------------------------------------------------------------------

# klayout -zz -r scripts/layout_picture.py -rd def=DEF -rd png=PNG -rd lefs="A B C"
#   optional: -rd wires="M2 M3 M4 M5 M6 M7" -rd size=520x2000

import re

import pya

# Macro sizes from the LEF files, since abstract views may hold no shapes
sizes = {}
for path in lefs.split():
    with open(path) as lef:
        for name, width, height in re.findall(r"^MACRO (\S+)\s*$.*?SIZE ([\d.]+) BY ([\d.]+)", lef.read(), re.S | re.M):
            sizes[name] = (float(width), float(height))

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_cell_outlines = False
config.produce_labels = False
config.produce_pins = False
config.produce_lef_pins = False

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()

# Instances become plain boxes: standard cells grey, SRAMs blue
cells = layout.layer(pya.LayerInfo(1000, 0, "CELLS"))
srams = layout.layer(pya.LayerInfo(1001, 0, "SRAMS"))
for instance in top.each_inst():
    name = instance.cell.name
    if name not in sizes:
        continue
    width, height = sizes[name]
    target = srams if name.startswith("fakeram") else cells
    top.shapes(target).insert(instance.dcplx_trans * pya.DBox(0, 0, width, height))
top.clear_insts()

# Routing layers drawn over the cells, lower ones first
palette = {"M2": 0x3080c0, "M3": 0x30a040, "M4": 0xc08020, "M5": 0x8040c0, "M6": 0x20a0a0, "M7": 0xb03030}
wire_layers = globals().get("wires", "M7").split()
shown = {"CELLS": (0x8a8a8a, 0xcfcfcf, 0), "SRAMS": (0x2050b0, 0x90b0e8, 0)}
for name in wire_layers:
    shown[name] = (palette[name], palette[name], 0)

# Where wires are asked for, the cells would hide them
if "wires" in globals():
    del shown["CELLS"]
width_px, height_px = (int(value) for value in globals().get("size", "260x1000").split("x"))
for index in layout.layer_indexes():
    name = layout.get_info(index).name
    if name not in shown:
        layout.clear_layer(index)

view = pya.LayoutView()
view.show_layout(layout, True)
view.select_cell(top.cell_index(), 0)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    view.insert_layer(view.end_layers(), properties)
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    info = pya.LayerInfo(properties.source_layer, properties.source_datatype)
    name = next((layout.get_info(i).name for i in layout.layer_indexes()
                 if layout.get_info(i).is_equivalent(info)), "")
    if name in shown:
        frame, fill, dither = shown[name]
        properties.frame_color = frame
        properties.fill_color = fill
        properties.dither_pattern = dither
        properties.transparent = name in wire_layers
        properties.visible = True
    else:
        properties.visible = False
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(png, width_px, height_px)
