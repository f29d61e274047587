import argparse
import multiprocessing
import re
import time

import klayout.db as db

parser = argparse.ArgumentParser(description="fill inside the seal ring of a streamed layout")
parser.add_argument("stream", help="GDS with the kit's seal ring already in its top cell")
parser.add_argument("output")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--tile", type=float, default=250.0, help="um")
parser.add_argument("--report", help="file for the fill area of each layer")
arguments = parser.parse_args()

started = time.time()
layout = db.Layout()
layout.read(arguments.stream)
tops = layout.top_cells()
if len(tops) != 1:
    raise SystemExit(f"seal_fill: expected one top cell, found {[cell.name for cell in tops]}")
top = tops[0]
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def shapes(layer, datatype, box, skip=()):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    found = db.RecursiveShapeIterator(layout, top, index, box, False)
    if skip:
        found.unselect_cells(list(skip))
    return db.Region(found)


# seal ring
seal_rings = [inst for inst in top.each_inst() if inst.cell.name.startswith("sealring")]
if len(seal_rings) != 1:
    raise SystemExit(f"seal_fill: expected one seal ring instance in {top.name}, found {len(seal_rings)}")
seal = seal_rings[0]
edge_seal = db.Region(seal.cell.begin_shapes_rec(layout.layer(39, 0))).transformed(seal.cplx_trans)
die = db.Region(seal.cell.begin_shapes_rec(layout.layer(39, 4))).transformed(seal.cplx_trans).bbox()
inside_seal = edge_seal.merged().holes().sized(-um(6.0))
if inside_seal.is_empty():
    raise SystemExit("seal_fill: the seal ring encloses no area")
if not top.bbox().inside(die):
    print(f"seal_fill: warning, the layout reaches {top.dbbox()}, outside the seal ring boundary")

# cell classes
# Pads, corners and bond pads stay unfilled, and so do the memories below Metal5. The I/O fillers draw no
# Metal2, which would leave the pad ring short of it, so they take metal fill up to Metal5.
pad_pattern = re.compile(r"sg13g2_(IOPad|Corner)|bondpad_")
io_filler_pattern = re.compile(r"sg13g2_Filler\d")
macro_pattern = re.compile(r"RM_IHPSG13_")
cells = db.Region()
pads = db.Region()
io_fillers = db.Region()
macros = db.Region()
pad_masters = set()
io_filler_masters = set()
macro_masters = set()
for inst in top.each_inst():
    name = inst.cell.name
    if inst == seal or name.startswith("VIA_"):
        continue
    box = db.Region(inst.bbox())
    cells += box
    if pad_pattern.match(name):
        pads += box
        pad_masters.add(inst.cell_index)
    elif io_filler_pattern.match(name):
        io_fillers += box
        io_filler_masters.add(inst.cell_index)
    elif macro_pattern.match(name):
        macros += box
        macro_masters.add(inst.cell_index)
cells.merge()
pads.merge()
io_fillers.merge()
macros.merge()
print(f"seal_fill: {len(pad_masters)} pad masters, {len(io_filler_masters)} I/O filler masters, {macros.count()} macros")

# fill patterns
# Every pattern is a step box with its shapes inset by half the fill-to-fill space, so neighbouring placements
# keep that space. A placement lies wholly inside the free region of its tile.
patterns = {}


def pattern(name, step, boxes):
    cell = layout.create_cell(name)
    for (layer, datatype), (left, bottom, right, top_edge) in boxes:
        cell.shapes(layout.layer(layer, datatype)).insert(db.Box(um(left), um(bottom), um(right), um(top_edge)))
    patterns[name] = (cell.cell_index(), db.Box(0, 0, um(step[0]), um(step[1])))
    return name


def metal_pattern(name, layer, width, height, space):
    half = space / 2
    return pattern(name, (width + space, height + space), [((layer, 22), (half, half, half + width, half + height))])


# front end
# Activ and GatPoly fill go only where no cell is (no device layer over a cell), 1.5 um or more from any cell
# outline, which covers the kit's front-end fill spacings (AFil.c to AFil.i, GFil.d and GFil.e). As in the kit's
# own fill, each GatPoly bar crosses its Activ square with 0.2 um end caps (GFil.j).
front_end_passes = [
    pattern("FILL_ACTIV_5", (7.0, 7.0), [((1, 22), (1.2, 1.0, 5.8, 6.0)), ((5, 22), (1.0, 2.0, 6.0, 5.0))]),
    pattern("FILL_ACTIV_2", (3.6, 3.6), [((1, 22), (0.8, 0.6, 2.8, 3.0)), ((5, 22), (0.6, 1.1, 3.0, 2.5))]),
]
front_end_free = inside_seal - cells.sized(um(0.9))
front_end_free -= db.Region(top.begin_shapes_rec(layout.layer(1, 23))) + db.Region(top.begin_shapes_rec(layout.layer(5, 23)))

# metals
# Passes from large squares to strips along the routing direction, each with its space to drawn metal.
# Metal1 to Metal3 carry the least drawn metal, so they get the denser squares and the strips, which reach the
# gaps between routes. Metal4 and Metal5 keep the sparse squares to stay clear of the 60% global limit.
metal_layers = {"Metal1": (8, "x"), "Metal2": (10, "y"), "Metal3": (30, "x"), "Metal4": (50, "y"), "Metal5": (67, "x")}
metal_passes = {}
for name, (layer, direction) in metal_layers.items():
    label = name.upper()
    if layer in (8, 10, 30):
        passes = [(metal_pattern(f"FILL_{label}_4", layer, 4.0, 4.0, 0.8), 0.8)]
    else:
        passes = [(metal_pattern(f"FILL_{label}_5", layer, 5.0, 5.0, 2.0), 1.0)]
    passes.append((metal_pattern(f"FILL_{label}_2", layer, 2.0, 2.0, 0.42), 0.5))
    if layer in (8, 10, 30):
        strip = (4.0, 1.0) if direction == "x" else (1.0, 4.0)
        passes.append((metal_pattern(f"FILL_{label}_STRIP", layer, *strip, 0.42), 0.45))
    passes.append((metal_pattern(f"FILL_{label}_1", layer, 1.2, 1.2, 0.42), 0.45))
    metal_passes[layer] = passes

