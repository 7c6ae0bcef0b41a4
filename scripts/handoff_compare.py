"""Committed hand-off manifest against a rebuilt one, each difference explained"""

import argparse
import csv
import os
import re
import sys

from handoff_manifest import COLUMNS, HEADER, MANIFEST, digests

HEX = {40: re.compile(r"^[0-9a-f]{40}$"), 64: re.compile(r"^[0-9a-f]{64}$")}

# What a changed body means, by kind of file
CHANGED = {
    ".gds": "layout changed: shapes or cells differ beyond the record dates",
    ".v": "routed netlist changed: cells or connections differ",
    ".spef": "parasitics changed: wires or loads differ beyond the *DATE line",
    ".lef": "abstract changed: size, pins or obstructions differ",
    ".lib": "timing model changed",
    ".sdc": "constraints changed",
    ".csv": "skew table changed",
}


class Manifest:
    def __init__(self, path, problems):
        self.path = path
        self.commit = None
        self.runs = {}
        self.environment = set()
        self.files = {}
        try:
            with open(path, newline="") as stream:
                lines = stream.read().split("\n")
        except OSError as error:
            problems.append(f"cannot read {path}: {error.strerror}")
            return
        if lines and lines[-1] == "":
            lines.pop()
        if not lines or not lines[0].startswith(HEADER):
            problems.append(f"{path} line 1: not a manifest of scripts/handoff_manifest.py")
            return
        if len(lines) < 2 or lines[1] != ",".join(COLUMNS):
            problems.append(f"{path} line 2: columns are not {','.join(COLUMNS)}")
            return
        for number, line in enumerate(lines[2:], start=3):
            reason = self.take(next(csv.reader([line])) if line else [])
            if reason:
                problems.append(f"{path} line {number}: unparsed ({reason}): {line[:120]}")
        if self.commit is None:
            problems.append(f"{path}: no commit row")
        if not self.files:
            problems.append(f"{path}: no file row")

    def take(self, row):
        if len(row) != len(COLUMNS):
            return f"{len(row)} fields, not {len(COLUMNS)}"
        kind, name, size, whole, stamp_free, note = row
        if kind == "commit":
            if not HEX[40].match(name) or self.commit is not None:
                return "a second commit or not a commit hash"
            self.commit = (name, note)
        elif kind == "run":
            if not name or not note or name in self.runs:
                return "a run without level or note, or a second one"
            self.runs[name] = note
        elif kind in ("host", "tool"):
            if not name or not note:
                return "a host or tool row without name or value"
            self.environment.add((kind, name, note))
        elif kind == "file":
            if not name or name in self.files or not size.isdigit():
                return "no name, a second row or no size"
            if not HEX[64].match(whole) or not HEX[64].match(stamp_free):
                return "checksum is not sha256"
            self.files[name] = (int(size), whole, stamp_free)
        else:
            return f"unknown kind {kind!r}"
        return None


def folder_against_manifest(folder, manifest, every, problems):
    """Each file of the manifest on disk with its checksum; with every, no file left out"""
    for name, (size, whole, _) in sorted(manifest.files.items()):
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            if every:
                problems.append(f"{name}: missing from {folder}")
            continue
        if digests(path)[0] != whole:
            problems.append(f"{name}: the file in {folder} is not the one that its manifest lists")
    for root, _, names in os.walk(folder):
        for file_name in names:
            name = os.path.relpath(os.path.join(root, file_name), folder)
            if name != MANIFEST and name not in manifest.files:
                problems.append(f"{name}: in {folder} but not in its manifest")


def first_difference(old_lines, new_lines):
    ended = ["(end of file)\n"]
    for number in range(1, max(len(old_lines), len(new_lines)) + 1):
        old = (old_lines[number - 1:] or ended)[0]
        new = (new_lines[number - 1:] or ended)[0]
        if old != new:
            return number, old.rstrip("\n"), new.rstrip("\n")
    return None


def explain(name, committed_path, rebuilt_path):
    """(accepted, reason) for a file whose checksums differ"""
    kind = CHANGED.get(os.path.splitext(name)[1], "content changed")
    if not (os.path.isfile(committed_path) and os.path.isfile(rebuilt_path)):
        return False, kind
    with open(committed_path, errors="replace") as stream:
        old_lines = stream.readlines()
    with open(rebuilt_path, errors="replace") as stream:
        new_lines = stream.readlines()
    if old_lines and new_lines and old_lines[1:] == new_lines[1:]:
        return True, f"first line only (generator header): {old_lines[0].strip()!r} against {new_lines[0].strip()!r}"
    changed = sum(1 for old, new in zip(old_lines, new_lines) if old != new) + abs(len(old_lines) - len(new_lines))
    number, old, new = first_difference(old_lines, new_lines)
    return False, f"{kind}, {changed} lines differ, first at line {number}: {old[:100]!r} against {new[:100]!r}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--committed", required=True, help="committed hand-off folder with its manifest")
    parser.add_argument("--rebuilt", required=True, help="rebuilt hand-off folder with its manifest")
    args = parser.parse_args()

    problems = []
    committed = Manifest(os.path.join(args.committed, MANIFEST), problems)
    rebuilt = Manifest(os.path.join(args.rebuilt, MANIFEST), problems)
    if problems:
        for problem in problems:
            print(problem)
        print(f"FAIL: {len(problems)} manifest problem{'s' if len(problems) > 1 else ''}")
        return 1

    # Each folder against its own manifest. The committed folder holds only
    # the small views, the rebuilt one everything.
    folder_against_manifest(args.committed, committed, False, problems)
    folder_against_manifest(args.rebuilt, rebuilt, True, problems)

    print(f"commit: {committed.commit[0][:12]} committed, {rebuilt.commit[0][:12]} rebuilt ({rebuilt.commit[1]})")
    for level in sorted(set(committed.runs) | set(rebuilt.runs)):
        print(f"run of {level}: {committed.runs.get(level, 'none')} committed, {rebuilt.runs.get(level, 'none')} rebuilt")

    # Host and tool differences explain a changed view; they fail nothing alone
    if not committed.environment:
        print("environment: the committed manifest records no host or tool")
    for kind, name, note in sorted(committed.environment ^ rebuilt.environment):
        side = "committed" if (kind, name, note) in committed.environment else "rebuilt"
        print(f"environment differs, {side}: {kind} {name} {note}")
    if committed.environment and committed.environment == rebuilt.environment:
        print(f"environment: the same {len(rebuilt.environment)} host and tool rows")

    same = 0
    for name in sorted(set(committed.files) | set(rebuilt.files)):
        if name not in rebuilt.files:
            problems.append(f"{name}: in the committed manifest, missing from the rebuilt one")
            continue
        if name not in committed.files:
            problems.append(f"{name}: rebuilt, missing from the committed manifest")
            continue
        old, new = committed.files[name], rebuilt.files[name]
        if old[1] == new[1]:
            same += 1
        elif old[2] == new[2]:
            print(f"{name}: differs in time stamps only ({old[0]} and {new[0]} bytes)")
        else:
            accepted, reason = explain(name, os.path.join(args.committed, name), os.path.join(args.rebuilt, name))
            if accepted:
                print(f"{name}: {reason}")
            else:
                problems.append(f"{name}: {reason}")

    print(f"{same} of {len(rebuilt.files)} files identical")
    for problem in problems:
        print(problem)
    if problems:
        print(f"FAIL: {len(problems)} difference{'s' if len(problems) > 1 else ''} not explained by a time stamp or header")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
