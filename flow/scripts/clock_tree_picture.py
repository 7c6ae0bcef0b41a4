# Clock tree picture of a level, from its clock port to the sinks (openroad -python)
#
# Usage: openroad -python -exit clock_tree_picture.py ODB PNG [WIDTH] [CLOCK_PORT]

import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture_canvas import MUTED, Legend, Picture, short_names  # noqa: E402

PORT = (255, 255, 255)
SPINE = (245, 130, 48)
MEMORY = (240, 50, 230)
TREE = (0, 150, 230)
GATE = (60, 200, 75)
REGISTER = (120, 120, 120)
MACRO = (45, 45, 55)
MACRO_EDGE = (150, 150, 150)
PARTITION = "hbf_subarray"

# Wire widths in pixels
WIRE_WIDTH = {"port": 2, "spine": 3, "memory": 2, "tree": 1}
COLOURS = {"port": PORT, "spine": SPINE, "memory": MEMORY, "tree": TREE}


def signal_terms(inst, output):
    return [iterm for iterm in inst.getITerms()
            if iterm.getNet() is not None and (iterm.isOutputSignal() if output else iterm.isInputSignal())]


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def trace(root):
    """Nets and cells below the root net, through buffers, inverters and clock gates"""
    nets = {root.getId(): (root, 0)}
    cells = []
    sinks = []
    pending = [root]
    while pending:
        net = pending.pop(0)
        depth = nets[net.getId()][1]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if master.isBlock():
                sinks.append((iterm, "partition" if master.getName() == PARTITION else "memory"))
                continue
            gate = master.getName().startswith("ICG")
            if master.isSequential() and not gate:
                sinks.append((iterm, "register"))
                continue
            if gate and iterm.getMTerm().getSigType() != "CLOCK":
                continue
            cells.append((inst, "gate" if gate else "buffer", depth + 1))
            for output in signal_terms(inst, True):
                below = output.getNet()
                if below.getId() not in nets:
                    nets[below.getId()] = (below, depth + 1)
                    pending.append(below)
    return nets, cells, sinks


def input_net(inst):
    inputs = signal_terms(inst, False)
    return inputs[0].getNet() if len(inputs) == 1 else None


def load_count(net):
    return sum(1 for iterm in net.getITerms() if iterm.isInputSignal())


def mark_up(net, nets, part, net_parts, cell_parts, single):
    """Nets and drivers above a sink up to the root; with single, only nets of one load"""
    while net is not None and net.getId() in nets and net.getId() not in net_parts:
        driver = driver_of(net)
        if driver is None or (single and load_count(net) > 1):
            break
        net_parts[net.getId()] = part
        cell_parts[driver.getInst().getName()] = part
        net = input_net(driver.getInst())


