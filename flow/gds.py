# ============================================================================
# gds.py
# Final DEF merged with the cell layouts into GDS
# ============================================================================

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lyt", required=True)
parser.add_argument("--lefs", nargs="+", required=True)
parser.add_argument("--cells", nargs="+", required=True)
parser.add_argument("--black-boxes", nargs="*", default=[])
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# ----------------------------------------------------------------------------
# DEF with the seven-metal layer map
# ----------------------------------------------------------------------------

# The technology's own LEF list counts from the DEF's folder, so every LEF
# is given here by its full path.
technology = db.Technology()
technology.load(arguments.lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = arguments.lefs
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"gds: the DEF has no cell {arguments.top}")

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

# The DEF reader makes every placed master from its LEF. Those cells are
# emptied, and the kit's layouts fill them; vias keep their shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in arguments.cells:
    layout.read(path)

# ----------------------------------------------------------------------------
# Top cell alone
# ----------------------------------------------------------------------------

result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(arguments.top)
result_top.copy_tree(top)

empty = sorted(cell.name for cell in result.each_cell()
               if cell.cell_index() != result_top.cell_index() and cell.is_empty())
missing = [name for name in empty if name not in arguments.black_boxes]
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells: {', '.join(missing[:10])}")
for name in arguments.black_boxes:
    if name in empty:
        print(f"gds: {name} stays a black box")

# The stream's time stamps are written as zero, so that a layout gives the
# same bytes in every build.
save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
result.write(arguments.out, save_options)
print(f"gds: wrote {arguments.out} with {result.cells()} cells")
