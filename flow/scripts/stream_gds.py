# ============================================================================
# stream_gds.py  GDS of one level from its final DEF
# ============================================================================
# Run by KLayout (klayout -zz -r), with these values given by -rd: design,
# def, output, technology (the kit's .lyt), lefs, layouts (GDS files of the
# cells) and empty (masters that have no layout).

import os
import sys

import klayout.db as db


def words(name):
    return globals()[name].split()


# ----------------------------------------------------------------------------
# Reader
# ----------------------------------------------------------------------------
# The kit's technology gives the layer map. Its LEF paths count from the
# DEF's folder, and a DEF read from elsewhere would lose the vias of the
# technology LEF with only a warning, so the LEFs are named here in full.
kit = db.Technology()
kit.load(os.path.abspath(globals()["technology"]))

options = kit.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in words("lefs")]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(globals()["def"], options)

top = layout.cell(design)
if top is None:
    sys.exit(f"the DEF holds no cell {design}")

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------
# The reader draws every master from its LEF. Those drawings are cleared and
# the cells' own layouts read in by name, so that every instance stays an
# instance of the kit's cell. The DEF's vias keep their drawing.
masters = {}
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
        masters[cell.name] = cell.cell_index()

for path in words("layouts"):
    layout.read(path)

drawn = set()
for name, index in masters.items():
    if not layout.cell(index).is_empty() or layout.cell(index).child_cells():
        drawn.add(name)

missing = sorted(set(masters) - drawn - set(words("empty")))
if missing:
    sys.exit(f"no layout for {len(missing)} masters: {' '.join(missing[:20])}")

# Cells of the layout files that the design does not use are dropped.
used = set(top.called_cells()) | {top.cell_index()}
unused = [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in used]
layout.delete_cells(unused)

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------
layout.write(globals()["output"])

print(f"GDS {globals()['output']}: {len(drawn)} masters from their layouts, "
      f"{len(set(masters) - drawn)} empty ({' '.join(sorted(set(masters) - drawn))}), "
      f"{sum(1 for _ in top.each_inst())} instances")
