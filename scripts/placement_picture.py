#!/usr/bin/env python3
"""Placement picture: standard cells coloured by unit, memories outlined.

usage: placement_picture.py DEF UNITS PNG

UNITS is the instance list that scripts/unit_cells.py writes with --instances.
"""
import os
import re
import sys
from pathlib import Path

import klayout.db as kdb
import klayout.lay as klay

def_path, units_path, png_path = sys.argv[1:4]
platform = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))

# unit colours, upstream to downstream
colours = {
    "u_tile_loader": 0x8c564b,
    "u_ref_window": 0xe377c2,
    "u_candidate_gen": 0xbcbd22,
    "u_homography_setup": 0x1f77b4,
    "u_sample_issue": 0x17becf,
    "u_source_fetch": 0xff7f0e,
    "sample_lane_0": 0x2ca02c,
    "sample_lane_1": 0x98df8a,
    "u_ncc_accum": 0x9467bd,
    "u_ncc_score": 0xc5b0d5,
    "u_candidate_select": 0xd62728,
    "u_result_stream": 0xff9896,
    "u_reg_file": 0x7f7f7f,
    "u_reg_port": 0x7f7f7f,
    "u_sequencer": 0x7f7f7f,
    "hold_buffers": 0x000000,
    "clock_tree_buffers": 0xffff00,
}
skipped = {"fill", "taps_and_row_ends"}

unit_of = {}
for line in Path(units_path).read_text().splitlines():
    name, unit = line.split()
    unit_of[name] = re.sub(r"^(u_src|u_hyp)_.*", r"\1", unit)

# master sizes
sizes = {}
for lef in sorted((platform / "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef")) + [
        platform / "lef/fakeram_256x128.lef", platform / "lef/fakeram_256x64.lef"]:
    master = None
    for line in lef.read_text().splitlines():
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif master and words[:1] == ["SIZE"]:
            sizes[master] = (float(words[1]), float(words[3]))

text = Path(def_path).read_text()
units_per_micron = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units_per_micron for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {}


def layer(unit):
    if unit not in layers:
        layers[unit] = layout.layer(len(layers) + 1, 0, unit)
    return layers[unit]


def box(x, y, width, height):
    return kdb.DBox(x, y, x + width, y + height)


top.shapes(layer("die")).insert(box(die[0], die[1], die[2] - die[0], die[3] - die[1]))
for entry in components.split(";"):
    match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry, re.S)
    if not match:
        continue
    name, master, x, y, orient = match.groups()
    name = name.replace("\\", "")
    width, height = sizes.get(master, (0, 0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x = float(x) / units_per_micron
    y = float(y) / units_per_micron
    if master.startswith("fakeram"):
        top.shapes(layer("memories")).insert(box(x, y, width, height))
        continue
    unit = unit_of.get(name, "shared")
    if unit in skipped:
        continue
    if unit not in colours:
        unit = "other"
    top.shapes(layer(unit)).insert(box(x, y, width, height))

# legend to the right of the die
legend = layout.layer(100, 0, "legend")
labels = {
    "u_tile_loader": "tile loader", "u_ref_window": "reference window", "u_candidate_gen": "candidates",
    "u_homography_setup": "homography setup", "u_sample_issue": "sample issue", "u_source_fetch": "source fetch",
    "sample_lane_0": "sample lane 0", "sample_lane_1": "sample lane 1", "u_ncc_accum": "NCC sums",
    "u_ncc_score": "NCC score", "u_candidate_select": "select", "u_result_stream": "result stream",
    "u_reg_file": "registers, sequencer", "hold_buffers": "hold buffers", "clock_tree_buffers": "clock tree",
}
row = die[3] - 8
for unit, label in labels.items():
    top.shapes(layer(unit)).insert(box(die[2] + 6, row, 7, 5))
    glyphs = kdb.TextGenerator.default_generator().text(label, layout.dbu, 5.0)
    top.shapes(legend).insert(glyphs.moved(kdb.DVector(die[2] + 16, row).to_itype(layout.dbu)))
    row -= 10
top.shapes(layout.layer(101, 0)).insert(box(die[2] + 6, die[1], 80, 1))
layers["legend"] = legend

view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for unit, layer_index in layers.items():
    info = layout.get_info(layer_index)
    properties = klay.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}"
    if unit == "legend":
        properties.fill_color = 0x000000
        properties.frame_color = 0x000000
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
        continue
    if unit in ("die", "memories"):
        properties.frame_color = 0x000000
        properties.fill_color = 0xffffff
        properties.dither_pattern = 1
        properties.width = 2
    else:
        colour = colours.get(unit, 0xd0d0d0)
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.width = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_path, 1300, 640)
print(f"placement_picture: {png_path}")
