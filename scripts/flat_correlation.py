#!/usr/bin/env python3
"""Flat against hierarchical timing: each level's worst endpoints beside the flat run, and the partition's port budgets against what the flat run uses."""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SESSION_SCRIPT = ROOT / "scripts" / "flat_correlation.tcl"

PARTITION = "hbf_subarray"
TOP = "bohol_hbf"
COPIES = ["u_subarray0", "u_subarray1", "u_subarray2", "u_subarray3"]
FLAT_SDC = ["constraints/bohol_hbf.sdc", "constraints/bohol_hbf_flat.sdc"]

# Macros and the partition's view are no register sinks for the mean arrival
SKIP_CELLS = "fakeram_256x64 fakeregfile_128x64 hbf_subarray"

# Setup is compared at SS and hold at FF
CORNERS = {"setup": ("SS", "max"), "hold": ("FF", "min")}

# Port groups of the partition: direction and name pattern
GROUPS = [
    ("north_in", "input", r"(re|cfg|sym)_"),
    ("north_out", "output", r"(re|cfg)_"),
    ("mod_in", "input", r"mod_"),
    ("mod_out", "output", r"mod_"),
    ("lane_out", "output", r"lane_"),
    ("scan_in", "input", r"scan_in\["),
    ("scan_out", "output", r"scan_out\["),
]

SESSION_TIMEOUT_S = 4 * 3600


class Failure(Exception):
    pass


