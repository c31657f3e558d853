# ============================================================================
# stream_gds.py
# GDS of a routed level from its DEF
# ============================================================================

import sys

import pya

# def_in, gds_out, top, tech, lefs and cells are given by klayout -rd.
top_name = top
lef_files = lefs.split()
cell_files = cells.split()

# ----------------------------------------------------------------------------
# Wires and placement
# ----------------------------------------------------------------------------
# The technology's LEF paths count from the DEF's folder, so they are replaced
# by full paths here. Otherwise the vias are lost with only a warning.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_in, options)
top_cell = layout.cell(top_name)

for cell in layout.each_cell():
    if cell.cell_index() == top_cell.cell_index():
        continue
    if cell.name.startswith("VIA") or cell.name.endswith("_DEF_FILL"):
        continue
    cell.clear()

# ----------------------------------------------------------------------------
# Standard cells
# ----------------------------------------------------------------------------
for path in cell_files:
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(top_cell)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
faults = 0
for cell in result.each_cell():
    if cell.is_empty():
        print("stream_gds: cell %s has no layout" % cell.name)
        faults += 1
    elif cell.name != top_name and cell.parent_cells() == 0:
        print("stream_gds: cell %s is not placed" % cell.name)
        faults += 1

# The library and structure dates are written as zeros, so that a rebuilt
# GDS equals its release run's byte for byte.
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
result.write(gds_out, save_options)
print("stream_gds: %s, %d cells, %d faults" % (gds_out, result.cells(), faults))
sys.exit(1 if faults else 0)
