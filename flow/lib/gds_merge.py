# GDS of a routed DEF with the drawn layouts of its cells, macros and hardened blocks,
# for klayout -zz -r. Variables (-rd): def_file, gds_out, map_file, top_cell, and
# lef_files and gds_files, file lists parted by spaces.
import re
import pya

lef_list = lef_files.split()
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = map_file
lefdef.read_lef_with_def = False
lefdef.lef_files = lef_list
lefdef.produce_cell_outlines = False

layout = pya.Layout()
layout.read(def_file, options)

masters = set()
for path in lef_list:
    with open(path) as text:
        masters.update(re.findall(r"^\s*MACRO\s+(\S+)", text.read(), re.MULTILINE))

# The cells of LEF macros lose their abstract shapes and take the drawn layout of that
# name. A cell that is drawn already is skipped, so a block's own copy of a kit cell
# does not land twice.
used = {inst.cell.name for inst in layout.cell(layout.cell_by_name(top_cell)).each_inst()} & masters
for name in used:
    layout.cell(layout.cell_by_name(name)).clear()
drawn = pya.LoadLayoutOptions()
drawn.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in gds_files.split():
    layout.read(path, drawn)

missing = sorted(name for name in used if layout.cell(layout.cell_by_name(name)).is_empty())
if missing:
    raise RuntimeError("gds_merge: no drawn layout for " + ", ".join(missing))

# Library cells that the design does not use go.
for cell in list(layout.top_cells()):
    if cell.name != top_cell:
        layout.prune_cell(cell.cell_index(), -1)

layout.write(gds_out)
print("gds_merge: wrote %s, %d cells drawn" % (gds_out, len(used)))
