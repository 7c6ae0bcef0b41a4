# Holds a placed level to its floorplan and scan rules (openroad -python)
#
# Usage: openroad -python -exit check_floorplan.py LEVEL CONFIG_MK FLOORPLAN_ODB PLACED_ODB
#
# Prints one line per failure, and last PASS or FAIL with the count.

import re
import sys

import odb

UTILIZATION = 54.0               # partition, at floorplan
UTILIZATION_TOLERANCE = 3.0
TOP_ASPECT = 3.0                 # die width over height
TOP_ASPECT_TOLERANCE = 0.3
TOP_LAYER = {"hbf_subarray": "M6", "bohol_hbf": "M7"}
TOP_SUPPLY_LAYER = {"hbf_subarray": "M6", "bohol_hbf": "M9"}

PIN_EDGES = {
    "hbf_subarray": [
        ("N", r"core_clk|core_rst_n|re_.*|cfg_.*|sym_.*|scan_.*"),
        ("S", r"dfe_clk|dfe_rst_n|mod_.*|lane_.*"),
    ],
    "bohol_hbf": [
        ("N", r"core_clk|core_rst_n|fh_.*|wt_.*|sym_strobe"),
        ("S", r"mod\d_.*|lane\d_.*|dfe_clk\d|dfe_rst_n\d"),
        ("E", r"csr_.*|reg_clk|reg_rst_n"),
        ("W", r"scan_.*"),
    ],
}

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def is_cell(master):
    return not master.isBlock() and master.getType() not in ("CORE_WELLTAP", "ENDCAP")


def area(box):
    return float(box.xMax() - box.xMin()) * (box.yMax() - box.yMin())


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def check_layers(level, config, block):
    layer = config.get("MAX_ROUTING_LAYER")
    if layer != TOP_LAYER[level]:
        fail("routing: MAX_ROUTING_LAYER is %s, the level routes to %s" % (layer, TOP_LAYER[level]))
    tech = block.getDataBase().getTech()
    limit = tech.findLayer(TOP_SUPPLY_LAYER[level]).getRoutingLevel()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia():
                    via = shape.getTechVia() or shape.getBlockVia()
                    layer = via.getTopLayer()
                else:
                    layer = shape.getTechLayer()
                if layer.getRoutingLevel() > limit:
                    fail("routing: %s has grid on %s, above %s"
                         % (net.getName(), layer.getName(), TOP_SUPPLY_LAYER[level]))
                    return
    if level == "hbf_subarray":
        for bterm in block.getBTerms():
            if bterm.getSigType() not in ("POWER", "GROUND"):
                continue
            layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
            if layers != {"M6"}:
                fail("routing: supply pin %s on %s, not M6" % (bterm.getName(), sorted(layers)))


def check_utilization(level, block):
    """A partition is sized by utilization; the top by the partition row and its aspect."""
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()
    used = sum(area(inst.getBBox()) for inst in block.getInsts())
    percent = 100.0 * used / area(core)
    print("utilization at floorplan %.1f%% of a %.2f x %.2f um core"
          % (percent, (core.xMax() - core.xMin()) / dbu, (core.yMax() - core.yMin()) / dbu))
    print("FIGURE %s_floorplan_utilization_pct %.1f" % (level, percent))
    if level == "hbf_subarray" and abs(percent - UTILIZATION) > UTILIZATION_TOLERANCE:
        fail("utilization: %.1f%% at floorplan, target %.0f%% within %.0f"
             % (percent, UTILIZATION, UTILIZATION_TOLERANCE))
    aspect = float(die.xMax() - die.xMin()) / (die.yMax() - die.yMin())
    if level == "bohol_hbf" and abs(aspect - TOP_ASPECT) > TOP_ASPECT_TOLERANCE:
        fail("outline: die aspect %.2f, target %.1f within %.1f" % (aspect, TOP_ASPECT, TOP_ASPECT_TOLERANCE))


def check_keepouts(config, block):
    dbu = block.getDbUnitsPerMicron()
    halo_x = int(float(config["MACRO_ROWS_HALO_X"]) * dbu)
    halo_y = int(float(config["MACRO_ROWS_HALO_Y"]) * dbu)
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    cells = [inst for inst in block.getInsts() if is_cell(inst.getMaster())]
    # Cells are held to the halos once legalized; before that only the rows are
    rows_y = {row.getOrigin()[1] for row in block.getRows()}
    if not all(cell.getLocation()[1] in rows_y for cell in cells):
        cells = []
    for macro in macros:
        box = macro.getBBox()
        halo = odb.Rect(box.xMin() - halo_x, box.yMin() - halo_y, box.xMax() + halo_x, box.yMax() + halo_y)
        inside = [cell.getName() for cell in cells if overlaps(cell.getBBox(), halo)]
        if inside:
            fail("keep-out: %d cells within the halo of %s, first %s"
                 % (len(inside), macro.getName(), inside[0]))
        for row in block.getRows():
            if overlaps(row.getBBox(), halo):
                fail("keep-out: row %s enters the halo of %s" % (row.getName(), macro.getName()))
                break


def pin_side(master):
    """Edge of the master that holds its signal pins: W, E, S or N."""
    xs = []
    ys = []
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                xs.append((box.xMin() + box.xMax()) / 2)
                ys.append((box.yMin() + box.yMax()) / 2)
    x = sum(xs) / len(xs)
    y = sum(ys) / len(ys)
    distances = {"W": x, "E": master.getWidth() - x, "S": y, "N": master.getHeight() - y}
    return min(distances, key=distances.get)


