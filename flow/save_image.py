# ------------------------------------------------------------------
# save_image.py
# KLayout picture of the placed txc
# ------------------------------------------------------------------

import os
import sys

import klayout.db as db
import klayout.lay as lay

settings = os.environ
def_file, image_file = sys.argv[1:3]

options = db.LoadLayoutOptions()
config = options.lefdef_config
# LEF paths count from the DEF's folder unless they are absolute
config.lef_files = [os.path.abspath(path) for path in [settings["TECH_LEF"], settings["CELL_LEF"]] + [
    f"{settings['VIEWS_DIR']}/{sram}.lef" for sram in settings["SRAM_MASTERS"].split()]]
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (200/0)"
config.produce_regions = True
config.region_layer = "REGIONS (201/0)"
config.produce_placement_blockages = True
config.placement_blockage_layer = "BLOCKAGES (202/0)"
config.macro_resolution_mode = 1

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# Cell and macro outlines, the fetch region, the soft blockages and the pins
colors = {
    (200, 0): (0x3070c0, 1),
    (201, 0): (0xe08000, 1),
    (202, 0): (0xd02020, 1),
}
layout = view.cellview(0).layout()
view.clear_layers()
for info_index in layout.layer_indexes():
    info = layout.get_info(info_index)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    color, dither = colors.get((info.layer, info.datatype), (None, None))
    if color is None:
        properties.visible = info.name == "met3.PIN"
        color, dither = 0x10a010, 0
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = dither
    properties.width = 2 if (info.layer, info.datatype) in ((201, 0), (202, 0)) else 1
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
box = view.active_cellview().cell.dbbox()
view.zoom_box(box)
width = int(settings["IMAGE_WIDTH_PX"])
height = int(width * box.height() / box.width())
view.save_image(image_file, width, height)
print(f"save_image: {image_file} {width} x {height} px")
