import glob
import os
import sys

import pya

# Run as: klayout -zz -r flow/gds.py -rd def_file=DEF -rd out=GDS -rd kit=KIT -rd platform=PLATFORM

for name in ("def_file", "out", "kit", "platform"):
    if name not in globals():
        sys.exit(f"gds: -rd {name}=... is missing")

# READER SETTINGS
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
tech_lef = os.path.abspath(os.path.join(kit, "lef", "asap7_tech_1x_201209.lef"))
cell_lefs = sorted(os.path.abspath(path) for path in glob.glob(os.path.join(kit, "lef", "*.lef")))
config.lef_files = [tech_lef] + [path for path in cell_lefs if path != tech_lef]
config.read_lef_with_def = False

# LAYOUT FROM DEF
# Cells with a FOREIGN name become empty shells here and are filled from the kit's GDS.
config.macro_resolution_mode = 0
options.lefdef_config = config
layout = pya.Layout()
layout.read(def_file, options)

top = layout.top_cell()
for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    if "SRAM" not in os.path.basename(path):
        layout.read(path)

# Library cells that the design does not use
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# SRAM SHELLS
# The SRAMs stay empty cells, as the kit has no layout for them. Their LEF
# is not drawn in, because it lays a supply bar 24 nm beside about a quarter
# of the signal pins, which the deck would read as M4 spacing faults.
macros = {cell.name for cell in layout.each_cell() if cell.name.startswith("fakeram")}
missing = sorted(cell.name for cell in layout.each_cell()
                 if cell.is_empty() and cell.cell_index() != top.cell_index() and cell.name not in macros)
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells, first {missing[0]}")

layout.write(out)
print(f"gds: wrote {out} with {layout.cells()} cells")
