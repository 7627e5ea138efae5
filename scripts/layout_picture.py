# Layout picture
# Run as: $PYTHON_EXE scripts/layout_picture.py FINAL.gds OUT.png [WIDTH_PIXELS]
import sys

import klayout.db as db
import klayout.lay as lay

gds_file, picture = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200
print(f"picture: reading {gds_file}")
layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()

# Layers of the IHP SG13G2 layer map
boundary = layout.layer(189, 4)
metal4 = layout.layer(50, 0)
metal5 = layout.layer(67, 0)
top_metal1 = layout.layer(126, 0)
clock_width = 400
grid_width = 2000

# Collect cell outlines, apart from fill and diodes, and the SRAM outlines
cells = db.Region()
macros = db.Region()
instances = top.begin_instances_rec()
instances.max_depth = 0
while not instances.at_end():
    instance = instances.current_inst_element().inst()
    child = layout.cell(instance.cell_index)
    if child.name.startswith("RM_IHPSG13"):
        macros.insert(instance.bbox())
    elif not child.name.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")):
        cells += db.Region(child.shapes(boundary)).transformed(instance.cplx_trans)
    instances.next()
print(f"picture: {cells.count()} cell outlines, {macros.count()} macros")

# Split the routing into the clock rule's double-width wires and the power grid
clock = db.Region()
grid = db.Region(top.shapes(top_metal1))
for layer in (metal4, metal5):
    for shape in top.shapes(layer).each():
        box = shape.bbox()
        narrow = min(box.width(), box.height())
        if narrow == clock_width:
            clock.insert(box)
        elif narrow >= grid_width:
            grid.insert(box)
print(f"picture: {clock.count()} clock trunk segments, {grid.count()} grid shapes")

# Draw the four groups on a flat copy, each over the one before
picture_layout = db.Layout()
picture_layout.dbu = layout.dbu
picture_top = picture_layout.create_cell(top.name)
groups = [
    ("grid", grid.merged(), 0xfaf0d2, 0xf2e2b0),
    ("cells", cells.merged(), 0xd4d4d4, 0xd4d4d4),
    ("macros", macros, 0xa9c4e2, 0x4f7fb0),
    ("clock", clock.merged(), 0xd62728, 0xd62728),
]
view = lay.LayoutView()
index = view.show_layout(picture_layout, False)
for number, (name, region, fill, frame) in enumerate(groups):
    layer = picture_layout.layer(1000 + number, 0, name)
    picture_top.shapes(layer).insert(region)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{1000 + number}/0@{index + 1}"
    properties.name = name
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    properties.width = 2 if name == "clock" else 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
box = picture_top.dbbox()
height = int(width * box.height() / box.width())
view.save_image(picture, width, height)
print(f"picture: wrote {picture} ({width} x {height})")
