#!/usr/bin/env python3
"""Tables of the integration notes from a build and our checks on it.

A missing file, a line that is not understood or an empty table stops the
run with a message and no output, since a table with a hole in it would
read as a complete one.
"""

import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

TOP = "bohol_hbf"
PARTITION = "hbf_subarray"
LEVELS = (PARTITION, TOP)
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
GENERATOR = "scripts/integration_tables.py"


class Unreadable(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Unreadable(f"{path}: missing or empty")
    return path


def ps(value_ns):
    return f"{value_ns * 1000:.1f}".replace("-0.0", "0.0")


def budget(value_ns):
    return ps(value_ns).rstrip("0").rstrip(".")


def literal(text):
    return f"``{text}``"


# Bus names

def split_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def ranges(numbers):
    numbers = sorted(set(numbers))
    spans = []
    for number in numbers:
        if spans and number == spans[-1][1] + 1:
            spans[-1][1] = number
        else:
            spans.append([number, number])
    return ", ".join(f"{a}" if a == b else f"{a}-{b}" for a, b in spans)


def bus_list(names):
    """Ports as buses: fh_data[63:0], scan_in[0-3, 5-8]"""
    bits = defaultdict(list)
    order = []
    for name in names:
        base, bit = split_bit(name)
        if base not in bits:
            order.append(base)
        if bit is not None:
            bits[base].append(bit)
    shown = []
    for base in sorted(order):
        found = sorted(bits[base])
        if not found:
            shown.append(literal(base))
        elif found == list(range(found[0], found[-1] + 1)) and len(found) > 1:
            shown.append(literal(f"{base}[{found[-1]}:{found[0]}]"))
        else:
            shown.append(literal(f"{base}[{ranges(found)}]"))
    return ", ".join(shown)


# LEF abstract

LEF_SKIPPED = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END UNITS",
               "FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE", "END LIBRARY", "PROPERTY")


def read_lef(path):
    size = None
    pins = {}
    pin = None
    layer = None
    section = "macro"
    for number, raw in enumerate(need(path).read_text().splitlines(), 1):
        line = raw.strip().rstrip(";").strip()
        if not line or line.startswith("#"):
            continue
        if section == "obs":
            if line == "END":
                section = "macro"
            continue
        if line.startswith("MACRO "):
            continue
        if line.startswith("SIZE "):
            match = re.fullmatch(r"SIZE ([\d.]+) BY ([\d.]+)", line)
            if not match:
                raise Unreadable(f"{path}:{number}: unparsed line: {raw.strip()}")
            size = (float(match.group(1)), float(match.group(2)))
        elif line.startswith("PIN "):
            pin = {"name": line.split()[1], "direction": None, "use": "SIGNAL", "shapes": []}
            pins[pin["name"]] = pin
        elif line.startswith("DIRECTION ") and pin:
            pin["direction"] = line.split()[1]
        elif line.startswith("USE ") and pin:
            pin["use"] = line.split()[1]
        elif line.startswith("SHAPE ") and pin:
            continue
        elif line == "PORT" and pin:
            layer = None
        elif line.startswith("LAYER ") and pin:
            layer = line.split()[1]
        elif line.startswith("RECT ") and pin and layer:
            values = line.split()[1:]
            if len(values) != 4:
                raise Unreadable(f"{path}:{number}: unparsed line: {raw.strip()}")
            pin["shapes"].append((layer, *map(float, values)))
        elif line == "END" and pin:
            continue
        elif pin and line == f"END {pin['name']}":
            pin = None
        elif line == "OBS":
            section = "obs"
        elif line.startswith(LEF_SKIPPED) or re.fullmatch(r"END \S+", line):
            continue
        else:
            raise Unreadable(f"{path}:{number}: unparsed line: {raw.strip()}")
    if size is None:
        raise Unreadable(f"{path}: no SIZE")
    if not pins:
        raise Unreadable(f"{path}: no PIN")
    for found in pins.values():
        if not found["shapes"]:
            raise Unreadable(f"{path}: pin {found['name']} has no shape")
    return size, pins


