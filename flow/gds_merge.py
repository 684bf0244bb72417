import os

import pya


# paths are made absolute, since the reader takes relative ones from the DEF's folder
def words(text):
    return [os.path.abspath(path) for path in text.split()]


# klayout ends with exit code 0 after sys.exit, so a failure raises instead
def fail(message):
    raise RuntimeError(f"gds merge: {message}")


# the layer map and the layer list are the flow platform's; the LEF files are
# given whole, so the result does not depend on where the DEF lies
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = words(lef_files)
config.map_file = map_file
config.read_lef_with_def = False

# each cell's layout is read once; a block's copy of a standard cell is the
# same cell, so the first one read stands
library = pya.Layout()
library_options = pya.LoadLayoutOptions()
library_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for gds in words(gds_files):
    library.read(gds, library_options)
config.macro_layouts = [library]
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    fail(f"no cell {design} in {def_file}")

# named layers without a stream number (outlines, regions, blockages) stay out
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer < 0:
        layout.delete_layer(index)

empty = []
for cell in top.each_child_cell():
    child = layout.cell(cell)
    if child.is_empty() and child.child_instances() == 0:
        empty.append(child.name)
if empty:
    fail(f"{len(empty)} cells have no layout, first {sorted(empty)[:5]}")

# a block's vias come from the same technology LEF as the parent's, so
# their copies under a second name are alike; any other copy is a fault
duplicates = [cell.name for cell in layout.each_cell() if "$" in cell.name and not cell.name.startswith("VIA_")]
if duplicates:
    fail(f"cells read twice under new names, first {sorted(duplicates)[:5]}")

layout.write(out_file)
print(f"gds merge: {design} with {layout.cells()} cells written to {out_file}")
