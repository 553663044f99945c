# Tisdale-TRK GDS stream

import os
import re

import pya

platform = os.environ["PLATFORM"]
sram_views = os.environ["SRAM_VIEWS"]
design = os.environ["DESIGN"]
macros = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]
lef_files = [f"{platform}/lef/sg13g2_tech.lef", f"{platform}/lef/sg13g2_stdcell.lef"]
lef_files += [f"{sram_views}/lef/{macro}.lef" for macro in macros]
gds_files = [f"{platform}/gds/sg13g2_stdcell.gds"]
gds_files += [f"{sram_views}/gds/{macro}.gds" for macro in macros]

# The SRAM layouts carry empty placeholder cells of their bit-cell kit
placeholders = re.compile(r"RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")

# Read the DEF with the platform's layer map and every LEF by its absolute path
# The LEF paths of the platform's technology file count from the DEF's folder, and the vias go missing
# with only a warning when the DEF lies elsewhere.
print(f"reading {in_def}")
technology = pya.Technology()
technology.load(f"{platform}/sg13g2.lyt")
options = technology.load_layout_options
options.lefdef_config.map_file = f"{platform}/sg13g2.map"
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(in_def, options)
top_index = layout.cell(design).cell_index()

# Empty the cells that the LEFs gave, keeping the vias
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# Read the cells' own layout
for path in gds_files:
    print(f"merging {path}")
    layout.read(path)

# Copy the design alone into a new layout
merged = pya.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(design)
top.copy_tree(layout.cell(design))

# Stop on a cell that no GDS filled and on a cell that nothing places
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not placeholders.match(cell.name):
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    elif cell.name != design and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is placed nowhere")
        errors += 1

# Check that TopMetal2 stays empty
top_metal2 = merged.find_layer(134, 0)
if top_metal2 is not None and not top.bbox_per_layer(top_metal2).empty():
    print("error: TopMetal2 carries shapes")
    errors += 1

# KLayout returns 0 after sys.exit, so stop with an exception to fail make
if errors:
    raise RuntimeError(f"{errors} errors, no GDS written")
merged.write(out_gds)
print(f"wrote {out_gds} with {merged.cells()} cells")
