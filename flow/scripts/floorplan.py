# Floorplan of either level from its synthesized database (openroad -python):
# the outline fixed at RTL freeze, macros and pins
#
# Usage: openroad -python -exit floorplan.py LEVEL SYNTH_ODB OUT_DIR [PARTITION_ODB]
#
# Writes OUT_DIR/outline.mk (DIE_AREA, CORE_AREA), macros.tcl (place_macro and
# blockages) and pins.tcl (set_io_pin_constraint by interface and edge).

import math
import os
import re
import sys

import odb

UTILIZATION = 0.54              # the partition's, at RTL freeze
UTILIZATION_LIMIT = 0.57        # the netlist in the frozen core, at most
# Outlines fixed at RTL freeze (specification, RTL freeze): core width and
# height in um. The die adds DIE_MARGIN on every side.
PARTITION_CORE = (120.96, 79.92)
TOP_DIE = (542.16, 178.20)
DIE_MARGIN = 1.08               # partition core to die, four rows
TOP_MARGIN = 10.0               # west and east of the partition row
CHANNEL = 10.0                  # between partitions
SOUTH_STRIP = 15.0              # top cells for the south ports
SRAM_CHANNEL = 10.0             # cells on each weight SRAM's pin side
CENTRE_GAP = 60.0               # between the weight SRAM banks
BANK_HALO = 1.08                # MACRO_ROWS_HALO_Y, rows to a macro
ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054

# Scan twin of each flop drive, the same rule as scan_swap.tcl
SCAN_TWIN = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}

# Interface pin edges, west to east (north, south) or south to north (east,
# west), each with its share of the edge as a fraction
PARTITION_PINS = {
    "top": [
        (r"scan_.*", 0.02, 0.10),
        (r"cfg_.*", 0.10, 0.34),
        (r"sym_.*", 0.34, 0.40),
        (r"core_rst_n", 0.40, 0.44),
        (r"core_clk", 0.44, 0.48),
        (r"re_.*", 0.50, 0.98),
    ],
    "bottom": [
        (r"mod_smp_.*", 0.02, 0.30),
        (r"dfe_clk|dfe_rst_n", 0.30, 0.34),
        (r"lane_.*", 0.34, 0.58),
        (r"mod_re_.*", 0.60, 0.98),
    ],
}


def um(value, dbu):
    return value / dbu


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def snap_down(value, grid):
    return round(math.floor(value / grid + 1e-9) * grid, 4)


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def master_area(master, dbu):
    return um(master.getWidth(), dbu) * um(master.getHeight(), dbu)


def cell_area(db, block):
    """Standard-cell area with every flop at its scan twin's size, and macro area."""
    dbu = block.getDbUnitsPerMicron()
    cells = 0.0
    macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros += master_area(master, dbu)
            continue
        name = master.getName()
        match = re.match(r"(DFFHQNx\d)(_ASAP7_75t_\w+)", name)
        if match:
            master = db.findMaster(SCAN_TWIN[match.group(1)] + match.group(2))
        cells += master_area(master, dbu)
    return cells, macros


def macros_of(block, master_name):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == master_name]
    return sorted(found, key=lambda inst: inst.getName())


