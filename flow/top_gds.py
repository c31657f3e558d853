# ============================================================================
# top_gds.py
# Top GDS from its DEF, cell and partition layouts
# ============================================================================
# Run as: klayout -zz -r flow/top_gds.py -rd def_in=D -rd gds_out=G -rd top=T
#         -rd tech=LYT -rd lefs="L1 L2" -rd cells="C1.gds C2.gds"
#         -rd empty=REGEX

import re
import sys

import pya

lef_files = lefs.split()
cell_files = cells.split()
allowed_empty = re.compile(empty)

# ----------------------------------------------------------------------------
# Wires and placement
# ----------------------------------------------------------------------------
# The technology's LEF paths count from the DEF's folder, so full paths are
# given here. Otherwise the vias are lost with only a warning.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_in, options)
top_cell = layout.cell(top)

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------
# Every LEF macro is emptied and takes its drawn layout from the GDS files.
# The partition's GDS holds the same standard cells again, which replace
# the first copies rather than add to them.
macros = set()
for path in lef_files:
    with open(path) as lef:
        macros.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))

for cell in layout.each_cell():
    if cell.name in macros:
        cell.clear()

gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cell_files:
    layout.read(path, gds_options)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
faults = 0
for cell in layout.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        print("top_gds: cell %s has no layout" % cell.name)
        faults += 1

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(top_cell)
# The library and structure dates are written as zeros, so that a rebuilt
# GDS equals its release run's byte for byte.
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
result.write(gds_out, save_options)
print("top_gds: %s, %d cells, %d faults" % (gds_out, result.cells(), faults))
sys.exit(1 if faults else 0)
