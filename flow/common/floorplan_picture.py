import argparse
import struct
import zlib

import numpy as np
import odb

WIDTH = 700
MARGIN = 6
OVERSAMPLE = 4
SMOOTHING = 3.0  # microns

# PALETTE
COLORS = [
    (0x00, 0x00, 0x00),  # background
    (0x14, 0x1c, 0x2c),  # partition area
    (0x1a, 0x33, 0x26),  # cells, low density
    (0x24, 0x4a, 0x33),  # cells, medium density
    (0x31, 0x66, 0x44),  # cells, high density
    (0x8a, 0x9b, 0xb8),  # partition outline
    (0xe0, 0x9a, 0x2a),  # macro
    (0x6b, 0x45, 0x10),  # macro outline
    (0xd8, 0x3a, 0x3a),  # keep-out
    (0xb0, 0xb0, 0xb0),  # die outline
]
BACKGROUND, PARTITION, CELLS, PARTITION_EDGE, MACRO, MACRO_EDGE, KEEPOUT, DIE_EDGE = 0, 1, 2, 5, 6, 7, 8, 9
DENSITY_STEPS = (0.15, 0.5, 0.7)


def read_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def box(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def is_logic(master):
    kind = master.getType()
    return kind.startswith("CORE") and kind not in ("CORE_SPACER", "CORE_WELLTAP")


def block_content(block):
    macros = []
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "BLOCK":
            macros.append(box(inst.getBBox()))
        elif is_logic(master):
            cells.append(box(inst.getBBox()))
    return box(block.getDieArea()), macros, cells


def place(rects, transform):
    placed = []
    for left, bottom, right, top in rects:
        corners = [odb.Point(left, bottom), odb.Point(right, top)]
        for corner in corners:
            transform.apply(corner)
        xs = sorted(corner.x() for corner in corners)
        ys = sorted(corner.y() for corner in corners)
        placed.append((xs[0], ys[0], xs[1], ys[1]))
    return placed


def box_filter(image, radius):
    size = 2 * radius + 1
    for axis in (0, 1):
        padding = [(radius, radius) if index == axis else (0, 0) for index in (0, 1)]
        total = np.cumsum(np.pad(image, padding, mode="edge"), axis=axis, dtype=np.float64)
        total = np.insert(total, 0, 0.0, axis=axis)
        length = total.shape[axis]
        image = (np.take(total, range(size, length), axis=axis)
                 - np.take(total, range(0, length - size), axis=axis)) / size
    return image


def write_png(path, pixels):
    height, width = pixels.shape
    raw = b"".join(b"\x00" + row.tobytes() for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        out.write(chunk(b"PLTE", bytes(value for color in COLORS for value in color)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("bank")
    parser.add_argument("tag")
    parser.add_argument("png")
    args = parser.parse_args()

    top = read_block(args.top)
    content = {}
    for path in (args.bank, args.tag):
        block = read_block(path)
        content[block.getName()] = block_content(block)
    um = top.getDbUnitsPerMicron()
    die = box(top.getDieArea())

    # TOP AND PARTITION CONTENT
    partitions = []
    macros = []
    cells = []
    for inst in top.getInsts():
        master = inst.getMaster()
        if master.getType() == "BLOCK":
            if master.getName() not in content:
                raise SystemExit(f"{inst.getName()}: no database given for {master.getName()}")
            # A partition database older than the abstract in the top would land shifted.
            inner_die, inner_macros, inner_cells = content[master.getName()]
            if inner_die != (0, 0, master.getWidth(), master.getHeight()):
                raise SystemExit(f"{master.getName()}: die {inner_die} does not match the abstract in the top")
            partitions.append(box(inst.getBBox()))
            macros += place(inner_macros, inst.getTransform())
            cells += place(inner_cells, inst.getTransform())
        elif is_logic(master):
            cells.append(box(inst.getBBox()))
    keepouts = [box(blockage.getBBox()) for blockage in top.getBlockages()]

    # RASTER
    inner_width = WIDTH - 2 * MARGIN
    scale = inner_width / (die[2] - die[0])
    inner_height = int(round((die[3] - die[1]) * scale))

    def pixel_box(rect, factor):
        left = int(round((rect[0] - die[0]) * factor))
        right = max(left + 1, int(round((rect[2] - die[0]) * factor)))
        top = int(round((die[3] - rect[3]) * factor))
        bottom = max(top + 1, int(round((die[3] - rect[1]) * factor)))
        return left, right, top, bottom

    # Cells are far below a pixel, so they are drawn on a finer grid and shown as local density.
    fine = np.zeros((inner_height * OVERSAMPLE, inner_width * OVERSAMPLE), dtype=np.float32)
    for rect in cells:
        left, right, top, bottom = pixel_box(rect, scale * OVERSAMPLE)
        fine[top:bottom, left:right] = 1.0
    coverage = fine.reshape(inner_height, OVERSAMPLE, inner_width, OVERSAMPLE).mean(axis=(1, 3))
    density = box_filter(coverage, max(1, int(round(SMOOTHING * um * scale / 2))))

    image = np.full((inner_height, inner_width), BACKGROUND, dtype=np.uint8)

    def fill(rect, color):
        left, right, top, bottom = pixel_box(rect, scale)
        image[top:bottom, left:right] = color

    def outline(rect, color):
        left, right, top, bottom = pixel_box(rect, scale)
        image[top, left:right] = color
        image[bottom - 1, left:right] = color
        image[top:bottom, left] = color
        image[top:bottom, right - 1] = color

    for rect in partitions:
        fill(rect, PARTITION)
    for step, threshold in enumerate(DENSITY_STEPS):
        image[density >= threshold] = CELLS + step
    for rect in macros:
        fill(rect, MACRO)
        outline(rect, MACRO_EDGE)
    for rect in partitions:
        outline(rect, PARTITION_EDGE)

    # Hatched so that the keep-out reads as empty ground rather than as a block.
    for rect in keepouts:
        left, right, top, bottom = pixel_box(rect, scale)
        rows, columns = np.mgrid[top:bottom, left:right]
        image[top:bottom, left:right][(rows + columns) % 6 == 0] = KEEPOUT
        outline(rect, KEEPOUT)

    # DIE OUTLINE
    height = inner_height + 2 * MARGIN
    framed = np.full((height, WIDTH), BACKGROUND, dtype=np.uint8)
    framed[MARGIN:MARGIN + inner_height, MARGIN:MARGIN + inner_width] = image
    near, far_x, far_y = MARGIN - 2, MARGIN + inner_width + 1, MARGIN + inner_height + 1
    framed[near, near:far_x + 1] = DIE_EDGE
    framed[far_y, near:far_x + 1] = DIE_EDGE
    framed[near:far_y + 1, near] = DIE_EDGE
    framed[near:far_y + 1, far_x] = DIE_EDGE

    write_png(args.png, framed)
    print(f"{args.png}: {WIDTH}x{height} px, {len(partitions)} partitions, {len(macros)} macros, "
          f"{len(cells)} cells, {len(keepouts)} keep-outs")


main()
