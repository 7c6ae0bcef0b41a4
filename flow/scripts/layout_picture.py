# Placement picture of a level, cells coloured by module (openroad -python)
#
# Usage: openroad -python -exit layout_picture.py ODB PNG [WIDTH]
#
# Prints the colour of each module, so that the run record can name them.

import struct
import sys
import zlib

import odb

PALETTE = [
    (230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48),
    (145, 30, 180), (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212),
    (0, 128, 128), (220, 190, 255), (170, 110, 40), (255, 250, 200), (128, 0, 0),
]
MACRO = (110, 110, 110)
OTHER = (200, 200, 200)
BACKGROUND = (20, 20, 20)
OUTLINE = (255, 255, 255)


def module_of(name, depth):
    parts = name.split("/")[:-1]
    return "/".join(parts[:depth]) if parts else "(top)"


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(c for pixel in pixels[y * width:(y + 1) * width] for c in pixel)
                    for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    odb_path, png_path = sys.argv[1:3]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 480
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    scale = width / (die.xMax() - die.xMin())
    height = int((die.yMax() - die.yMin()) * scale) + 1
    pixels = [BACKGROUND] * (width * height)

    def fill(box, colour):
        x0 = int((box.xMin() - die.xMin()) * scale)
        x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
        y0 = int((die.yMax() - box.yMax()) * scale)
        y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
        for y in range(max(0, y0), min(height, y1)):
            for x in range(max(0, x0), min(width, x1)):
                pixels[y * width + x] = colour

    # Colour the largest modules, two levels deep
    insts = [inst for inst in block.getInsts()
             if inst.getPlacementStatus() != "NONE" and inst.getMaster().getType() == "CORE"]
    sizes = {}
    for inst in insts:
        module = module_of(inst.getName(), 2)
        sizes[module] = sizes.get(module, 0) + 1
    ranked = sorted(sizes, key=sizes.get, reverse=True)[:len(PALETTE)]
    colours = {module: PALETTE[index] for index, module in enumerate(ranked)}

    for inst in insts:
        fill(inst.getBBox(), colours.get(module_of(inst.getName(), 2), OTHER))
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            fill(inst.getBBox(), MACRO)
    for x in range(width):
        pixels[x] = pixels[(height - 1) * width + x] = OUTLINE
    for y in range(height):
        pixels[y * width] = pixels[y * width + width - 1] = OUTLINE

    write_png(png_path, pixels, width, height)
    for module in ranked:
        print("%-40s rgb%s %d cells" % (module, colours[module], sizes[module]))


main()
