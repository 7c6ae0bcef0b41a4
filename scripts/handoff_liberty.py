"""Hand-off copy of a timing model: a header line, and each pin's timing groups in a fixed order"""

import argparse
import re
import sys

# write_timing_model lists a pin's timing groups in a different order from
# one session to the next, so two models of the same layout differ as text.
# The groups are sorted by their text, which leaves every arc as it was.
GROUP_START = re.compile(r"^(\s*)timing\(\) \{\s*$")


def ordered(lines):
    """The lines with each run of sibling timing groups sorted"""
    out = []
    index = 0
    while index < len(lines):
        start = GROUP_START.match(lines[index])
        if not start:
            out.append(lines[index])
            index += 1
            continue

        # Sibling groups at this indent, up to the parent's closing brace
        indent = start.group(1)
        groups = []
        while index < len(lines) and GROUP_START.match(lines[index]) \
                and GROUP_START.match(lines[index]).group(1) == indent:
            end = index + 1
            while end < len(lines) and lines[end].rstrip("\n") != indent + "}":
                end += 1
            if end == len(lines):
                raise ValueError(f"timing group at line {index + 1} has no closing brace")
            groups.append(lines[index:end + 1])
            index = end + 1
        for group in sorted(groups, key="".join):
            out.extend(group)
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--header", required=True, help="text of the first line's comment")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    try:
        with open(args.source) as stream:
            lines = stream.readlines()
        start = next((number for number, line in enumerate(lines) if line.startswith("library (")), None)
        head = "".join(lines[:start or 0]).strip()
        if start is None or (head and not (head.startswith("/*") and head.endswith("*/"))):
            raise ValueError(f"{args.source} does not start with a library group after its comment")
        result = ordered(lines)
        if sorted(result) != sorted(lines):
            raise ValueError("sorting changed the lines of the model")
        with open(args.target, "w") as stream:
            stream.write(f"/* {args.header} */\n")
            stream.writelines(result)
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
