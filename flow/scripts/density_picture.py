# Placement density map of a level, cell area per bin (openroad -python)
#
# Usage: openroad -python -exit density_picture.py ODB PNG [WIDTH] [BIN_UM]

import math
import os
import sys

import numpy
import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture_canvas import INK, MUTED, Legend, Picture, short_names, text_width  # noqa: E402

# Viridis, sampled at five points
SCALE_POINTS = [(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)]
STEPS = 20
BLOCKED = (90, 90, 90)
OVERFULL = (255, 255, 255)
PARTITION_MASTER = "hbf_subarray"

# Bins with less free area than this are drawn as blocked, since a sliver
# of free row beside a macro gives a meaningless density
FREE_LIMIT = 0.10


def step_colour(step):
    position = step / (STEPS - 1) * (len(SCALE_POINTS) - 1)
    low = min(int(position), len(SCALE_POINTS) - 2)
    weight = position - low
    return tuple(round(a + (b - a) * weight) for a, b in zip(SCALE_POINTS[low], SCALE_POINTS[low + 1]))


def round_values(microns):
    step = 10 ** math.floor(math.log10(microns))
    return (step, 2 * step, 5 * step, 10 * step)


def round_down(microns):
    return max(value for value in round_values(microns) if value <= microns)


def round_up(microns):
    return min(value for value in round_values(microns) if value >= microns)


