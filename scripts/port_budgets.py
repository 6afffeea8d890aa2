import argparse
import collections
import math
import pathlib
import re
import sys

NUMBER = r"(-?\d+(?:\.\d+)?)"
NAME = r"(\S+)"

# PORT GROUPS
# The groups of the specification's partition port budget table, by port name without its
# index. The checker's credit outputs belong to its stream.
GROUPS = {
    "aex_agent": {
        "input": {
            "link": ["link_up", "req_credit", "rsp_valid", "rsp_data"],
            "credit": ["cmp_credit"],
            "control": ["core_rst_n", "part_id", "run_phase", "rb_req"],
            "bus": ["rb_write", "rb_addr", "rb_wdata", "trace_mode", "trace_bank", "trace_agent"],
            "scan": ["scan_en", "test_mode", "scan_in"],
        },
        "output": {
            "link": ["req_valid", "req_data", "rsp_credit"],
            "stream": ["cmp_valid", "cmp_data"],
            "control": ["init_done", "run_done", "drained", "readback_done", "ort_busy"],
            "bus": ["rb_ack", "rb_error", "rb_rdata"],
            "trace": ["ev_valid", "ev_data"],
            "scan": ["scan_out"],
        },
    },
    "aex_checker": {
        "input": {
            "far_stream": [f"cmp{stream}_{name}" for stream in (0, 3) for name in ("valid", "data")],
            "near_stream": [f"cmp{stream}_{name}" for stream in (1, 2) for name in ("valid", "data")],
            "control": ["core_rst_n", "run_phase", "rb_write", "rb_addr", "rb_wdata", "trace_mode", "trace_bank",
                        "trace_agent"],
            "request": ["rb_req"],
            "scan": ["scan_en", "test_mode", "scan_in"],
        },
        "output": {
            "stream": [f"cmp{stream}_credit" for stream in range(4)],
            "control": ["clear_done", "idle", "compare_done", "compare_pass"],
            "bus": ["rb_ack", "rb_error", "rb_rdata"],
            "trace": ["ev_valid", "ev_data"],
            "scan": ["scan_out"],
        },
    },
}

# Scan ports are constant in func. Their figures are shown, and their budgets kept.
KEPT = {"scan"}

PATTERNS = {
    "session": rf"session mode (func|shift) corner (slow|fast) alone ([01])",
    "mean": rf"mean {NAME} module {NAME} pins (\d+) mean {NUMBER}",
    "port": (
        rf"port {NAME} {NAME} (input|output) (max|min) slack {NUMBER} start {NAME} from {NAME} end {NAME} to {NAME}"
        rf" leave {NAME} {NAME} enter {NAME} {NAME}"
    ),
    "untimed": rf"untimed {NAME} {NAME} (input|output) (max|min)",
    "pins": r"pins paths (\d+) untimed (\d+)",
    "end": r"end",
}

SDC_DELAY = re.compile(r"set_(input|output)_delay (-?[\d.]+) .*-(min|max) .*\[get_ports \{([^}]*)\}\]\s*$")
SDC_PERIOD = re.compile(r"create_clock -name (\S+) -period ([\d.]+)")
SDC_UNCERTAINTY = re.compile(r"set_clock_uncertainty -(setup|hold) ([\d.]+)")


