#!/usr/bin/env python3
"""Standard cells and their area per unit (first level of the hierarchy) of one level's database."""

import argparse
import os
import re
import sys

PHYSICAL_NAMES = re.compile(r"^(DECAP|FILLER|TAPCELL|TAP|FILL)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb", help="the level's database, synthesized or later")
    parser.add_argument("--depth", type=int, default=1, help="hierarchy levels that name a unit")
    args = parser.parse_args()

    if not os.path.isfile(args.odb):
        print(f"FAIL: missing database {args.odb}")
        sys.exit(1)

    try:
        import odb
    except ImportError:
        command = ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__)] + sys.argv[1:]
        os.execvp("openroad", command)

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()

    # Macros are counted apart, physical cells not at all
    units = {}
    macros = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros += 1
            continue
        if master.getType() != "CORE" or PHYSICAL_NAMES.match(master.getName()):
            continue
        parts = inst.getName().replace("\\", "").split("/")[:-1]
        unit = "/".join(parts[:args.depth]) if parts else "(top)"
        count, area = units.get(unit, (0, 0.0))
        units[unit] = (count + 1, area + master.getWidth() * master.getHeight() / micron / micron)

    total = sum(count for count, _ in units.values())
    if total == 0:
        print(f"FAIL: no standard cells in {args.odb}")
        sys.exit(1)
    print(f"read {args.odb}: {total} standard cells, {macros} macros")
    print(f"{'unit':48s} {'cells':>8s} {'area_um2':>10s}")
    for unit, (count, area) in sorted(units.items(), key=lambda item: -item[1][0]):
        print(f"{unit:48s} {count:8d} {area:10.1f}")
    print(f"{'total':48s} {total:8d} {sum(area for _, area in units.values()):10.1f}")


if __name__ == "__main__":
    main()
