# ============================================================================
# macro_gds.py : a hardened block's GDS with its own via cells renamed
# ============================================================================
#
# The stream merge reads each block's GDS into the layout of the top's DEF,
# and klayout adds the shapes of a cell to a cell of the same name already
# there. The router names its via cells by their geometry class
# (VIA_VIA56_3_2_66_58, for one), so a via of the tile and a via of the
# engine with the same name but other shapes became one cell: run 19's
# sign-off found the tile's via's M6 enclosure, 2 nm longer, on the engine's
# supply via at the grid's window (two M6.AUX.3 markers, M6 may not bend).
# Each VIA_ cell of the block is therefore renamed after the block before
# the merge. Standard cells keep their names: their shapes are those of the
# kit's GDS.
#
# klayout -zz -rd in_file=BLOCK.gds -rd out_file=OUT.gds -r macro_gds.py

import sys

import pya

layout = pya.Layout()
layout.read(in_file)  # noqa: F821 - set by klayout -rd
tops = layout.top_cells()
if len(tops) != 1:
    print(f"[ERROR] {in_file}: {len(tops)} top cells, 1 expected")  # noqa: F821
    sys.exit(1)
block = tops[0].name

renamed = 0
for cell in layout.each_cell():
    if cell.name.startswith("VIA_"):
        cell.name = f"{block}_{cell.name}"
        renamed += 1
if renamed == 0:
    print(f"[ERROR] {in_file}: no VIA_ cell to rename")  # noqa: F821
    sys.exit(1)

layout.write(out_file)  # noqa: F821
print(f"[INFO] {block}: {renamed} via cells renamed {block}_VIA_*, written to {out_file}")  # noqa: F821