def edge_of(shape, size):
    _, x0, y0, x1, y1 = shape
    width, height = size
    touching = []
    if y1 >= height - 0.001:
        touching.append("north")
    if y0 <= 0.001:
        touching.append("south")
    if x1 >= width - 0.001:
        touching.append("east")
    if x0 <= 0.001:
        touching.append("west")
    return touching[0] if len(touching) == 1 else None


def numbered(base):
    """mod0_re_data as modN_re_data and 0, dfe_clk0 as dfe_clkN and 0"""
    match = re.fullmatch(r"([a-z]+)(\d)(_.*)", base) or re.fullmatch(r"(.*[a-z_])(\d)()", base)
    if not match:
        return base, None
    return f"{match.group(1)}N{match.group(3)}", int(match.group(2))


def pin_group(name):
    base, _ = split_bit(name)
    _, number = numbered(base)
    return f"partition {number}" if number is not None else base.split("_")[0]


def pin_rows(path):
    size, pins = read_lef(path)
    groups = defaultdict(list)
    for pin in pins.values():
        if pin["use"] != "SIGNAL":
            continue
        edges = {edge_of(shape, size) for shape in pin["shapes"]}
        layers = {shape[0] for shape in pin["shapes"]}
        if None in edges or len(edges) != 1 or len(layers) != 1:
            raise Unreadable(f"{path}: pin {pin['name']} is not on exactly one edge and layer")
        edge = edges.pop()
        along = [(shape[1] + shape[3]) / 2 if edge in ("north", "south") else (shape[2] + shape[4]) / 2
                 for shape in pin["shapes"]]
        key = (edge, layers.pop(), pin_group(pin["name"]))
        groups[key].append((pin["name"], pin["direction"], min(along), max(along)))
    order = {"north": 0, "east": 1, "south": 2, "west": 3}
    rows = []
    for (edge, layer, _), members in sorted(groups.items(), key=lambda item: (order[item[0][0]], min(m[2] for m in item[1]))):
        low = min(member[2] for member in members)
        high = max(member[3] for member in members)
        rows.append([edge, layer, f"{low:.2f} to {high:.2f}", str(len(members)),
                     bus_list(member[0] for member in members)])
    if not rows:
        raise Unreadable(f"{path}: no signal pin")
    return size, pins, rows


def supply_straps(name, pin):
    layers = {shape[0] for shape in pin["shapes"]}
    if len(layers) != 1:
        raise Unreadable(f"supply pin {name} on several layers: {sorted(layers)}")
    shapes = pin["shapes"]
    vertical = all(shape[4] - shape[2] > shape[3] - shape[1] for shape in shapes)
    widths = {round(shape[3] - shape[1] if vertical else shape[4] - shape[2], 3) for shape in shapes}
    centres = sorted((shape[1] + shape[3]) / 2 if vertical else (shape[2] + shape[4]) / 2 for shape in shapes)
    pitches = {round(b - a, 2) for a, b in zip(centres, centres[1:])}
    pitch = "/".join(f"{value:g}" for value in sorted(pitches)) if pitches else "-"
    width = "/".join(f"{value:g}" for value in sorted(widths))
    direction = "vertical" if vertical else "horizontal"
    return layers.pop(), f"{len(shapes)} {direction} straps, {width} um wide, {pitch} um apart"


# Sign-off's effective SDC

DELAY = re.compile(r"(set_input_delay|set_output_delay) (-?[\d.]+) -clock \[get_clocks \{(\S+)\}\] "
                   r"-(min|max) -add_delay (?:-reference_pin \[get_pins \{(.+?)\}\] )?\[get_ports \{(.+?)\}\]")
