#!/usr/bin/env python3
# Writes a partition's budget view: its timing view at one corner, with the arcs of every
# functional port replaced by constants taken from the port budgets of its func constraints.
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from port_budgets import SDC_DELAY, SDC_PERIOD, SDC_UNCERTAINTY, read_budgets  # noqa: E402

USAGE = "budget_views.py --lib IN.lib --sdc P_func.sdc --clock P_clock_CORNER.txt --out OUT.lib [--untimed PORT ...] [--real NAME ...] [--early NAME ...] [--derate LATE EARLY]"

SCAN = re.compile(r"(scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\])")
CLOCK_LINE = re.compile(r"(\S+) mean_insertion_ps (-?\d+(?:\.\d+)?) sinks (\d+)")
SDC_CLOCK = re.compile(r"-clock \[get_clocks \{(\S+)\}\]")
SDC_DERATE = re.compile(r"set_timing_derate((?: -(?:cell_delay|cell_check|net_delay))*) -(early|late) ([\d.]+)\s*$")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")

CHECK_TABLES = ("rise_constraint", "fall_constraint")
DELAY_TABLES = ("cell_rise", "cell_fall")


class Problem(Exception):
    pass


# LIBERTY
# A group keeps the span of its header and body, its simple attributes and its children,
# so that a table can be rewritten in place and every other byte copied.
class Group:
    def __init__(self, kind, name, start):
        self.kind = kind
        self.name = name
        self.start = start
        self.end = None
        self.attributes = {}
        self.complex = []
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|//[^\n]*|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            raise Problem(f"Liberty character {position}: no token at {text[position:position + 40]!r}")
        token = match.group()
        if not (token.isspace() or token == "\\\n" or token.startswith("/*") or token.startswith("//")):
            yield token, match.start(), match.end()
        position = match.end()


def parse_liberty(text):
    stream = list(tokens(text))
    root = Group("root", None, 0)
    stack = [root]
    index = 0
    while index < len(stream):
        token, start, end = stream[index]
        if token == "}":
            if len(stack) == 1:
                raise Problem(f"Liberty character {start}: unbalanced closing brace")
            stack.pop().end = end
            index += 1
            continue
        if index + 1 >= len(stream):
            raise Problem(f"Liberty character {start}: statement {token!r} stops at the end of the file")
        following = stream[index + 1][0]
        if following == ":":
            value = []
            index += 2
            while index < len(stream) and stream[index][0] not in (";", "}"):
                value.append(stream[index][0])
                index += 1
            if index < len(stream) and stream[index][0] == ";":
                index += 1
            stack[-1].attributes[token] = " ".join(value).strip('"')
            continue
        if following != "(":
            raise Problem(f"Liberty character {start}: {token!r} is neither an attribute nor a group")
        arguments = []
        index += 2
        while index < len(stream) and stream[index][0] != ")":
            if stream[index][0] != ",":
                arguments.append(stream[index])
            index += 1
        if index >= len(stream):
            raise Problem(f"Liberty character {start}: {token}( has no closing parenthesis")
        close = stream[index][2]
        index += 1
        if index < len(stream) and stream[index][0] == "{":
            name = arguments[0][0].strip('"') if arguments else None
            group = Group(token, name, start)
            stack[-1].children.append(group)
            stack.append(group)
            index += 1
            continue
        stack[-1].complex.append((token, arguments, start, close))
        if index < len(stream) and stream[index][0] == ";":
            index += 1
    if len(stack) != 1:
        raise Problem(f"Liberty group {stack[-1].kind}({stack[-1].name}) is never closed")
    return root


# INPUTS
def read_clock(path):
    lines = [line for line in path.read_text().splitlines() if line.strip()]
    if len(lines) != 1:
        raise Problem(f"{path}: expected one line, found {len(lines)}")
    match = CLOCK_LINE.fullmatch(lines[0].strip())
    if match is None:
        raise Problem(f"{path}: line does not parse: {lines[0].strip()[:100]}")
    return match.group(1), float(match.group(2))


