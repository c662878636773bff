# Tinian-PTW GDS merge

import os
import sys

import pya

platform = os.path.expandvars(platform)
flavours = ("L", "R", "SL")
macros = ("fakeram_256x128", "fakeram7_128x64", "fakeram7_64x256")

# Read the routed DEF with the platform's layer map and its LEF files, named by full path
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in flavours]
lef_files += [os.path.join(platform, "lef", f"{macro}.lef") for macro in macros]
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: read {def_file}, top cell {top.name}")

# Read the cells' layouts
cells = pya.Layout()
for flavour in flavours:
    cells.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds"))

# Replace each standard cell's abstract by its layout. Vias keep the shapes of the DEF, and the fakeram
# macros, which the kit ships without a layout, the shapes of their LEF.
missing = []
replaced = 0
for cell in list(layout.each_cell()):
    if not cell.name.endswith(tuple(f"_ASAP7_75t_{flavour}" for flavour in flavours)):
        continue
    source = cells.cell(cell.name)
    if source is None:
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
    replaced += 1
if missing:
    print(f"gds: no layout for {len(missing)} cells, such as {missing[:5]}")
    sys.exit(1)

layout.write(gds_file)
print(f"gds: {replaced} cells merged into {gds_file}")