DRIVER = re.compile(r"set_driving_cell -lib_cell (\S+) -pin \{?(\w+)\}?.* \[get_ports \{(.+?)\}\]")
LOAD = re.compile(r"set_load -pin_load ([\d.]+) \[get_ports \{(.+?)\}\]")
DERATE = re.compile(r"set_timing_derate -cell_delay -(early|late) ([\d.]+) \[get_lib_cells \{(.+?)\}\]")
CLOCK = re.compile(r"create_clock -name (\S+) -period ([\d.]+) \[get_ports \{(.+?)\}\]")


def sdc_lines(path):
    joined = []
    for raw in need(path).read_text().splitlines():
        if joined and joined[-1].endswith("\\"):
            joined[-1] = joined[-1][:-1] + " " + raw.strip()
        else:
            joined.append(raw.strip())
    return joined


def read_sdc(path):
    ports = defaultdict(dict)
    drivers = {}
    loads = {}
    derates = defaultdict(dict)
    clocks = {}
    for line in sdc_lines(path):
        if line.startswith(("set_input_delay", "set_output_delay")):
            match = DELAY.fullmatch(line)
            if not match:
                raise Unreadable(f"{path}: unparsed line: {line}")
            command, value, clock, side, reference, port = match.groups()
            direction = "input" if command == "set_input_delay" else "output"
            entry = ports[port].setdefault((direction, clock), {"reference": reference})
            if entry["reference"] != reference:
                raise Unreadable(f"{path}: {port} has two references for {clock}")
            entry[side] = float(value)
        elif line.startswith("set_driving_cell"):
            match = DRIVER.fullmatch(line)
            if not match:
                raise Unreadable(f"{path}: unparsed line: {line}")
            drivers[match.group(3)] = match.group(1)
        elif line.startswith("set_load"):
            match = LOAD.fullmatch(line)
            if not match:
                raise Unreadable(f"{path}: unparsed line: {line}")
            loads[match.group(2)] = float(match.group(1))
        elif line.startswith("set_timing_derate -cell_delay"):
            match = DERATE.fullmatch(line)
            if not match:
                raise Unreadable(f"{path}: unparsed line: {line}")
            derates[match.group(3).split("/")[0]][match.group(1)] = float(match.group(2))
        elif line.startswith("create_clock"):
            match = CLOCK.fullmatch(line)
            if not match:
                raise Unreadable(f"{path}: unparsed line: {line}")
            clocks[match.group(1)] = (float(match.group(2)), match.group(3))
    if not ports:
        raise Unreadable(f"{path}: no port delay")
    if not clocks:
        raise Unreadable(f"{path}: no clock")
    for port, entries in ports.items():
        for (direction, clock), entry in entries.items():
            if "min" not in entry or "max" not in entry:
                raise Unreadable(f"{path}: {direction} {port} on {clock} lacks a min or max delay")
    return {"ports": ports, "drivers": drivers, "loads": loads, "derates": dict(derates), "clocks": clocks}


def budget_rows(sdc):
    """One row per interface: ports whose clock, reference and budgets agree"""
    groups = defaultdict(lambda: (set(), set()))
    for port, entries in sdc["ports"].items():
        if len(entries) != 1:
            raise Unreadable(f"{port} has delays on several clocks")
        (direction, clock), entry = next(iter(entries.items()))
        base, bit = split_bit(port)
        name, number = numbered(base)
        clock_name, clock_number = numbered(clock)
        family = base if base.startswith("scan") else name.split("_")[0]
        counts = "mean arrival" if entry["reference"] else "clock pin"
        if direction == "input":
            feed = sdc["drivers"].get(port, "none")
        else:
            load = sdc["loads"].get(port)
            feed = f"{load:g} fF" if load is not None else "none"
        key = (direction, clock_name, family, counts, entry["max"], entry["min"], feed)
        names, numbers = groups[key]
        names.add(name if bit is None else f"{name}[{bit}]")
        numbers.update(n for n in (number, clock_number) if n is not None)
    rows = []
    for key in sorted(groups, key=lambda k: (k[0], k[1], k[2], -k[4])):
        direction, clock, _, counts, maximum, minimum, feed = key
        names, numbers = groups[key]
        shown = bus_list(names) + (f" (N = {ranges(numbers)})" if numbers else "")
        rows.append([shown, direction, literal(clock), counts, budget(maximum), budget(minimum), feed])
    return rows


