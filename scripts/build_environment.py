"""The host and tool versions that a build stage ran with, one CSV row each"""

import argparse
import csv
import hashlib
import os
import platform
import re
import shutil
import subprocess
import sys

COLUMNS = ["kind", "name", "value"]


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def tree_digest(paths):
    """sha256 over the names and contents of every file under the paths"""
    digest = hashlib.sha256()
    for top in paths:
        if not os.path.exists(top):
            raise ValueError(f"{top} does not exist")
        found = [top] if os.path.isfile(top) else sorted(
            os.path.join(folder, name) for folder, _, names in os.walk(top) for name in names)
        for path in found:
            if os.path.isfile(path):
                digest.update(path.encode() + b"\0" + file_digest(path).encode() + b"\n")
    return digest.hexdigest()


def executable(name):
    """The binary behind a command, past a one-line exec wrapper"""
    path = shutil.which(name)
    if path is None:
        raise ValueError(f"{name} is not on PATH")
    with open(path, "rb") as stream:
        head = stream.read(4096)
    if head.startswith(b"#!"):
        wrapped = re.search(rb"exec\s+(/\S+)", head)
        if wrapped and os.path.isfile(wrapped.group(1).decode()):
            return wrapped.group(1).decode()
    return path


def first_line(command):
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    text = (result.stdout + result.stderr).strip()
    if result.returncode != 0 or not text:
        raise ValueError(f"{' '.join(command)} gave no version (exit {result.returncode})")
    return text.splitlines()[0].strip()


def cpu_rows():
    model = None
    flags = None
    with open("/proc/cpuinfo") as stream:
        for line in stream:
            key, _, value = line.partition(":")
            key = key.strip()
            if key == "model name" and model is None:
                model = value.strip()
            elif key == "flags" and flags is None:
                flags = " ".join(sorted(value.split()))
    if model is None or flags is None:
        raise ValueError("/proc/cpuinfo has no model name or flags")
    vector = " ".join(flag for flag in flags.split() if re.match(r"^(avx|fma|sse4|f16c)", flag))
    return [
        ["host", "cpu_model", model],
        ["host", "cpu_count", str(os.cpu_count())],
        ["host", "cpu_vector_flags", vector],
        ["host", "cpu_flags_sha256", hashlib.sha256(flags.encode()).hexdigest()],
        ["host", "kernel", platform.release()],
        ["host", "libc", " ".join(platform.libc_ver())],
    ]


def tool_rows(flow_home):
    rows = []
    versions = {
        "openroad": ["openroad", "-version"],
        "yosys": ["yosys", "-V"],
        "sta": ["sta", "-version"],
        "klayout": ["klayout", "-v"],
    }
    for name, command in versions.items():
        binary = executable(command[0])
        rows.append(["tool", name, f"{first_line(command)}; {binary} sha256 {file_digest(binary)}"])
    rows.append(["tool", "signoff", first_line(["signoff", "--version"])])
    rows.append(["tool", "python", f"{platform.python_version()}; {sys.executable}"])
    rows.append(["tool", "orfs", "Makefile, scripts and platforms/asap7 sha256 " + tree_digest(
        [os.path.join(flow_home, "Makefile"), os.path.join(flow_home, "scripts"),
         os.path.join(flow_home, "platforms", "asap7")])])
    rows.append(["tool", "signoff_sdc", "/opt/signoff/sdc.tcl sha256 " + tree_digest(["/opt/signoff/sdc.tcl"])])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        rows = cpu_rows() + tool_rows(args.flow_home)
    except (OSError, ValueError, subprocess.SubprocessError) as error:
        print(f"build_environment.py: {error}", file=sys.stderr)
        return 1
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out + ".new", "w", newline="") as stream:
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(COLUMNS)
        writer.writerows(rows)
    os.replace(args.out + ".new", args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
