#!/usr/bin/env python3
"""Render a placed DEF to PNG with KLayout, without a display."""
import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
parser.add_argument("--output", required=True)
parser.add_argument("--width", type=int, default=1800)
parser.add_argument("--routing", action="store_true", help="draw signal and clock wires too")
parser.add_argument("--clock-wires", action="store_true", help="draw the clock wires only")
parser.add_argument("--highlight", metavar="PREFIX", help="mark the instances whose names begin with PREFIX")
args = parser.parse_args()

# Cell outlines, the upper straps and the port pins show the floorplan. Cell
# pins and rails would only add noise at this scale.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = args.lef
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_pins = True
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_special_routing = True
config.produce_routing = args.routing or args.clock_wires
config.net_property_name = "net"
config.instance_property_name = "instance"
# The kit's LEFs name a FOREIGN layout for every cell; without GDS that leaves
# empty cells, so the LEF outline is drawn instead.
config.macro_resolution_mode = 1
options.lefdef_config = config

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# Clock wires alone
# Wires of other nets go, and so do fill, tap and decap cells, so that the
# trunks show over the placement.
routing_layers = ("M2", "M3", "M4", "M5", "M6", "M7")
if args.clock_wires:
    for layer in layout.layer_indexes():
        if layout.get_info(layer).name not in routing_layers:
            continue
        for cell in layout.each_cell():
            doomed = [shape for shape in cell.shapes(layer).each()
                      if not str(shape.property("net") or "").startswith(("clk", "clknet", "clock"))]
            for shape in doomed:
                cell.shapes(layer).erase(shape)
    doomed = [instance for instance in top.each_inst()
              if instance.cell.name.startswith(("FILLER", "TAPCELL", "DECAP"))]
    for instance in doomed:
        top.erase(instance)

# Marked instances
# Each mark is the instance grown by 2 um, so that a group of small cells
# still shows as a patch at full-die scale.
if args.highlight:
    marks = db.Region()
    for instance in top.each_inst():
        if str(instance.property("instance") or "").startswith(args.highlight):
            marks.insert(instance.bbox())
    if marks.is_empty():
        raise SystemExit(f"layout_image.py: no instance begins with {args.highlight}")
    marks = marks.sized(int(2.0 / layout.dbu)).merged()
    top.shapes(layout.layer(db.LayerInfo("MARK"))).insert(marks)

view = lay.LayoutView()
view.show_layout(layout, False)
view.active_cellview().cell = top
view.clear_layers()

colours = {"OUTLINE": 0x3060c0, "M5": 0xd0a000, "M6": 0xd04040, "M4.PIN": 0x108010, "MARK": 0xff00c0}
if args.routing or args.clock_wires:
    colours.update({"M2": 0x80c0ff, "M3": 0x60d060, "M4": 0xb080e0, "M7": 0x40a0a0})
for layer in layout.layer_indexes():
    name = layout.get_info(layer).name
    if name not in colours:
        continue
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = layer
    properties.source_cellview = 0
    properties.fill_color = colours[name]
    properties.frame_color = colours[name]
    properties.dither_pattern = 0 if name.endswith("PIN") or name == "MARK" else 1
    properties.name = name
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.max_hier()
view.zoom_fit()
box = top.bbox()
height = int(args.width * box.height() / max(box.width(), 1))
view.save_image(args.output, args.width, height)
print(f"layout_image.py: wrote {args.output} ({args.width} x {height})")