class Session:
    def __init__(self, folder, problems):
        self.folder = folder
        self.corner = None
        self.alone = None
        self.means = {}
        self.modules = {}
        self.ports = {}
        self.untimed = []
        self.ended = False
        report = folder / "ports.txt"
        if not report.is_file():
            problems.append(f"{folder}: no ports.txt")
            return
        for number, line in enumerate(report.read_text().splitlines(), 1):
            if not line.strip():
                continue
            kind = line.split()[0]
            match = re.fullmatch(PATTERNS[kind], line.strip()) if kind in PATTERNS else None
            if match is None:
                problems.append(f"{report}: line {number} does not parse: {line.strip()[:100]}")
                continue
            fields = match.groups()
            if kind == "session":
                self.corner = fields[1]
                self.alone = fields[2] == "1"
            elif kind == "mean":
                self.modules[fields[0]] = fields[1]
                self.means[fields[0]] = float(fields[3])
            elif kind == "port":
                level, port, direction, side, slack, start, source, end, target, leave, leave_at, enter, enter_at = fields
                self.ports[(level, port, side)] = {
                    "level": level,
                    "port": port,
                    "direction": direction,
                    "side": side,
                    "slack": float(slack),
                    "start": start,
                    "source": source,
                    "end": end,
                    "target": target,
                    "leave": (leave, None if leave_at == "-" else float(leave_at)),
                    "enter": (enter, None if enter_at == "-" else float(enter_at)),
                }
            elif kind == "untimed":
                self.untimed.append((fields[0], fields[1], fields[2], fields[3]))
            elif kind == "end":
                self.ended = True
        if not self.ended:
            problems.append(f"{report}: the report stops before its end line")


def read_budgets(path, problems):
    budgets = collections.defaultdict(dict)
    clock = {}
    for line in path.read_text().splitlines():
        match = SDC_DELAY.match(line)
        if match:
            _, value, side, ports = match.groups()
            for port in ports.split():
                budgets[port][side] = float(value)
            continue
        match = SDC_PERIOD.match(line)
        if match:
            clock["period"] = float(match.group(2))
            continue
        match = SDC_UNCERTAINTY.match(line)
        if match:
            clock[match.group(1)] = float(match.group(2))
    for key in ("period", "setup", "hold"):
        if key not in clock:
            problems.append(f"{path}: no clock {key}")
    return budgets, clock


def base_name(port):
    return re.sub(r"\[\d+\]$", "", port)


def group_of(module, direction, port, problems):
    name = base_name(port)
    for group, names in GROUPS[module][direction].items():
        if name in names:
            return group
    problems.append(f"{module}: {direction} {port} is in no port group")
    return None


