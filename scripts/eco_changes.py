#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

LIMIT_PCT = 5.0
FILL_PREFIXES = ("FILLER", "DECAP")
CELL_MARK = "_ASAP7_75t_"


class DefError(Exception):
    pass


def section(text, name, path):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END\s+{name}\b", text, re.S | re.M)
    if not match:
        raise DefError(f"{path}: no complete {name} section")
    statements = [s.strip() for s in match.group(2).split(";") if s.strip()]
    if len(statements) != int(match.group(1)):
        raise DefError(f"{path}: {name} declares {match.group(1)} entries and holds {len(statements)}")
    return statements


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}")

    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not die:
        raise DefError(f"{path}: no DIEAREA rectangle")
    die = tuple(int(value) for value in die.groups())

    components = {}
    for statement in section(text, "COMPONENTS", path):
        tokens = statement.split()
        if len(tokens) < 3 or tokens[0] != "-":
            raise DefError(f"{path}: component not understood: {statement[:80]}")
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if place:
            location = (int(place.group(2)), int(place.group(3)), place.group(4))
        elif re.search(r"\+\s+UNPLACED\b", statement):
            location = None
        else:
            raise DefError(f"{path}: component without placement: {statement[:80]}")
        components[tokens[1]] = (tokens[2], location)

    pins = {}
    for statement in section(text, "PINS", path):
        tokens = statement.split()
        if len(tokens) < 2 or tokens[0] != "-":
            raise DefError(f"{path}: pin not understood: {statement[:80]}")
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", statement)
        places = re.findall(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        pins[tokens[1]] = (tuple(layers), tuple(places))
    return die, components, pins


def kind(master):
    if master.startswith(FILL_PREFIXES):
        return "fill"
    if CELL_MARK in master:
        return "cell"
    return "partition"


def side(die, place):
    if not place:
        return "none"
    x, y = int(place[0][0]), int(place[0][1])
    x_low, y_low, x_high, y_high = die
    distances = {"west": x - x_low, "east": x_high - x, "south": y - y_low, "north": y_high - y}
    return min(distances, key=distances.get)


def compare(level, base_path, eco_path, movable_pins):
    base_die, base, base_pins = read_def(base_path)
    eco_die, eco, eco_pins = read_def(eco_path)

    changes = {kind_name: {"added": [], "removed": [], "resized": [], "moved": []}
               for kind_name in ("cell", "fill", "partition")}
    for name, (master, location) in base.items():
        if name not in eco:
            changes[kind(master)]["removed"].append(name)
        elif eco[name][0] != master:
            changes[kind(master)]["resized"].append(name)
        elif eco[name][1] != location:
            changes[kind(master)]["moved"].append(name)
    for name, (master, _) in eco.items():
        if name not in base:
            changes[kind(master)]["added"].append(name)

    base_cells = sum(1 for master, _ in base.values() if kind(master) == "cell")
    if base_cells == 0:
        raise DefError(f"{base_path}: no standard cell")
    cells = changes["cell"]
    changed = sum(len(names) for names in cells.values())
    share = 100.0 * changed / base_cells

    print(f"{level}: {base_cells} cells in the base (standard cells and taps, without fill)")
    for change in ("added", "removed", "resized", "moved"):
        names = sorted(cells[change])
        listed = ", ".join(names[:8]) + (", ..." if len(names) > 8 else "")
        print(f"  {change:8s} {len(names):6d}" + (f"  {listed}" if names else ""))
    print(f"  changed  {changed:6d}  {share:.2f}% of the base's cells, limit {LIMIT_PCT:.0f}%")
    print("  fill     " + ", ".join(f"{change} {len(names)}" for change, names in changes["fill"].items()))
    print("  partitions " + ", ".join(f"{change} {len(names)}" for change, names in changes["partition"].items()))

    moved_pins = sorted(name for name in base_pins if name in eco_pins and base_pins[name] != eco_pins[name])
    sides = {}
    for name in moved_pins:
        key = (side(base_die, base_pins[name][1]), side(eco_die, eco_pins[name][1]))
        sides[key] = sides.get(key, 0) + 1
    pin_sides = ", ".join(f"{count} from {old} to {new}" for (old, new), count in sorted(sides.items()))
    added_pins = sorted(set(eco_pins) - set(base_pins))
    removed_pins = sorted(set(base_pins) - set(eco_pins))
    print(f"  pins     moved {len(moved_pins)} ({pin_sides or 'none'}), added {len(added_pins)}, removed {len(removed_pins)}")
    print(f"  die      {'unchanged' if base_die == eco_die else f'{base_die} to {eco_die}'}")

    faults = []
    fixed_moved = [name for name in moved_pins if not any(fnmatch.fnmatchcase(name, pattern) for pattern in movable_pins)]
    if fixed_moved:
        faults.append(f"{len(fixed_moved)} pins moved that the ECO does not move: {', '.join(fixed_moved[:8])}")
    if added_pins or removed_pins:
        faults.append(f"pins added ({len(added_pins)}) or removed ({len(removed_pins)})")
    if base_die != eco_die:
        faults.append("the die changed")
    if share > LIMIT_PCT:
        faults.append(f"{share:.2f}% of the cells changed")
    if any(changes["partition"].values()):
        faults.append("a partition was added, removed, resized or moved")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Cells and pins that an ECO changed, from the final DEFs.")
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "BASE_DEF", "ECO_DEF"))
    parser.add_argument("--movable-pins", nargs="*", default=[], metavar="PATTERN",
                        help="pins that the ECO may move; any other pin must keep its shapes")
    args = parser.parse_args()

    failed = False
    for level, base_path, eco_path in args.level:
        try:
            faults = compare(level, base_path, eco_path, args.movable_pins)
        except DefError as error:
            print(f"ECO CHANGES FAIL {level}: {error}")
            failed = True
            continue
        for fault in faults:
            print(f"ECO CHANGES FAIL {level}: {fault}")
        failed = failed or bool(faults)
    print("ECO CHANGES FAIL" if failed else "ECO CHANGES PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