def references(sdc):
    found = defaultdict(set)
    ports = defaultdict(list)
    for port, entries in sdc["ports"].items():
        for (_, clock), entry in entries.items():
            found[clock].add(entry["reference"])
            ports[clock].append(port)
    return found, ports


# Clock arrival and the clock tree

def read_report(path):
    report = json.loads(need(path).read_text())
    for key in ("verdict", "figures"):
        if key not in report:
            raise Unreadable(f"{path}: no {key}")
    return report


def arrival_rows(level, run, report, sdc):
    found, ports = references(sdc)
    groups = defaultdict(lambda: (set(), set()))
    for clock in sdc["clocks"]:
        keys = [f"clock_arrival_{clock}_func_{corner}_ns" for corner in CORNERS]
        have = [key in report["figures"] for key in keys]
        refs = found.get(clock, set())
        if all(have):
            if None in refs:
                raise Unreadable(f"{level}: {clock} has a mean arrival, but some of its ports count from the clock pin")
            times = tuple(ps(report["figures"][key]) for key in keys)
            counts = "mean register arrival"
        elif not any(have):
            if refs != {None}:
                raise Unreadable(f"{level}: {clock} has no mean arrival, but its ports name a reference register")
            times = ("-",) * len(CORNERS)
            counts = "the clock pin, no register at this level"
        else:
            raise Unreadable(f"{level}: sign-off's mean arrival of {clock} lacks a corner")
        name, number = numbered(clock)
        names, numbers = groups[(name, times, counts)]
        numbers.add(number)
        for port in ports.get(clock, []):
            base, bit = split_bit(port)
            generic_base, port_number = numbered(base)
            names.add(generic_base if bit is None else f"{generic_base}[{bit}]")
            numbers.add(port_number)
    rows = []
    for (name, times, counts), (names, numbers) in groups.items():
        numbers.discard(None)
        shown = literal(name)
        listed = bus_list(names) or "none"
        if numbers:
            listed += f" (N = {ranges(numbers)})"
        rows.append([shown, *times, counts, listed, run])
    if not rows:
        raise Unreadable(f"{level}: no clock")
    return rows


def read_tree(path):
    text = need(path).read_text().splitlines()
    verdicts = [line for line in text if line == "PASS" or line.startswith("FAIL")]
    if not verdicts or text[-1] != verdicts[-1]:
        raise Unreadable(f"{path}: no verdict on the last line")
    figures = {}
    for line in text:
        if line.startswith("FIGURE "):
            parts = line.split()
            if len(parts) != 3:
                raise Unreadable(f"{path}: unparsed line: {line}")
            figures[parts[1]] = float(parts[2])
    if not figures:
        raise Unreadable(f"{path}: no FIGURE line")
    return figures, text[-1]


def tree_rows(checks, run, clocks):
    rows = []
    for scope, folder in (("top's own registers", TOP), ("through the hierarchy", "flat")):
        slow, slow_verdict = read_tree(Path(checks) / folder / "clock_tree.rpt")
        fast, fast_verdict = read_tree(Path(checks) / folder / "clock_tree_ff.rpt")
        for clock in clocks:
            if f"{clock}_sinks" not in slow:
                continue
            try:
                rows.append([scope, literal(clock), f"{slow[f'{clock}_sinks']:.0f}",
                             f"{slow[f'{clock}_insertion_ps']:.1f}", f"{fast[f'{clock}_insertion_ps']:.1f}",
                             f"{slow[f'{clock}_mean_arrival_ps']:.1f}", f"{fast[f'{clock}_mean_arrival_ps']:.1f}",
                             f"{run} ({folder})"])
            except KeyError as missing:
                raise Unreadable(f"{checks}/{folder}: no figure {missing}") from None
    if not rows:
        raise Unreadable(f"{checks}: no clock in the clock tree reports")
    return rows


