#!/usr/bin/env python3
import argparse
import csv
import json
import math
import re
import sys
import tomllib
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[1]
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
KINDS = ("registers", "clock gates", "clock tree", "macros", "combinational", "fill/tap")
FLAT = "flat logic"
ALLOWANCE = "macro allowance"
TOLERANCE = 0.001

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
FILL_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FILL_INSTANCE = re.compile(r"^(FILLER_|TAP_|PHY_EDGE_)")
REGISTER_CELL = re.compile(r"^(DFF|SDF|ASYNC)")
CLOCK_GATE_CELL = re.compile(r"^ICG")
# Names given by the tree builder, and by our clock balance step at the top
CLOCK_TREE_INSTANCE = re.compile(r"^(clkbuf_|clkload|checker_clock_delay)")
INDEX = re.compile(r"\[\d+\]")


class PowerError(Exception):
    pass


def unit_of(instance, kind):
    parts = instance.split(".")
    if len(parts) == 1:
        return instance if kind == "macros" else FLAT
    unit = INDEX.sub("[*]", parts[0])

    # A generate block keeps its next level, unless that is the cell itself
    if unit != parts[0] and len(parts) > 2:
        unit += "." + INDEX.sub("[*]", parts[1])
    return unit


def kind_of(instance, cell):
    if not STANDARD_CELL.search(cell):
        return "macros"
    if FILL_CELL.match(cell) or FILL_INSTANCE.match(instance):
        return "fill/tap"
    if REGISTER_CELL.match(cell):
        return "registers"
    if CLOCK_GATE_CELL.match(cell):
        return "clock gates"
    if CLOCK_TREE_INSTANCE.match(instance):
        return "clock tree"
    return "combinational"


def read_report(path):
    if not path.is_file():
        raise PowerError(f"{path} is missing")
    try:
        figures = json.loads(path.read_text())["figures"]
        report = {name: float(figures[name]) for name in ("power_mw", "macro_power_mw")}
    except (ValueError, KeyError, TypeError) as error:
        raise PowerError(f"{path} has no power_mw and macro_power_mw figures ({error})")
    for name in ("sequential_power_mw", "clock_power_mw"):
        if isinstance(figures.get(name), (int, float)):
            report[name] = float(figures[name])
    return report


def read_instances(path):
    if not path.is_file():
        raise PowerError(f"{path} is missing")
    with path.open(newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, [])
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise PowerError(f"{path} lacks the column {', '.join(missing)}")
        position = {column: header.index(column) for column in COLUMNS}

        rows = []
        for row in reader:
            line = reader.line_num
            if len(row) != len(header):
                raise PowerError(f"{path} line {line} has {len(row)} fields, not {len(header)}")
            try:
                internal, switching, leakage, total = (float(row[position[column]]) for column in COLUMNS[2:])
            except ValueError:
                raise PowerError(f"{path} line {line} has a value that is not a number")
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                raise PowerError(f"{path} line {line} has a power that is not finite")

            # A value cut short still parses, so each total is held to its parts
            if abs(total - internal - switching - leakage) > 1e-4 * abs(total) + 1e-15:
                raise PowerError(f"{path} line {line} has a total that is not the sum of its parts")
            rows.append((row[position["instance"]], row[position["cell"]], total * 1000.0))
    if not rows:
        raise PowerError(f"{path} has no instances")
    return rows


def macro_budget(run, level, cell):
    limits = REPOSITORY / "signoff" / f"{level}.limits.toml"
    if limits.is_file():
        try:
            with limits.open("rb") as handle:
                allowed = tomllib.load(handle).get("power", {}).get("macro_mw", {})
        except tomllib.TOMLDecodeError as error:
            raise PowerError(f"{limits} does not parse ({error})")
        if cell in allowed:
            return float(allowed[cell]), "the limits"
    partition = run / cell / "report.json"
    if partition.is_file():
        return read_report(partition)["power_mw"], "the partitions' own runs"
    return None, None


