# ------------------------------------------------------------------
# write_gds.py
# GDS of txc from its DEF and the kit's cells
# ------------------------------------------------------------------

import os
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1:3]
design = os.environ["DESIGN_NAME"]

# ------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------

# The technology's LEF list counts from the DEF's folder, so a DEF read from
# anywhere else loses its vias with only a warning. The LEFs are named here
# with absolute paths instead.
lef_files = [os.environ["TECH_LEF"], os.environ["CELL_LEF"]]
lef_files += [os.path.join(os.environ["VIEWS_DIR"], sram + ".lef") for sram in os.environ["SRAM_MASTERS"].split()]
lef_files = [os.path.abspath(path) for path in lef_files]
for path in lef_files:
    if not os.path.isfile(path):
        sys.exit(f"missing LEF {path}")

technology = db.Technology()
technology.load(os.environ["KLAYOUT_TECH"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_regions = False
options.lefdef_config.produce_placement_blockages = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# ------------------------------------------------------------------
# Cell layouts
# ------------------------------------------------------------------

# The two SRAMs share subcell names, so every master's layout is copied as
# its own tree rather than read into this layout, where cells of one name
# would be merged
libraries = []
sources = {}
for path in [os.environ["CELL_GDS"]] + os.environ["SRAM_GDS"].split():
    libraries.append(db.Layout())
    libraries[-1].read(path)
    for cell in libraries[-1].each_cell():
        sources.setdefault(cell.name, cell)

masters = [layout.cell(index) for index in top.called_cells()]
vias = [cell for cell in masters if cell.name.startswith("VIA")]
missing = []
for cell in masters:
    if cell in vias:
        continue
    if cell.name not in sources:
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(sources[cell.name])

if missing:
    sys.exit(f"no layout for {len(missing)} masters: {' '.join(sorted(missing))}")
if not vias:
    sys.exit("the DEF gave no via cells; the LEF paths did not resolve")

# ------------------------------------------------------------------
# Checks and stream-out
# ------------------------------------------------------------------

empty = [layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty()]
if empty:
    sys.exit(f"{len(empty)} empty cells: {' '.join(sorted(empty)[:10])}")

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(gds_file)
print(f"{gds_file}: {len(list(top.each_inst()))} instances, {len(vias)} via cells, "
      f"{len(masters) - len(vias)} masters")
