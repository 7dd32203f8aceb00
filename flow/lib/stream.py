# ==========================================================================
# stream.py  GDS of a level from its DEF and cell layouts
# ==========================================================================
# Run as: klayout -zz -r flow/lib/stream.py -rd top=NAME -rd def_file=DEF
#   -rd lef_files="LEF.." -rd gds_files="GDS.." -rd out_file=GDS
#   [-rd allow_empty=REGEX]
import os
import re
import sys

import pya

tech = pya.Technology()
tech.load(os.environ["FLOW_HOME"] + "/platforms/asap7/KLayout/asap7.lyt")
options = tech.load_layout_options
# LEF paths are made absolute, because the reader takes relative ones from
# the DEF's folder and leaves a macro that it does not find without a size,
# so that its mirrored instances land in the wrong place.
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files.split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)

# Cells from the LEF carry pins and outlines only. They are emptied and
# marked as ghosts, so that each is filled once, from the first layout file
# that holds it, and a block's copy of a kit cell adds nothing.
for cell in layout.each_cell():
    if cell.cell_index() == top_cell.cell_index() or cell.name.startswith("VIA_"):
        continue
    cell.clear()
    cell.ghost_cell = True

gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for gds_file in gds_files.split():
    layout.read(os.path.abspath(gds_file), gds_options)

allowed = re.compile(globals().get("allow_empty", "") or "^$")
errors = 0
for cell in layout.each_cell():
    if cell.name.startswith("VIA_") or cell.cell_index() == top_cell.cell_index():
        continue
    if cell.is_empty() or cell.ghost_cell:
        if allowed.match(cell.name):
            print(f"stream: {cell.name} has no layout and stays a black box")
        else:
            print(f"stream: {cell.name} has no layout")
            errors += 1

# Only the design's own tree is written.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top_cell.cell_index():
        cell.prune_cell()
layout.write(out_file)
print(f"stream: {out_file} written, {errors} cells without layout")
sys.exit(1 if errors else 0)