MIRROR = {
    "R0": {"W": "W", "E": "E", "S": "S", "N": "N"},
    "MY": {"W": "E", "E": "W", "S": "S", "N": "N"},
    "MX": {"W": "W", "E": "E", "S": "N", "N": "S"},
    "R180": {"W": "E", "E": "W", "S": "N", "N": "S"},
}


def check_orientation(level, block):
    core = block.getCoreArea()
    centre_x = (core.xMin() + core.xMax()) / 2
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        orient = inst.getOrient()
        if master.getName() == "hbf_subarray":
            if orient != "R0":
                fail("orientation: %s is %s, partitions stand R0" % (inst.getName(), orient))
            continue
        if orient not in MIRROR:
            fail("orientation: %s is %s, not upright" % (inst.getName(), orient))
            continue
        side = MIRROR[orient][pin_side(master)]
        box = inst.getBBox()
        facing = "E" if (box.xMin() + box.xMax()) / 2 < centre_x else "W"
        if side != facing:
            fail("orientation: %s (%s) has its pins on the %s side, away from the logic"
                 % (inst.getName(), orient, side))
        if side == "W" and box.xMin() <= core.xMin() or side == "E" and box.xMax() >= core.xMax():
            fail("orientation: %s has its pins against the core edge" % inst.getName())


def check_pins(level, block):
    die = block.getDieArea()
    partitions = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "hbf_subarray"),
                        key=lambda inst: inst.getBBox().xMin())
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        base = re.sub(r"\[\d+\]$", "", name)
        wanted = [edge for edge, pattern in PIN_EDGES[level] if re.fullmatch(pattern, base)]
        if not wanted:
            fail("pins: %s belongs to no interface" % name)
            continue
        pins = bterm.getBPins()
        if not pins or pins[0].getPlacementStatus() == "NONE":
            fail("pins: %s is not placed" % name)
            continue
        box = pins[0].getBBox()
        x = (box.xMin() + box.xMax()) / 2
        y = (box.yMin() + box.yMax()) / 2
        distances = {"W": x - die.xMin(), "E": die.xMax() - x, "S": y - die.yMin(), "N": die.yMax() - y}
        edge = min(distances, key=distances.get)
        if edge != wanted[0]:
            fail("pins: %s on the %s edge, its interface is on the %s edge" % (name, edge, wanted[0]))
            continue
        match = re.match(r"(?:mod|lane|dfe_clk|dfe_rst_n)(\d)", base)
        if level == "bohol_hbf" and match and partitions:
            under = partitions[int(match.group(1))].getBBox()
            if not under.xMin() <= x <= under.xMax():
                fail("pins: %s is not under partition %s" % (name, match.group(1)))


def source_of(net):
    """Driver of a net behind buffers, hold delay cells (HB*) and inverters: (instance or None, port or None)."""
    for _ in range(64):
        if net is None:
            return None, None
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return None, ports[0]
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None, None
        inst = drivers[0].getInst()
        if not re.match(r"(BUF|HB\d|INV)", inst.getMaster().getName()):
            return inst, None
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet()
    return None, None


def check_scan(block):
    scan_flops = []
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if re.match(r"DFFHQN?x\d", name):
            fail("scan: %s is a %s, not a scan flop" % (inst.getName(), name))
            return
        if name.startswith("SDFH"):
            scan_flops.append(inst)
        if not (name.startswith("SDFH") or name.startswith("ICG")):
            continue
        _, port = source_of(inst.findITerm("SE").getNet())
        if port != "scan_en":
            fail("scan: %s SE is not driven from scan_en" % inst.getName())
            return

    # Chains: each SI comes from a scan_in port or another scan flop
    heads = {}
    successor = {}
    tied = 0
    for flop in scan_flops:
        inst, port = source_of(flop.findITerm("SI").getNet())
        if port is not None and port.startswith("scan_in"):
            heads[port] = flop
        elif inst is not None and inst.getMaster().getName().startswith("TIELO"):
            tied += 1
        elif inst is not None and inst.getMaster().getName().startswith("SDFH"):
            if inst.getName() in successor:
                fail("scan: %s feeds two scan inputs" % inst.getName())
            successor[inst.getName()] = flop
        else:
            fail("scan: SI of %s is not driven by a chain" % flop.getName())
            return
    if tied == len(scan_flops):
        print("scan: %d scan flops, SE from scan_en; chains are not stitched yet" % tied)
        return
    if tied:
        fail("scan: %d scan flops are left out of the chains" % tied)
    reached = 0
    for port, flop in sorted(heads.items()):
        length = 0
        while flop is not None and length <= len(scan_flops):
            length += 1
            flop = successor.get(flop.getName())
        reached += length
        print("scan: chain from %s, %d flops" % (port, length))
    if reached != len(scan_flops) - tied:
        fail("scan: %d of %d stitched flops are on no chain from a scan_in port"
             % (len(scan_flops) - tied - reached, len(scan_flops) - tied))


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: check_floorplan.py LEVEL CONFIG_MK FLOORPLAN_ODB PLACED_ODB")
    level, config_path, floorplan_odb, placed_odb = sys.argv[1:]
    config = settings(config_path)

    _, floorplan = load(floorplan_odb)
    check_utilization(level, floorplan)

    _, placed = load(placed_odb)
    check_layers(level, config, placed)
    check_keepouts(config, placed)
    check_orientation(level, placed)
    check_pins(level, placed)
    check_scan(placed)

    print("FIGURE %s_floorplan_failures %d" % (level, len(failures)))
    if failures:
        print("FAIL: %d failures, first: %s" % (len(failures), failures[0]))
        sys.exit(1)
    print("PASS")


main()
