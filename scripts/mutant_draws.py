#!/usr/bin/env python3
"""Tabulates the sign-off command's mutant draws at other seeds (make mutant-draws): for each
level and seed, the caught counts of the draw over all modules and of the draw in control logic,
the verdict against the bars, and every survivor. Writes a CSV if asked. Exits 1 when a draw's
report is missing or can't be read; a draw under the bars is reported, not a failure of this
script, since the bars judge the sign-off draw only."""
import argparse
import csv
import json
import os
import re
import sys

COUNT = re.compile(r"(\d+) of (\d+) caught \(([^)]*)\)")
SURVIVOR = re.compile(r"^survivor (\d+) \((all|control)\): (.*)$")


def read_draw(folder):
    with open(os.path.join(folder, "report.json")) as handle:
        mutants = json.load(handle)["checks"]["mutants"]
    counts = {}
    for item in mutants["items"]:
        found = COUNT.search(item["text"])
        if found is None:
            raise ValueError(f"unread item {item['name']}: {item['text'][:80]}")
        counts[item["name"]] = (int(found.group(1)), int(found.group(2)), found.group(3))
    if set(counts) != {"all", "control"}:
        raise ValueError(f"items {sorted(counts)}, expected all and control")
    survivors = []
    for note in mutants.get("notes", []):
        found = SURVIVOR.match(note)
        if found:
            survivors.append((int(found.group(1)), found.group(2), found.group(3)))
    return mutants["status"], counts, survivors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", required=True, help="folder holding LEVEL.sSEED/ of each draw")
    parser.add_argument("--levels", nargs="+", default=["aex_agent", "aex_checker", "aex_top"])
    parser.add_argument("--seeds", nargs="+", type=int, default=[1, 2, 3, 4])
    parser.add_argument("--csv", help="write one row per draw and survivor")
    arguments = parser.parse_args()
    rows = []
    faults = 0
    for level in arguments.levels:
        for seed in arguments.seeds:
            folder = os.path.join(arguments.root, f"{level}.s{seed}")
            try:
                status, counts, survivors = read_draw(folder)
            except (OSError, ValueError, KeyError) as error:
                print(f"{level} seed {seed}: MUTANT DRAW UNREAD ({error})")
                faults += 1
                continue
            caught_all, drawn_all, note_all = counts["all"]
            caught_control, drawn_control, note_control = counts["control"]
            print(f"{level} seed {seed}: {status.upper()} all {caught_all}/{drawn_all} ({note_all}); "
                  f"control {caught_control}/{drawn_control} ({note_control}); {len(survivors)} survivors")
            for number, draw, text in survivors:
                print(f"  survivor {number} ({draw}): {text}")
                rows.append([level, seed, status, caught_all, drawn_all, caught_control, drawn_control, number, draw,
                             text])
            if not survivors:
                rows.append([level, seed, status, caught_all, drawn_all, caught_control, drawn_control, "", "", ""])
    if arguments.csv:
        with open(arguments.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["level", "seed", "verdict", "caught all", "drawn all", "caught control",
                             "drawn control", "survivor", "draw", "change"])
            writer.writerows(rows)
    if faults:
        print(f"MUTANT DRAWS FAIL: {faults} draws unread")
        return 1
    print(f"MUTANT DRAWS READ: {len(arguments.levels) * len(arguments.seeds)} draws")
    return 0


if __name__ == "__main__":
    sys.exit(main())
