# Macro placements in a GDS

import sys

import klayout.db as db

gds, macro, width, height = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4])
layout = db.Layout()
layout.read(gds)
top = layout.top_cells()
if len(top) != 1:
    sys.exit(f"readback_gds: {gds} has {len(top)} top cells")

# Print the outline, then each macro's box
# The register file is an empty cell in the GDS, so its box comes from the
# size in its LEF and the placement's transformation.
box = top[0].dbbox()
print(f"outline {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")
for instance in top[0].each_inst():
    if instance.cell.name == macro:
        box = db.DBox(0, 0, width, height).transformed(instance.dcplx_trans)
        print(f"macro {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")
