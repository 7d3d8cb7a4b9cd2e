# ============================================================================
# gds.py : GDS stream of a routed level with KLayout
# ============================================================================

import re
import sys

import pya

# Inputs come from the command line as -rd variables.
tech_file = tech_file            # noqa: F821
lef_files = lef_files.split()    # noqa: F821
def_file = def_file              # noqa: F821
gds_files = gds_files.split()    # noqa: F821
top_name = top_name              # noqa: F821
out_file = out_file              # noqa: F821
allow_empty = re.compile(allow_empty)  # noqa: F821

# ----------------------------------------------------------------------------
# DEF with the platform's layer map
# ----------------------------------------------------------------------------

# The technology names its LEF relative to the DEF's folder, which would
# drop every via of a DEF elsewhere, so the LEF list is given in full here.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)

# Cells other than vias come in from the GDS files, so their LEF views are
# cleared first.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# ----------------------------------------------------------------------------
# cell layouts
# ----------------------------------------------------------------------------

# The first file to fill a cell wins, so a partition's own stream comes
# before the cell libraries and its cells are not drawn twice. Cells are
# filled from the bottom up, and a cell's instances are made again on the
# cells of the same name here.
for gds in gds_files:
    library = pya.Layout()
    library.read(gds)
    layers = pya.LayerMapping()
    layers.create_full(layout, library)
    for index in library.each_cell_bottom_up():
        source = library.cell(index)
        target = layout.cell(source.name)
        if target is None:
            target = layout.create_cell(source.name)
        elif not target.is_empty():
            continue
        for source_layer, target_layer in layers.table().items():
            target.shapes(target_layer).insert(source.shapes(source_layer))
        for instance in source.each_inst():
            child = layout.cell(instance.cell.name)
            array = instance.cell_inst.dup()
            array.cell_index = child.cell_index()
            target.insert(array)

# ----------------------------------------------------------------------------
# checks and output
# ----------------------------------------------------------------------------

errors = 0
for cell in top.each_child_cell():
    child = layout.cell(cell)
    if child.is_empty() and not child.name.startswith("VIA_"):
        if allow_empty.match(child.name):
            print(f"gds: {child.name} has no layout, as allowed")
        else:
            print(f"gds: ERROR {child.name} has no layout")
            errors += 1

output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(top_name).copy_tree(top)
output.write(out_file)
print(f"gds: {out_file} written, {errors} errors")
sys.exit(1 if errors else 0)
