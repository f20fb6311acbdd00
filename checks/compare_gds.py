# ============================================================================
# compare_gds.py
# Two GDS files compared shape for shape
# ============================================================================

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("first")
parser.add_argument("second")
arguments = parser.parse_args()

layouts = []
for path in (arguments.first, arguments.second):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"FAIL: cannot read {path}: {error}")
    if layout.cell(arguments.top) is None:
        sys.exit(f"FAIL: {path} has no cell {arguments.top}")
    layouts.append(layout)

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

# Cells are matched by name, and shapes, instances and layers must agree
# exactly; the stream's time stamps and record order are not compared.
differences = []
diff = db.LayoutDiff()
diff.on_cell_in_a_only = lambda cell: differences.append(f"cell {cell.name} only in the first")
diff.on_cell_in_b_only = lambda cell: differences.append(f"cell {cell.name} only in the second")
diff.on_layer_in_a_only = lambda layer: differences.append(f"layer {layer} only in the first")
diff.on_layer_in_b_only = lambda layer: differences.append(f"layer {layer} only in the second")
diff.on_polygon_in_a_only = lambda polygon, property_id: differences.append(f"polygon {polygon} only in the first")
diff.on_polygon_in_b_only = lambda polygon, property_id: differences.append(f"polygon {polygon} only in the second")
diff.on_box_in_a_only = lambda box, property_id: differences.append(f"box {box} only in the first")
diff.on_box_in_b_only = lambda box, property_id: differences.append(f"box {box} only in the second")
diff.on_path_in_a_only = lambda path, property_id: differences.append(f"path {path} only in the first")
diff.on_path_in_b_only = lambda path, property_id: differences.append(f"path {path} only in the second")
diff.on_text_in_a_only = lambda text, property_id: differences.append(f"text {text} only in the first")
diff.on_text_in_b_only = lambda text, property_id: differences.append(f"text {text} only in the second")
diff.on_instance_in_a_only = lambda instance, property_id: differences.append(f"instance {instance} only in the first")
diff.on_instance_in_b_only = lambda instance, property_id: differences.append(f"instance {instance} only in the second")

equal = diff.compare(layouts[0], layouts[1], db.LayoutDiff.Verbose | db.LayoutDiff.SmartCellMapping)
counts = [sum(1 for _ in layout.each_cell()) for layout in layouts]
if not equal or differences:
    for line in differences[:20]:
        print(f"  {line}")
    sys.exit(f"FAIL: {arguments.first} and {arguments.second} differ ({len(differences)} differences)")
print(f"pass: {arguments.first} and {arguments.second} are equal shape for shape ({counts[0]} cells)")
