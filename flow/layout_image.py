"""Picture of a placed or routed ssf block: cells, macros, pin channels, pins and wires."""

import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, image_file = sys.argv[1:3]
routed = len(sys.argv) > 3 and sys.argv[3] == "routed"
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
macros = ["fakeram7_256x32", "fakeram_256x64", "fakeregfile_64x64", "fakeregfile_128x64"]

# Placed database with the kit's views
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = (
    [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    + sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    + [os.path.join(platform, "lef", macro + ".lef") for macro in macros]
)
config.produce_blockages = True
config.produce_routing = routed
config.produce_special_routing = routed
config.special_routing_suffix = ".SPNET"
config.produce_via_geometry = False
config.produce_obstructions = False

placed = db.Layout()
placed.read(def_file, options)
top = placed.top_cell()

# Cell sizes from the LEF files, since the reader leaves the cells empty
sizes = {}
for lef in config.lef_files:
    with open(lef) as handle:
        for name, width, height in re.findall(r"^MACRO (\S+)$.*?SIZE ([\d.]+) BY ([\d.]+)", handle.read(), re.S | re.M):
            sizes[name] = db.Box(0, 0, round(float(width) / placed.dbu), round(float(height) / placed.dbu))

# One layer each for the outline, cells, macros, blockages and pins
picture = db.Layout()
picture.dbu = placed.dbu
picture_top = picture.create_cell(top.name)
# Only M5 to M7 are drawn, since the dense lower layers hide everything else.
wire_layers = ["M5", "M6", "M7", "M8", "M9"]
names = ["outline", "cells", "macros", "blockages"] + wire_layers + ["pins"]
layers = {name: picture.layer(index, 0) for index, name in enumerate(names)}

picture_top.shapes(layers["outline"]).insert(top.bbox())
cells = db.Region()
for instance in top.each_inst():
    if instance.cell.name not in sizes:
        continue
    box = sizes[instance.cell.name].transformed(instance.trans)
    if instance.cell.name in macros:
        picture_top.shapes(layers["macros"]).insert(box)
    else:
        cells.insert(box)
picture_top.shapes(layers["cells"]).insert(cells.merged())

for info in placed.layer_infos():
    index = placed.layer(info)
    if info.name.endswith(".PIN") and info.name not in ("M8.PIN", "M9.PIN"):
        picture_top.shapes(layers["pins"]).insert(db.Region(top.shapes(index)).sized(400))
    elif info.name == "PLACEMENT_BLK" and not routed:
        picture_top.shapes(layers["blockages"]).insert(db.Region(top.shapes(index)))
    else:
        # Wires and straps of one layer come merged, named like "M5;M5.SPNET"
        for token in info.name.split(";"):
            name = token.replace(".SPNET", "")
            if routed and name in wire_layers:
                picture_top.shapes(layers[name]).insert(db.Region(top.shapes(index)))
                break

# Drawing
view = lay.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
styles = {
    "outline": (0x000000, 0xFFFFFF, 1),
    "cells": (0x909090, 0xB8B8B8, 0),
    "macros": (0x1F4E9A, 0x3C78D8, 0),
    "blockages": (0xE69138, 0xF6B26B, 0),
    "M5": (0xA64D79, 0xA64D79, 2),
    "M6": (0x45818E, 0x45818E, 2),
    "M7": (0xBF9000, 0xBF9000, 2),
    "M8": (0x999999, 0x999999, 3),
    "M9": (0x666666, 0x666666, 3),
    "pins": (0xCC0000, 0xCC0000, 0),
}
for name, (frame, fill, dither) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0" % names.index(name)
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 700, 1000)
