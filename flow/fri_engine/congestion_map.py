"""Congestion map of the top's spine from the global route's guides.

Run with `openroad -python -exit flow/fri_engine/congestion_map.py ODB GUIDES PNG`.
Each guide rectangle counts one track in every routing cell that it covers on
its layer. A tile's figure is its demand over its tracks on M2 to M7, from
white (empty) through yellow to red (full) and magenta (over).
"""

import struct
import sys
import zlib

import odb

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
TILE_UM = 2.0
PIXELS_PER_TILE = 2


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def colour(usage):
    if usage is None:
        return (90, 90, 90)
    if usage > 1.0:
        return (200, 0, 200)
    if usage < 0.5:
        level = usage / 0.5
        return (255, 255, int(255 * (1 - level)))
    level = (usage - 0.5) / 0.5
    return (255, int(255 * (1 - level)), 0)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: congestion_map.py ODB GUIDES PNG")
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    # the spine: between the south row's top edge and the north row's bottom edge
    lanes = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().getName() == "fri_lane"]
    if len(lanes) != 8:
        sys.exit(f"congestion_map: {len(lanes)} lanes in {sys.argv[1]}")
    middle = (die.yMin() + die.yMax()) / 2
    spine_low = max(box.yMax() for box in lanes if box.yMax() < middle)
    spine_high = min(box.yMin() for box in lanes if box.yMin() > middle)

    tile = int(TILE_UM * dbu)
    columns = (die.xMax() - die.xMin() + tile - 1) // tile
    rows = (spine_high - spine_low + tile - 1) // tile
    demand = [[0.0] * columns for _ in range(rows)]
    supply = [[0.0] * columns for _ in range(rows)]

    pitch = {}
    for name in LAYERS:
        layer = tech.findLayer(name)
        if layer is None:
            sys.exit(f"congestion_map: no layer {name}")
        pitch[name] = layer.getPitch()
        for row in range(rows):
            for column in range(columns):
                supply[row][column] += tile / pitch[name]

    # demand: guides on M2 to M7, clipped to the spine
    count = 0
    with open(sys.argv[2]) as guides:
        for line in guides:
            fields = line.split()
            if len(fields) != 5 or fields[4] not in pitch:
                continue
            x0, y0, x1, y1 = (int(value) for value in fields[:4])
            horizontal = (x1 - x0) >= (y1 - y0)
            y0, y1 = max(y0, spine_low), min(y1, spine_high)
            if y0 >= y1:
                continue
            count += 1
            for row in range((y0 - spine_low) // tile, min(rows, (y1 - spine_low - 1) // tile + 1)):
                low = max(y0, spine_low + row * tile)
                high = min(y1, spine_low + (row + 1) * tile)
                for column in range((x0 - die.xMin()) // tile, min(columns, (x1 - die.xMin() - 1) // tile + 1)):
                    left = max(x0, die.xMin() + column * tile)
                    right = min(x1, die.xMin() + (column + 1) * tile)
                    # one track along the wire, over the share of the tile that it crosses
                    span = (right - left) if horizontal else (high - low)
                    demand[row][column] += span / tile
    if count == 0:
        sys.exit(f"congestion_map: no guide on {', '.join(LAYERS)} in the spine")

    image = []
    peak = 0.0
    for row in reversed(range(rows)):
        line = []
        for column in range(columns):
            usage = demand[row][column] / supply[row][column]
            peak = max(peak, usage)
            line.extend(colour(usage) * PIXELS_PER_TILE)
        for _ in range(PIXELS_PER_TILE):
            image.append(line)
    write_png(sys.argv[3], columns * PIXELS_PER_TILE, rows * PIXELS_PER_TILE, image)
    print(f"congestion_map: {count} guides in the spine, {columns} x {rows} tiles of {TILE_UM} um, "
          f"peak {100 * peak:.0f}% of M2 to M7 tracks")


main()