def fail(reason):
    print(f"FAIL: {reason}")
    sys.exit(1)


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def fmt(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def need_file(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"missing file {path}")
    return path


# Sign-off's own files

def signoff_slacks(path, side):
    """{endpoint: (slack ps, check role, startpoint)} of one side from sign-off's session rows, the worst per endpoint,
    and the session's worst slack in ps."""
    slacks = {}
    ended = False
    worst = None
    for line in need_file(path).read_text().splitlines():
        kind, _, rest = line.partition("\t")
        if kind == "end":
            ended = True
        if kind == "worst" and rest.startswith(side + "\t"):
            worst = number(rest.split("\t")[1])
            if worst is None:
                raise Failure(f"{path}: cannot read '{line}'")
            worst *= 1000.0
        if kind != "slack":
            continue
        fields = rest.split("\t")
        if len(fields) != 6 or number(fields[3]) is None or fields[0] not in ("max", "min"):
            raise Failure(f"{path}: cannot read '{line}'")
        if fields[0] != side:
            continue
        slack = float(fields[3]) * 1000.0
        if fields[4] not in slacks or slack < slacks[fields[4]][0]:
            slacks[fields[4]] = (slack, fields[1], fields[5])
    if not ended:
        raise Failure(f"{path} is cut off")
    if not slacks or worst is None:
        raise Failure(f"{path} holds no {side} slack")
    return slacks, worst


def signoff_libraries(script):
    """The Liberty files that sign-off's session read."""
    text = need_file(script).read_text()
    match = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    if not match:
        raise Failure(f"{script}: no Liberty list")
    libraries = [re.sub(r"\\(.)", r"\1", word) for word in re.findall(r'"((?:[^"\\]|\\.)*)"', match[1])]
    for library in libraries:
        need_file(library)
    return libraries


def read_constraints(path):
    """Clock periods and port delays, in ps, from constraints that write_sdc wrote in ns."""
    text = need_file(path).read_text().replace("\\\n", " ")
    periods, delays = {}, {}
    for line in text.splitlines():
        line = line.strip()
        if line.startswith("create_clock"):
            match = re.fullmatch(r"create_clock -name (\S+) -period ([\d.]+) .*", line)
            if not match:
                raise Failure(f"{path}: cannot read '{line}'")
            periods[match[1]] = float(match[2]) * 1000.0
        elif line.startswith(("set_input_delay", "set_output_delay")):
            match = re.fullmatch(r"set_(input|output)_delay (-?[\d.]+) -clock \[get_clocks \{(\S+)\}\](.*?)"
                                 r"((?:\[get_ports \{[^}]+\}\]\s*)+|\[list (?:\s*\[get_ports \{[^}]+\}\])+\s*\])", line)
            if not match:
                raise Failure(f"{path}: cannot read '{line}'")
            options = match[4].split()
            sides = [side for side in ("max", "min") if f"-{side}" in options] or ["max", "min"]
            if "-clock_fall" in options or any(word in options for word in ("-rise", "-fall")):
                raise Failure(f"{path}: edge-specific delay in '{line}'")
            reference = re.search(r"-reference_pin \[get_pins \{([^}]+)\}\]", match[4])
            for port in re.findall(r"get_ports \{([^}]+)\}", match[5]):
                entry = delays.setdefault(port, {"direction": match[1], "clock": match[3], "reference": None})
                if entry["clock"] != match[3] or entry["direction"] != match[1]:
                    raise Failure(f"{path}: {port} has delays of two clocks or directions")
                for side in sides:
                    entry[side] = float(match[2]) * 1000.0
                entry["reference"] = reference[1] if reference else None
    if not periods:
        raise Failure(f"{path}: no clock")
    return periods, delays


# Sessions

def run_session(name, work, settings, reuse):
    rows_file = work / f"{name}.tsv"
    log = work / f"{name}.log"
    if reuse and rows_file.is_file() and rows_file.read_text().endswith("end\n"):
        print(f"session {name}: rows of the earlier run in {work} reused")
    else:
        env = dict(os.environ)
        env.update({key: " ".join(map(str, value)) if isinstance(value, list) else str(value) for key, value in settings.items()})
        env["FC_OUT"] = str(rows_file)
        started = time.time()
        with open(log, "w") as handle:
            try:
                subprocess.run(["sta", "-no_splash", "-threads", "4", "-exit", str(SESSION_SCRIPT)], env=env, cwd=ROOT,
                               stdout=handle, stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT_S, check=False)
            except subprocess.TimeoutExpired:
                raise Failure(f"session {name} timed out after {SESSION_TIMEOUT_S} s; see {log}")
            except OSError as error:
                raise Failure(f"session {name}: sta did not start: {error}")
        lines = log.read_text(errors="replace").splitlines()
        last = lines[-1] if lines else ""
        if last != "PASS":
            verdict = next((line for line in reversed(lines) if line.startswith("FAIL")), last or "no output")
            raise Failure(f"session {name}: {verdict}; see {log}")
        print(f"session {name}: {time.time() - started:.0f} s, log {log}")
    rows = [line.split("\t") for line in rows_file.read_text().splitlines()]
    if not rows or rows[-1] != ["end"]:
        raise Failure(f"session {name}: {rows_file} is cut off")
    return rows


class Timing:
    """The rows of one session, sorted by kind."""

    def __init__(self, rows):
        self.means, self.paths, self.pins, self.arrivals, self.requireds = {}, {}, {}, {}, {}
        self.worst = None
        for row in rows:
            kind = row[0]
            if kind == "worst" and len(row) == 3 and number(row[2]) is not None:
                self.worst = float(row[2])
            elif kind == "mean" and len(row) == 5:
                self.means[(row[1], row[2])] = float(row[3])
            elif kind == "path" and len(row) in (5, 16):
                self.paths[(row[1], row[2], row[3])] = PathRow(row)
            elif kind == "pins" and len(row) >= 3:
                self.pins[row[1]] = row[3:]
            elif kind == "arrival" and len(row) == 7:
                self.arrivals.setdefault((row[1], row[2]), {})[row[4]] = (row[3], number(row[5]), number(row[6]))
            elif kind == "required" and len(row) in (6, 10):
                self.requireds[(row[1], row[2], row[4])] = None if len(row) == 6 else \
                    (row[3], row[5], float(row[6]), float(row[7]), row[8], row[9])
            elif kind not in ("session", "end"):
                raise Failure(f"cannot read session row '{chr(9).join(row)}'")


class PathRow:
    def __init__(self, row):
        self.state = row[4] if len(row) == 5 else "timed"
        if self.state != "timed":
            return
        (self.slack, self.role, self.bounded, self.start, self.start_kind, self.launch_clock, self.launch,
         self.capture_clock, self.capture, self.first, self.arrival, self.required) = row[4:16]
        self.bounded = self.bounded == "1"
        for key in ("slack", "launch", "capture", "first", "arrival", "required"):
            setattr(self, key, number(getattr(self, key)))


def flat_clock(clock, copy):
    return f"dfe_clk{copy[-1]}" if clock == "dfe_clk" else clock


# Endpoints

def worst_endpoints(slacks, count):
    return sorted(slacks.items(), key=lambda item: (item[1][0], item[0]))[:count]


def is_view_pin(name):
    return re.fullmatch(r"u_subarray\d/[^/]+", name) is not None


def cause(level, endpoint, check, ours, flat):
    """What the numbers show of a difference, from both sides' path rows."""
    sign = 1 if check == "setup" else -1
    launch = None if ours.launch is None or flat.launch is None else flat.launch - ours.launch
    capture = None if ours.capture is None or flat.capture is None else flat.capture - ours.capture
    words = (f"launch {ours.launch_clock} {fmt(ours.launch)} -> {flat.launch_clock} {fmt(flat.launch)}, "
             f"capture {ours.capture_clock} {fmt(ours.capture)} -> {flat.capture_clock} {fmt(flat.capture)}, "
             f"arrival {fmt(ours.arrival)} -> {fmt(flat.arrival)}, required {fmt(ours.required)} -> {fmt(flat.required)}; "
             f"start {ours.start} -> {flat.start}")
    if ours.start_kind == "port":
        words += f"; data at the port {ours.start} at {fmt(ours.first)}"
    if ours.bounded or flat.bounded:
        return f"a set_max_delay bound without clock latency, so only the data path counts; {words}"
    if level == PARTITION and (ours.start_kind == "port" or "/" not in endpoint):
        port = ours.start if ours.start_kind == "port" else endpoint
        return f"port budget at {port} against the real path across the top (see the budget table); {words}"
    if level == TOP and (is_view_pin(endpoint) or is_view_pin(ours.start)):
        return f"clock arrival through the partition's view, which folds the partition's tree into its arcs; {words}"
    if level == TOP and (ours.start_kind == "port" or "/" not in endpoint):
        return f"the top's port budget, which the flat run counts from the mean of every register; {words}"
    skew = None if launch is None or capture is None else capture - launch
    data = None
    if None not in (ours.arrival, ours.launch, flat.arrival, flat.launch):
        data = (flat.arrival - flat.launch) - (ours.arrival - ours.launch)
    if skew is not None and data is not None and abs(skew) >= abs(data):
        return f"clock arrival, capture less launch moved {fmt(sign * skew)} ps in the slack's favour; {words}"
    if data is None:
        return f"data path or its parasitics; {words}"
    return f"data path, {fmt(data)} ps longer in the flat run; {words}"


def compare_endpoints(mode, level, check, chosen, ours, flat, threshold, misses):
    """Table rows and marked differences of one level and check."""
    print(f"\n{level}, {check} ({CORNERS[check][0]}), mode {mode}: the {len(chosen)} worst endpoints of sign-off")
    print(f"{'#':>3} {'endpoint':<58} {'role':<12} {'sign-off':>9} {'re-timed':>9} {'flat':>9} {'diff':>8}  copy")
    marked, worst_diff, worst_retime = [], 0.0, 0.0
    for rank, (endpoint, (slack, role, start)) in enumerate(chosen, 1):
        mine = ours.paths.get((level, endpoint, "-"))
        if mine is None or mine.state != "timed":
            misses.append(f"{level} {endpoint}: {mine.state if mine else 'not'} timed in the re-timed level")
            continue
        worst_retime = max(worst_retime, abs(mine.slack - slack))
        copies = COPIES if level == PARTITION else ["-"]
        found = [(flat.paths.get((level, endpoint, copy)), copy) for copy in copies]
        absent = [copy for row, copy in found if row is None or row.state != "timed"]
        if absent:
            misses.append(f"{level} {endpoint}: no flat path in {', '.join(absent)}")
            continue
        flat_row, copy = min(found, key=lambda item: item[0].slack)
        diff = flat_row.slack - slack
        mark = abs(diff) > threshold
        if abs(diff) > abs(worst_diff):
            worst_diff = diff
        print(f"{rank:>3} {endpoint:<58} {role:<12} {slack:>9.1f} {mine.slack:>9.1f} {flat_row.slack:>9.1f} "
              f"{diff:>8.1f}{' *' if mark else '  '} {copy}")
        if mark:
            marked.append(f"{level} {check} {endpoint} ({copy}): sign-off {slack:.1f} ps, flat {flat_row.slack:.1f} ps, "
                          f"{'flat worse' if diff < 0 else 'flat better'} by {abs(diff):.1f} ps; "
                          f"{cause(level, endpoint, check, mine, flat_row)}")
    print(f"FIGURE corr_max_diff_{level}_{check}_{mode}_ps {worst_diff:.1f}")
    print(f"FIGURE corr_marked_{level}_{check}_{mode} {len(marked)}")
    print(f"FIGURE retime_max_diff_{level}_{check}_{mode}_ps {worst_retime:.2f}")
    return marked, worst_retime


# Port budgets
#
# The partition's budget of an input counts from its mean clock arrival to
# the port, and the partition adds its own driving cell and wire from there
# to its loads. The share that the flat run uses of an input is the input
# delay that would give the partition's loads, in its own run, the flat
# run's arrival against the mean: budget + (flat arrival at the load - flat
# mean) - (own arrival at the load - own mean), the worst over the port's
# loads and both edges. For an output it is the output delay that would
# give the port's driver the flat run's required time against the mean:
# budget + (own required - own mean) - (flat required - flat mean). Both
# required times count the clock's setup uncertainty, so it cancels. The
# hold side takes the earliest arrival and the hold required time alike.
# We measure at the loads and the driver rather than at the partition's pin,
# because a hierarchical pin has no timing node in sta, and because the
# partition's own run adds its driving cell and wire after the budget.

def delay_values(delays):
    return {port: (entry["direction"], entry["clock"], entry.get("max"), entry.get("min")) for port, entry in delays.items()}


def group_of(port, direction):
    for name, way, pattern in GROUPS:
        if way == direction and re.match(pattern, port):
            return name
    return None


def budget_use(ports, own, flat, side, periods):
    """{port: (used ps, copy, flat need ps)}, and {port: (reason, whether the flat run is short)} for those that
    can't be measured."""
    used, unmeasured = {}, {}
    for port, entry in ports.items():
        budget = entry[side]
        clock = entry["clock"]
        own_mean = own.means.get(("-", clock))
        if own_mean is None:
            raise Failure(f"no mean arrival of {clock} in the partition's run")
        for copy in COPIES:
            flat_mean = flat.means.get((copy, flat_clock(clock, copy)))
            if flat_mean is None:
                raise Failure(f"no mean arrival of {flat_clock(clock, copy)} in {copy}")
            shares = []
            if entry["direction"] == "input":
                pins = own.pins.get(port)
                if not pins:
                    unmeasured[port] = ("drives nothing inside the partition", False)
                    break
                mine = own.arrivals.get(("-", port), {})
                theirs = flat.arrivals.get((copy, port), {})
                for pin in pins:
                    for edge in (1, 2):
                        own_arrival = mine.get(pin, (None, None, None))[edge]
                        flat_arrival = theirs.get(f"{copy}/{pin}", (None, None, None))[edge]
                        if own_arrival is not None and flat_arrival is not None:
                            shares.append(budget + (flat_arrival - flat_mean) - (own_arrival - own_mean))
                if not shares:
                    if any(value is not None for row in mine.values() for value in row[1:]):
                        unmeasured[port] = (f"no {flat_clock(clock, copy)} data reaches its loads in {copy}", True)
                    else:
                        unmeasured[port] = (f"no {clock} data reaches its loads in the partition's run", False)
                    break
                share = max(shares) if side == "max" else min(shares)
                need = None
            else:
                for edge in ("rise", "fall"):
                    own_point = own.requireds.get(("-", port, edge))
                    flat_point = flat.requireds.get((copy, port, edge))
                    if own_point is None or flat_point is None:
                        continue
                    # required = arrival + slack for setup, arrival - slack for hold
                    sign = 1 if side == "max" else -1
                    own_required = own_point[2] + sign * own_point[3]
                    flat_required = flat_point[2] + sign * flat_point[3]
                    period = periods.get(re.sub(r"^dfe_clk\d$", "dfe_clk", flat_point[4]))
                    flat_need = None if period is None or side == "min" else period + flat_mean - flat_required
                    shares.append((budget + (own_required - own_mean) - (flat_required - flat_mean), flat_need))
                if not shares:
                    mine = [own.requireds.get(("-", port, edge)) for edge in ("rise", "fall")]
                    if mine == [None, None]:
                        unmeasured[port] = ("no timed path to it in the partition's run (a false path or a constant)", False)
                    else:
                        unmeasured[port] = (f"no timed path through it in {copy}", True)
                    break
                share, need = max(shares, key=lambda item: item[0]) if side == "max" else min(shares, key=lambda item: item[0])
            if port not in used or (share > used[port][0] if side == "max" else share < used[port][0]):
                used[port] = (share, copy, need)
        if port in unmeasured:
            used.pop(port, None)
    return used, unmeasured


def listing(found):
    """The ports of (excess, port, copy) rows, worst first."""
    names = [f"{port} by {excess:.1f}" for excess, port, _ in sorted(found, reverse=True)]
    return ", ".join(names[:6]) + (f" and {len(names) - 6} more" if len(names) > 6 else "")


def budget_table(mode, ports, setup_use, hold_use, misses):
    print(f"\nPort budgets, mode {mode}, in ps from the partition's mean clock arrival. 'used' is the port delay that, "
          f"in the partition's own run, would give its loads the flat run's latest arrival (setup, SS) or earliest "
          f"arrival (hold, FF) at an input, or its driver the flat run's required time at an output, the worst over "
          f"the port's group and the four copies. 'need' is the period plus the mean arrival less the flat run's "
          f"required time at the output's driver, setup and uncertainty included.")
    print(f"{'group':<10} {'ports':>5} {'budget':>7} {'used':>8} {'need':>8}  {'worst port (copy)':<34} "
          f"{'min':>5} {'used':>8}  {'earliest port (copy)':<34} verdict")
    for group, direction, _ in GROUPS:
        members = {port: entry for port, entry in ports.items() if entry["group"] == group}
        if not members:
            print(f"{group:<10} {0:>5}  no port of this group has a budget in mode {mode}")
            continue
        budgets = {entry["limit_max"] for entry in members.values()}
        minimums = {entry["limit_min"] for entry in members.values()}
        setup = [(setup_use[port], port) for port in members if port in setup_use]
        hold = [(hold_use[port], port) for port in members if port in hold_use]
        verdict = []
        line = f"{group:<10} {len(members):>5} {fmt(max(budgets), 0):>7} "
        if setup:
            (share, copy, need), port = max(setup, key=lambda item: item[0][0])
            line += f"{share:>8.1f} {fmt(need):>8}  {port + ' (' + copy + ')':<34} "
            over = [(value[0] - members[name]["limit_max"], name, value[1]) for value, name in setup
                    if value[0] > members[name]["limit_max"]]
            if over:
                excess, name, where = max(over)
                verdict.append(f"setup over by {excess:.1f}")
                misses.append(f"{group} ({mode}): {name} in {where} uses {setup_use[name][0]:.1f} ps of its "
                              f"{members[name]['limit_max']:.0f} ps budget at SS; over: {listing(over)}")
            print(f"FIGURE budget_used_{group}_{mode}_ps {share:.1f}")
        else:
            line += f"{'-':>8} {'-':>8}  {'-':<34} "
        print(f"FIGURE budget_{group}_{mode}_ps {max(budgets):.1f}")
        if hold:
            (share, copy, _), port = min(hold, key=lambda item: item[0][0])
            line += f"{fmt(max(minimums), 0):>5} {share:>8.1f}  {port + ' (' + copy + ')':<34} "
            under = [(members[name]["limit_min"] - value[0], name, value[1]) for value, name in hold
                     if value[0] < members[name]["limit_min"]]
            if under:
                excess, name, where = max(under)
                verdict.append(f"hold under by {excess:.1f}")
                misses.append(f"{group} ({mode}): {name} in {where} is at {hold_use[name][0]:.1f} ps against its "
                              f"minimum {members[name]['limit_min']:.0f} ps at FF; under: {listing(under)}")
            print(f"FIGURE budget_hold_used_{group}_{mode}_ps {share:.1f}")
            print(f"FIGURE budget_hold_{group}_{mode}_ps {max(minimums):.1f}")
        else:
            line += f"{'-':>5} {'-':>8}  {'-':<34} "
        if len(budgets) > 1 or len(minimums) > 1:
            verdict.append(f"budgets {sorted(budgets)}, minimums {sorted(minimums)}")
        if not setup and not hold:
            verdict.append("not measured, see below")
        print(line + (", ".join(verdict) if verdict else "within"))


# One mode

def run_mode(args, mode, work, misses):
    partition_dir, top_dir = Path(args.partition_signoff), Path(args.top_signoff)
    levels = {PARTITION: partition_dir, TOP: top_dir}
    chosen, signoff_worst = {}, {}
    for level, folder in levels.items():
        need_file(folder / "layout" / "final.v")
        for check, (corner, side) in CORNERS.items():
            timing = folder / "timing" / mode / corner
            need_file(folder / "parasitics" / f"{corner}.spef")
            slacks, signoff_worst[(level, check)] = signoff_slacks(timing / "sta.tsv", side)
            chosen[(level, check)] = worst_endpoints(slacks, args.count)
            report = timing / f"{check}.rpt"
            listed = len(set(re.findall(r"^Endpoint: (\S+)", need_file(report).read_text(), re.M)))
            print(f"{level} {mode} {corner}: sign-off's {report.name} lists {listed} endpoints, its session rows "
                  f"{len(slacks)}; the {len(chosen[(level, check)])} worst are taken from the rows, and their clock "
                  f"arrivals from a session of our own on sign-off's netlist, SPEF and constraints as read")

    # Budgets as sign-off read them. The partition's runs time the ports
    # with these, and a budget given on the command line is only what they
    # are judged against.
    budget_file = partition_dir / "timing" / mode / "SS" / "effective.sdc"
    periods, delays = read_constraints(budget_file)
    # The reference register may differ between corners, the delays may not
    fast = read_constraints(partition_dir / "timing" / mode / "FF" / "effective.sdc")[1]
    if delay_values(fast) != delay_values(delays):
        raise Failure(f"the partition's port delays at FF differ from those in {budget_file}")
    ports = {}
    for port, entry in delays.items():
        if "max" not in entry or "min" not in entry:
            raise Failure(f"{budget_file}: {port} has no -max or no -min delay")
        entry["group"] = group_of(port, entry["direction"])
        if entry["group"] is None:
            raise Failure(f"{budget_file}: {port} has a budget but belongs to no port group")
        entry["limit_max"] = args.budget.get(entry["group"], entry["max"])
        entry["limit_min"] = args.min_budget.get(entry["group"], entry["min"])
        ports[port] = entry
    print(f"budgets from {budget_file}")
    for label, table in (("budget", args.budget), ("minimum", args.min_budget)):
        for group, value in sorted(table.items()):
            print(f"{group}: judged against a {label} of {value:.1f} ps given on the command line")

    results = {}
    for check, (corner, side) in CORNERS.items():
        port_rows = "".join(f"-\t{port}\t{entry['direction']}\t{entry['clock']}\n" for port, entry in sorted(ports.items()))
        (work / f"ports_{PARTITION}_{corner}.txt").write_text(port_rows)
        for level, folder in levels.items():
            timing = folder / "timing" / mode / corner
            endpoints = work / f"endpoints_{level}_{corner}.txt"
            endpoints.write_text("".join(f"{level}\t{name}\n" for name, _ in chosen[(level, check)]))
            settings = {"FC_ROLE": "level", "FC_MODE": mode, "FC_DELAY": side, "FC_TOP": level,
                        "FC_LIBERTY": signoff_libraries(timing / "sta.tcl"),
                        "FC_NETLISTS": [folder / "layout" / "final.v"],
                        "FC_SPEF": [folder / "parasitics" / f"{corner}.spef"],
                        "FC_SDC": [need_file(timing / "effective.sdc")], "FC_SDC_UNIT": "ns",
                        "FC_ENDPOINTS": endpoints, "FC_SKIP_CELLS": SKIP_CELLS}
            if level == PARTITION:
                settings["FC_PORTS"] = work / f"ports_{PARTITION}_{corner}.txt"
            results[(level, check)] = Timing(run_session(f"{level}_{mode}_{corner}", work, settings, args.reuse))

        # The flat hierarchy, with the partition's pins in every copy
        own = results[(PARTITION, check)]
        rows = []
        for port, entry in sorted(ports.items()):
            for copy in COPIES:
                pins = [f"{copy}/{pin}" for pin in own.pins.get(port, [])]
                rows.append("\t".join([copy, port, entry["direction"], flat_clock(entry["clock"], copy)] + pins))
        flat_ports = work / f"ports_flat_{corner}.txt"
        flat_ports.write_text("\n".join(rows) + "\n")
        endpoints = work / f"endpoints_flat_{corner}.txt"
        endpoints.write_text("".join(f"{level}\t{name}\n" for level in levels for name, _ in chosen[(level, check)]))
        top_spef = args.flat_top_spef or top_dir / "parasitics" / f"{corner}.spef"
        settings = {"FC_ROLE": "flat", "FC_MODE": mode, "FC_DELAY": side, "FC_TOP": TOP,
                    "FC_LIBERTY": (args.flat_liberty_ss if corner == "SS" else args.flat_liberty_ff).split(),
                    "FC_NETLISTS": [args.flat_top_netlist or top_dir / "layout" / "final.v",
                                    partition_dir / "layout" / "final.v"],
                    "FC_SPEF": [top_spef] + [f"{copy}={partition_dir / 'parasitics' / f'{corner}.spef'}" for copy in COPIES],
                    "FC_SDC": FLAT_SDC, "FC_PARTITIONS": COPIES, "FC_ENDPOINTS": endpoints, "FC_PORTS": flat_ports,
                    "FC_SKIP_CELLS": SKIP_CELLS}
        results[("flat", check)] = Timing(run_session(f"flat_{mode}_{corner}", work, settings, args.reuse))

    # Endpoint tables
    print()
    for check, (corner, _) in CORNERS.items():
        for level in levels:
            print(f"worst {check} slack at {corner}: {level} {signoff_worst[(level, check)]:.1f} ps in sign-off, "
                  f"{fmt(results[(level, check)].worst)} ps in our session")
        print(f"worst {check} slack at {corner}: flat {fmt(results[('flat', check)].worst)} ps")
    marked = []
    for level in levels:
        for check in CORNERS:
            found, retime = compare_endpoints(mode, level, check, chosen[(level, check)], results[(level, check)],
                                              results[("flat", check)], args.threshold, misses)
            marked += found
            if retime > args.retime_tolerance:
                misses.append(f"{level} {check}: our session differs from sign-off's slack by up to {retime:.2f} ps")
    print(f"\nDifferences over {args.threshold:.0f} ps, mode {mode} (times in ps; the clock arrivals are latencies, "
          f"level -> flat): {len(marked)}")
    for line in marked:
        print(f"  {line}")

    # Port budgets
    setup_use, setup_unmeasured = budget_use(ports, results[(PARTITION, "setup")], results[("flat", "setup")],
                                             "max", periods)
    hold_use, hold_unmeasured = budget_use(ports, results[(PARTITION, "hold")], results[("flat", "hold")],
                                           "min", periods)
    budget_table(mode, ports, setup_use, hold_use, misses)
    for label, unmeasured in (("setup", setup_unmeasured), ("hold", hold_unmeasured)):
        reasons = {}
        for port, reason in unmeasured.items():
            reasons.setdefault(reason, []).append(port)
        for (reason, flat_short), names in sorted(reasons.items()):
            shown = ", ".join(sorted(names)[:8]) + (f" and {len(names) - 8} more" if len(names) > 8 else "")
            print(f"not measured ({label}): {shown}: {reason}")
            if flat_short:
                misses.append(f"{len(names)} ports not measured in the flat run ({label}): {reason}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mode", choices=["func", "shift"], action="append", required=True)
    parser.add_argument("--partition-signoff", required=True, help="the partition's sign-off folder")
    parser.add_argument("--top-signoff", required=True, help="the top's sign-off folder")
    parser.add_argument("--flat-liberty-ss", required=True, help="Liberty files of the flat run at SS")
    parser.add_argument("--flat-liberty-ff", required=True, help="Liberty files of the flat run at FF")
    parser.add_argument("--flat-top-netlist", help="default: the top's sign-off netlist")
    parser.add_argument("--flat-top-spef", help="one SPEF for every corner; default: the top's sign-off SPEF")
    parser.add_argument("--budget", action="append", default=[], metavar="GROUP=PS",
                        help="judge the group's setup share against this budget instead of the constraints'")
    parser.add_argument("--min-budget", action="append", default=[], metavar="GROUP=PS",
                        help="judge the group's hold side against this minimum instead of the constraints'")
    parser.add_argument("--work", required=True, help="folder for the sessions' files")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--threshold", type=float, default=10.0, help="differences over this are listed, in ps")
    parser.add_argument("--retime-tolerance", type=float, default=0.5, help="in ps")
    parser.add_argument("--reuse", action="store_true", help="take the rows of sessions that an earlier run finished")
    args = parser.parse_args()

    groups = [name for name, _, _ in GROUPS]
    for option in ("budget", "min_budget"):
        table = {}
        for entry in getattr(args, option):
            group, _, value = entry.partition("=")
            if group not in groups or number(value) is None:
                fail(f"--{option.replace('_', '-')} {entry}: give GROUP=PS with a group of {', '.join(groups)}")
            table[group] = float(value)
        setattr(args, option, table)

    misses = []
    work = Path(args.work)
    try:
        for mode in args.mode:
            (work / mode).mkdir(parents=True, exist_ok=True)
            run_mode(args, mode, work / mode, misses)
    except Failure as failure:
        fail(str(failure))
    if misses:
        print(f"\n{len(misses)} failures:")
        for miss in misses:
            print(f"  {miss}")
        fail(f"{len(misses)} failures, first: {misses[0]}")
    print("PASS")


if __name__ == "__main__":
    main()