# TABLES
def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(cell).ljust(width) if index == 0 else str(cell).rjust(width) for index, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells))
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def ps(value):
    return "-" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True, nargs=2, type=pathlib.Path, metavar=("SLOW", "FAST"))
    parser.add_argument("--alone", required=True, nargs="+", type=pathlib.Path)
    parser.add_argument("--setup-margin", required=True, type=float)
    parser.add_argument("--hold-margin", required=True, type=float)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--pins", type=pathlib.Path, help="every pin's figures, one a line")
    parser.add_argument("--cover", action="store_true", help="fail unless every budget covers this layout")
    arguments = parser.parse_args()
    problems = []

    # SESSIONS
    flat = {}
    for folder, corner in zip(arguments.flat, ("slow", "fast")):
        session = Session(folder, problems)
        if session.corner != corner or session.alone:
            problems.append(f"{folder}: expected a flat session at the {corner} corner")
        flat[corner] = session
    alone = {}
    budgets = {}
    clocks = {}
    for folder in arguments.alone:
        session = Session(folder, problems)
        if not session.alone or len(session.means) != 1:
            problems.append(f"{folder}: expected a partition timed alone")
            continue
        module = next(iter(session.modules.values()))
        alone[(module, session.corner)] = session
        if (folder / "constraints.sdc").is_file():
            budgets[(module, session.corner)], clocks[(module, session.corner)] = read_budgets(folder / "constraints.sdc", problems)
        else:
            problems.append(f"{folder}: no constraints.sdc")
    for module in GROUPS:
        for corner in ("slow", "fast"):
            if (module, corner) not in alone:
                problems.append(f"{module} was not timed alone at the {corner} corner")
    if problems:
        return finish(problems, [], arguments.out)

    periods = {clock["period"] for clock in clocks.values()}
    setups = {clock["setup"] for clock in clocks.values()}
    holds = {clock["hold"] for clock in clocks.values()}
    if len(periods) != 1 or len(setups) != 1 or len(holds) != 1:
        problems.append("the partitions' constraints differ in period or uncertainty")
        return finish(problems, [], arguments.out)
    cycle = periods.pop() - setups.pop()
    hold_uncertainty = holds.pop()
    instance_module = flat["slow"].modules
    for level, module in instance_module.items():
        if module not in GROUPS or flat["fast"].modules.get(level) != module:
            problems.append(f"{level}: partition {module} has no port groups, or differs between corners")
    if problems:
        return finish(problems, [], arguments.out)

    # PINS
    # Every figure counts from the mean clock arrival of the partition whose pin it is. At SS
    # (max) the outside delay of an input is its latest arrival, and of an output the cycle
    # less its required time. At FF (min) it is the earliest arrival of an input, and of an
    # output the hold uncertainty less its hold required time. The effective outside is the
    # budget at which the partition's own slack at the pin would equal the flat slack, so it
    # also holds what the partition's own timing reads differently, such as the real load on
    # an output and the reference register's early and late arrival.
    pins = {}
    for side, corner in (("max", "slow"), ("min", "fast")):
        session = flat[corner]
        for (level, port, entry_side), entry in session.ports.items():
            if entry_side != side:
                continue
            module = instance_module[level]
            direction = entry["direction"]
            own_point, own_at = entry["enter"] if direction == "input" else entry["leave"]
            if own_at is None or not own_point.startswith(level + "/"):
                problems.append(f"{level}/{port} {side}: the path has no point inside {level}")
                continue
            mean = session.means[level]
            required = own_at + entry["slack"] if side == "max" else own_at - entry["slack"]
            edge = cycle if side == "max" else hold_uncertainty
            if direction == "input":
                outside = own_at - mean
                inside = edge + mean - required
            else:
                inside = own_at - mean
                outside = edge + mean - required
            own = alone[(module, corner)].ports.get((module, port, side))
            budget = budgets[(module, corner)].get(port, {}).get(side)
            if own is None or budget is None:
                problems.append(f"{level}/{port} {side}: timed in the hierarchy but not alone, or without a budget")
                continue
            if side == "max":
                effective = budget + own["slack"] - entry["slack"]
            else:
                effective = budget + entry["slack"] - own["slack"]
            other = entry["source"] if direction == "input" else entry["target"]
            pins[(level, port, side)] = {
                "level": level,
                "module": module,
                "port": port,
                "direction": direction,
                "side": side,
                "group": group_of(module, direction, port, problems),
                "outside": outside,
                "inside": inside,
                "effective": effective,
                "flat_slack": entry["slack"],
                "own_slack": own["slack"],
                "budget": budget,
                "other": other,
                "other_name": entry["start"] if direction == "input" else entry["end"],
                "own_point": own_point,
                "far_point": entry["leave"][0] if direction == "input" else entry["enter"][0],
            }
    for level, port, direction, side in flat["slow"].untimed + flat["fast"].untimed:
        group_of(instance_module[level], direction, port, problems)
    if problems:
        return finish(problems, [], arguments.out)

    # PARTITION TO PARTITION
    # Where the other end is a partition, the outside holds that partition's own inside, which
    # its budget bounds. The top's share is what the outside leaves over that partition's own
    # inside, which is the cycle less its budget and own slack at SS, and the hold uncertainty
    # less its budget plus its own slack at FF.
    leaving = {(pin["side"], pin["own_point"]): key for key, pin in pins.items() if pin["direction"] == "output"}
    for key, pin in pins.items():
        if pin["direction"] != "input" or pin["other"] not in instance_module:
            continue
        sender_key = leaving.get((pin["side"], pin["far_point"]))
        if sender_key is None:
            problems.append(f"{pin['level']}/{pin['port']} {pin['side']}: no pin of {pin['other']} leaves at {pin['far_point']}")
            continue
        sender = pins[sender_key]
        if pin["side"] == "max":
            sender_inside = cycle - sender["budget"] - sender["own_slack"]
        else:
            sender_inside = hold_uncertainty - sender["budget"] + sender["own_slack"]
        pin["sender"] = sender_key
        pin["top_share"] = pin["effective"] - sender_inside
    if problems:
        return finish(problems, [], arguments.out)

    # PROPOSAL
    groups = collections.defaultdict(list)
    for pin in pins.values():
        groups[(pin["module"], pin["group"], pin["direction"])].append(pin)
    # Since release 1.2 a group may hold runs of ports with budgets of their own, such as the
    # checker's near and far streams. The tightest stands for the group in the tables, and
    # every computation takes each pin's own budget.
    current = {}
    for key, members in groups.items():
        for side, tightest in (("max", max), ("min", min)):
            values = {pin["budget"] for pin in members if pin["side"] == side}
            if not values:
                problems.append(f"{' '.join(key)}: no {side} budget")
            else:
                current[(key, side)] = tightest(values)
    if problems:
        return finish(problems, [], arguments.out)

    figures = []
    for key, members in sorted(groups.items()):
        if key[1] in KEPT:
            figures.append(figure(key, members, current[(key, "max")], current[(key, "min")], current, "kept, constant in func"))
            continue
        figures += top_figures(key, members, current, arguments)
    if problems:
        return finish(problems, [], arguments.out)

    if arguments.pins:
        columns = ["level", "port", "group", "direction", "side", "outside", "effective", "inside", "flat_slack", "own_slack",
                   "budget", "other", "other_name", "top_share"]
        rows = [" ".join(columns)]
        for pin in pins.values():
            rows.append(" ".join(f"{pin[column]:.2f}" if isinstance(pin.get(column), float) else str(pin.get(column, "-")) for column in columns))
        arguments.pins.write_text("\n".join(rows) + "\n")

    lines = report(arguments, flat, groups, figures, instance_module, cycle, hold_uncertainty)
    if arguments.cover:
        lines += cover(groups, problems)
    return finish(problems, lines, arguments.out)