# top metals
# 3.1 um apart, since an exact 3.0 um space is flagged at random by TM1Fil.b and TM2Fil.b
top_layers = {"TopMetal1": 126, "TopMetal2": 134}
top_passes = {}
for name, layer in top_layers.items():
    top_passes[layer] = [(metal_pattern(f"FILL_{name.upper()}_10", layer, 5.0, 10.0, 3.1), 3.1),
                         (metal_pattern(f"FILL_{name.upper()}_5", layer, 5.0, 5.0, 3.1), 3.1)]

# tiles
# Each tile is filled in a worker of its own, into a holding cell, and each piece of free area gets its own fill
# grid. Nothing is filled over a pad, nor below Metal5 over a macro, so their shapes are not read.
tile = um(arguments.tile)
halo = um(6.0)
pad_keep_out = pads.sized(um(3.0))
io_filler_keep_out = io_fillers.sized(um(3.0))
macro_keep_out = macros.sized(um(1.0))


def fill_tile(corner):
    x, y = corner
    box = db.Box(x, y, min(x + tile, die.right), min(y + tile, die.top))
    area = db.Region(box)
    near = box.enlarged(halo, halo)
    holder = layout.create_cell("FILL_HOLDER")

    # pieces too small for even one placement come back apart from the rest of what is left
    def fill(region, name):
        left = db.Region()
        unfilled = db.Region()
        if not region.is_empty():
            index, step_box = patterns[name]
            holder.fill_region(region, index, step_box, None, left, db.Vector(0, 0), unfilled)
        return left + unfilled

    remaining = front_end_free & area
    for name in front_end_passes:
        remaining = fill(remaining, name)

    free = (inside_seal & area) - pad_keep_out
    trans = shapes(26, 0, near, pad_masters)
    blocked = shapes(160, 0, near, pad_masters)
    for layer, passes in list(metal_passes.items()) + list(top_passes.items()):
        skip = pad_masters | (macro_masters if layer < 67 else set())
        if layer in top_passes:
            skip |= io_filler_masters
        drawn = (shapes(layer, 0, near, skip) + shapes(layer, 2, near, skip)).merged()
        remaining = free - blocked - shapes(layer, 23, near, skip) - shapes(layer, 24, near, skip)
        remaining -= trans.sized(um(4.9 if layer in top_passes else 1.0))
        if layer < 67:
            remaining -= macro_keep_out
        if layer in top_passes:
            remaining -= io_filler_keep_out
        sized = {}
        for name, distance in passes:
            # the step box already keeps half the fill space, so drawn metal grows by the rest of the distance
            grow = um(distance) - fill_inset[name]
            if grow not in sized:
                sized[grow] = drawn.sized(grow) if grow > 0 else drawn
            remaining = fill(remaining - sized[grow], name)

    placed = []
    for inst in holder.each_inst():
        array = inst.cell_inst
        placed.append((array.cell_index, array.trans.disp.x, array.trans.disp.y,
                       array.a.x, array.a.y, array.b.x, array.b.y, array.na, array.nb))
    layout.delete_cell(holder.cell_index())
    return placed


fill_inset = {}
for name, (index, step_box) in patterns.items():
    shape_box = layout.cell(index).bbox()
    fill_inset[name] = min(shape_box.left - step_box.left, shape_box.bottom - step_box.bottom)

corners = [(x, y) for x in range(die.left, die.right, tile) for y in range(die.bottom, die.top, tile)]
with multiprocessing.get_context("fork").Pool(arguments.threads) as pool:
    results = pool.map(fill_tile, corners, chunksize=1)
instances = 0
for placed in results:
    for index, x, y, ax, ay, bx, by, na, nb in placed:
        trans = db.Trans(db.Vector(x, y))
        if na * nb > 1:
            top.insert(db.CellInstArray(index, trans, db.Vector(ax, ay), db.Vector(bx, by), na, nb))
        else:
            top.insert(db.CellInstArray(index, trans))
        instances += 1
print(f"seal_fill: {len(corners)} tiles, {instances} fill arrays in {time.time() - started:.0f} s")

# fill area
# fill never overlaps drawn shapes or other fill, so these add to the drawn density
pattern_area = {}
for name, (index, step_box) in patterns.items():
    for layer_index in layout.layer_indexes():
        for shape in layout.cell(index).shapes(layer_index).each():
            pattern_area.setdefault(index, []).append((layout.get_info(layer_index).layer, shape.box.area()))
fill_area = {}
for placed in results:
    for index, x, y, ax, ay, bx, by, na, nb in placed:
        for layer, area in pattern_area[index]:
            fill_area[layer] = fill_area.get(layer, 0) + na * nb * area
names = {1: "Activ", 5: "GatPoly", 126: "TopMetal1", 134: "TopMetal2"}
names.update({layer: name for name, (layer, direction) in metal_layers.items()})
lines = [f"{names[layer]:10s} fill {100 * fill_area.get(layer, 0) / die.area():6.2f} % of the die" for layer in sorted(names)]
print("\n".join(f"seal_fill: {line}" for line in lines))
if arguments.report:
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(arguments.output, options)
print(f"seal_fill: wrote {arguments.output} in {time.time() - started:.0f} s")
