"""Two build folders compared stage by stage, by content, up to the first stage that differs"""

import argparse
import os
import sys

from handoff_manifest import digests

# Each level's stage outputs in flow order
STAGES = [
    ("synthesis", ["1_2_yosys.v", "1_synth.odb"]),
    ("floorplan", ["2_floorplan.odb"]),
    ("global placement", ["3_3_place_gp.odb"]),
    ("detailed placement", ["3_place.odb"]),
    ("clock tree", ["4_cts.odb"]),
    ("global route", ["5_1_grt.odb"]),
    ("detailed route", ["5_2_route.odb", "5_3_fillcell.odb"]),
    ("ECO", ["5_route.odb"]),
    ("final", ["6_final.odb", "6_final.v", "6_final.spef", "6_final.gds"]),
]


def results(build, level):
    return os.path.join(build, level, "results", "asap7", level, "base")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="a build folder")
    parser.add_argument("second", help="another build folder")
    parser.add_argument("--level", action="append", help="hbf_subarray or bohol_hbf (default both)")
    args = parser.parse_args()

    problems = []
    differing = []
    for level in args.level or ["hbf_subarray", "bohol_hbf"]:
        first_difference = None
        missed = len(problems)
        for stage, names in STAGES:
            for name in names:
                paths = [os.path.join(results(build, level), name) for build in (args.first, args.second)]
                missing = [path for path in paths if not os.path.isfile(path)]
                if missing:
                    problems.append(f"{level} {stage}: {name} missing from {' and '.join(os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(path))))) for path in missing)}")
                    continue
                sums = [digests(path)[1] for path in paths]
                same = sums[0] == sums[1]
                print(f"{level:<13} {stage:<19} {name:<17} {sums[0][:16]} {sums[1][:16]} "
                      f"{'same' if same else 'DIFFERS'}")
                if not same and first_difference is None:
                    first_difference = f"{stage} ({name})"
        if first_difference:
            differing.append(f"{level} first differs at {first_difference}")
        elif len(problems) == missed:
            print(f"{level}: every stage output the same")

    for problem in problems:
        print(problem)
    for line in differing:
        print(line)
    if problems:
        print(f"FAIL: {len(problems)} stage outputs missing")
        return 1
    if differing:
        print("FAIL: the builds differ")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
