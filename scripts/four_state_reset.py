#!/usr/bin/env python3
"""Four-state reset check of bohol_hbf in Icarus: no control output is X or Z after reset."""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

CONTROL_OUTPUTS = (
    ["fh_ready", "wt_ready", "csr_ack"]
    + [f"mod{n}_{name}" for n in range(4) for name in ("re_valid", "re_first", "smp_ready")]
    + [f"lane{n}_valid" for n in range(4)]
)

# Every input of the top, held at 0 except for clocks and resets
INPUTS = {
    "fh_data": 64, "fh_first": 1, "fh_slot": 1, "fh_valid": 1,
    "wt_data": 64, "wt_first": 1, "wt_valid": 1,
    "sym_strobe": 1,
    "csr_req": 1, "csr_write": 1, "csr_addr": 16, "csr_wdata": 32,
    "scan_en": 1, "scan_in": 23,
}
for n in range(4):
    INPUTS[f"mod{n}_re_ready"] = 1
    INPUTS[f"mod{n}_smp_data"] = 32
    INPUTS[f"mod{n}_smp_first"] = 1
    INPUTS[f"mod{n}_smp_valid"] = 1

OTHER_OUTPUTS = {"fh_ready": 1, "wt_ready": 1, "csr_ack": 1, "csr_rdata": 32, "scan_out": 23}
for n in range(4):
    OTHER_OUTPUTS.update({
        f"mod{n}_re_data": 44, f"mod{n}_re_first": 1, f"mod{n}_re_valid": 1,
        f"mod{n}_smp_ready": 1, f"lane{n}_data": 34, f"lane{n}_valid": 1,
    })

# Times in ps
CORE_HALF = 500
DFE_HALF = 1017
REG_HALF = 10000
RESET_PS = 8 * 2 * REG_HALF
CHECK_PS = 50 * 2 * REG_HALF


def fail(reason):
    print(f"FAIL: {reason}")
    sys.exit(1)


def declare(name, width, kind):
    vector = f"[{width - 1}:0] " if width > 1 else ""
    return f"  {kind} {vector}{name};"


def write_bench(path):
    lines = ["`timescale 1ps/1ps", "module four_state_reset_tb;"]
    lines += [declare(name, width, "reg") for name, width in INPUTS.items()]
    lines += [declare(name, width, "wire") for name, width in OTHER_OUTPUTS.items()]
    lines += ["  reg core_clk = 0;", "  reg reg_clk = 0;", "  reg [3:0] dfe_clk = 0;"]
    lines += ["  reg core_rst_n = 0;", "  reg reg_rst_n = 0;", "  reg [3:0] dfe_rst_n = 0;"]
    lines += ["  integer samples = 0;", "  integer unknown = 0;", "  reg checking = 0;"]
    lines += [f"  integer first_{name} = -1;" for name in CONTROL_OUTPUTS]
    lines += [""]

    connections = [f"    .{name}({name})" for name in list(INPUTS) + list(OTHER_OUTPUTS)]
    connections += ["    .core_clk(core_clk)", "    .core_rst_n(core_rst_n)",
                    "    .reg_clk(reg_clk)", "    .reg_rst_n(reg_rst_n)"]
    connections += [f"    .dfe_clk{n}(dfe_clk[{n}])" for n in range(4)]
    connections += [f"    .dfe_rst_n{n}(dfe_rst_n[{n}])" for n in range(4)]
    lines += ["  bohol_hbf dut (", ",\n".join(connections), "  );", ""]

    # Clocks, the lane clocks at four phases
    lines += [f"  always #{CORE_HALF} core_clk = ~core_clk;",
              f"  always #{REG_HALF} reg_clk = ~reg_clk;"]
    for n in range(4):
        lines += [f"  initial begin #{137 + 251 * n}; forever #{DFE_HALF} dfe_clk[{n}] = ~dfe_clk[{n}]; end"]

    # Unknown control outputs, sampled mid-cycle of core_clk
    lines += ["", "  always @(negedge core_clk) if (checking) begin", "    samples = samples + 1;"]
    for name in CONTROL_OUTPUTS:
        lines += [f"    if ({name} !== 1'b0 && {name} !== 1'b1) begin",
                  "      unknown = unknown + 1;",
                  f"      if (first_{name} < 0) begin",
                  f"        first_{name} = $time;",
                  f"        $display(\"UNKNOWN {name} %b from %0t ps\", {name}, $time);",
                  "      end",
                  "    end"]
    lines += ["  end", ""]

    lines += ["  initial begin"]
    lines += [f"    {name} = 0;" for name in INPUTS]
    # Checking starts once every domain has entered reset
    lines += [f"    #{RESET_PS // 2};",
              "    checking = 1;",
              f"    #{RESET_PS - RESET_PS // 2};",
              "    core_rst_n = 1;", "    reg_rst_n = 1;", "    dfe_rst_n = 4'hf;",
              f"    #{CHECK_PS};",
              "    $display(\"SAMPLES %0d\", samples);",
              "    $display(\"UNKNOWN_TOTAL %0d\", unknown);",
              "    $display(\"BENCH_DONE\");",
              "    $finish;",
              "  end",
              "endmodule", ""]
    path.write_text("\n".join(lines))


