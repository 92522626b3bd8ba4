"""Draws a placed DEF with its LEFs into a PNG, cells coloured by floorplan region."""

import re
import sys

import klayout.db as db
import klayout.lay as lay

definition, image, *lefs = sys.argv[1:]

# Floorplan regions by instance name, first match wins
REGIONS = [
    ("delay line", "#1f77b4", r"^(u_front/u_input/data|u_front/u_stage\d_samples/|u_sample_delay/|u_output_stage/smp_out)"),
    ("lanes", "#2ca02c", r"^u_front/(u_input/|s1_|g_stage1|u_stage1_settings/)"),
    ("spine and interpolators", "#ff7f0e", r"^u_front/"),
    ("events and qualifiers", "#9467bd", r"^u_(event_file|pair_select|qualifier|control_copy|limits_copy|holdoff_copy)/"),
    ("mark and output", "#d62728", r"^u_(mark_merge|output_stage)/"),
    ("register strip", "#8c564b", r"^u_(register_port|core_control|core_reset_sync|reg_reset_sync)/"),
    ("other", "#c7c7c7", r""),
]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (1000/0)"
config.instance_property_name = "name"
config.macro_resolution_mode = 1

layout = db.Layout()
layout.read(definition, options)
top = layout.top_cell()

# A flat copy with one box per cell on its region's layer
picture = db.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell("placement")
layers = [picture.layer(2000 + index, 0) for index in range(len(REGIONS))]
counts = [0] * len(REGIONS)
canvas.shapes(picture.layer(3000, 0)).insert(top.bbox())
for instance in top.each_inst():
    name = (instance.property("name") or "").replace("\\", "")
    for index, (_, _, pattern) in enumerate(REGIONS):
        if re.search(pattern, name):
            canvas.shapes(layers[index]).insert(instance.bbox())
            counts[index] += 1
            break

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
cellview = view.create_layout(False)
view.cellview(cellview).layout().assign(picture)
view.select_cell(view.cellview(cellview).layout().top_cell().cell_index(), cellview)
for index, (label, colour, _) in enumerate(REGIONS):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{2000 + index}/0@{cellview + 1}"
    properties.fill_color = properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    properties.name = label
    view.insert_layer(view.end_layers(), properties)
outline = lay.LayerPropertiesNode()
outline.source = f"3000/0@{cellview + 1}"
outline.frame_color = 0x000000
outline.dither_pattern = 1
view.insert_layer(view.end_layers(), outline)
view.max_hier()
view.zoom_fit()
view.save_image(image, 2400, 2000)
print(f"wrote {image}: " + ", ".join(f"{label} {colour} ({count} cells)" for (label, colour, _), count in zip(REGIONS, counts)))
