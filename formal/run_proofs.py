#!/usr/bin/env python3
"""Equivalence proofs of the mutants that the testbench cannot catch.

Each mutation is applied to a copy of its RTL file in the work folder, and the
proof's .sby file runs on a miter of the original and the copy.
"""

import argparse
import os
import pathlib
import re
import shutil
import signal
import subprocess
import sys
import time

FORMAL = pathlib.Path(__file__).resolve().parent

# Mutations as sign-off's mutants check reports them. Each edit must match
# exactly once in the copied file.
PROOFS = [
    {
        "name": "sample_first",
        "mutant": "hbf_subarray 0",
        "file": "hbf_sample_read.sv",
        "module": "hbf_sample_read",
        "edits": [
            ("      sample_first <= first_pending;\n", ""),
            ("  // Fifth word source\n",
             "  logic sample_first_stored;\n"
             "\n"
             "  always_ff @(posedge clk) begin\n"
             "    sample_first_stored <= issue ? first_pending : ~sample_first_stored;\n"
             "  end\n"
             "\n"
             "  assign sample_first = ~sample_first_stored;\n"
             "\n"
             "  // Fifth word source\n"),
        ],
    },
    # Rounding constant of c_0 reads 160 instead of 128. The number is from the
    # draw before the lane restart RTL, where the draw now numbers a caught
    # mutant 29.
    {
        "name": "farrow_rounding",
        "mutant": "hbf_subarray 29, earlier draw",
        "file": "hbf_farrow.sv",
        "module": "hbf_farrow",
        "edits": [
            ("coefficient_total[m] = sum_low[m] + sum_high[m] + 32'sd128;",
             "coefficient_total[m] = sum_low[m] + sum_high[m] + ((m == 0) ? 32'sd160 : 32'sd128);"),
        ],
    },
    {
        "name": "products_first",
        "mutant": "hbf_subarray 91",
        "file": "hbf_weighting.sv",
        "module": "hbf_weighting",
        "edits": [
            ("    if (input_valid) begin\n"
             "      products_first <= input_first;\n"
             "    end\n",
             "    products_first <= ~(input_valid ? input_first : products_first);\n"),
        ],
    },
    {
        "name": "access_gate",
        "mutant": "bohol_hbf 13",
        "file": "hbf_register_bus.sv",
        "module": "hbf_register_bus",
        "edits": [
            ("    .enable     (start),\n"
             "    .test_enable(scan_en),\n",
             "    .enable     (start),\n"
             "    .test_enable(~scan_en),\n"),
        ],
    },
    # These two mutate a port connection of hbf_sample_path. The miter connects
    # both read sides itself, and the copy only checks that the connection
    # stands in the RTL as the mutation expects.
    {
        "name": "restart_arrived",
        "mutant": "hbf_subarray 10",
        "file": "hbf_sample_path.sv",
        "module": "hbf_sample_path",
        "edits": [
            ("    .restart_arrived (out_valid & out_first),\n",
             "    .restart_arrived (out_first),\n"),
        ],
    },
    {
        "name": "restart_stuck",
        "mutant": "bohol_hbf 25",
        "file": "hbf_sample_path.sv",
        "module": "hbf_sample_path",
        "edits": [
            ("    .restart_arrived (out_valid & out_first),\n",
             "    .restart_arrived (1'b1),\n"),
        ],
    },
    {
        "name": "horner_valid",
        "mutant": "bohol_hbf 96",
        "copies": [
            {
                "file": "hbf_horner_stage.sv",
                "module": "hbf_horner_stage",
                "edits": [
                    ("    if (rst) begin\n"
                     "      mid_valid <= 1'b0;\n",
                     "    mid_valid <= in_valid;\n"
                     "    if (rst) begin\n"),
                ],
            },
            {
                "file": "hbf_farrow.sv",
                "module": "hbf_farrow",
                "edits": [
                    ("    hbf_horner_stage #(\n"
                     "      .H_BITS   (H_BITS),\n",
                     "    hbf_horner_stage_pick #(\n"
                     "      .LAST     (j == STAGES),\n"
                     "      .H_BITS   (H_BITS),\n"),
                ],
            },
        ],
    },
    {
        "name": "bank1_write",
        "mutant": "bohol_hbf 113",
        "file": "hbf_sample_write.sv",
        "module": "hbf_sample_write",
        "edits": [
            ("wen1 <= in_take & in_index[0] & in_index[1];",
             "wen1 <= in_take & in_index[0] & 1'b1;"),
        ],
    },
]


