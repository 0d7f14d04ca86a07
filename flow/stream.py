import os
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
top_name = "mgu"
def_file = "build/final/mgu.def"
gds_file = "build/final/mgu.gds"
cell_gds = [
    f"{platform}/gds/asap7sc7p5t_28_L_220121a.gds",
    f"{platform}/gds/asap7sc7p5t_28_SL_220121a.gds",
]
# The platform ships no layout for the SRAM, so it stays an empty cell (a black box with its LEF pins).
black_boxes = {"fakeram7_256x32"}

# DEF WITH THE PLATFORM LAYER MAP
# LEF paths are given in full, because the technology file counts them from the DEF's folder.
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{platform}/lef/fakeram7_256x32.lef",
]
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    print(f"ERROR no cell {top_name} in {def_file}")
    sys.exit(1)

# CELL LAYOUTS
# The LEF abstracts are emptied so that the cells take their shapes from the platform GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

output = pya.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(top_name)
output_top.copy_tree(top)

errors = 0
for cell in output.each_cell():
    if cell.is_empty() and cell.name not in black_boxes:
        print(f"ERROR cell {cell.name} has no layout")
        errors += 1
for cell in output.top_cells():
    if cell.name != top_name:
        print(f"ERROR orphan cell {cell.name}")
        errors += 1
if errors:
    print(f"ERROR {errors} errors, {gds_file} not written")
    sys.exit(1)

output.write(gds_file)
print(f"wrote {gds_file}: {sum(1 for _ in output.each_cell())} cells, black boxes {sorted(black_boxes)}")