def load_level(run, level):
    folder = run / level
    report = read_report(folder / "report.json")
    rows = read_instances(folder / "power" / "instances.tsv")

    groups = {}
    macros = {}
    for instance, cell, power in rows:
        kind = kind_of(instance, cell)
        key = (unit_of(instance, kind), kind)
        count, total = groups.get(key, (0, 0.0))
        groups[key] = (count + 1, total + power)
        if kind == "macros":
            macros[cell] = macros.get(cell, 0) + 1

    # MACRO ALLOWANCE
    macro_rows = sum(total for (unit, kind), (count, total) in groups.items() if kind == "macros")
    allowance = report["macro_power_mw"] - macro_rows
    table_total = sum(total for count, total in groups.values()) + allowance
    if abs(table_total - report["power_mw"]) > TOLERANCE * report["power_mw"]:
        raise PowerError(f"{level}: the table sums to {table_total:.3f} mW with the macro allowance, "
                         f"against {report['power_mw']:.3f} mW in report.json")

    # KIND CHECKS
    # A register or tree buffer under a new name would land in the wrong kind, which the
    # report's own sequential and clock figures show.
    for figure, kinds in (("sequential_power_mw", ("registers",)), ("clock_power_mw", ("clock tree", "clock gates"))):
        if figure not in report:
            continue
        grouped = sum(total for (unit, kind), (count, total) in groups.items() if kind in kinds)
        if abs(grouped - report[figure]) > TOLERANCE * report["power_mw"]:
            print(f"POWER GROUPS WARNING: {level}: {' and '.join(kinds)} sum to {grouped:.3f} mW, "
                  f"against {figure} {report[figure]:.3f} mW", file=sys.stderr)

    shares = []
    expected = 0.0
    sources = set()
    for cell, count in sorted(macros.items()):
        budget, source = macro_budget(run, level, cell)
        if budget is None:
            continue
        shares.append(f"{count} x {cell} at {budget:.3f} mW")
        expected += count * budget
        sources.add(source)
    note = ""
    if abs(expected - allowance) <= TOLERANCE * report["power_mw"]:
        if shares:
            listed = ", ".join(shares[:-1]) + " and " + shares[-1] if len(shares) > 1 else shares[0]
            note = f"The macro allowance of {allowance:.3f} mW is {listed}, from {' and '.join(sorted(sources))}."
    else:
        note = "The macro allowance is not matched by the limits or the partitions' own runs."
        print(f"POWER GROUPS WARNING: {level}: macro allowance {allowance:.3f} mW, "
              f"expected {expected:.3f} mW", file=sys.stderr)

    return {"groups": groups, "allowance": (sum(macros.values()), allowance),
            "total": table_total, "report": report["power_mw"], "note": note}


def find_levels(run, chosen):
    if not run.is_dir():
        raise PowerError(f"{run} is not a folder")
    if chosen:
        return chosen
    levels = sorted(folder.name for folder in run.iterdir()
                    if (folder / "report.json").exists() or (folder / "power").exists())
    if not levels:
        raise PowerError(f"{run} holds no level with report.json or power/instances.tsv")
    return levels


def ordered(keys):
    return sorted(keys, key=lambda key: (key[0] == FLAT, key[0], KINDS.index(key[1])))


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    return lines


def heading(text):
    return [text, "=" * len(text), ""]


def level_table(level, data):
    rows = []
    for key in ordered(data["groups"]):
        count, total = data["groups"][key]
        per_cell = f"{total * 1000.0 / count:.2f}" if key[1] == "registers" else ""
        rows.append([key[0], key[1], count, f"{total:.3f}", per_cell])
    macro_count, allowance = data["allowance"]
    rows.append([ALLOWANCE, "macros", macro_count, f"{allowance:.3f}", ""])
    rows.append(["total", "", sum(count for count, total in data["groups"].values()), f"{data['total']:.3f}", ""])

    title = f"{level} power by unit and kind ({data['report']:.3f} mW in report.json)"
    lines = heading(level)
    lines += list_table(title, ["unit", "kind", "count", "mW", "uW per cell"], rows)
    return lines + ["", data["note"], ""] if data["note"] else lines + [""]


def compare_table(level, before, after):
    rows = []
    for key in ordered(set(before["groups"]) | set(after["groups"])):
        count_before, power_before = before["groups"].get(key, (0, 0.0))
        count_after, power_after = after["groups"].get(key, (0, 0.0))
        rows.append([key[0], key[1], count_before, count_after,
                     f"{power_before:.3f}", f"{power_after:.3f}", f"{power_after - power_before:+.3f}"])
    (count_before, power_before), (count_after, power_after) = before["allowance"], after["allowance"]
    rows.append([ALLOWANCE, "macros", count_before, count_after,
                 f"{power_before:.3f}", f"{power_after:.3f}", f"{power_after - power_before:+.3f}"])
    rows.append(["total", "", sum(count for count, total in before["groups"].values()),
                 sum(count for count, total in after["groups"].values()),
                 f"{before['total']:.3f}", f"{after['total']:.3f}", f"{after['total'] - before['total']:+.3f}"])

    header = ["unit", "kind", "count before", "count after", "mW before", "mW after", "change mW"]
    lines = heading(level)
    return lines + list_table(f"{level} power before and after", header, rows) + [""]


def main():
    parser = argparse.ArgumentParser(description="Groups a sign-off run's power tables by unit and kind.")
    parser.add_argument("run", nargs="?", type=Path, help="sign-off run folder holding one folder per level")
    parser.add_argument("--compare", nargs=2, type=Path, metavar=("BEFORE_DIR", "AFTER_DIR"))
    parser.add_argument("--level", action="append", default=[], help="level to report (all by default)")
    args = parser.parse_args()
    if (args.run is None) == (args.compare is None):
        parser.error("give either a run folder or --compare BEFORE_DIR AFTER_DIR")

    try:
        lines = []
        if args.compare:
            before_run, after_run = args.compare
            find_levels(after_run, args.level)
            for level in find_levels(before_run, args.level):
                lines += compare_table(level, load_level(before_run, level), load_level(after_run, level))
        else:
            for level in find_levels(args.run, args.level):
                lines += level_table(level, load_level(args.run, level))
    except PowerError as error:
        print(f"POWER GROUPS FAIL: {error}", file=sys.stderr)
        return 1

    print("\n".join(lines).rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
