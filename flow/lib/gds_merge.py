# GDS of a routed DEF with the drawn layouts of its cells and macros, for klayout -zz -r.
# Variables (-rd): def_file, gds_out, map_file, top_cell, and lef_files and gds_files,
# file lists parted by spaces.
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

# Each cell of a LEF macro takes the drawn layout of that name.
used = {inst.cell.name for inst in layout.cell(layout.cell_by_name(top_cell)).each_inst()} & masters
drawn_cells = set()
for path in gds_files.split():
    drawn = pya.Layout()
    drawn.read(path)
    for cell in drawn.each_cell():
        if cell.name in used and cell.name not in drawn_cells:
            target = layout.cell(layout.cell_by_name(cell.name))
            target.clear()
            target.copy_tree(cell)
            drawn_cells.add(cell.name)

# A cell without a drawn layout stops the merge, so nothing goes out as a bare abstract.
missing = sorted(used - drawn_cells)
if missing:
    raise RuntimeError("gds_merge: no drawn layout for " + ", ".join(missing))

layout.write(gds_out)
print("gds_merge: wrote %s, %d cells drawn" % (gds_out, len(drawn_cells)))