def read_constraints(path):
    problems = []
    clocks = set()
    seen = {}
    directions = {}
    derates = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        command = words[0]
        if command in ("set_input_delay", "set_output_delay"):
            match = SDC_DELAY.match(line)
            clock = SDC_CLOCK.search(line)
            if match is None or clock is None:
                problems.append(f"{path}: line {number} does not parse: {line.strip()[:120]}")
                continue
            clocks.add(clock.group(1))
            direction, _, side, ports = match.groups()
            for port in ports.split():
                if directions.setdefault(port, direction) != direction:
                    problems.append(f"{path}: line {number} gives {port} an {direction} delay beside an {directions[port]} delay")
                if (port, side) in seen:
                    problems.append(f"{path}: line {number} gives {port} a second {side} budget (first at line {seen[(port, side)]})")
                seen[(port, side)] = number
        elif command == "create_clock" and not SDC_PERIOD.match(line):
            problems.append(f"{path}: line {number} does not parse: {line.strip()[:120]}")
        elif command == "set_clock_uncertainty" and not SDC_UNCERTAINTY.match(line):
            problems.append(f"{path}: line {number} does not parse: {line.strip()[:120]}")
        elif command == "set_timing_derate" and "[" not in line:
            match = SDC_DERATE.match(line)
            if match is None:
                problems.append(f"{path}: line {number} does not parse: {line.strip()[:120]}")
            elif not match.group(1) or "-cell_delay" in match.group(1):
                derates[match.group(2)] = float(match.group(3))
    budgets, clock = read_budgets(path, problems)
    if len(clocks) > 1:
        problems.append(f"{path}: port budgets name the clocks {' '.join(sorted(clocks))}, expected one")
    if problems:
        raise Problem("\n".join(problems))
    return budgets, directions, derates, clock, clocks.pop() if clocks else None


def expand(names):
    ports = set()
    for name in names:
        match = re.fullmatch(r"(\S+)\[(\d+):(\d+)\]", name)
        if match is None:
            ports.add(name)
            continue
        low, high = sorted((int(match.group(2)), int(match.group(3))))
        ports.update(f"{match.group(1)}[{index}]" for index in range(low, high + 1))
    return ports


# ARCS
def timing_type(timing):
    return timing.attributes.get("timing_type", "combinational")


def rewrite_table(text, table, value, edits, label):
    rows = [entry for entry in table.complex if entry[0] == "values"]
    if len(rows) != 1:
        raise Problem(f"{label}: {table.kind} holds {len(rows)} values attributes, expected one")
    arguments = rows[0][1]
    if not arguments:
        raise Problem(f"{label}: {table.kind} has an empty values attribute")
    constant = f"{value:.2f}"
    for _, row_start, row_end in arguments:
        edits.append((row_start, row_end, NUMBER.sub(constant, text[row_start:row_end])))


