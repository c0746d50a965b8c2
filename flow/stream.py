# Dongola GDS stream

import sys

import pya

# Read the routed design
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.map_file = map_file
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
print(f"stream: read {def_file}, {top.child_cells()} cell types")

# Replace cell abstracts by their layouts
# Vias that the DEF reader made are kept, everything else comes from the kit's GDS.
masters = {layout.cell(index).name for index in top.each_child_cell()} - {""}
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files.split():
    layout.read(gds)
    print(f"stream: merged {gds}")

# Keep the design's tree only
final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(design)
final_top.copy_tree(top)
empty = [cell.name for cell in final.each_cell() if cell.is_empty() and cell.name in masters]
orphans = [cell.name for cell in final.each_cell() if cell.name != design and cell.parent_cells() == 0]
if empty or orphans:
    print(f"stream: FAIL, {len(empty)} cells without layout ({', '.join(empty[:5])}), {len(orphans)} orphan cells")
    sys.exit(1)

# Leave the dates out of the header, so that a rebuild gives the same bytes
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
final.write(out_file, options)
print(f"stream: wrote {out_file}")
