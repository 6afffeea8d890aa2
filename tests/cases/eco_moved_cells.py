#!/usr/bin/env python3
import argparse
import re
import sys

# A copy of a DEF with a share of its standard cells and taps moved one placement site east,
# for the ECO comparison to fail on. Only placed cells move, and fill and blocks stay.
SITE_WIDTH = 54
PLACED = re.compile(r"(\+\s+PLACED\s+\(\s*)(-?\d+)(\s+-?\d+\s*\))")


def main():
    parser = argparse.ArgumentParser(description="Moves a share of a DEF's standard cells.")
    parser.add_argument("--share", type=float, required=True, help="percent of the cells to move")
    parser.add_argument("base_def")
    parser.add_argument("moved_def")
    args = parser.parse_args()

    with open(args.base_def) as handle:
        lines = handle.read().split("\n")
    start = next(index for index, line in enumerate(lines) if line.startswith("COMPONENTS "))
    end = next(index for index, line in enumerate(lines) if line.startswith("END COMPONENTS"))

    cells = [index for index in range(start + 1, end)
             if "_ASAP7_75t_" in lines[index] and not re.search(r"^\s*-\s+\S+\s+(FILLER|DECAP)", lines[index])]
    movable = [index for index in cells if PLACED.search(lines[index])]
    count = int(len(cells) * args.share / 100.0) + 1
    step = len(movable) / count
    for number in range(count):
        index = movable[int(number * step)]
        lines[index] = PLACED.sub(lambda match: f"{match.group(1)}{int(match.group(2)) + SITE_WIDTH}{match.group(3)}",
                                  lines[index], count=1)

    with open(args.moved_def, "w") as handle:
        handle.write("\n".join(lines))
    print(f"moved {count} of {len(cells)} standard cells and taps by {SITE_WIDTH} nm into {args.moved_def}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
