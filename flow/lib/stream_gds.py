# GDS stream from the final DEF
# Run as: $PYTHON_EXE flow/lib/stream_gds.py FINAL.def OUT.gds TOP
import os
import sys

import klayout.db as db

def_file, gds_file, top_name = sys.argv[1:4]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
cell_lefs = [
    f"{kit}/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
    f"{kit}/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    f"{kit}/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef",
]
cell_gds = [
    f"{kit}/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds",
    f"{kit}/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds",
]

# Read the DEF with absolute LEF paths and the kit's layer map, so that no via is lost
config = db.LEFDEFReaderConfiguration()
config.map_file = f"{kit}/libs.tech/klayout/tech/sg13g2.map"
config.lef_files = cell_lefs
config.read_lef_with_def = False
config.dbu = 0.001
options = db.LoadLayoutOptions()
options.lefdef_config = config
layout = db.Layout()
print(f"stream: reading {def_file}")
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"stream: FAIL, no cell {top_name} in {def_file}")

# Replace the LEF abstracts of the cells and the SRAM by their layouts
abstracts = []
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
        abstracts.append(cell.name)
for path in cell_gds:
    print(f"stream: merging {path}")
    layout.read(path)

# Keep the design's tree only, and fail on a placed cell without layout.
# The SRAM's own GDS holds a few empty edge cells, which are left alone.
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(top)
empty = [name for name in abstracts if result.cell(name) is not None and result.cell(name).is_empty()]
orphans = [cell.name for cell in result.each_cell() if cell.name != top_name and cell.parent_cells() == 0]
for name in empty:
    print(f"stream: cell {name} has no layout")
for name in orphans:
    print(f"stream: cell {name} is not placed in {top_name}")
if empty or orphans:
    sys.exit(f"stream: FAIL, {len(empty)} empty and {len(orphans)} orphan cells")
result.write(gds_file)
print(f"stream: wrote {gds_file}, {sum(1 for _ in result.each_cell())} cells")
