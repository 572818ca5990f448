import os
import sys

import pya

# klayout -zz -rd design=DEF -rd out=GDS -rd platform=DIR -rd top=TOP -rd abstract="MACRO ..." -r gds_merge.py
def_file = os.path.abspath(design)
platform_dir = os.path.abspath(platform)
lef_dir = os.path.join(platform_dir, "lef")
abstract_macros = abstract.split()

# The technology's DEF reader options carry the layer map. Its LEF paths would count from the
# folder of the DEF, so every LEF is named here by its full path.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.join(lef_dir, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
)] + [os.path.join(lef_dir, macro + ".lef") for macro in abstract_macros]

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)

# Cells drawn from their LEF views are emptied and filled again from the cell libraries' GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for vt in ("R", "L", "SL"):
    layout.read(os.path.join(platform_dir, "gds", "asap7sc7p5t_28_%s_220121a.gds" % vt))

missing = []
for cell in layout.each_cell():
    if cell.is_empty() and cell.name not in abstract_macros and cell.cell_index() != top_cell.cell_index():
        missing.append(cell.name)
if missing:
    print("cells without a layout: " + " ".join(sorted(missing)))
    sys.exit(1)

# Only the design's own tree is written, with every cell kept as an instance.
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top)
result_top.copy_tree(top_cell)
result.write(out)
print("wrote %s: %d cells" % (out, result.cells()))
