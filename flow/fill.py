#!/usr/bin/env python3
"""Density fill of the sealed chip"""
import sys
import time

import klayout.db as db

source, target = sys.argv[1], sys.argv[2]
started = time.time()


def report(text):
    print(f"fill: {text} ({time.time() - started:.0f} s)", flush=True)


layout = db.Layout()
layout.read(source)
top = layout.top_cell()
dbu = layout.dbu
report(f"read {source}, top cell {top.name}")


def um(value):
    return int(round(value / dbu))


# Sort the top cell's instances by the kind of outline they bring
ROUTING = {(number, 0) for number in (8, 10, 30, 50, 67, 126, 134, 19, 29, 49, 66, 125, 133)}
PAD_RING = ("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad_")
MEMORY = "RM_IHPSG13_"
kinds = {}
for cell in layout.each_cell():
    layers = {(layout.get_info(index).layer, layout.get_info(index).datatype)
              for index in layout.layer_indexes() if not cell.bbox_per_layer(index).empty()}
    if (39, 0) in layers:
        kinds[cell.cell_index()] = "seal"
    elif layers <= ROUTING:
        kinds[cell.cell_index()] = "via"
    elif cell.name.startswith(PAD_RING):
        kinds[cell.cell_index()] = "pad"
    elif cell.name.startswith(MEMORY):
        kinds[cell.cell_index()] = "memory"
    else:
        kinds[cell.cell_index()] = "cell"
outlines = db.Region()
pad_ring = db.Region()
memories = db.Region()
for instance in top.each_inst():
    kind = kinds[instance.cell_index]
    if kind in ("seal", "via"):
        continue
    outlines.insert(instance.bbox())
    if kind == "pad":
        pad_ring.insert(instance.bbox())
    if kind == "memory":
        memories.insert(instance.bbox())
outlines.merge()
report(f"{outlines.count()} merged cell outlines")

# Fill only inside the seal ring, 5 um clear of it as the seal ring's own Activ is (Seal.b)
index = layout.find_layer(39, 0)
if index is None:
    sys.exit(f"fill: {source} has no seal ring")
inside = db.Region(top.begin_shapes_rec(index)).holes().sized(-um(5.0))

# Read device shapes only near the gaps between cells, since every one of them lies inside a cell
gaps = inside - outlines
band = gaps.sized(um(2.0))


def near(number, datatype=0):
    index = layout.find_layer(number, datatype)
    if index is None:
        return db.Region()
    return db.Region(db.RecursiveShapeIterator(layout, top, index, band, False))


# Keep Activ fill from every cell and from device shapes (AFil.c, c1, d, e, i), and GatPoly fill likewise
# (GFil.d, e, f), each 10 nm over the rule to allow for snapping the space to the grid
activ = near(1)
wells = near(31) + near(32)
trans = near(26)
activ_space = (gaps - activ.sized(um(0.43)) - (near(6) + near(5)).sized(um(1.11)) - wells.sized(um(1.01))
               - trans.sized(um(1.01)) - near(46, 21).sized(um(1.51)) - near(1, 23))
poly_space = (gaps - (activ + near(5) + near(6) + near(14) + near(7, 21) + near(28)).sized(um(1.11))
              - wells.sized(um(1.11)) - trans.sized(um(1.11)) - near(5, 23))
spaces = {"Activ": activ_space, "GatPoly": poly_space}

# Find the space between the wires of each metal in tiles on four threads
tiles = db.TilingProcessor()
tiles.dbu = dbu
tiles.threads = 4
tiles.tile_size(250.0, 250.0)
tiles.tile_border(5.0, 5.0)

# Hold every region given to the tiles, which keep no reference of their own
held = []


def source_region(name, region):
    held.append(region)
    tiles.input(name, region)


# Read each layer from the layout, as an empty layer where the input has none
def source_layer(name, number, datatype=0):
    tiles.input(name, layout, top.cell_index(), layout.layer(number, datatype))


# Keep metal fill out of the pad ring, out of the memories below Metal5, and clear of wires (MFil.c, d). Metal2 and
# Metal3 come closest to their wires, to reach their density over the tiles, and Metal3 to Metal5 take sparser
# squares in open areas to stay below their maximum density.
METALS = [("Metal1", 8, "horizontal", 0.6, 4.0, 4.5), ("Metal2", 10, "vertical", 0.43, 4.0, 4.5),
          ("Metal3", 30, "horizontal", 0.45, 3.4, 4.6), ("Metal4", 50, "vertical", 0.5, 3.0, 4.6),
          ("Metal5", 67, "horizontal", 0.5, 3.0, 4.6)]
source_layer("trans", 26)
source_layer("no_metal_fill", 160)
source_region("open", inside - pad_ring)
source_region("open_above_memories", inside - pad_ring - memories)
for name, number, direction, spacing, side, pitch in METALS:
    for suffix, datatype in (("", 0), ("_pin", 2), ("_nofill", 23), ("_slit", 24)):
        source_layer(f"{name}{suffix}", number, datatype)
    spaces[name] = db.Region()
    tiles.output(f"{name}_space", spaces[name])
    area = "open" if number == 67 else "open_above_memories"
    tiles.queue(f"_output({name}_space, {area} - ({name} + {name}_pin).sized({um(spacing)})"
                f" - {name}_nofill - {name}_slit - no_metal_fill - trans.sized({um(1.01)}))")

