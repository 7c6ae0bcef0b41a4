#!/usr/bin/env python3
"""Scan shift simulation in Icarus: a random pattern through every chain of a netlist, checked at scan_out."""

import argparse
import json
import os
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Shift mode: 200 MHz, in ps
HALF_PERIOD = 2500

# Flop outputs get this delay (in the models' 1 ns unit), so that a flop
# behind a longer zero-delay clock path still takes its neighbour's old value
OUTPUT_DELAY = "0.01"

# Partitions in the top, each with its own copy of the partition's chains
PARTITIONS = 4


def fail(reason):
    print(f"FAIL: {reason}")
    sys.exit(1)


def kit_cells(out_dir):
    # The kit ships RVT models only, so LVT and SLVT copies are renamed from
    # them. Every copy of the flops gets a delay on Q and QN.
    stdcell = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    models = sorted(stdcell.glob("asap7sc7p5t_*_RVT_*.v"))
    if len(models) < 5 or not (stdcell / "empty.v").is_file():
        fail(f"kit cell models not found in {stdcell}")
    models.append(stdcell / "empty.v")
    out_dir.mkdir(parents=True, exist_ok=True)
    files = []
    delayed = 0
    for suffix in ("R", "L", "SL"):
        for model in models:
            text = model.read_text().replace("_ASAP7_75t_R", f"_ASAP7_75t_{suffix}")
            if "_SEQ_" in model.name:
                text, count = re.subn(r"^(\s*buf) (\((QN?), int_fwire_IQN?\);)",
                                      rf"\1 #{OUTPUT_DELAY} \2", text, flags=re.M)
                delayed += count
            copy = out_dir / model.name.replace("_RVT_", f"_{suffix}VT_").replace("empty", f"empty_{suffix}")
            copy.write_text(text)
            files.append(str(copy))
    if delayed == 0:
        fail("no flop output found to delay in the kit's models")
    return files


def read_ports(netlists, top):
    for netlist in netlists:
        text = Path(netlist).read_text()
        match = re.search(rf"^module {re.escape(top)}\s*\((.*?)^endmodule", text, re.M | re.S)
        if match:
            break
    else:
        fail(f"module {top} not found in {' '.join(netlists)}")
    ports = {}
    for kind, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", match.group(1), re.M):
        width = int(msb) - int(lsb) + 1 if msb else 1
        for name in names.split(","):
            ports[name.strip()] = (kind, width)
    return ports


def load_chains(top_file, partition_file):
    description = json.loads(Path(top_file).read_text())
    chains = list(description["chains"])
    if partition_file:
        partition = json.loads(Path(partition_file).read_text())
        count = len(partition["chains"])
        # Partition n's chain j is the top's chain count * n + j, on the
        # top's own copy of each partition clock (dfe_clk becomes dfe_clkn)
        for number in range(PARTITIONS):
            for chain in partition["chains"]:
                index = count * number + chain["index"]
                chains.append(dict(chain, index=index, scan_in=f"scan_in[{index}]",
                                   scan_out=f"scan_out[{index}]",
                                   clock=chain["clock"], partition=number))
    return description["design"], sorted(chains, key=lambda chain: chain["index"])


