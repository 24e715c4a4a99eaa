import os
import sys

import klayout.db as db

top = "dwina_mud"
definition, output = sys.argv[1:3]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd")
sram = "sky130_sram_1kbyte_1rw1r_32x256_8"

# LEF paths are given in full, since the technology file would look for them beside the DEF
technology = db.Technology()
technology.load(os.path.join(platform, "sky130hd.lyt"))
options = technology.load_layout_options
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", "sky130_fd_sc_hd.tlef"),
    os.path.join(platform, "lef", "sky130_fd_sc_hd_merged.lef"),
    os.path.abspath(os.path.join("build", "kit", "lef", sram + ".lef")),
]

layout = db.Layout()
layout.read(definition, options)
top_index = layout.cell(top).cell_index()

# cell abstracts are emptied and then filled from the cells' own layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
layout.read(os.path.join(platform, "gds", "sky130_fd_sc_hd.gds"))
layout.read(os.path.join("build", "kit", "gds", sram + ".gds"))

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

errors = []
for cell in result.each_cell():
    if cell.is_empty():
        errors.append("cell %s has no layout" % cell.name)
    if cell.name != top and cell.parent_cells() == 0:
        errors.append("cell %s is not placed under %s" % (cell.name, top))
vias = sum(1 for cell in result.each_cell() if cell.name.startswith("VIA_"))
if vias == 0:
    errors.append("no via cells, so the LEF vias were not found")
if errors:
    for error in errors:
        print("gds: " + error)
    sys.exit(1)

result.write(output)
print("gds: %s written, %d cells, %d via cells" % (output, result.cells(), vias))