def make_mutant(proof, work, rtl):
    # A mutant drawn in one instance of a shared module needs a second copy,
    # of the parent, that uses the mutated module there alone.
    for copy in proof.get("copies", [proof]):
        text = (rtl / copy["file"]).read_text()
        header = f"module {copy['module']} "
        if text.count(header) != 1:
            raise RuntimeError(f"{copy['file']}: module header of {copy['module']} not found once")
        text = text.replace(header, f"module {copy['module']}_mutant ")
        for old, new in copy["edits"]:
            count = text.count(old)
            if count != 1:
                raise RuntimeError(f"{copy['file']}: edit text found {count} times: {old.strip()!r}")
            text = text.replace(old, new)
        target = work / (copy["module"] + "_mutant.sv")
        target.write_text(f"// Made by formal/run_proofs.py from rtl/{copy['file']} with the {proof['name']} mutation\n"
                          + text)


def run_proof(proof, out, timeout, formal, rtl):
    work = out / proof["name"]
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    make_mutant(proof, work, rtl)

    script = (formal / (proof["name"] + ".sby")).read_text()
    script = script.replace("@RTL@", str(rtl)).replace("@WORK@", str(work)).replace("@FORMAL@", str(formal))
    sby_file = work / (proof["name"] + ".sby")
    sby_file.write_text(script)

    # sby leaves its solver processes behind when it is killed, so it runs in
    # a session of its own and the whole group goes on a time-out.
    log_file = work / "sby.log"
    begin = time.monotonic()
    with open(log_file, "w") as log_stream:
        process = subprocess.Popen(["sby", "-f", sby_file.name], cwd=work, stdout=log_stream,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        try:
            process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            try:
                process.wait(timeout=30)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            log_stream.write(f"\ntime-out after {timeout} s\n")
    seconds = time.monotonic() - begin
    log = log_file.read_text()

    done = re.findall(r"DONE \((\w+), rc=(\d+)\)", log)
    if done and done[-1][0] == "PASS" and "successful proof by k-induction" in log:
        verdict = "PROVED"
    elif done and done[-1][0] == "FAIL":
        verdict = "FAILED"
    else:
        verdict = "UNDECIDED"
    depth = re.search(r"^depth\s+(\d+)", script, re.MULTILINE)
    return verdict, seconds, depth.group(1) if depth else "?"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default="build/formal", help="work folder, outside the sources")
    parser.add_argument("--timeout", type=int, default=600, help="seconds per proof")
    parser.add_argument("--formal", default=str(FORMAL), help="folder of the .sby and miter files")
    parser.add_argument("--rtl", default=str(FORMAL.parent / "rtl"), help="folder of the RTL")
    parser.add_argument("names", nargs="*", help="proofs to run, default all")
    args = parser.parse_args()

    out = pathlib.Path(args.out).resolve()
    formal = pathlib.Path(args.formal).resolve()
    rtl = pathlib.Path(args.rtl).resolve()
    selected = [proof for proof in PROOFS if not args.names or proof["name"] in args.names]
    unknown = set(args.names) - {proof["name"] for proof in PROOFS}
    if unknown or not selected:
        print(f"unknown proof: {', '.join(sorted(unknown)) or 'none selected'}")
        return 2

    failures = 0
    for proof in selected:
        try:
            verdict, seconds, depth = run_proof(proof, out, args.timeout, formal, rtl)
        except (OSError, RuntimeError) as error:
            verdict, seconds, depth = "UNDECIDED", 0.0, "?"
            print(f"{proof['name']}: {error}")
        if verdict != "PROVED":
            failures += 1
        print(f"{verdict:9s} {proof['name']:16s} mutant {proof['mutant']:16s} depth {depth:>3s} "
              f"{seconds:7.1f} s  {out / proof['name'] / 'sby.log'}")

    print(f"{len(selected) - failures} of {len(selected)} proofs PROVED")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
