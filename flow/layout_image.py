"""Picture of a placed level: layout_image.py DEF PNG LEF..."""
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file, *lef_files = sys.argv[1:]
kit = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout")

# The kit's layer map for LEF and DEF, with this level's LEFs
with open(os.path.join(kit, "asap7.lyt")) as stream:
    technology = db.Technology.technology_from_xml(stream.read())
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.dbu = 0.001

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.load_layer_props(os.path.join(kit, "asap7.lyp"))
view.max_hier()

# Metal only, so that placed cells, macros and the power grid stand out
shown = {(layer, 0) for layer in (19, 20, 30, 40, 50, 60, 70)} | {(235, 0)}
for properties in view.each_layer():
    properties.visible = (properties.source_layer, properties.source_datatype) in shown

view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-transform", "false")
view.set_config("cell-box-visible", "false")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(png_file, 1200, 1200)
