#!/usr/bin/env python3
import argparse
import re
import sys

# A copy of the top's DEF with one register moved out of its hub region, for the floorplan
# check to fail on: the named register goes to the given place, and nothing else changes.
PLACED = re.compile(r"(\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)(\s+)(-?\d+)(\s*\))")


def main():
    parser = argparse.ArgumentParser(description="Moves one component of a DEF.")
    parser.add_argument("--name", required=True, help="regular expression for the component's name")
    parser.add_argument("--to", nargs=2, type=int, required=True, metavar=("X", "Y"), help="database units")
    parser.add_argument("base_def")
    parser.add_argument("moved_def")
    args = parser.parse_args()

    with open(args.base_def) as handle:
        lines = handle.read().split("\n")
    start = next(index for index, line in enumerate(lines) if line.startswith("COMPONENTS "))
    end = next(index for index, line in enumerate(lines) if line.startswith("END COMPONENTS"))
    name = re.compile(args.name)
    for index in range(start + 1, end):
        fields = lines[index].split()
        if len(fields) < 2 or fields[0] != "-" or not name.search(fields[1]):
            continue
        # The placement may stand on the component's line or on one of the lines that follow.
        for place in range(index, min(index + 4, end)):
            if PLACED.search(lines[place]):
                lines[place] = PLACED.sub(lambda match: f"{match.group(1)}{args.to[0]}{match.group(3)}{args.to[1]}{match.group(5)}",
                                          lines[place], count=1)
                with open(args.moved_def, "w") as handle:
                    handle.write("\n".join(lines))
                print(f"moved {fields[1]} to ({args.to[0]}, {args.to[1]})")
                return 0
        print(f"{fields[1]} has no placement")
        return 1
    print(f"no component matches {args.name}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