# COVER
# The budgets hold on this layout when every pin's effective outside stays within its own
# budget: at most its max at SS and at least its min at FF. Scan ports are constant in func.
# Each group shows its tightest figures, its worst effective outside and the least room left.
def cover(groups, problems):
    rows = []
    short = []
    for (module, group, direction), members in sorted(groups.items()):
        if group in KEPT:
            continue
        late = [pin for pin in members if pin["side"] == "max"]
        early = [pin for pin in members if pin["side"] == "min"]
        setup_room = min(pin["budget"] - pin["effective"] for pin in late)
        hold_room = min(pin["effective"] - pin["budget"] for pin in early)
        worst_late = max(late, key=lambda pin: pin["effective"] - pin["budget"])
        worst_early = min(early, key=lambda pin: pin["effective"] - pin["budget"])
        rows.append([module, group, direction, f"{worst_late['budget']:g}/{worst_early['budget']:g}",
                     ps(worst_late["effective"]), ps(setup_room), ps(worst_early["effective"]), ps(hold_room),
                     "covered" if setup_room >= 0 and hold_room >= 0 else "SHORT"])
        if setup_room < 0:
            short.append(f"{module} {group} {direction}: {worst_late['level']}/{worst_late['port']} takes "
                         f"{worst_late['effective']:.1f} ps at SS, over its budget of {worst_late['budget']:g}")
        if hold_room < 0:
            short.append(f"{module} {group} {direction}: {worst_early['level']}/{worst_early['port']} takes "
                         f"{worst_early['effective']:.1f} ps at FF, under its budget of {worst_early['budget']:g}")
    lines = ["Budgets against this layout (ps): the tightest budget max/min, the worst effective outside at SS",
             "and the room left to the max, the least effective outside at FF and the room left to the min"]
    lines += table(["partition", "group", "dir", "budget", "SS eff", "room", "FF eff", "room", "verdict"], rows)
    lines.append("")
    problems += [f"budget short: {line}" for line in short]
    return lines


