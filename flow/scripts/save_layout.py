"""Layout picture"""
import os
import sys

import klayout.db as db
import klayout.lay as lay

# Take the kit folder, the DEF and the picture's path, and "wires" to draw the signal routing
# LEF paths count from the DEF's folder unless they are absolute.
# Cells whose names begin with the prefix after "mark" are drawn in red.
kit_dir, def_file, png_file = [os.path.abspath(argument) for argument in sys.argv[1:4]]
options_given = sys.argv[4:]
wires = "wires" in options_given
marked = options_given[options_given.index("mark") + 1] if "mark" in options_given else None

# Read the DEF with the kit's LEF views
print(f"save_layout: reading {def_file}")
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.produce_cell_outlines = True
lefdef.macro_resolution_mode = 1
lefdef.special_routing_datatype = 5
lefdef.produce_inst_names = True
lefdef.lef_files = [
    f"{kit_dir}/lef/asap7_tech_1x_201209.lef",
    f"{kit_dir}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{kit_dir}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{kit_dir}/lef/fakeregfile_64x64.lef",
]
view = lay.LayoutView()
index = view.load_layout(def_file, options, False)
layout = view.cellview(index).layout()

# Draw each logic cell and macro as its outline only
# Fill, decap and tap cells are left out, so that the placement density shows the floorplan.
top = layout.top_cell()
cells = layout.layer(db.LayerInfo(100, 0, "CELLS"))
macros = layout.layer(db.LayerInfo(101, 0, "MACROS"))
marks = layout.layer(db.LayerInfo(102, 0, "MARKED"))
count = 0
for instance in top.each_inst():
    if instance.cell.name.startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    target = macros if instance.cell.name.startswith("fakeregfile") else cells
    if marked and str(instance.property(1)).startswith(marked):
        target = marks
        count += 1
    top.shapes(target).insert(instance.bbox())
if marked:
    print(f"save_layout: {count} cells named {marked}* marked")
    if count == 0:
        sys.exit(f"save_layout: no cell named {marked}*")
top.clear_insts()

# Draw the cells, the macros and the pins, and on request the signal wires and the top straps
# Supply wires are read on datatype 5, apart from the signal wires on datatype 0.
styles = [
    ("CELLS", 0, 0x7080b0, 0x7080b0, 0),
    ("MACROS", 0, 0x202020, 0xc8a060, 0),
    ("MARKED", 0, 0xe00000, 0xe00000, 0),
    ("M4.PIN", 2, 0xd02020, 0xd02020, 0),
    ("M5.PIN", 2, 0xd02020, 0xd02020, 0),
    ("M6.PIN", 2, 0xd02020, 0xd02020, 0),
    ("M7.PIN", 2, 0xd02020, 0xd02020, 0),
]
if wires:
    styles[2:2] = [
        ("M2", 0, 0xa0a0a0, 0xa0a0a0, 1),
        ("M3", 0, 0x60b060, 0x60b060, 1),
        ("M4", 0, 0xb080d0, 0xb080d0, 1),
        ("M5", 0, 0x50a0d0, 0x50a0d0, 1),
        ("M6", 0, 0xd09050, 0xd09050, 1),
        ("M7", 0, 0xd05080, 0xd05080, 1),
        ("M9", 5, 0x3050a0, 0x3050a0, 3),
    ]
view.clear_layers()
for name, datatype, frame, fill, dither in styles:
    found = [info for info in layout.layer_infos() if info.name == name and info.datatype == datatype]
    if not found:
        continue
    node = lay.LayerProperties()
    node.source = f"{found[0].layer}/{found[0].datatype}@{index + 1}"
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)

# Save the picture
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1600, 1250)
print(f"save_layout: wrote {png_file}")