def port_bit(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def write_bench(path, top, ports, chains, cycles, seed):
    clocks = sorted(name for name, (kind, width) in ports.items()
                    if kind == "input" and re.search(r"clk\d*$", name))
    for chain in chains:
        clock = chain["clock"]
        if "partition" in chain and clock not in ports:
            clock = f"{clock}{chain['partition']}"
        if clock not in clocks:
            fail(f"chain {chain['index']} is clocked by {clock}, which is no input of {top}")

    generator = random.Random(seed)
    lines = ["`timescale 1ps/1ps", "module scan_shift_tb;"]
    for name, (kind, width) in ports.items():
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  {'reg' if kind == 'input' else 'wire'} {vector}{name};")
    lines += ["  integer cycle;", ""]
    for chain in chains:
        index = chain["index"]
        bits = [generator.randint(0, 1) for _ in range(cycles)]
        bits[:4] = [0, 1, 1, 0]
        value = int("".join(str(bit) for bit in reversed(bits)), 2)
        lines += [f"  localparam [{cycles - 1}:0] PATTERN_{index} = {cycles}'h{value:x};",
                  f"  integer checked_{index} = 0;",
                  f"  integer errors_{index} = 0;",
                  f"  integer first_{index} = -1;"]
    lines.append("")

    connections = [f"    .{name}({name})" for name in ports]
    lines += [f"  {top} dut (", ",\n".join(connections), "  );", ""]

    lines += ["  initial begin"]
    for name, (kind, width) in ports.items():
        if kind == "input":
            lines.append(f"    {name} = {'1' if name == 'scan_en' else '0'};")
    lines += [f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin"]
    for chain in chains:
        lines.append(f"      {chain['scan_in']} = PATTERN_{chain['index']}[cycle];")
    lines.append(f"      #{HALF_PERIOD};")
    lines += [f"      {clock} = 1;" for clock in clocks]
    lines.append(f"      #{HALF_PERIOD};")
    lines += [f"      {clock} = 0;" for clock in clocks]

    # After the edge of this cycle the last flop holds the bit that went in
    # length - 1 cycles earlier, inverted once for each QN stage
    for chain in chains:
        index = chain["index"]
        delay = chain["length"] - 1
        parity = chain["parity"]
        lines += [f"      if (cycle >= {delay}) begin",
                  f"        checked_{index} = checked_{index} + 1;",
                  f"        if ({chain['scan_out']} !== (PATTERN_{index}[cycle - {delay}] ^ 1'b{parity})) begin",
                  f"          errors_{index} = errors_{index} + 1;",
                  f"          if (first_{index} < 0) first_{index} = cycle;",
                  "        end",
                  "      end"]
    lines.append("    end")
    for chain in chains:
        index = chain["index"]
        lines.append(f"    $display(\"CHAIN {index} LENGTH {chain['length']} CHECKED %0d ERRORS %0d FIRST %0d\", "
                     f"checked_{index}, errors_{index}, first_{index});")
    lines += ["    $display(\"BENCH_DONE\");", "    $finish;", "  end", "endmodule", ""]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True,
                        help="gate-level netlist (repeat for the top and the partition)")
    parser.add_argument("--chains", required=True, help="chains.json that the stitching wrote for this level")
    parser.add_argument("--partition-chains", help="the partition's chains.json, for a run of the top")
    parser.add_argument("--out", default="build/scripts/scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    out_dir = ROOT / args.out
    out_dir.mkdir(parents=True, exist_ok=True)
    for name in args.netlist + [args.chains] + ([args.partition_chains] if args.partition_chains else []):
        if not Path(name).is_file():
            fail(f"missing {name}")

    top, chains = load_chains(args.chains, args.partition_chains)
    if not chains:
        fail(f"no chains in {args.chains}")
    ports = read_ports(args.netlist, top)
    for chain in chains:
        for key in ("scan_in", "scan_out"):
            name, bit = port_bit(chain[key])
            if name not in ports or (bit is not None and bit >= ports[name][1]):
                fail(f"chain {chain['index']}: {chain[key]} is no port of {top}")
    longest = max(chain["length"] for chain in chains)
    cycles = 2 * longest + 16
    print(f"read {top} from {' '.join(args.netlist)}: {len(chains)} chains, "
          f"{sum(chain['length'] for chain in chains)} flops, {cycles} shift cycles at 5 ns")

    sources = list(args.netlist) + kit_cells(out_dir / "cells")
    sources += [str(ROOT / "sim/fakeram_256x64.v"), str(ROOT / "sim/fakeregfile_128x64.v")]
    bench = out_dir / "scan_shift_tb.v"
    write_bench(bench, top, ports, chains, cycles, args.seed)
    image = out_dir / "scan_shift.vvp"
    image.unlink(missing_ok=True)

    command = ["iverilog", "-g2012", "-gno-assertions", "-s", "scan_shift_tb", "-o", str(image), str(bench)] + sources
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"iverilog did not run: {error}")
    (out_dir / "iverilog.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not image.is_file():
        fail(f"iverilog could not compile the netlist (see {out_dir}/iverilog.log)")

    try:
        result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=3600)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"vvp did not run: {error}")
    log = result.stdout + result.stderr
    (out_dir / "vvp.log").write_text(log)
    if result.returncode != 0 or "BENCH_DONE" not in log:
        fail(f"simulation did not finish (see {out_dir}/vvp.log)")

    results = {int(index): (int(checked), int(errors), int(first)) for index, checked, errors, first in
               re.findall(r"^CHAIN (\d+) LENGTH \d+ CHECKED (\d+) ERRORS (\d+) FIRST (-?\d+)$", log, re.M)}
    passed = 0
    for chain in chains:
        index = chain["index"]
        if index not in results:
            fail(f"chain {index} has no result in {out_dir}/vvp.log")
        checked, errors, first = results[index]
        state = "ok" if checked > 0 and errors == 0 else "BROKEN"
        passed += state == "ok"
        note = f", first at cycle {first}" if errors else ""
        print(f"chain {index:2d} {chain['clock']:9s} {chain['length']:4d} flops, "
              f"{checked} bits checked, {errors} wrong{note}: {state}")
    print(f"FIGURE scan_chains {len(chains)}")
    print(f"FIGURE scan_chains_ok {passed}")
    if passed != len(chains):
        fail(f"{len(chains) - passed} of {len(chains)} chains do not shift")
    print("PASS")


if __name__ == "__main__":
    main()