def pin_constraints(block, edges, width, height):
    """set_io_pin_constraint lines; every port must belong to one interface."""
    ports = [bterm.getName() for bterm in block.getBTerms()
             if bterm.getSigType() not in ("POWER", "GROUND")]
    assigned = {}
    lines = []
    for edge, groups in edges.items():
        for pattern, start, end in groups:
            names = [p for p in ports if re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", p))]
            names = [p for p in names if p not in assigned]
            if not names:
                continue
            for name in names:
                assigned[name] = edge
            length = width if edge in ("top", "bottom") else height
            low = start * length
            high = end * length
            lines.append("set_io_pin_constraint -region %s:%.3f-%.3f -pin_names {%s}"
                         % (edge, low, high, " ".join(names)))
    missing = [p for p in ports if p not in assigned]
    if missing:
        sys.exit("floorplan.py: no edge for ports %s" % " ".join(missing[:10]))
    return lines


def write(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def partition(db, block, out_dir):
    dbu = block.getDbUnitsPerMicron()
    cells, macros = cell_area(db, block)
    core_width, core_height = PARTITION_CORE
    die_width = round(core_width + 2 * DIE_MARGIN, 4)
    die_height = round(core_height + 2 * DIE_MARGIN, 4)
    utilization = (cells + macros) / (core_width * core_height)
    print("partition: cells %.0f um2, macros %.0f um2, frozen core %.2f x %.2f um, utilization %.3f"
          % (cells, macros, core_width, core_height, utilization))
    if utilization > UTILIZATION_LIMIT:
        sys.exit("floorplan.py: the netlist fills %.1f%% of the frozen core, over %.0f%%"
                 % (100 * utilization, 100 * UTILIZATION_LIMIT))

    write(os.path.join(out_dir, "outline.mk"), [
        "# Generated by flow/scripts/floorplan.py: the outline fixed at RTL freeze",
        "# cells %.0f um2 (flops at scan size), macros %.0f um2, utilization %.3f"
        % (cells, macros, utilization),
        "export DIE_AREA  = 0 0 %.3f %.3f" % (die_width, die_height),
        "export CORE_AREA = %.3f %.3f %.3f %.3f"
        % (DIE_MARGIN, DIE_MARGIN, DIE_MARGIN + core_width, DIE_MARGIN + core_height),
    ])

    # Delay-line banks stacked on the west edge, their pins (the master's west
    # side) mirrored to face east into the sample path. A core too low for
    # the stack takes the banks in the south-west and south-east corners,
    # pins facing the centre.
    banks = macros_of(block, "fakeregfile_128x64")
    if len(banks) != 2:
        sys.exit("floorplan.py: expected two delay-line banks, found %d" % len(banks))
    bank_width = um(banks[0].getMaster().getWidth(), dbu)
    bank_height = um(banks[0].getMaster().getHeight(), dbu)
    lines = ["# Generated by flow/scripts/floorplan.py"]
    if 2 * bank_height + 4 * BANK_HALO <= core_height:
        north = DIE_MARGIN + snap_down(core_height - bank_height, ROW_HEIGHT)
        places = [(DIE_MARGIN, DIE_MARGIN, "MY"), (DIE_MARGIN, north, "MY")]
    else:
        print("partition: core too low to stack the banks, placed in the south corners")
        east = DIE_MARGIN + snap_down(core_width - bank_width, SITE_WIDTH)
        places = [(DIE_MARGIN, DIE_MARGIN, "MY"), (east, DIE_MARGIN, "R0")]
    for inst, (x, y, orient) in zip(banks, places):
        lines.append("place_macro -macro_name {%s} -location {%.3f %.3f} -orientation %s"
                     % (inst.getName(), x, y, orient))
    write(os.path.join(out_dir, "macros.tcl"), lines)

    lines = ["# Generated by flow/scripts/floorplan.py"]
    lines += pin_constraints(block, PARTITION_PINS, die_width, die_height)
    write(os.path.join(out_dir, "pins.tcl"), lines)


def top(db, block, out_dir, partition_odb):
    dbu = block.getDbUnitsPerMicron()
    cells, _ = cell_area(db, block)
    subarrays = macros_of(block, "hbf_subarray")
    srams = macros_of(block, "fakeram_256x64")
    if len(subarrays) != 4 or len(srams) != 6:
        sys.exit("floorplan.py: expected 4 partitions and 6 weight SRAMs, found %d and %d"
                 % (len(subarrays), len(srams)))
    part = subarrays[0].getMaster()
    part_width = um(part.getWidth(), dbu)
    part_height = um(part.getHeight(), dbu)
    sram = srams[0].getMaster()
    sram_width = um(sram.getWidth(), dbu)
    sram_height = um(sram.getHeight(), dbu)

    die_width, die_height = TOP_DIE
    # Top cells sit under the SRAMs, between the banks and in the SRAM
    # channels: the band under the SRAMs must hold them at UTILIZATION_LIMIT,
    # and the partition row must fit across
    free_width = die_width - 2 * TOP_MARGIN
    band = die_height - SOUTH_STRIP - part_height - sram_height
    print("top: cells %.0f um2, partitions %.2f x %.2f um, frozen die %.2f x %.2f um"
          % (cells, part_width, part_height, die_width, die_height))
    if TOP_MARGIN + 4 * part_width + 3 * CHANNEL > die_width - DIE_MARGIN - CHANNEL / 2:
        sys.exit("floorplan.py: four partitions of %.2f um do not fit the frozen die" % part_width)
    if cells / (band * free_width) > UTILIZATION_LIMIT:
        sys.exit("floorplan.py: the top cells fill %.1f%% of the band under the SRAMs, over %.0f%%"
                 % (100 * cells / (band * free_width), 100 * UTILIZATION_LIMIT))

    write(os.path.join(out_dir, "outline.mk"), [
        "# Generated by flow/scripts/floorplan.py: the outline fixed at RTL freeze",
        "# top cells %.0f um2 (flops at scan size), partition %.2f x %.2f um"
        % (cells, part_width, part_height),
        "export DIE_AREA  = 0 0 %.3f %.3f" % (die_width, die_height),
        "export CORE_AREA = %.3f %.3f %.3f %.3f"
        % (DIE_MARGIN, DIE_MARGIN, die_width - DIE_MARGIN, die_height - DIE_MARGIN),
    ])

    lines = ["# Generated by flow/scripts/floorplan.py"]
    row_y = snap(SOUTH_STRIP, ROW_HEIGHT)
    lefts = []
    for index, inst in enumerate(subarrays):
        x = snap(TOP_MARGIN + index * (part_width + CHANNEL), SITE_WIDTH)
        lefts.append(x)
        lines.append("place_macro -macro_name {%s} -location {%.3f %.3f} -orientation R0"
                     % (inst.getName(), x, row_y))

    # Channels between partitions carry routing only: a halo of half a
    # channel on each side makes tapcell cut every row there
    for inst in subarrays:
        lines.append("odb::dbBox_create [[ord::get_db_block] findInst {%s}] %d %d %d %d"
                     % (inst.getName(), int(CHANNEL / 2 * dbu), int(BANK_HALO * dbu),
                        int(CHANNEL / 2 * dbu), int(BANK_HALO * dbu)))

    # Buffer A (SRAMs 0 to 2) west of the centre, mirrored so that pins face
    # east; buffer B east of it, pins facing west. A cell channel is left on
    # each SRAM's pin side.
    sram_top = snap_down(die_height - DIE_MARGIN - sram_height, ROW_HEIGHT)
    centre = die_width / 2
    pitch = sram_width + SRAM_CHANNEL
    for index, inst in enumerate(srams[:3]):
        x = centre - CENTRE_GAP / 2 - (3 - index) * pitch
        lines.append("place_macro -macro_name {%s} -location {%.3f %.3f} -orientation MY"
                     % (inst.getName(), snap(x, SITE_WIDTH), sram_top))
    for index, inst in enumerate(srams[3:]):
        x = centre + CENTRE_GAP / 2 + SRAM_CHANNEL + index * pitch
        lines.append("place_macro -macro_name {%s} -location {%.3f %.3f} -orientation R0"
                     % (inst.getName(), snap(x, SITE_WIDTH), sram_top))
    write(os.path.join(out_dir, "macros.tcl"), lines)

    # Pins: stream ports at the north centre, each partition's ports on the
    # south edge under it, register port east, scan west
    width_centre = (centre - CENTRE_GAP / 2) / die_width
    edges = {
        "top": [
            (r"fh_.*", width_centre, width_centre + 0.05),
            (r"core_clk|core_rst_n", width_centre + 0.05, width_centre + 0.07),
            (r"sym_strobe", width_centre + 0.07, width_centre + 0.08),
            (r"wt_.*", width_centre + 0.08, width_centre + 0.125),
        ],
        "bottom": [],
        "right": [(r"csr_.*|reg_clk|reg_rst_n", 0.10, 0.90)],
        "left": [(r"scan_.*", 0.10, 0.90)],
    }
    for index, x in enumerate(lefts):
        low = x / die_width
        high = (x + part_width) / die_width
        step = (high - low) / 4
        edges["bottom"] += [
            (r"mod%d_smp_.*" % index, low, low + step),
            (r"dfe_clk%d|dfe_rst_n%d" % (index, index), low + step, low + 1.2 * step),
            (r"lane%d_.*" % index, low + 1.2 * step, low + 2.2 * step),
            (r"mod%d_re_.*" % index, low + 2.3 * step, high),
        ]
    lines = ["# Generated by flow/scripts/floorplan.py"]
    lines += pin_constraints(block, edges, die_width, die_height)
    write(os.path.join(out_dir, "pins.tcl"), lines)


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: floorplan.py LEVEL SYNTH_ODB OUT_DIR")
    level, synth_odb, out_dir = sys.argv[1:4]
    os.makedirs(out_dir, exist_ok=True)
    db, block = load(synth_odb)
    if level == "hbf_subarray":
        partition(db, block, out_dir)
    elif level == "bohol_hbf":
        top(db, block, out_dir, sys.argv[4] if len(sys.argv) > 4 else None)
    else:
        sys.exit("floorplan.py: unknown level %s" % level)


main()
