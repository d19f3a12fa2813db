# ============================================================================
# merge_gds.py  Routed DEF and cell layouts merged into one GDS
# ============================================================================
# Run inside KLayout: klayout -zz -r merge_gds.py -rd design=D -rd out=G
#   -rd lyt=T -rd lefs="L1 L2" -rd cells="C1 C2" -rd empty=REGEX
# Every cell that the DEF places takes its layout from the cell GDS files.
# Cells whose names match the empty pattern (macros with an abstract only)
# stay as empty cells; any other cell without a layout stops the merge.

import re
import sys

import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options

# LEF paths in the technology file count from the DEF's folder, so they are
# given here in full; a LEF that is not found would cost the vias silently
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = lefs.split()
config.macro_layout_files = cells.split()
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

allowed = re.compile(empty)
placed = set()
for instance in top.each_inst():
    placed.add(instance.cell.name)

missing = []
empty_cells = []
for name in sorted(placed):
    cell = layout.cell(name)
    if cell.bbox().area() > 0:
        continue
    if allowed.fullmatch(name):
        cell.clear()
        empty_cells.append(name)
    else:
        missing.append(name)

if missing:
    print("merge_gds: no layout for " + " ".join(missing))
    sys.exit(1)

layout.write(out)
print("merge_gds: %s with %d placed cell kinds, %d instances, empty: %s"
      % (top.name, len(placed), top.child_instances(), " ".join(empty_cells) or "none"))
