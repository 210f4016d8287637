# Velourite-LLX GDS merge
#
# Run as: klayout -zz -rd def_file=DEF -rd out_file=GDS -rd tech_file=LYT
#   -rd lef_files="A.lef B.lef" -rd gds_files="A.gds B.gds"
#   -rd allow_empty=REGEX -r flow/merge_gds.py

import re
import sys

import pya

lef_list = lef_files.split()
gds_list = gds_files.split()
empty_pattern = re.compile(allow_empty)

# Read the routed DEF with the technology's layer map
# The LEF paths are given in full, because the technology file counts its
# own from the folder of the DEF, and a DEF read from elsewhere then loses
# its vias with only a warning.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_list
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"merge: read {def_file}, top cell {top.name}")

# Replace each cell's abstract with its drawn layout
drawn = set()
for gds in gds_list:
    library = pya.Layout()
    library.read(gds)
    for source in library.each_cell():
        if not layout.has_cell(source.name) or source.name == top.name:
            continue
        target = layout.cell(source.name)
        target.clear()
        target.copy_tree(source)
        drawn.add(source.name)
    print(f"merge: {gds}, {len(drawn)} cells drawn so far")

# Stop on a cell with no layout, unless it may stay empty
# A cell that may stay empty loses the pins and obstructions that the LEF
# reader drew for it: they are an abstract, not a layout, and the fake
# macros' pins end 24 nm from their supply bars, which the kit's deck would
# judge as drawn metal.
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name in drawn:
        continue
    if empty_pattern.fullmatch(cell.name):
        cell.clear()
        print(f"merge: {cell.name} stays empty")
    elif cell.is_empty() or cell.is_ghost_cell():
        missing.append(cell.name)
if missing:
    print(f"merge: no layout for {', '.join(sorted(missing))}")
    sys.exit(1)

layout.write(out_file)
print(f"merge: wrote {out_file}")
