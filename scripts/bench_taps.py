#!/usr/bin/env python3
"""Run a testbench with the partitions built at another TAPS.

Sign-off simulates the design as configured, with TAPS 4. The interface
allows TAPS 4 to 8, and the lane restart, the delay-line zero rule and the
interpolator depend on it. This script builds a bench with Verilator for
each TAPS asked for: it copies rtl/hbf_subarray.sv with its TAPS default
changed into the output folder and runs the named tests. The top's bench
(--bench top) gets the same TAPS as a parameter. The partition's own bench
(--bench partition) drives hbf_subarray alone and has no TAPS of its own.
A test passes only when it prints one BENCH line, BENCH PASS, with no error
or failed assertion and exit code 0; a build failure, a missing line, a
time-out or any other ending is a failure.

    scripts/bench_taps.py --taps 5 6 7 8 --out build/bench_taps
    scripts/bench_taps.py --bench partition --taps 8 --out build/bench_partition
"""
import argparse
import json
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
BENCHES = {
    "top": {"design": "designs/bohol_hbf.json", "top": "bohol_hbf_tb", "files": None,
            "tests": ["dfe_reset", "core_reset", "reg_reset", "vectors", "delay_range"]},
    "partition": {"design": "designs/hbf_subarray.json", "top": "hbf_subarray_tb",
                  "files": ["tb/hbf_subarray_tb.sv"], "tests": ["registers", "reset"]},
}
TAPS_LINE = re.compile(r"parameter\s+int\s+TAPS\s*=\s*4\b")


def build(taps, out, design, bench, jobs):
    """Verilate the bench for one TAPS; return the binary's path."""
    folder = out / f"taps{taps}"
    folder.mkdir(parents=True, exist_ok=True)
    source = (ROOT / "rtl/hbf_subarray.sv").read_text()
    if len(TAPS_LINE.findall(source)) != 1:
        raise SystemExit("bench_taps: rtl/hbf_subarray.sv has no single 'parameter int TAPS = 4'")
    (folder / "hbf_subarray.sv").write_text(TAPS_LINE.sub(f"parameter int TAPS = {taps}", source))
    files = []
    for name in design["files"]:
        files.append(str(folder / "hbf_subarray.sv") if name == "rtl/hbf_subarray.sv" else str(ROOT / name))
    files += [str(ROOT / name) for name in (bench["files"] or design["bench"]["files"])]
    models = sorted(str(p) for p in (ROOT / "sim").glob("*.v"))
    parameters = [f"-GTAPS={taps}"] if bench["files"] is None else []
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", bench["top"]] + parameters + [
               "-Mdir", str(folder / "obj"), "-o", "tb"] + models + files
    log = folder / "build.log"
    with log.open("w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    binary = folder / "obj" / "tb"
    if result.returncode != 0 or not binary.exists():
        return None
    return binary


def run(binary, taps, test, out, timeout):
    """Run one test; return (verdict, the line that decides it)."""
    log = out / f"taps{taps}" / f"{test}.log"
    try:
        result = subprocess.run([str(binary), f"+test={test}"], cwd=ROOT, capture_output=True,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        log.write_text("time-out\n")
        return "FAIL", f"time-out after {timeout} s"
    log.write_text(result.stdout + result.stderr)
    verdicts = [line.strip() for line in result.stdout.splitlines()
                if line.strip() in ("BENCH PASS", "BENCH FAIL")]
    errors = [line.strip() for line in (result.stdout + result.stderr).splitlines()
              if line.startswith("%Error") or "Assertion failed" in line]
    if errors:
        return "FAIL", errors[0]
    if result.returncode != 0:
        return "FAIL", f"exit code {result.returncode}"
    if verdicts != ["BENCH PASS"]:
        failures = [line.strip() for line in result.stdout.splitlines() if line.startswith("ERROR")]
        return "FAIL", failures[0] if failures else verdicts[-1] if verdicts else "no BENCH line"
    return "PASS", verdicts[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--bench", choices=sorted(BENCHES), default="top")
    parser.add_argument("--taps", type=int, nargs="+", default=[5, 6, 7, 8])
    parser.add_argument("--tests", nargs="+")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build/bench_taps")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    bench = BENCHES[args.bench]
    tests = args.tests or bench["tests"]
    design = json.loads((ROOT / bench["design"]).read_text())
    for taps in args.taps:
        if not 4 <= taps <= 8 or not (ROOT / f"tests/cases/lane_vectors_taps{taps}.hex").exists():
            raise SystemExit(f"bench_taps: TAPS {taps} is outside 4 to 8 or has no lane vectors")
    args.out.mkdir(parents=True, exist_ok=True)
    rows = []
    for taps in args.taps:
        start = time.time()
        binary = build(taps, args.out.resolve(), design, bench, args.jobs)
        if binary is None:
            rows.append((taps, "(build)", "FAIL", f"see {args.out}/taps{taps}/build.log"))
            continue
        for test in tests:
            verdict, last = run(binary, taps, test, args.out.resolve(), args.timeout)
            rows.append((taps, test, verdict, last))
        print(f"TAPS {taps}: built and ran in {time.time() - start:.0f} s", flush=True)
    failed = [row for row in rows if row[2] != "PASS"]
    report = ["taps,test,verdict,line"] + [f"{t},{n},{v},{l}" for t, n, v, l in rows]
    (args.out / "bench_taps.csv").write_text("\n".join(report) + "\n")
    for taps, test, verdict, last in rows:
        print(f"TAPS {taps} {test:12s} {verdict}" + ("" if verdict == "PASS" else f"  ({last})"))
    print(f"bench_taps: {'FAIL' if failed else 'PASS'}: {len(rows) - len(failed)} of {len(rows)} passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