# Keep top metal fill 3 um from wires and 4.9 um from TRANS (TM1Fil.c, d), as the kit's own top metal fill does
TOP_METALS = [("TopMetal1", 126), ("TopMetal2", 134)]
for name, number in TOP_METALS:
    for suffix, datatype in (("", 0), ("_pin", 2), ("_nofill", 23), ("_slit", 24)):
        source_layer(f"{name}{suffix}", number, datatype)
    spaces[name] = db.Region()
    tiles.output(f"{name}_space", spaces[name])
    tiles.queue(f"_output({name}_space, open - ({name} + {name}_pin).sized({um(3.01)})"
                f" - {name}_nofill - {name}_slit - no_metal_fill - trans.sized({um(4.91)}))")
tiles.execute("metal fill space")
for name in spaces:
    spaces[name] = spaces[name].merged().snapped(um(0.01), um(0.01))
report("space for fill " + ", ".join(f"{name} {region.area() * dbu * dbu:.0f} um2" for name, region in spaces.items()))


def fill_cell(name, boxes):
    cell = layout.create_cell(name)
    for number, datatype, left, bottom, right, top_edge in boxes:
        cell.shapes(layout.layer(number, datatype)).insert(db.Box(um(left), um(bottom), um(right), um(top_edge)))
    return cell


# Fill each part of the region with its own grid origin until nothing more fits, and return what is left. The
# footprint of each fill cell reaches half the fill spacing beyond its shapes, and the region is grown by as much,
# because footprints from different origins may touch while the shapes must stay apart.
def fill(region, cell, pitch_x, pitch_y, half):
    footprint = cell.bbox().enlarged(um(half), um(half))
    margin = db.Vector(um(pitch_x) - footprint.width(), um(pitch_y) - footprint.height())
    left = db.Region()
    top.fill_region_multi(region, cell.cell_index(), footprint, db.Vector(um(pitch_x), 0),
                          db.Vector(0, um(pitch_y)), margin, left)
    return left


def placed(cell):
    count = 0
    for instance in top.each_inst():
        if instance.cell_index == cell.cell_index():
            count += instance.na * instance.nb if instance.is_regular_array() else 1
    return count


# Place Activ squares with a GatPoly bar beside each, 0.6 um apart and 0.8 um from the next (GFil.c), then Activ
# alone where the bars do not fit
pair = fill_cell("Act_GatP_FILL_CELL", [(1, 22, 0.0, 0.0, 3.0, 4.0), (5, 22, 3.6, 0.0, 5.8, 4.0)])
region = (spaces["Activ"] & spaces["GatPoly"]).sized(um(0.4))
used = region - fill(region, pair, 6.6, 4.8, 0.4)
square = fill_cell("Act_FILL_CELL", [(1, 22, 0.0, 0.0, 3.6, 4.0)])
fill(spaces["Activ"].sized(um(0.4)) - used, square, 4.4, 4.8, 0.4)
report(f"{placed(pair)} Activ and GatPoly pairs, {placed(square)} Activ squares")

# Fill each metal in squares, then in long and short bars along its routing direction, then in small squares,
# all 0.5 um apart
for name, number, direction, spacing, side, pitch in METALS:
    level = name[-1]
    region = fill(spaces[name].sized(um(0.25)),
                  fill_cell(f"Met{level}_L_FILL_CELL", [(number, 22, 0.0, 0.0, side, side)]), pitch, pitch, 0.25)
    for kind, length in (("B", 4.0), ("C", 2.0)):
        if direction == "horizontal":
            bar = fill_cell(f"Met{level}_{kind}_FILL_CELL", [(number, 22, 0.0, 0.0, length, 1.0)])
            region = fill(region, bar, length + 0.5, 1.5, 0.25)
        else:
            bar = fill_cell(f"Met{level}_{kind}_FILL_CELL", [(number, 22, 0.0, 0.0, 1.0, length)])
            region = fill(region, bar, 1.5, length + 0.5, 0.25)
    fill(region, fill_cell(f"Met{level}_S_FILL_CELL", [(number, 22, 0.0, 0.0, 1.0, 1.0)]), 1.5, 1.5, 0.25)
    report(f"{name}: " + ", ".join(f"{placed(layout.cell(f'Met{level}_{kind}_FILL_CELL'))} {kind}" for kind in "LBCS"))

# Fill each top metal in 5 x 10 um plates 3.05 um apart, the kit's own pattern
for name, number in TOP_METALS:
    plate = fill_cell(f"TM{name[-1]}_FILL_CELL", [(number, 22, 0.0, 0.0, 5.0, 10.0)])
    fill(spaces[name].sized(um(1.525)), plate, 8.05, 13.05, 1.525)
    report(f"{name}: {placed(plate)} plates")

# Stop on a fill instance off the 5 nm manufacturing grid
grid = um(0.005)
for instance in top.each_inst():
    if layout.cell(instance.cell_index).name.endswith("_FILL_CELL"):
        vectors = [instance.trans.disp] + ([instance.a, instance.b] if instance.is_regular_array() else [])
        if any(vector.x % grid or vector.y % grid for vector in vectors):
            sys.exit(f"fill: {instance} is off the {grid * dbu} um grid")

# Write without timestamps, so that the same input gives the same stream
save = db.SaveLayoutOptions()
save.write_context_info = False
save.gds2_write_timestamps = False
layout.write(target, save)
report(f"wrote {target}")
