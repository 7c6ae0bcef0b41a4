#!/usr/bin/env python3
"""Cell count, SLVT share, hold-buffer share and utilization of one level's database."""

import argparse
import os
import re
import sys

PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "CORE_TIEHIGH_PHYSICAL",
                  "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST", "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT",
                  "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT", "COVER", "COVER_BUMP", "RING"}
PHYSICAL_NAMES = re.compile(r"^(DECAP|FILLER|TAPCELL)")

# repair_timing -hold names each buffer it inserts hold<N>
HOLD_NAME = re.compile(r"^hold\d+$")


def fail(reason):
    print(f"FAIL: {reason}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb", help="the level's database")
    parser.add_argument("--level", help="level name for the figures (default: the block's name)")
    parser.add_argument("--max-slvt-pct", type=float, default=28.0)
    parser.add_argument("--max-hold-pct", type=float, default=8.0)
    parser.add_argument("--max-utilization-pct", type=float, default=None)
    args = parser.parse_args()

    if not os.path.isfile(args.odb):
        fail(f"missing database {args.odb}")

    try:
        import odb
    except ImportError:
        # Not inside OpenROAD yet: run again under openroad -python
        command = ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__)] + sys.argv[1:]
        try:
            os.execvp("openroad", command)
        except OSError as error:
            fail(f"openroad did not start: {error}")

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    chip = db.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        fail(f"{args.odb} holds no block")
    level = args.level or block.getName()
    micron = block.getDbUnitsPerMicron()
    print(f"read {args.odb} (block {block.getName()})")

    # Standard cells and macros
    cells = 0
    cell_area = 0.0
    macro_area = 0.0
    by_vt = {"SL": 0, "L": 0, "R": 0, "other": 0}
    hold_cells = 0
    hold_area = 0.0
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / micron / micron
        if not inst.isPlaced():
            unplaced += 1
        if master.isBlock():
            macro_area += area
            continue
        if master.getType() in PHYSICAL_TYPES or PHYSICAL_NAMES.match(master.getName()):
            continue
        cells += 1
        cell_area += area
        suffix = re.search(r"_ASAP7_75t_(SL|L|R)$", master.getName())
        by_vt[suffix.group(1) if suffix else "other"] += 1
        if HOLD_NAME.match(inst.getName()):
            hold_cells += 1
            hold_area += area

    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / micron / micron
    if cells == 0 or core_area <= 0:
        fail(f"no standard cells or no core area in {args.odb}")

    slvt_pct = 100.0 * by_vt["SL"] / cells
    hold_pct = 100.0 * hold_area / cell_area
    utilization_pct = 100.0 * (cell_area + macro_area) / core_area

    print(f"FIGURE {level}_cells {cells}")
    print(f"FIGURE {level}_cells_slvt {by_vt['SL']}")
    print(f"FIGURE {level}_cells_lvt {by_vt['L']}")
    print(f"FIGURE {level}_cells_rvt {by_vt['R']}")
    print(f"FIGURE {level}_cells_other_vt {by_vt['other']}")
    print(f"FIGURE {level}_slvt_pct {slvt_pct:.2f}")
    print(f"FIGURE {level}_hold_buffers {hold_cells}")
    print(f"FIGURE {level}_hold_buffer_area_um2 {hold_area:.2f}")
    print(f"FIGURE {level}_cell_area_um2 {cell_area:.2f}")
    print(f"FIGURE {level}_hold_buffer_area_pct {hold_pct:.2f}")
    print(f"FIGURE {level}_macro_area_um2 {macro_area:.2f}")
    print(f"FIGURE {level}_core_area_um2 {core_area:.2f}")
    print(f"FIGURE {level}_utilization_pct {utilization_pct:.2f}")
    print(f"FIGURE {level}_unplaced_instances {unplaced}")

    misses = []
    if slvt_pct > args.max_slvt_pct:
        misses.append(f"SLVT {slvt_pct:.2f}% of cells over {args.max_slvt_pct}%")
    if hold_pct > args.max_hold_pct:
        misses.append(f"hold buffers {hold_pct:.2f}% of cell area over {args.max_hold_pct}%")
    if args.max_utilization_pct is not None and utilization_pct > args.max_utilization_pct:
        misses.append(f"utilization {utilization_pct:.2f}% over {args.max_utilization_pct}%")
    if misses:
        fail("; ".join(misses))
    print("PASS")


if __name__ == "__main__":
    main()
