import pya

# ACTIV FILL SETTINGS
# Distances from the kit's Activ filler rules (AFil), in um. The square
# corners of the sized keep-outs give some margin over the rules' euclidian
# distances.
TILES = [5.0, 2.0, 1.0]           # AFil.a and AFil.a1: widths 1 to 5
TILE_SPACE = 0.5                  # AFil.b 0.42
KEEPOUTS = [
    ((1, 0), 0.42),               # Activ, AFil.c1
    ((1, 20), 0.42),              # Activ mask, AFil.c1
    ((5, 0), 1.1),                # GatPoly, AFil.c
    ((6, 0), 1.1),                # Cont, AFil.c
    ((31, 0), 1.0),               # NWell, AFil.d
    ((32, 0), 1.0),               # nBuLay, AFil.d
    ((26, 0), 1.0),               # TRANS, AFil.e
    ((14, 0), 0.3),               # pSD, pSD.d 0.18 to N+ Activ
    ((44, 0), 0.27),              # ThickGateOx, TGO.b
    ((46, 21), 1.5),              # PWell:block, AFil.i
    ((1, 23), 0.0),               # Activ:nofill
]
# Tiles keep this far inside the die, so that a neighbour's GatPoly or Cont
# at its own edge stays at the AFil.c distance.
DIE_EDGE = 1.1
FILL_DATATYPE = 22
BOUNDARY = (189, 4)
GRID = 0.005                      # manufacturing grid
MACRO_AREA = 1000.0               # um2; larger cells are macros, for the zones of the report
ZONE_MARGIN = 12.0                # um from the die edge: the core margin, for the report
ZONE_HALO = 12.0                  # um from a macro: its halo, for the report

layout = pya.Layout()
layout.read(gds_in)
top_cell = layout.cell(top)
if top_cell is None:
    raise RuntimeError(f"fill_gds: no cell {top} in {gds_in}")
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def layer_index(layer, datatype):
    return layout.layer(layer, datatype)


# METAL FILL INTO THE TOP CELL
# The DEF reader puts the database's fill into a cell of its own, placed once
# in the top cell. The decks take fill only in the top cell, so that cell is
# flattened, and every shape in it must be on the filler data type.
fill_cell = layout.cell(f"{top}_DEF_FILL")
metal_fill = {}
if fill_cell is not None:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = fill_cell.shapes(index).size()
        if count and info.datatype != FILL_DATATYPE:
            raise RuntimeError(f"fill_gds: {count} shapes of the database's fill on {info.layer}/{info.datatype}")
        if count:
            metal_fill[f"{info.layer}/{info.datatype}"] = count
    if fill_cell.child_cells():
        raise RuntimeError("fill_gds: the database's fill cell holds cells")
    placed = [instance for instance in top_cell.each_inst() if instance.cell_index == fill_cell.cell_index()]
    if len(placed) != 1 or placed[0].cplx_trans != pya.ICplxTrans():
        raise RuntimeError("fill_gds: the database's fill cell is not placed once at the origin")
    placed[0].flatten()
    layout.delete_cell(fill_cell.cell_index())
for key, count in sorted(metal_fill.items()):
    print(f"Metal fill {key}: {count} shapes into {top}")
if not metal_fill:
    print("Metal fill: none in the DEF")

# ROOM FOR ACTIV FILL
# Outside every cell and macro outline, inside the die.
die = pya.Region(top_cell.shapes(layer_index(*BOUNDARY)))
if die.is_empty():
    die = pya.Region(top_cell.bbox())
die_area = die.area() * dbu * dbu
outlines_iterator = top_cell.begin_shapes_rec(layer_index(*BOUNDARY))
outlines_iterator.min_depth = 1
outlines = pya.Region(outlines_iterator)
outlines.merge()
room = die.sized(-um(DIE_EDGE)) - outlines

search = room.sized(um(max(distance for _, distance in KEEPOUTS)) + 1)
keepout = pya.Region()
for (layer, datatype), distance in KEEPOUTS:
    index = layout.find_layer(layer, datatype)
    if index is None:
        continue
    shapes = pya.Region(pya.RecursiveShapeIterator(layout, top_cell, index, search, True)) & search
    keepout += shapes.sized(um(distance)) if distance > 0 else shapes
room -= keepout

# The tiles are snapped down to the grid afterwards, so the room shrinks by
# one grid step first.
room = room.sized(-um(GRID))
room.merge()

# TILES
# Largest tiles first; each smaller tile fills what the larger ones left, at
# the tile spacing from them. Each polygon gets its own tile origin. The
# filler places arrays of tile cells, which become plain boxes in the top
# cell.
activ_fill = layout.layer(1, FILL_DATATYPE)
tile_count = {}
for size in TILES:
    tile_cell = layout.create_cell(f"activ_fill_{size:g}")
    tile_box = pya.Box(0, 0, um(size), um(size))
    tile_cell.shapes(activ_fill).insert(tile_box)
    pitch = um(size + TILE_SPACE)
    remaining = pya.Region()
    top_cell.fill_region(room, tile_cell.cell_index(), tile_box, pya.Vector(pitch, 0), pya.Vector(0, pitch),
                         None, remaining, pya.Vector(um(TILE_SPACE), um(TILE_SPACE)), None)
    room = remaining
    grid = um(GRID)
    tiles = top_cell.shapes(activ_fill)
    count = 0
    for instance in top_cell.each_inst():
        if instance.cell_index != tile_cell.cell_index():
            continue
        for trans in instance.cell_inst.each_trans():
            shift = trans.disp
            tiles.insert(tile_box.moved(shift.x - shift.x % grid, shift.y - shift.y % grid))
            count += 1
    tile_count[size] = count
    layout.delete_cell(tile_cell.cell_index())

# DENSITY AND ZONES
fill_region = pya.Region(top_cell.shapes(activ_fill))
fill_region.merge()
fill_area = fill_region.area() * dbu * dbu
activ = pya.Region(top_cell.begin_shapes_rec(layer_index(1, 0)))
mask_index = layout.find_layer(1, 20)
if mask_index is not None:
    activ += pya.Region(top_cell.begin_shapes_rec(mask_index))
activ.merge()
drawn_area = activ.area() * dbu * dbu

macros = pya.Region()
for instance in top_cell.each_inst():
    if instance.bbox().area() * dbu * dbu > MACRO_AREA:
        macros.insert(instance.bbox())
margin_zone = die - die.sized(-um(ZONE_MARGIN))
halo_zone = macros.sized(um(ZONE_HALO)) - margin_zone
zones = {
    "core margin": (fill_region & margin_zone).area() * dbu * dbu,
    "macro halos": (fill_region & halo_zone).area() * dbu * dbu,
}
zones["other channels"] = fill_area - sum(zones.values())

print("Activ fill tiles: " + ", ".join(f"{tile_count[size]} of {size:g} um" for size in TILES))
for zone, area in zones.items():
    print(f"Activ fill in {zone}: {area:.0f} um2")
print(f"Activ: drawn {100 * drawn_area / die_area:.2f}%, fill {100 * fill_area / die_area:.2f}%, "
      f"total {100 * (drawn_area + fill_area) / die_area:.2f}% of the die ({die_area:.0f} um2)")

save_options = pya.SaveLayoutOptions()
save_options.select_cell(top_cell.cell_index())
layout.write(gds_out, save_options)
print(f"fill_gds: wrote {gds_out}")
