# Layout picture of a level, cells coloured by unit (openroad -python)
#
# Usage: openroad -python -exit layout_picture.py ODB PNG [WIDTH]
#
# Prints the colour of each unit, so that the run record can name them.

import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture_canvas import INK, Legend, Picture, short_names  # noqa: E402

PALETTE = [
    (230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48),
    (145, 30, 180), (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212),
    (0, 128, 128), (220, 190, 255), (170, 110, 40), (255, 250, 200), (128, 0, 0),
]
OTHER = (200, 200, 200)
MACRO = (110, 110, 110)
PARTITION = (55, 55, 70)
PARTITION_MASTER = "hbf_subarray"
PARTITION_EDGE = (255, 255, 255)

# Units below this share of the level's cells join the unit above them, or
# the other units at the first level
SMALL_UNIT = 0.01


def unit_path(name, depth):
    # Split at the hierarchy's slashes, not at escaped ones in a flat name
    # (clkbuf_4_8__f_u_sample_path\/...)
    parts = re.split(r"(?<!\\)/", name)[:-1]
    return "/".join(parts[:depth])


def logic_cells(block):
    """Placed standard cells, without fillers, taps and end caps"""
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if inst.getPlacementStatus() == "NONE" or master.getType() != "CORE":
            continue
        if master.isFiller() or master.isEndCap() or master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        cells.append(inst)
    return cells


def units_of(cells):
    """Each cell's unit, two levels deep, small units folded into their parent"""
    deep = {}
    for inst in cells:
        path = unit_path(inst.getName(), 2)
        deep[path] = deep.get(path, 0) + 1
    keep = {path for path, count in deep.items() if count >= SMALL_UNIT * len(cells)}
    units = []
    for inst in cells:
        path = unit_path(inst.getName(), 2)
        units.append(path if path in keep else unit_path(inst.getName(), 1))
    return units


def module_names(block):
    """RTL module of each hierarchical instance, without its uniquifying suffix"""
    return {inst.getHierarchicalName(): inst.getMaster().getName().split("$")[0]
            for inst in block.getModInsts()}


def unit_label(path, count, level, modules):
    if not path:
        return "%s own cells  %s" % (level, format(count, ","))
    return "%s  %s  %s" % (path, modules.get(path, "?"), format(count, ","))


def main():
    odb_path, png_path = sys.argv[1:3]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 1600
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    level = block.getName()
    dbu = block.getDbUnitsPerMicron()

    # Units and their colours
    cells = logic_cells(block)
    units = units_of(cells)
    sizes = {}
    for unit in units:
        sizes[unit] = sizes.get(unit, 0) + 1
    # Colours go to the named units in alphabetical order, so that a unit
    # keeps its colour from one stage to the next
    ranked = sorted(sizes, key=lambda unit: (-sizes[unit], unit))
    named = sorted(unit for unit in ranked[:len(PALETTE)] if sizes[unit] >= SMALL_UNIT * len(cells))
    colours = {unit: PALETTE[index] for index, unit in enumerate(named)}
    others = [unit for unit in ranked if unit not in colours]

    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    partitions = [inst for inst in macros if inst.getMaster().getName() == PARTITION_MASTER]
    memories = [inst for inst in macros if inst not in partitions]
    labels, pattern = short_names([inst.getName() for inst in memories])

    modules = module_names(block)
    entries = [(colours[unit], unit_label(unit, sizes[unit], level, modules), "fill") for unit in colours]
    if others:
        small = sum(sizes[unit] for unit in others)
        entries.append((OTHER, "%d other units  %s" % (len(others), format(small, ",")), "fill"))
    if memories:
        masters = sorted({inst.getMaster().getName() for inst in memories})
        entries.append((MACRO, "%d macros %s (%s)" % (len(memories), pattern, ", ".join(masters)), "fill"))
    if partitions:
        entries.append((PARTITION_EDGE, "%d partitions (%s, outline)" % (len(partitions), PARTITION_MASTER), "frame"))

    die = block.getDieArea()
    title = "%s  %s  cells by unit (instance, module, cells), die %.1f x %.1f um" % (
        level, os.path.basename(odb_path), (die.xMax() - die.xMin()) / dbu, (die.yMax() - die.yMin()) / dbu)
    legend = Legend(entries, width)
    picture = Picture(block, width, title, legend.height + 8)

    # Cells, then macros and partitions over them. Cells are drawn at least
    # two pixels across, or the top's sparse logic does not show.
    for inst, unit in zip(cells, units):
        picture.fill_box(inst.getBBox(), colours.get(unit, OTHER), 2)
    for inst in memories:
        box = inst.getBBox()
        picture.fill_box(box, MACRO)
        picture.frame_box(box, INK, 1)
        picture.label_box(box, [labels[inst.getName()]])
    for inst in partitions:
        box = inst.getBBox()
        picture.fill_box(box, PARTITION)
        picture.frame_box(box, PARTITION_EDGE, 3)
        picture.label_box(box, [inst.getName(), inst.getMaster().getName()], largest=picture.font + 1)
    picture.outline_die()
    picture.scale_bar()
    legend.draw(picture.canvas, picture.margin, picture.below + 8)
    source = "%s %s" % (level, os.path.basename(odb_path))
    picture.canvas.save(png_path, {"Software": "flow/scripts/layout_picture.py", "Source": source})

    for unit in ranked:
        print("%-40s rgb%s %d cells" % (unit or "(own cells)", colours.get(unit, OTHER), sizes[unit]))


main()