def wire_segments(net):
    """Straight segments of a routed net, vias and patches left out"""
    wire = net.getWire()
    if wire is None:
        return []
    segments = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    previous = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            previous = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2]
            if previous is not None and point != previous:
                segments.append((previous, point))
            previous = point
    return segments


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def main():
    odb_path, png_path = sys.argv[1:3]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 1600
    port = sys.argv[4] if len(sys.argv) > 4 else "core_clk"
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    level = block.getName()
    dbu = block.getDbUnitsPerMicron()
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        sys.exit("clock_tree_picture: no net on port %s of %s" % (port, level))
    root = bterm.getNet()

    # The tree, and the parts that feed the partitions and the memories
    nets, cells, sinks = trace(root)
    net_parts = {root.getId(): "port"}
    cell_parts = {}
    for iterm, kind in sinks:
        if kind == "partition":
            mark_up(iterm.getNet(), nets, "spine", net_parts, cell_parts, False)
    for iterm, kind in sinks:
        if kind == "memory":
            mark_up(iterm.getNet(), nets, "memory", net_parts, cell_parts, True)

    def part_of_net(net_id):
        return net_parts.get(net_id, "tree")

    def part_of_cell(inst, kind):
        return cell_parts.get(inst.getName(), "gate" if kind == "gate" else "tree")

    # Wires, or driver-to-load lines where a net has none
    routes = {}
    unrouted = 0
    length = {part: 0.0 for part in COLOURS}
    for net_id, (net, _) in nets.items():
        segments = wire_segments(net)
        if not segments:
            unrouted += 1
            driver = driver_of(net)
            if driver is not None:
                start = centre(driver.getInst())
            elif net.getBTerms():
                box = net.getBTerms()[0].getBBox()
                start = ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
            else:
                continue
            segments = [(start, iterm.getAvgXY()[1:]) for iterm in net.getITerms() if iterm.isInputSignal()]
        else:
            length[part_of_net(net_id)] += sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in segments) / dbu
        routes[net_id] = segments

    counts = {}
    for inst, kind, _ in cells:
        part = part_of_cell(inst, kind)
        counts[part] = counts.get(part, 0) + 1
    sink_counts = {}
    for iterm, kind in sinks:
        sink_counts[kind] = sink_counts.get(kind, 0) + 1
    levels = max([depth for _, _, depth in cells] + [0])

    if unrouted == 0:
        wire_note = "routed wires"
    elif unrouted == len(nets):
        wire_note = "not routed, drawn driver to load"
    else:
        wire_note = "routed wires, %d nets without one drawn driver to load" % unrouted

    def wire(part):
        return "%.0f um" % length[part] if length[part] or unrouted == 0 else "no wire"

    entries = [(PORT, "port net %s  %s" % (port, wire("port")), "line")]
    if counts.get("spine") or length["spine"]:
        entries.append((SPINE, "partition spine  %d buffers, %s" % (counts.get("spine", 0), wire("spine")), "fill"))
    if counts.get("memory") or length["memory"]:
        entries.append((MEMORY, "memory clock  %d buffers, %s" % (counts.get("memory", 0), wire("memory")), "fill"))
    entries += [
        (TREE, "register tree  %d buffers, %s" % (counts.get("tree", 0), wire("tree")), "fill"),
        (GATE, "clock gates  %d" % counts.get("gate", 0), "fill"),
        (REGISTER, "register clock pins  %d" % sink_counts.get("register", 0), "dot"),
    ]
    if sink_counts.get("partition"):
        entries.append((SPINE, "partition %s pins  %d" % (port, sink_counts["partition"]), "frame"))
    if sink_counts.get("memory"):
        entries.append((MEMORY, "memory clock pins  %d" % sink_counts["memory"], "frame"))
    legend = Legend(entries, width)
    title = "%s  %s  %s tree, %d cells in %d levels, %s" % (
        level, os.path.basename(odb_path), port, len(cells), levels, wire_note)
    picture = Picture(block, width, title, legend.height + 8)
    canvas = picture.canvas

    # Macros, registers, then the tree from the leaves up to the spine
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    labels, _ = short_names([inst.getName() for inst in macros if inst.getMaster().getName() != PARTITION])
    for inst in macros:
        box = inst.getBBox()
        picture.fill_box(box, MACRO)
        if inst.getMaster().getName() == PARTITION:
            picture.frame_box(box, MACRO_EDGE, 2)
            picture.label_box(box, [inst.getName(), PARTITION], MUTED)
        else:
            picture.frame_box(box, MACRO_EDGE, 1)
            picture.label_box(box, [labels[inst.getName()]], MUTED)
    for iterm, kind in sinks:
        if kind == "register":
            x, y = iterm.getAvgXY()[1:]
            canvas.fill(picture.x(x) - 1, picture.y(y) - 1, picture.x(x) + 1, picture.y(y) + 1, REGISTER)
    for part in ("tree", "memory", "port", "spine"):
        for net_id, segments in routes.items():
            if part_of_net(net_id) == part:
                for (x0, y0), (x1, y1) in segments:
                    canvas.line(picture.x(x0), picture.y(y0), picture.x(x1), picture.y(y1), COLOURS[part],
                                WIRE_WIDTH[part])
    for part in ("tree", "gate", "memory", "spine"):
        size = 3 if part in ("tree", "gate") else 5
        for inst, kind, _ in cells:
            if part_of_cell(inst, kind) == part:
                x, y = centre(inst)
                canvas.fill(picture.x(x) - size - 1, picture.y(y) - size - 1, picture.x(x) + size + 2,
                            picture.y(y) + size + 2, (0, 0, 0))
                canvas.fill(picture.x(x) - size, picture.y(y) - size, picture.x(x) + size + 1,
                            picture.y(y) + size + 1, GATE if part == "gate" else COLOURS[part])
    for iterm, kind in sinks:
        if kind in ("partition", "memory"):
            x, y = iterm.getAvgXY()[1:]
            canvas.frame(picture.x(x) - 8, picture.y(y) - 8, picture.x(x) + 9, picture.y(y) + 9,
                         SPINE if kind == "partition" else MEMORY, 2)
    picture.outline_die()
    picture.scale_bar()
    legend.draw(canvas, picture.margin, picture.below + 8)
    source = "%s %s" % (level, os.path.basename(odb_path))
    canvas.save(png_path, {"Software": "flow/scripts/clock_tree_picture.py", "Source": source})

    print("%s: %d nets, %d cells, %d levels, %d unrouted nets" % (port, len(nets), len(cells), levels, unrouted))
    for part in COLOURS:
        print("%-8s %4d buffers %8.1f um" % (part, counts.get(part, 0), length[part]))
    print("gates    %4d" % counts.get("gate", 0))
    for kind in sorted(sink_counts):
        print("%-9s sinks %d" % (kind, sink_counts[kind]))
    for inst, kind, _ in cells:
        if part_of_cell(inst, kind) in ("spine", "memory"):
            print("%-6s %s %s" % (part_of_cell(inst, kind), inst.getName(), inst.getMaster().getName()))


main()
