# merges the routed DEF with the cells' layouts into one GDS, the cells kept as instances. run by
# klayout -zz -r with layout, top, out, technology, cells, lefs and empty given by -rd.
import re
import sys

import pya

kit = pya.Technology()
kit.load(technology)
options = kit.load_layout_options
# the technology names its LEF files relative to the DEF's folder, so the full paths are given here
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

design = pya.Layout()
design.read(layout, options)
top_cell = design.cell(top)

# the cells stand as LEF outlines until their layouts are read over them; vias stay as the DEF made them
for cell in design.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cells.split():
    design.read(path)

merged = pya.Layout()
merged.dbu = design.dbu
merged.create_cell(top).copy_tree(top_cell)

allowed = re.compile(empty)
missing = [cell.name for cell in merged.each_cell() if cell.is_empty() and cell.name != top]
unexplained = [name for name in missing if not allowed.fullmatch(name)]
for name in missing:
    print(f"{'error' if name in unexplained else 'note'}: {name} has no layout")
if unexplained:
    sys.exit(1)
merged.write(out)
print(f"wrote {out}: {sum(1 for _ in merged.each_cell())} cells, top {top}")