def copy_rtl(files, out_dir):
    # Icarus 13 cannot parse an implication in a concurrent assertion and
    # ignores concurrent assertions in any case, so each one-line
    # 'assert property' is dropped from a copy. Anything longer stops the check.
    dropped = 0
    copies = []
    out_dir.mkdir(parents=True, exist_ok=True)
    for name in files:
        source = ROOT / name
        if not source.is_file():
            fail(f"missing RTL file {name}")
        kept = []
        for number, line in enumerate(source.read_text().splitlines(), 1):
            if re.match(r"\s*(\w+\s*:\s*)?assert\s+property\b", line):
                if not line.rstrip().endswith(");"):
                    fail(f"{name}:{number}: concurrent assertion spans lines, cannot drop it")
                dropped += 1
                kept.append("")
            else:
                kept.append(line)
        copy = out_dir / source.name
        copy.write_text("\n".join(kept) + "\n")
        copies.append(str(copy))
    return copies, dropped


def kit_cells(out_dir):
    # The kit ships RVT models only. The netlist also holds LVT and SLVT
    # cells of the same function, so renamed copies are made for them.
    stdcell = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    models = sorted(stdcell.glob("asap7sc7p5t_*_RVT_*.v"))
    if len(models) < 5 or not (stdcell / "empty.v").is_file():
        fail(f"kit cell models not found in {stdcell}")
    out_dir.mkdir(parents=True, exist_ok=True)
    files = [str(model) for model in models] + [str(stdcell / "empty.v")]
    for suffix in ("L", "SL"):
        for model in models:
            text = model.read_text().replace("_ASAP7_75t_R", f"_ASAP7_75t_{suffix}")
            copy = out_dir / model.name.replace("_RVT_", f"_{suffix}VT_")
            copy.write_text(text)
            files.append(str(copy))
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", default=[],
                        help="gate-level netlist (repeat for the top and the partition); default: the RTL")
    parser.add_argument("--design", default="designs/bohol_hbf.json")
    parser.add_argument("--out", default="build/scripts/four_state")
    args = parser.parse_args()

    out_dir = ROOT / args.out
    out_dir.mkdir(parents=True, exist_ok=True)

    if args.netlist:
        for netlist in args.netlist:
            if not Path(netlist).is_file():
                fail(f"missing netlist {netlist}")
        sources = list(args.netlist) + kit_cells(out_dir / "cells")
        sources += [str(ROOT / "sim/fakeram_256x64.v"), str(ROOT / "sim/fakeregfile_128x64.v")]
        print(f"read netlists {' '.join(args.netlist)} with the kit's cell models")
    else:
        design_file = ROOT / args.design
        if not design_file.is_file():
            fail(f"missing {args.design}")
        files = json.loads(design_file.read_text())["files"]
        sources, dropped = copy_rtl(files, out_dir / "rtl")
        sources += [str(path) for path in sorted((ROOT / "sim").glob("*.v"))]
        print(f"read {len(files)} RTL files from {args.design} and the models in sim/")
        print(f"FIGURE four_state_assertions_dropped {dropped}")

    bench = out_dir / "four_state_reset_tb.v"
    write_bench(bench)
    image = out_dir / "four_state_reset.vvp"
    image.unlink(missing_ok=True)

    compile_command = ["iverilog", "-g2012", "-gno-assertions", "-s", "four_state_reset_tb",
                       "-o", str(image), str(bench)] + sources
    try:
        result = subprocess.run(compile_command, capture_output=True, text=True, timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"iverilog did not run: {error}")
    (out_dir / "iverilog.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not image.is_file():
        errors = [line.replace(f"{out_dir}/", "") for line in (result.stdout + result.stderr).splitlines()
                  if ": error:" in line or ": syntax error" in line]
        for line in errors[:20]:
            print(line)
        fail(f"iverilog could not compile the design ({len(errors)} errors, see {out_dir}/iverilog.log)")

    try:
        result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"vvp did not run: {error}")
    log = result.stdout + result.stderr
    (out_dir / "vvp.log").write_text(log)

    samples = re.search(r"^SAMPLES (\d+)$", log, re.M)
    total = re.search(r"^UNKNOWN_TOTAL (\d+)$", log, re.M)
    if result.returncode != 0 or "BENCH_DONE" not in log or not samples or not total:
        fail(f"simulation did not finish (see {out_dir}/vvp.log)")

    unknown_lines = re.findall(r"^UNKNOWN (\w+) .*$", log, re.M)
    names = sorted(set(unknown_lines))
    for line in re.findall(r"^UNKNOWN \w+ .*$", log, re.M):
        print(line)
    print(f"FIGURE four_state_outputs_checked {len(CONTROL_OUTPUTS)}")
    print(f"FIGURE four_state_samples {samples.group(1)}")
    print(f"FIGURE four_state_unknown_samples {total.group(1)}")
    if int(samples.group(1)) == 0:
        fail("no output was sampled")
    if int(total.group(1)) != 0:
        fail(f"control outputs unknown after reset: {' '.join(names)}")
    print("PASS")


if __name__ == "__main__":
    main()
