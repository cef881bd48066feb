# ============================================================================
# drc_clip.py  Cuts a GDS into tiles for the whole-die rule deck check
# ============================================================================
#
# Run by the layout viewer in batch mode:
#   klayout -zz -r scripts/drc_clip.py -rd gds=FILE -rd out=DIR -rd tile=UM -rd halo=UM [-rd only=FILE]
#           [-rd ring=UM -rd ring_cells=NAME,NAME]
#
# The die (the top cell's box) is cut into the fewest tiles of at most
# `tile` um along each axis. Each tile is written as DIR/tile_I_J.gds, a
# flat top cell of the design's own name holding every shape, whole and
# uncut, that overlaps the tile grown by `halo` um on every side. Shapes are
# not cut, so that no width, area or end rule sees an edge that the layout
# does not have; the halo gives spacing rules their neighbours at the tile's
# edge. DIR/tiles.txt lists each tile's file and its core box in um
# (x0 y0 x1 y1), the part whose markers the check judges, and its shape
# count. With `only`, a file of 'I J' lines (# starts a comment), just those
# tiles are written. A tile with no shape is listed with a count of 0 and
# no file.
#
# With `ring`, each tile also holds every instance of the cells named in
# `ring_cells` (the substrate taps) that lies within `ring` um of the tile
# whole and flat (twice where it also reaches the halo). The latch-up rule seeks a tap within
# 30 um of each device; this gives it the taps without the cost of every
# shape that far out.

import math
import os

import pya

for name in ("gds", "out", "tile", "halo"):
    if name not in globals():
        raise SystemExit(f"drc_clip: give -rd {name}=...")

tile_size = float(tile)
halo_size = float(halo)
os.makedirs(out, exist_ok=True)

layout = pya.Layout()
layout.read(gds)
tops = layout.top_cells()
if len(tops) != 1:
    raise SystemExit(f"drc_clip: {gds} has {len(tops)} top cells")
top = tops[0]
die = top.dbbox()
columns = max(1, math.ceil(die.width() / tile_size - 1e-6))
rows = max(1, math.ceil(die.height() / tile_size - 1e-6))
pitch_x = die.width() / columns
pitch_y = die.height() / rows
layers = [(index, layout.get_info(index)) for index in layout.layer_indexes()]

ring_size = float(globals().get("ring") or 0)
ring_masters = set()
for name in (globals().get("ring_cells") or "").split(","):
    if name:
        cell = layout.cell(name)
        if cell is None:
            raise SystemExit(f"drc_clip: {gds} has no cell {name}")
        ring_masters.add(cell.cell_index())
if ring_size and not ring_masters:
    raise SystemExit("drc_clip: ring needs ring_cells")

wanted = None
if globals().get("only"):
    wanted = set()
    with open(only) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 2 or not all(word.isdigit() for word in words):
                raise SystemExit(f"drc_clip: {only}:{number}: unparsed line '{line.rstrip()}'")
            i, j = int(words[0]), int(words[1])
            if i >= columns or j >= rows:
                raise SystemExit(f"drc_clip: {only}:{number}: tile {i} {j} lies outside the {columns} x {rows} tiles")
            wanted.add((i, j))

written = 0
with open(os.path.join(out, "tiles.txt"), "w") as listing:
    listing.write(f"# {gds}: top cell {top.name}, die {die.left:.4f} {die.bottom:.4f} {die.right:.4f} {die.top:.4f} um, "
                  f"{columns} x {rows} tiles of {pitch_x:.4f} x {pitch_y:.4f} um, halo {halo_size:.3f} um\n")
    for i in range(columns):
        for j in range(rows):
            if wanted is not None and (i, j) not in wanted:
                continue
            core = pya.DBox(die.left + i * pitch_x, die.bottom + j * pitch_y,
                            die.left + (i + 1) * pitch_x, die.bottom + (j + 1) * pitch_y)
            region = core.enlarged(halo_size, halo_size).to_itype(layout.dbu)
            tile_layout = pya.Layout()
            tile_layout.dbu = layout.dbu
            tile_top = tile_layout.create_cell(top.name)
            shapes = 0
            for index, info in layers:
                target = tile_top.shapes(tile_layout.layer(info))
                walker = pya.RecursiveShapeIterator(layout, top, index, region, True)
                while not walker.at_end():
                    shape = walker.shape()
                    if shape.is_box() or shape.is_polygon() or shape.is_path():
                        target.insert(shape.polygon.transformed(walker.trans()))
                        shapes += 1
                    walker.next()
            if ring_size:
                outer = core.enlarged(ring_size, ring_size).to_itype(layout.dbu)
                finder = pya.RecursiveInstanceIterator(layout, top, outer)
                finder.targets = list(ring_masters)
                while not finder.at_end():
                    element = finder.current_inst_element()
                    if element.cell_inst().cell_index in ring_masters:
                        placement = finder.trans() * element.specific_cplx_trans()
                        master = layout.cell(element.cell_inst().cell_index)
                        for index, info in layers:
                            target = tile_top.shapes(tile_layout.layer(info))
                            walker = pya.RecursiveShapeIterator(layout, master, index)
                            while not walker.at_end():
                                shape = walker.shape()
                                if shape.is_box() or shape.is_polygon() or shape.is_path():
                                    target.insert(shape.polygon.transformed(placement * walker.trans()))
                                    shapes += 1
                                walker.next()
                    finder.next()
            path = os.path.join(out, f"tile_{i}_{j}.gds")
            if shapes:
                tile_layout.write(path)
            listing.write(f"{os.path.basename(path)} {core.left:.4f} {core.bottom:.4f} {core.right:.4f} {core.top:.4f} {shapes}\n")
            written += 1
print(f"drc_clip: {written} of {columns * rows} tiles of {gds} in {out}")