# Scan chains

CHAIN_KEYS = ("index", "scan_in", "scan_out", "clock", "length", "inversions", "flops")


def read_chains(path):
    data = json.loads(need(path).read_text())
    chains = data.get("chains")
    if not chains:
        raise Unreadable(f"{path}: no chain")
    for chain in chains:
        for key in CHAIN_KEYS:
            if key not in chain:
                raise Unreadable(f"{path}: chain {chain.get('index')} has no {key}")
        if chain["length"] != len(chain["flops"]) or chain["length"] == 0:
            raise Unreadable(f"{path}: chain {chain['index']} lists {len(chain['flops'])} flops for length {chain['length']}")
    return chains


def chain_rows(build, runs, top_pins, partition_pins):
    partition = read_chains(Path(build) / PARTITION / "scan" / "chains.json")
    top = read_chains(Path(build) / TOP / "scan" / "chains.json")
    indices = sorted(chain["index"] for chain in partition)
    if indices != list(range(len(partition))):
        raise Unreadable(f"{PARTITION} chains are numbered {indices}, not 0 to {len(partition) - 1}")
    partition_ports = sum(1 for name in partition_pins if name.startswith("scan_in["))
    if partition_ports != len(partition):
        raise Unreadable(f"{PARTITION} has {partition_ports} scan_in pins and {len(partition)} chains")
    first_own = min(chain["index"] for chain in top)
    copies, rest = divmod(first_own, len(partition))
    if rest or copies == 0:
        raise Unreadable(f"{TOP}'s own chains start at {first_own}, which is no multiple of the partition's {len(partition)}")
    total = sum(1 for name in top_pins if name.startswith("scan_in["))
    own = sorted(chain["index"] for chain in top)
    if own != list(range(first_own, total)):
        raise Unreadable(f"{TOP} has {total} scan_in pins, and its own chains are {own}")
    rows = []
    for chain in partition:
        ports = [chain["index"] + copy * len(partition) for copy in range(copies)]
        rows.append([f"{ranges(ports)}", f"u_subarray0 to {copies - 1}, its chain {chain['index']}",
                     literal(chain["clock"] + ("N" if chain["clock"] == "dfe_clk" else "")),
                     str(chain["length"]), str(chain["inversions"]), runs[PARTITION]])
    for chain in top:
        rows.append([str(chain["index"]), TOP, literal(chain["clock"]), str(chain["length"]),
                     str(chain["inversions"]), runs[TOP]])
    return rows, copies * len(partition) + len(top)


# Power and IR drop

def read_ir_log(path):
    text = need(path).read_text()
    found = {}
    for label, key in (("Total power", "watts"), ("Supply voltage", "volts"),
                       ("Worstcase IR drop", "drop"), ("Percentage drop", "percent")):
        match = re.search(rf"^{label}\s*:\s*([\d.eE+-]+)", text, re.M)
        if not match:
            raise Unreadable(f"{path}: no '{label}'")
        found[key] = float(match.group(1))
    return found


def read_sources(path):
    text = need(path).read_text()
    match = re.search(r"^set ::so::sources \[list (.*)\]$", text, re.M)
    if not match:
        raise Unreadable(f"{path}: no source list")
    sources = re.findall(r'\[list "(\w+)" \[list "(\d+)" "(\d+)" "(\d+)" "(\d+)"\]\]', match.group(1))
    if not sources:
        raise Unreadable(f"{path}: empty source list")
    return sources