def ports_of(members, side):
    by_port = collections.defaultdict(list)
    for pin in members:
        if pin["side"] == side:
            by_port[pin["port"]].append(pin)
    return by_port


def figure(key, members, maximum, minimum, current, rule, kept=None):
    late = [pin for pin in members if pin["side"] == "max"]
    early = [pin for pin in members if pin["side"] == "min"]
    before_max, before_min = current[(key, "max")], current[(key, "min")]
    return {
        "key": key,
        "ports": sorted({pin["port"] for pin in members}),
        "max": maximum,
        "min": minimum,
        "current": (before_max, before_min),
        "late": max(late, key=lambda pin: pin["effective"]),
        "late_plain": max(late, key=lambda pin: pin["outside"]),
        "early": min(early, key=lambda pin: pin["effective"]),
        "early_plain": min(early, key=lambda pin: pin["outside"]),
        "own_setup": (min(pin["own_slack"] for pin in late), min(pin["own_slack"] + pin["budget"] - maximum for pin in late)),
        "own_hold": (min(pin["own_slack"] for pin in early), min(pin["own_slack"] + minimum - pin["budget"] for pin in early)),
        "kept": kept,
        "rule": rule,
    }


# Each group takes one figure: its worst effective outside at SS plus the margin, and its
# least at FF less the margin. Where the setup figure would leave a port of the partition
# less than OWN_ROOM of its own slack, it stops at that much room, and the group shows the
# miss against its worst outside, which flat timing then holds. The hold figure stops where
# the partition's own hold slack on the layout measured would fall below the flow's hold
# margin, so that a figure never adds hold buffers for the margin alone, and the group shows
# the margin left against its least outside.
OWN_ROOM = 10.0
FLOW_HOLD_MARGIN = 10.0


def top_figures(key, members, current, arguments):
    late = [pin for pin in members if pin["side"] == "max"]
    early = [pin for pin in members if pin["side"] == "min"]
    need = max(pin["effective"] for pin in late) + arguments.setup_margin
    room = min(pin["budget"] + pin["own_slack"] for pin in late) - OWN_ROOM
    maximum = math.ceil(need) if need <= room else math.floor(room)
    rule = "effective outside and margin" if need <= room else f"held by own room, short of {math.ceil(need)}"
    least = min(pin["effective"] for pin in early) - arguments.hold_margin
    hold_room = max(pin["budget"] - pin["own_slack"] for pin in early) + FLOW_HOLD_MARGIN
    minimum = math.floor(least) if least >= hold_room else math.ceil(hold_room)
    if least < hold_room:
        rule += f"; hold held by own slack, short of {math.floor(least)}"
    kept = (min(maximum - pin["effective"] for pin in late), min(pin["effective"] - minimum for pin in early))
    return [figure(key, members, maximum, minimum, current, rule, kept)]


def compress(ports):
    indices = collections.defaultdict(list)
    for port in ports:
        match = re.fullmatch(r"(.+)\[(\d+)\]", port)
        if match:
            indices[match.group(1)].append(int(match.group(2)))
        else:
            indices[port] = []
    names = []
    for name, values in sorted(indices.items()):
        if not values:
            names.append(name)
            continue
        values.sort()
        runs = []
        for value in values:
            if runs and value == runs[-1][1] + 1:
                runs[-1][1] = value
            else:
                runs.append([value, value])
        names.append(name + "[" + ",".join(f"{low}" if low == high else f"{low}:{high}" for low, high in runs) + "]")
    return " ".join(names)


def worst(members, side, field):
    chosen = [pin for pin in members if pin["side"] == side]
    if not chosen:
        return None
    return (max if side == "max" else min)(chosen, key=lambda pin: pin[field])