def plan_edits(text, cell, budgets, directions, clock_name, figures, untimed, real=(), early_only=()):
    late_cycle, hold_uncertainty, insertion, late_derate, early_derate = figures
    edits = []
    values = {}
    problems = []
    pins = {}
    for group in cell.children:
        members = group.find("pin") if group.kind == "bus" else [group] if group.kind == "pin" else []
        for pin in members:
            direction = pin.attributes.get("direction", group.attributes.get("direction"))
            pins[pin.name] = (pin, direction)

    for port in budgets:
        if port not in pins and not SCAN.fullmatch(port):
            problems.append(f"{port} has a budget but no pin in the view")
    for port in untimed:
        if port not in pins:
            problems.append(f"{port} is named untimed but has no pin in the view")

    bases = {re.sub(r"\[\d+\]$", "", name) for name in pins}
    for base in real:
        if base not in bases:
            problems.append(f"{base} is named real but has no pin in the view")
    for base in early_only:
        if base not in bases:
            problems.append(f"{base} is named early but has no pin in the view")
        if base in real:
            problems.append(f"{base} is named both real and early")
    for name, (pin, direction) in sorted(pins.items()):
        timings = pin.find("timing")
        if SCAN.fullmatch(name) or pin.attributes.get("clock") == "true" or direction not in ("input", "output"):
            continue
        # A crossing between two partitions keeps the real arcs at both ends: with both
        # partitions' budgets the top would be left only what the two budgets leave over,
        # which each partition's own margins take from it twice.
        if re.sub(r"\[\d+\]$", "", name) in real:
            continue
        if name in directions and directions[name] != direction:
            problems.append(f"{direction} {name} has an {directions[name]} delay in the constraints")
            continue
        budget = budgets.get(name, {})
        if "max" not in budget or "min" not in budget:
            missing = " and ".join(side for side in ("max", "min") if side not in budget)
            problems.append(f"{direction} {name} has no {missing} budget in the constraints")
            continue
        if name in untimed:
            if timings:
                problems.append(f"{name} is named untimed but has {len(timings)} timing arcs in the view")
            continue
        if not timings:
            problems.append(f"{direction} {name} has a budget but no timing arc in the view (name it with --untimed if no path reaches it)")
            continue
        others = [timing for timing in timings if timing.attributes.get("related_pin") != clock_name]
        if others:
            problems.append(f"{name}: {len(others)} arcs are not related to {clock_name}, which a budget can't stand for")
            continue
        kinds = sorted(timing_type(timing) for timing in timings)

        if direction == "input" and re.sub(r"\[\d+\]$", "", name) in early_only:
            problems.append(f"input {name} is named early, which only an output can be")
            continue
        if direction == "input":
            # Setup and hold at the pin, from its budget and the mean clock arrival
            setup = late_cycle - insertion - budget["max"]
            hold = insertion + budget["min"] - hold_uncertainty
            if kinds != ["hold_rising", "setup_rising"]:
                problems.append(f"input {name} has the arcs {' '.join(kinds)}, expected one setup_rising and one hold_rising")
                continue
            for timing in timings:
                value = setup if timing_type(timing) == "setup_rising" else hold
                tables = [table for table in timing.children if table.kind in CHECK_TABLES]
                if len(tables) != 2:
                    problems.append(f"input {name} {timing_type(timing)} has {len(tables)} constraint tables, expected two")
                for table in tables:
                    rewrite_table(text, table, value, edits, name)
            values[name] = (setup, hold)
            continue

        # Clock to output, late and early
        # The top's timer scales these arcs by its cell derates like any cell delay, while a
        # budget already holds the partition's own variation. So each time is divided by the
        # derate that the top will apply, and the top sees the budget's departure exactly.
        late = (insertion + late_cycle - budget["max"]) / late_derate
        early = (insertion + hold_uncertainty - budget["min"]) / early_derate
        conditional = [timing for timing in timings if "sdf_cond" in timing.attributes]
        plain = [timing for timing in timings if "sdf_cond" not in timing.attributes]
        if kinds != ["rising_edge", "rising_edge"] or len(conditional) != 1 or len(plain) != 1:
            problems.append(f"output {name} has the arcs {' '.join(kinds)} ({len(conditional)} with sdf_cond), "
                            f"expected one late and one early rising_edge")
            continue
        # The timer takes the larger of the two arcs as the late departure and the smaller as the
        # early one, whichever holds the sdf_cond, so the early time must not exceed the late.
        if early > late:
            problems.append(f"output {name}: the budgets {budget['max']:g}/{budget['min']:g} leave an early time above the late")
            continue
        arcs = ((plain[0], late), (conditional[0], early))
        # An output named early keeps its real late arc and takes its early arc from its hold
        # budget alone, so that the top holds its hold budget against the real receiver while
        # setup stays timed on the real arcs at both ends. The budget's early time must stay
        # below every value of the real late tables, or the timer would take it as the late one.
        if re.sub(r"\[\d+\]$", "", name) in early_only:
            real_late = [float(number) for table in plain[0].children if table.kind in DELAY_TABLES
                         for entry in table.complex if entry[0] == "values"
                         for _, row_start, row_end in entry[1] for number in NUMBER.findall(text[row_start:row_end])]
            if not real_late:
                problems.append(f"output {name} named early has no values in its late arc")
                continue
            if early > min(real_late):
                problems.append(f"output {name}: the hold budget's early time {early:.2f} exceeds the real late arc's least value "
                                f"{min(real_late):.2f}")
                continue
            arcs = ((conditional[0], early),)
            late = None
        for timing, value in arcs:
            tables = [table for table in timing.children if table.kind in DELAY_TABLES]
            if len(tables) != 2:
                problems.append(f"output {name} has {len(tables)} delay tables in one arc, expected two")
            for table in tables:
                rewrite_table(text, table, value, edits, name)
        values[name] = (late, early)
    if problems:
        raise Problem("\n".join(problems))
    return edits, values


