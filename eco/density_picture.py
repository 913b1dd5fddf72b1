"""Density of drawn shapes and fill per layer, in tiles, as one PNG."""
import argparse
import struct
import zlib

import klayout.db as db

# Activ, Metal1 to Metal5 and TopMetal1: (layer, drawn data type, fill data type)
LAYERS = [("Activ", 1), ("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67),
          ("TopMetal1", 126)]
DRAWN, FILL = 0, 22
COLUMNS = 2
SCALE = 3
GAP = 6


def colour(density):
    # Black at 0, blue to green up to the 35% minimum, yellow to red above.
    if density < 0.35:
        t = density / 0.35
        return (0, int(80 + 120 * t), int(200 * (1 - t)))
    t = min(1.0, (density - 0.35) / 0.35)
    return (int(200 + 55 * t), int(200 * (1 - t)), 0)


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--tile", type=float, default=20.0, help="um")
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        raise SystemExit(f"density_picture: no cell {args.top} in {args.gds}")
    dbu = layout.dbu
    box = top.bbox()
    tile = int(round(args.tile / dbu))
    columns = box.width() // tile
    rows = box.height() // tile
    maps = []
    for name, number in LAYERS:
        region = db.Region()
        for datatype in (DRAWN, FILL):
            index = layout.find_layer(number, datatype)
            if index is not None:
                region += db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            raise SystemExit(f"density_picture: {name} is empty in {args.gds}")
        region.merge()
        areas = region.rasterize(box.p1, db.Vector(tile, tile), columns, rows)
        density = [[area / (tile * tile) for area in row] for row in areas]
        total = sum(sum(row) for row in density) / (columns * rows)
        print(f"Density {name}: {100 * total:.2f}% over {columns} x {rows} tiles of {args.tile:g} um, "
              f"lowest tile {100 * min(min(row) for row in density):.1f}%")
        maps.append(density)

    panel_width = columns * SCALE
    panel_height = rows * SCALE
    panel_rows = (len(maps) + COLUMNS - 1) // COLUMNS
    width = COLUMNS * panel_width + (COLUMNS + 1) * GAP
    height = panel_rows * panel_height + (panel_rows + 1) * GAP
    image = [[(255, 255, 255)] * width for _ in range(height)]
    for number, density in enumerate(maps):
        left = GAP + (number % COLUMNS) * (panel_width + GAP)
        bottom = GAP + (number // COLUMNS) * (panel_height + GAP)
        for j in range(rows):
            for i in range(columns):
                pixel = colour(density[j][i])
                for dy in range(SCALE):
                    y = bottom + (rows - 1 - j) * SCALE + dy
                    image[y][left + i * SCALE:left + (i + 1) * SCALE] = [pixel] * SCALE
    write_png(args.png, width, height, image)
    print(f"Picture: {args.png}, {width} x {height}")


if __name__ == "__main__":
    main()