def rail_current(path, sources):
    """Current that leaves the sources: the sum over the resistors with one
    end on a source node and the other off them. Each source node is held at
    the supply, so all of the rail's current leaves the sources this way, on
    straps fed along their length and on bumps alike. A sum over the cuts
    below the source layer counts current twice where it goes down, along
    a lower layer and up again, as it does between bumps."""
    boxes = {}
    for layer, *corners in sources:
        x1, y1, x2, y2 = (int(v) / 1000 for v in corners)
        boxes.setdefault(layer, []).append((x1, y1, x2, y2))

    def on_source(layer, x, y):
        return any(x1 - 1e-6 <= x <= x2 + 1e-6 and y1 - 1e-6 <= y <= y2 + 1e-6
                   for x1, y1, x2, y2 in boxes.get(layer, ()))

    total = 0.0
    edges = 0
    with need(path).open() as stream:
        reader = csv.reader(stream)
        header = next(reader)
        if header[:1] != ["Node0 Layer"] or header[-1:] != ["Current"]:
            raise Unreadable(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            if len(row) != 7:
                raise Unreadable(f"{path}:{number}: unparsed line")
            if row[0] not in boxes and row[3] not in boxes:
                continue
            try:
                first = on_source(row[0], float(row[1]), float(row[2]))
                second = on_source(row[3], float(row[4]), float(row[5]))
                current = float(row[6])
            except ValueError:
                raise Unreadable(f"{path}:{number}: unparsed line") from None
            if first != second:
                total += current
                edges += 1
    if edges == 0:
        raise Unreadable(f"{path}: no resistor leaves a source")
    return total


def power_rows(build, runs, lefs, report):
    rows = []
    for level in LEVELS:
        _, pins = lefs[level]
        rails = [(name, pin) for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")]
        if not rails:
            raise Unreadable(f"{level}: no supply pin in the LEF")
        folder = Path(build) / "signoff" / level / "ir"
        logs = {name: read_ir_log(folder / f"{name}.log") for name, _ in rails}
        supply = max(log["volts"] for log in logs.values())
        if supply <= 0:
            raise Unreadable(f"{folder}: no rail has a supply voltage")
        for name, pin in sorted(rails):
            layer, straps = supply_straps(name, pin)
            log = logs[name]
            sources = read_sources(folder / f"{name}.tcl")
            source_layers = {source[0] for source in sources}
            pin_boxes = {tuple(round(v, 3) for v in shape[1:]) for shape in pin["shapes"]}
            source_boxes = {tuple(round(int(v) / 1000, 3) for v in source[1:]) for source in sources}
            if source_boxes == pin_boxes:
                fed = f"along its {layer} pins"
            else:
                fed = f"{len(sources)} sources on {'/'.join(sorted(source_layers))}"
            amperes = rail_current(folder / f"{name}.current.csv", sources)
            expected = log["watts"] / supply
            if abs(amperes - expected) > 0.02 * expected:
                raise Unreadable(f"{folder}/{name}.current.csv: {amperes * 1000:.1f} mA against "
                                 f"{expected * 1000:.1f} mA from {name}.log")
            rows.append([level, literal(name), layer, straps, fed, f"{amperes * 1000:.1f}",
                         f"{log['drop'] * 1000:.1f} ({log['percent']:.2f}%)",
                         f"{report[level]['figures']['power_mw']:.1f}", runs[level]])
    return rows


def derate_rows(sdcs, runs):
    rows = []
    for level in LEVELS:
        derates = sdcs[(level, "func")]["derates"]
        if derates != sdcs[(level, "shift")]["derates"]:
            raise Unreadable(f"{level}: the modes derate the macros differently")
        for macro, sides in sorted(derates.items()):
            if set(sides) != {"early", "late"}:
                raise Unreadable(f"{level}: {macro} lacks an early or a late derate")
            rows.append([level, literal(macro), f"{sides['early']:g}", f"{sides['late']:g}", runs[level]])
    if not rows:
        raise Unreadable("no derate on a macro cell in either level's SDC")
    return rows


# Output

def table(title, header, rows, widths=None):
    if not rows:
        raise Unreadable(f"table '{title}' is empty")
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(map(str, widths))}")
    lines.append("")
    for row in [header] + rows:
        if len(row) != len(header):
            raise Unreadable(f"table '{title}': a row of {len(row)} cells under {len(header)} headings")
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def generate(args):
    runs = {PARTITION: args.partition_run, TOP: args.top_run}
    build = Path(args.build)
    out = []

    lefs = {}
    pin_tables = {}
    for level, lef in ((TOP, build / TOP / "views" / f"{TOP}.lef"),
                       (PARTITION, build / PARTITION / "views" / f"{PARTITION}.lef")):
        size, pins, rows = pin_rows(lef)
        lefs[level] = (size, pins)
        pin_tables[level] = table(
            f"Signal pins of {level}, {size[0]:g} x {size[1]:g} um, from its hand-off LEF (run {runs[level]})",
            ["edge", "layer", "from, to (um)", "pins", "ports"], rows, [8, 6, 14, 6, 66])
    out.append(".. _integration-pins:\n\n" + pin_tables[TOP] + "\n" + pin_tables[PARTITION])

    report = {level: read_report(build / "signoff" / level / "report.json") for level in LEVELS}
    sdcs = {(level, mode): read_sdc(build / "signoff" / level / "timing" / mode / "SS" / "effective.sdc")
            for level in LEVELS for mode in MODES}

    arrival = []
    for level in (TOP, PARTITION):
        arrival += [[level] + row for row in arrival_rows(level, runs[level], report[level], sdcs[(level, "func")])]
    out.append(".. _integration-arrival:\n\n" + table(
        "Mean clock arrival at each level's own registers, which its port budgets count from, "
        "from sign-off (ps from the clock pin)",
        ["level", "clock", "SS", "TT", "FF", "counted from", "ports", "run"], arrival,
        [9, 9, 6, 6, 6, 20, 36, 8]))

    clocks = list(sdcs[(TOP, "func")]["clocks"])
    out.append(".. _integration-tree:\n\n" + table(
        "Clock trees from our checks at SS and FF, latest and mean register arrival in ps, late and derated "
        "(our checks do not run at TT)",
        ["registers", "clock", "sinks", "insertion SS", "insertion FF", "mean SS", "mean FF", "run"],
        tree_rows(args.checks, runs[TOP], clocks)))

    for level in (TOP, PARTITION):
        for mode in MODES:
            out.append(f".. _integration-budgets-{level}-{mode}:\n\n" + table(
                f"Port budgets of {level} in {mode} mode (ps outside the port, at SS, run {runs[level]})",
                ["ports", "direction", "clock", "counted from", "max", "min", "driver or load"],
                budget_rows(sdcs[(level, mode)]), [34, 8, 12, 12, 7, 7, 20]))

    rows, count = chain_rows(build, runs, lefs[TOP][1], lefs[PARTITION][1])
    out.append(".. _integration-scan:\n\n" + table(
        f"Scan chains, {count} in all, on ``scan_in[k]`` to ``scan_out[k]``",
        ["k", "chain", "clock", "flops", "inversions", "run"], rows))

    out.append(".. _integration-power:\n\n" + table(
        "Supply pins, current and static IR drop per rail from sign-off, estimates on the SRAMs' typical view",
        ["level", "rail", "layer", "pins", "sign-off feed", "current (mA)", "worst drop (mV)",
         "level power (mW)", "run"], power_rows(build, runs, lefs, report)))

    out.append(".. _integration-derates:\n\n" + table(
        "Cell delay derates on the SRAM macros, which have a typical view only",
        ["level", "macro", "early", "late", "run"], derate_rows(sdcs, runs)))

    header = (f".. Generated by {GENERATOR} from {build} (runs {runs[TOP]} and {runs[PARTITION]}) "
              f"and {args.checks}\n\n")
    return header + "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", required=True, help="build folder with both levels and signoff/")
    parser.add_argument("--checks", required=True, help="folder of our checks on the same build")
    parser.add_argument("--top-run", required=True)
    parser.add_argument("--partition-run", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        text = generate(args)
    except (Unreadable, OSError, ValueError, KeyError) as error:
        print(f"integration_tables: FAIL: {error}", file=sys.stderr)
        return 1
    Path(args.out).write_text(text)
    print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