def apply(text, edits):
    pieces = []
    position = 0
    for start, end, replacement in sorted(edits):
        if start < position:
            raise Problem("two table edits overlap")
        pieces.append(text[position:start])
        pieces.append(replacement)
        position = end
    pieces.append(text[position:])
    return "".join(pieces)


def main():
    parser = argparse.ArgumentParser(usage=USAGE)
    parser.add_argument("--lib", required=True, type=pathlib.Path)
    parser.add_argument("--sdc", required=True, type=pathlib.Path)
    parser.add_argument("--clock", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--derate", nargs=2, type=float, metavar=("LATE", "EARLY"),
                        help="the top's cell delay derates, if not those of the partition's constraints")
    parser.add_argument("--untimed", nargs="+", default=[], metavar="PORT",
                        help="budgeted ports that no path reaches inside the partition, kept without arcs (NAME[LOW:HIGH] for a range)")
    parser.add_argument("--real", nargs="+", default=[], metavar="NAME",
                        help="ports, by name without index, that keep their real arcs")
    parser.add_argument("--early", nargs="+", default=[], metavar="NAME",
                        help="outputs, by name without index, that keep their real late arc and take the early one from the hold budget")
    arguments = parser.parse_args()

    try:
        original = arguments.lib.read_text()
        budgets, directions, derates, clock, budget_clock = read_constraints(arguments.sdc)
        if arguments.derate:
            derates = dict(zip(("late", "early"), arguments.derate))
        if set(derates) != {"late", "early"}:
            raise Problem(f"{arguments.sdc}: no global late and early cell derate, give them with --derate")
        untimed = expand(arguments.untimed)
        clock_name, insertion = read_clock(arguments.clock)
        if budget_clock is not None and budget_clock != clock_name:
            raise Problem(f"the budgets count from {budget_clock} and the insertion is of {clock_name}")
        library = parse_liberty(original)
        libraries = library.find("library")
        if len(libraries) != 1:
            raise Problem(f"{arguments.lib}: expected one library group, found {len(libraries)}")
        unit = libraries[0].attributes.get("time_unit")
        if unit != "1ps":
            raise Problem(f"{arguments.lib}: time unit {unit}, expected 1ps")
        cells = libraries[0].find("cell")
        if len(cells) != 1:
            raise Problem(f"{arguments.lib}: expected one cell, found {len(cells)}")
        figures = (clock["period"] - clock["setup"], clock["hold"], insertion, derates["late"], derates["early"])
        edits, values = plan_edits(original, cells[0], budgets, directions, clock_name, figures, untimed, set(arguments.real),
                                   set(arguments.early))
    except (OSError, Problem) as error:
        sys.stderr.write(f"BUDGET VIEW FAIL\n{error}\n")
        return 1

    # BANNER
    banner = (f"/* Generated by scripts/budget_views.py from the view {arguments.lib}, the budgets of "
              f"{arguments.sdc} and the clock insertion of {arguments.clock} "
              f"({clock_name} {insertion:g} ps, period {clock['period']:g} ps, uncertainty {clock['setup']:g}/"
              f"{clock['hold']:g} ps, output arcs divided by the cell derates {derates['late']:g}/{derates['early']:g}). {len(values)} ports carry budget arcs"
              f"{', and ' + ' '.join(arguments.untimed) + ' none' if arguments.untimed else ''}"
              f"{'; ' + ' '.join(arguments.real) + ' keep their real arcs' if arguments.real else ''}"
              f"{'; ' + ' '.join(arguments.early) + ' keep their real late arc and take the early one from the hold budget' if arguments.early else ''}. */\n")
    text = banner + apply(original, edits)
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(text)
    print(f"BUDGET VIEW {arguments.out}: {len(values)} ports from {arguments.lib.name}, insertion {insertion:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