def report(arguments, flat, groups, figures, instance_module, cycle, hold_uncertainty):
    lines = []
    lines.append(f"Cycle {cycle:g} ps less setup uncertainty; hold uncertainty {hold_uncertainty:g} ps; "
                 f"margins {arguments.setup_margin:g} ps at SS and {arguments.hold_margin:g} ps at FF")
    lines.append("")

    rows = []
    for corner in ("slow", "fast"):
        for level, mean in sorted(flat[corner].means.items()):
            rows.append([corner, level, instance_module[level], f"{mean:.2f}"])
    lines.append("Mean clock arrival at each partition's registers in the hierarchy (ps)")
    lines += table(["corner", "instance", "partition", "mean"], rows)
    lines.append("")

    # BY INSTANCE
    rows = []
    for (module, group, direction), members in sorted(groups.items()):
        for level in sorted({pin["level"] for pin in members}):
            own = [pin for pin in members if pin["level"] == level]
            late = worst(own, "max", "outside")
            early = worst(own, "min", "outside")
            rows.append([
                group, direction, level, len([pin for pin in own if pin["side"] == "max"]),
                ps(late["outside"]), late["port"], late["other"], ps(worst(own, "max", "effective")["effective"]),
                ps(early["outside"]), early["port"], early["other"], ps(worst(own, "min", "effective")["effective"]),
                ps(min(pin["flat_slack"] for pin in own if pin["side"] == "max")),
                ps(min(pin["flat_slack"] for pin in own if pin["side"] == "min")),
            ])
    lines.append("Outside delay by group and instance (ps): SS max and FF min from the mean, and effective")
    lines += table(["group", "dir", "instance", "pins", "SS max", "at", "from", "SS eff", "FF min", "at", "from", "FF eff",
                    "flat setup", "flat hold"], rows)
    lines.append("")

    # UNTIMED
    untimed = collections.Counter()
    for level, port, direction, side in flat["slow"].untimed:
        if side == "max":
            untimed[(instance_module[level], base_name(port), direction)] += 1
    if untimed:
        lines.append("Pins with no timed path in func (all instances): " + ", ".join(
            f"{module} {direction} {name} {count}" for (module, name, direction), count in sorted(untimed.items())))
        lines.append("")

    # PROPOSAL
    rows = []
    for entry in figures:
        module, group, direction = entry["key"]
        before_max, before_min = entry["current"]
        kept = entry["kept"]
        rows.append([
            module, group, direction, compress(entry["ports"]),
            entry["late_plain"]["level"], ps(entry["late_plain"]["outside"]), ps(entry["late"]["effective"]),
            entry["early_plain"]["level"], ps(entry["early_plain"]["outside"]), ps(entry["early"]["effective"]),
            f"{before_max:g}/{before_min:g}", f"{entry['max']:g}/{entry['min']:g}",
            f"{ps(entry['own_setup'][0])} > {ps(entry['own_setup'][1])}",
            f"{ps(entry['own_hold'][0])} > {ps(entry['own_hold'][1])}",
            "-" if kept is None else f"{ps(kept[0])}/{ps(kept[1])}",
            entry["rule"],
        ])
    lines.append("Budgets (ps): worst outside at SS and least at FF, from the mean and effective; current and proposed")
    lines.append("max/min; the partition's own worst slack at these ports now and with the proposal; what the")
    lines.append("crossings keep at SS/FF when the partitions use their new budgets in full")
    lines += table(["partition", "group", "dir", "ports", "SS at", "SS max", "SS eff", "FF at", "FF min", "FF eff",
                    "current", "proposed", "own setup", "own hold", "kept", "rule"], rows)
    lines.append("")

    return lines


def finish(problems, lines, out):
    for problem in problems:
        lines.append(f"FAIL {problem}")
    lines.append("PORT BUDGETS FAIL" if problems else "PORT BUDGETS DONE")
    text = "\n".join(lines) + "\n"
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    sys.stdout.write(text)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
