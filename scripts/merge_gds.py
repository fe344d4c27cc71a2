# ----------------------------------------------------------------------
# merge_gds.py : final DEF streamed to GDS with the cell layouts
# ----------------------------------------------------------------------
# Run as: klayout -zz -r scripts/merge_gds.py -rd def_file=... -rd gds=... \
#   -rd tech=... -rd cells="a.gds b.gds" -rd lefs="x.lef y.lef"

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cells come from the kit's layouts; macros without one stay abstract.
# The DEF reader fills each cell with its LEF abstract, which is cleared
# first, or the abstract's pin and blockage shapes would remain.
for path in cells.split():
    library = pya.Layout()
    library.read(path)
    for cell in library.each_cell():
        target = layout.cell(cell.name)
        if target is not None and target.cell_index() != top.cell_index():
            target.clear()
            target.copy_tree(cell)

layout.write(gds)
print(f"merge_gds: {top.name} written to {gds}")