def overlap(boxes, origin, size, count):
    """Each box's first bin along one axis, and its length in that bin and in
    the next; no box may be longer than a bin"""
    low = numpy.clip((boxes[:, 0] - origin) // size, 0, count - 1).astype(int)
    first = numpy.minimum(boxes[:, 1], origin + (low + 1) * size) - numpy.maximum(boxes[:, 0], origin + low * size)
    second = boxes[:, 1] - boxes[:, 0] - numpy.maximum(first, 0)
    return low, numpy.maximum(first, 0), numpy.maximum(second, 0)


def binned_area(boxes, die, size, columns, rows):
    """Area of small boxes per bin"""
    area = numpy.zeros((rows, columns))
    if len(boxes) == 0:
        return area
    column, width_first, width_second = overlap(boxes[:, [0, 2]], die.xMin(), size, columns)
    row, height_first, height_second = overlap(boxes[:, [1, 3]], die.yMin(), size, rows)
    for d_row, heights in ((0, height_first), (1, height_second)):
        for d_column, widths in ((0, width_first), (1, width_second)):
            numpy.add.at(area, (numpy.minimum(row + d_row, rows - 1), numpy.minimum(column + d_column, columns - 1)),
                         heights * widths)
    return area


def clipped_area(box, die, size, columns, rows):
    """Area of one large box per bin"""
    xs = die.xMin() + size * numpy.arange(columns + 1)
    ys = die.yMin() + size * numpy.arange(rows + 1)
    widths = numpy.clip(numpy.minimum(xs[1:], box.xMax()) - numpy.maximum(xs[:-1], box.xMin()), 0, None)
    heights = numpy.clip(numpy.minimum(ys[1:], box.yMax()) - numpy.maximum(ys[:-1], box.yMin()), 0, None)
    return numpy.outer(heights, widths)


def main():
    odb_path, png_path = sys.argv[1:3]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 1600
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    level = block.getName()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()

    # Cell area per bin, fillers left out
    cells = []
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if inst.getPlacementStatus() == "NONE" or master.isFiller():
            continue
        if master.isBlock():
            macros.append(inst)
            continue
        box = inst.getBBox()
        cells.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    boxes = numpy.array(cells, float).reshape(-1, 4)

    # Bins of about a hundredth of the die's width, never smaller than a cell
    widest = numpy.max(boxes[:, 2:] - boxes[:, :2]) / dbu if len(boxes) else 1
    bin_microns = max(round_down((die.xMax() - die.xMin()) / dbu / 100), round_up(widest))
    if len(sys.argv) > 4:
        bin_microns = float(sys.argv[4])
    size = int(round(bin_microns * dbu))
    columns = math.ceil((die.xMax() - die.xMin()) / size)
    rows = math.ceil((die.yMax() - die.yMin()) / size)
    if len(boxes) and (numpy.max(boxes[:, 2] - boxes[:, 0]) > size or numpy.max(boxes[:, 3] - boxes[:, 1]) > size):
        sys.exit("density_picture: a standard cell is wider or taller than a %g um bin" % bin_microns)
    used = binned_area(boxes, die, size, columns, rows)

    # Free area per bin, the core less the macros
    free = clipped_area(core, die, size, columns, rows)
    for inst in macros:
        free -= clipped_area(inst.getBBox(), die, size, columns, rows)
    free = numpy.clip(free, 0, None)
    open_bins = free >= FREE_LIMIT * size * size
    density = numpy.where(open_bins, used / numpy.maximum(free, 1), 0)

    # Figures for the title and the log
    peak = float(density[open_bins].max()) if open_bins.any() else 0.0
    average = float(used[open_bins].sum() / free[open_bins].sum()) if open_bins.any() else 0.0
    over = int((density > 1.0).sum())
    high = int((density > 0.9).sum())
    print("%s: %d cells, %g um bins, %d x %d, %d open bins, mean %.1f %%, peak %.1f %%, %d bins over 90 %%,"
          " %d over 100 %%" % (level, len(boxes), bin_microns, columns, rows, int(open_bins.sum()),
                               100 * average, 100 * peak, high, over))
    for index in numpy.argsort(density, axis=None)[::-1][:5]:
        row, column = numpy.unravel_index(index, density.shape)
        print("bin at (%.1f, %.1f) um  %.1f %%" % ((die.xMin() + (column + 0.5) * size) / dbu,
                                                   (die.yMin() + (row + 0.5) * size) / dbu, 100 * density[row, column]))

    entries = [(BLOCKED, "macro or outside the core", "fill")]
    if over:
        entries.append((OVERFULL, "over 100 %", "fill"))
    entries.append((INK, "partition or macro outline", "frame"))
    legend = Legend(entries, width)
    font = legend.scale
    bar_height = 40 * font
    title = "%s  %s  standard cell area per %g um bin (fillers and decaps out), mean %.1f %%, peak %.1f %%" % (
        level, os.path.basename(odb_path), bin_microns, 100 * average, 100 * peak)
    picture = Picture(block, width, title, bar_height + legend.height)

    # Bins, then outlines
    for row in range(rows):
        for column in range(columns):
            x0 = die.xMin() + column * size
            y0 = die.yMin() + row * size
            box = odb.Rect(x0, y0, min(x0 + size, die.xMax()), min(y0 + size, die.yMax()))
            if not open_bins[row, column]:
                colour = BLOCKED
            elif density[row, column] > 1.0:
                colour = OVERFULL
            else:
                colour = step_colour(min(STEPS - 1, int(density[row, column] * STEPS)))
            picture.fill_box(box, colour)
    labels, _ = short_names([inst.getName() for inst in macros if inst.getMaster().getName() != PARTITION_MASTER])
    for inst in macros:
        box = inst.getBBox()
        if inst.getMaster().getName() == PARTITION_MASTER:
            picture.frame_box(box, INK, 3)
            picture.label_box(box, [inst.getName(), PARTITION_MASTER])
        else:
            picture.frame_box(box, INK, 1)
            picture.label_box(box, [labels[inst.getName()]])
    picture.outline_die()
    picture.scale_bar()

    # Colour scale, one swatch per step
    canvas = picture.canvas
    left = picture.margin + text_width("0 %", font) // 2
    top = picture.below
    swatch = min(30 * font, (width - 2 * picture.margin - 100 * font) // STEPS)
    canvas.text(picture.margin, top, "cell area / free area of the bin", INK, font)
    top += 11 * font
    for step in range(STEPS):
        canvas.fill(left + step * swatch, top, left + (step + 1) * swatch, top + 9 * font, step_colour(step))
    for percent in range(0, 101, 10):
        x = left + percent * STEPS * swatch // 100
        canvas.fill(x, top + 9 * font, x + font // 2 + 1, top + 12 * font, MUTED)
        label = "%d %%" % percent
        canvas.text(x - text_width(label, font) // 2, top + 13 * font, label, INK, font)
    legend.draw(canvas, picture.margin, picture.below + bar_height)
    source = "%s %s" % (level, os.path.basename(odb_path))
    canvas.save(png_path, {"Software": "flow/scripts/density_picture.py", "Source": source})


main()
