# Stream-out of a routed DEF: the wiring from the DEF, the cells from the kit's GDS.
# Run as: klayout -zz -rd lyt=LYT -rd def_file=DEF -rd lefs="..." -rd gds_files="..."
#         -rd top=NAME -rd empty=REGEX -rd out=GDS -r gds_merge.py
import re
import sys

import pya

tech = pya.Technology()
tech.load(lyt)
options = tech.load_layout_options

# The kit's .lyt names its LEF files relative to the DEF's folder, and a DEF
# read from elsewhere then loses its vias with a warning only. The LEF files
# are therefore given here with absolute paths.
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = True

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    print(f"gds merge: {def_file} has no cell {top}")
    sys.exit(1)

# The cells that the DEF brought as LEF abstracts are emptied and then drawn
# from the kit's GDS. Vias stay as the DEF reader made them.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top)
result_top.copy_tree(top_cell)

# Macros without a layout of their own stay empty, and sign-off takes them
# as black boxes with their LEF pins. Any other empty cell is an error.
allowed = re.compile(empty) if empty else None
faults = 0
for cell in result.each_cell():
    if cell.cell_index() == result_top.cell_index():
        continue
    if cell.is_empty():
        if allowed is not None and allowed.fullmatch(cell.name):
            print(f"gds merge: {cell.name} has no layout and stays empty")
        else:
            print(f"gds merge: {cell.name} has no layout in the GDS files")
            faults += 1
    if cell.parent_cells() == 0:
        print(f"gds merge: {cell.name} is placed nowhere")
        faults += 1

# Port shapes come on the pin datatype only. Each is copied onto the drawn
# layer as well, so that a wire at the top level lands on real metal.
pin_datatype, drawn_datatype = 251, 0
copied = 0
for index in result.layer_indexes():
    info = result.get_info(index)
    if info.datatype != pin_datatype:
        continue
    drawn = result.layer(info.layer, drawn_datatype)
    for shape in result_top.shapes(index).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            result_top.shapes(drawn).insert(shape)
            copied += 1
print(f"gds merge: {copied} port shapes copied to the drawn layers")

if faults:
    print(f"gds merge: {faults} faults, no GDS written")
    sys.exit(1)
result.write(out)
print(f"gds merge: wrote {out}")
