import argparse
import pathlib
import re
import sys

NUMBER = r"(-?\d+(?:\.\d+)?)"
NAME = r"(\S+)"

# REPORT LINES
PATTERNS = {
    "session": rf"session mode (func|shift) corner (slow|fast) mesh_budget {NAME}",
    "spef": rf"spef {NAME} annotated (\d+) file {NAME}",
    "annotation": rf"annotation {NAME} unannotated (\d+) with_loads (\d+)",
    "reference": rf"reference {NAME} pin {NAME} mean {NUMBER} memories (\d+)",
    "registers": r"registers all (\d+) clocked (\d+) spare (\d+)",
    "setup": rf"(setup) wns {NUMBER} tns {NUMBER} violators (\d+)",
    "hold": rf"(hold) wns {NUMBER} tns {NUMBER} violators (\d+)",
    "crossing": rf"crossing (setup|hold) slack {NUMBER} from {NAME} to {NAME}",
    "mesh": rf"mesh (input|output) (setup|hold) slack {NUMBER} ports (\d+) from {NAME} to {NAME}",
    "sinks": rf"sinks {NAME} pins (\d+) missing (\d+)",
    "skew": (
        rf"skew {NAME} pins (\d+) earliest {NUMBER} at {NAME} latest {NUMBER} at {NAME} mean {NUMBER} spread {NUMBER}"
        rf" early {NUMBER} at {NAME} late {NUMBER} at {NAME} bound {NUMBER}"
    ),
    "crpr_skew": (
        rf"crpr_skew {NAME} nodes (\d+) worst {NUMBER} launch {NAME} capture {NAME} common {NAME} credit {NUMBER}"
    ),
    "end": r"end",
}


class Session:
    def __init__(self, name):
        self.name = name
        self.mode = None
        self.corner = None
        self.mesh_budget = None
        self.spef = []
        self.annotation = []
        self.reference = None
        self.registers = None
        self.slack = {}
        self.crossing = {"setup": [], "hold": []}
        self.mesh = {}
        self.sinks = None
        self.skew = {}
        self.crpr_skew = None
        self.ended = False
        self.complete = False


def parse(name, text, problems):
    session = Session(name)
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip():
            continue
        kind = line.split()[0]
        match = re.fullmatch(PATTERNS[kind], line.strip()) if kind in PATTERNS else None
        if match is None:
            problems.append(f"{name}: line {number} does not parse: {line.strip()[:100]}")
            continue
        fields = match.groups()
        if kind == "session":
            session.mode, session.corner, session.mesh_budget = fields
        elif kind == "spef":
            session.spef.append((fields[0], int(fields[1]), fields[2]))
        elif kind == "annotation":
            session.annotation.append((fields[0], int(fields[1]), int(fields[2])))
        elif kind == "reference":
            session.reference = (fields[0], fields[1], float(fields[2]), int(fields[3]))
        elif kind == "registers":
            session.registers = (int(fields[0]), int(fields[1]), int(fields[2]))
        elif kind in ("setup", "hold"):
            session.slack[fields[0]] = (float(fields[1]), float(fields[2]), int(fields[3]))
        elif kind == "crossing":
            session.crossing[fields[0]].append((float(fields[1]), fields[2], fields[3]))
        elif kind == "mesh":
            session.mesh[(fields[0], fields[1])] = (float(fields[2]), int(fields[3]), fields[4], fields[5])
        elif kind == "sinks":
            session.sinks = (fields[0], int(fields[1]), int(fields[2]))
        elif kind == "skew":
            session.skew[fields[0]] = {
                "pins": int(fields[1]),
                "earliest": float(fields[2]),
                "earliest_at": fields[3],
                "latest": float(fields[4]),
                "latest_at": fields[5],
                "mean": float(fields[6]),
                "spread": float(fields[7]),
                "early": float(fields[8]),
                "early_at": fields[9],
                "late": float(fields[10]),
                "late_at": fields[11],
                "bound": float(fields[12]),
            }
        elif kind == "crpr_skew":
            session.crpr_skew = {
                "level": fields[0],
                "nodes": int(fields[1]),
                "worst": float(fields[2]),
                "launch": fields[3],
                "capture": fields[4],
                "common": fields[5],
                "credit": float(fields[6]),
            }
        elif kind == "end":
            session.ended = True
    return session


# CHECKS
def judge(session, problems):
    name = session.name
    if session.mode is None:
        problems.append(f"{name}: no session line")
    if not session.ended:
        problems.append(f"{name}: the report stops before its end line")
    if not session.spef or session.spef[0][0] != "top":
        problems.append(f"{name}: no SPEF was read for the top")
    for level, annotated, file in session.spef:
        if annotated == 0:
            problems.append(f"{name}: {file} annotated no driver in {level}")
    if {level for level, _, _ in session.spef} != {level for level, _, _ in session.annotation}:
        problems.append(f"{name}: the annotation counts do not cover every level that has a SPEF")
    for level, unannotated, loaded in session.annotation:
        if loaded:
            problems.append(f"{name}: {loaded} drivers with loads in {level} have no parasitics")
    if session.reference is None:
        problems.append(f"{name}: no mean clock arrival reference")
    if session.registers is None:
        problems.append(f"{name}: no register count")
    elif session.registers[1] + session.registers[2] < session.registers[0]:
        unclocked = session.registers[0] - session.registers[1] - session.registers[2]
        problems.append(f"{name}: {unclocked} registers have no clock")
    for check in ("setup", "hold"):
        if check not in session.slack:
            problems.append(f"{name}: no {check} slack")
            continue
        wns, _, violators = session.slack[check]
        if wns < 0 or violators:
            problems.append(f"{name}: {check} WNS {wns:.2f} ps with {violators} violating endpoints")
        if not session.crossing[check]:
            problems.append(f"{name}: no {check} path across a partition boundary")
    for direction in ("input", "output"):
        for check in ("setup", "hold"):
            if (direction, check) not in session.mesh:
                problems.append(f"{name}: no {check} slack at the mesh {direction}s")


def judge_skew(session, limit, problems):
    name = session.name
    if session.sinks is None:
        problems.append(f"{name}: no clock arrivals")
        return
    _, pins, missing = session.sinks
    if missing:
        problems.append(f"{name}: {missing} of {pins} clock pins have no arrival")
    if "all" not in session.skew:
        problems.append(f"{name}: no skew over the whole hierarchy")
        return
    levels = {level for level, _, _ in session.annotation}
    if not levels <= set(session.skew):
        problems.append(f"{name}: no skew for {', '.join(sorted(levels - set(session.skew)))}")
    whole = session.skew["all"]
    if whole["pins"] != pins - missing:
        problems.append(f"{name}: the skew counts {whole['pins']} of {pins - missing} clock pins")
    if whole["spread"] > limit:
        problems.append(f"{name}: core clock arrival spread {whole['spread']:.2f} ps is over {limit:g} ps")
    # The limit is judged as timing analysis reads skew: derates on both paths, with credit
    # for the clock path that launch and capture share.
    derated = session.crpr_skew
    if derated is None or derated["level"] != "all":
        problems.append(f"{name}: no derated skew with common path credit")
        return
    if derated["nodes"] < 2:
        problems.append(f"{name}: the derated skew walked a clock tree of {derated['nodes']} nodes")
    if derated["worst"] > limit:
        problems.append(f"{name}: derated core clock skew {derated['worst']:.2f} ps is over {limit:g} ps")


def judge_mesh(base, eco, budget, problems):
    if eco.mesh_budget != str(budget):
        problems.append(f"{eco.name}: mesh budget {eco.mesh_budget}, expected {budget}")
    if base.mesh_budget != "sdc":
        problems.append(f"{base.name}: mesh budget {base.mesh_budget}, expected the constraints' own")
    if (base.mode, base.corner) != (eco.mode, eco.corner):
        problems.append(f"{eco.name}: mode and corner differ from {base.name}")
    shifts = []
    for direction in ("input", "output"):
        key = (direction, "setup")
        if key not in eco.mesh or key not in base.mesh:
            return None
        slack = eco.mesh[key][0]
        if slack < 0:
            problems.append(f"{eco.name}: mesh {direction} setup slack {slack:.2f} ps at {budget} ps")
        shifts.append(base.mesh[key][0] - slack)
    # Raising every mesh port's budget alike moves the worst input and output paths by the
    # same amount, so unequal shifts show a budget that did not reach both directions.
    if shifts[0] <= 0 or abs(shifts[0] - shifts[1]) > 0.02:
        problems.append(f"{eco.name}: the mesh budget moved input paths by {shifts[0]:.2f} ps and output paths by {shifts[1]:.2f} ps")
    return shifts[0]


def judge_own_mesh(session, budget, problems):
    if session is None or not session.complete:
        problems.append("the mesh session is missing or failed")
        return
    if session.mesh_budget != str(budget):
        problems.append(f"{session.name}: mesh budget {session.mesh_budget}, expected {budget}")
    for direction in ("input", "output"):
        entry = session.mesh.get((direction, "setup"))
        if entry is not None and entry[0] < 0:
            problems.append(f"{session.name}: mesh {direction} setup slack {entry[0]:.2f} ps at {budget} ps")


# TABLES
def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(cell).ljust(width) if index == 0 else str(cell).rjust(width) for index, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells))
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def worst(entries):
    return min(entries, key=lambda entry: entry[0]) if entries else None


def slack_cell(value):
    return "-" if value is None else f"{value:.2f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True, type=pathlib.Path)
    parser.add_argument("--sessions", required=True, nargs="+")
    parser.add_argument("--base-session")
    parser.add_argument("--mesh-session", required=True)
    parser.add_argument("--mesh-budget", required=True, type=int)
    parser.add_argument("--skew-limit", required=True, type=float)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    arguments = parser.parse_args()

    problems = []
    sessions = {}

    # SESSIONS
    for name in arguments.sessions:
        folder = arguments.root / name
        status_file = folder / "status"
        figures_file = folder / "figures.txt"
        if not status_file.is_file():
            problems.append(f"{name}: the session did not run")
            continue
        status = status_file.read_text().strip()
        if status != "0":
            reason = "ran out of time" if status == "124" else f"exited with {status}"
            tail = ""
            log = folder / "session.log"
            if log.is_file():
                log_lines = log.read_text(errors="replace").splitlines()
                errors = [line for line in log_lines if "[ERROR" in line] or [line for line in log_lines if line.startswith("Error")]
                tail = f" ({errors[-1].strip()[:160]})" if errors else ""
            problems.append(f"{name}: the session {reason}{tail}")
        if not figures_file.is_file():
            problems.append(f"{name}: no report")
            continue
        session = parse(name, figures_file.read_text(), problems)
        session.complete = status == "0"
        if session.complete:
            judge(session, problems)
        sessions[name] = session

    # A session that did not end cleanly is failed already, and its report is not judged.
    # The base's skew is read in its sessions at its own budget. A revision timed at the
    # ECO's budget alone has no base session, and its functional sessions are its own.
    own_budget = "sdc" if arguments.base_session else str(arguments.mesh_budget)
    skew_sessions = [session for session in sessions.values() if session.mode == "func" and session.mesh_budget == own_budget]
    for corner in ("slow", "fast"):
        if not any(session.corner == corner and session.complete for session in skew_sessions):
            problems.append(f"no functional session at the {corner} corner measured the skew")
    for session in skew_sessions:
        if session.complete:
            judge_skew(session, arguments.skew_limit, problems)

    shift = None
    if arguments.base_session is None:
        judge_own_mesh(sessions.get(arguments.mesh_session), arguments.mesh_budget, problems)
    elif all(name in sessions and sessions[name].complete for name in (arguments.base_session, arguments.mesh_session)):
        shift = judge_mesh(sessions[arguments.base_session], sessions[arguments.mesh_session], arguments.mesh_budget, problems)
    else:
        problems.append("the mesh budget was not compared, since a mesh session is missing or failed")

    # SUMMARY
    lines = []
    inputs = arguments.root / "inputs"
    if (inputs / "commit.txt").is_file():
        commit, *changes = (inputs / "commit.txt").read_text().splitlines()
        lines.append(f"Sources at commit {commit}" + (", with local changes:" if changes else ""))
        lines += ["  " + change for change in changes]
    if (inputs / "manifest.txt").is_file():
        lines.append("Layouts (modified, sha256 prefix, file):")
        lines += ["  " + line for line in (inputs / "manifest.txt").read_text().splitlines()]
    lines.append("")

    rows = []
    for name in arguments.sessions:
        session = sessions.get(name)
        if session is None:
            rows.append([name, "-", "-", "-", "-", "-", "-", "-", "-", "-", "-", "-"])
            continue
        setup = session.slack.get("setup", (None, None, "-"))
        hold = session.slack.get("hold", (None, None, "-"))
        crossing_setup = worst(session.crossing["setup"])
        crossing_hold = worst(session.crossing["hold"])
        mesh_input = session.mesh.get(("input", "setup"))
        mesh_output = session.mesh.get(("output", "setup"))
        rows.append([
            name,
            session.mode,
            session.corner,
            session.mesh_budget,
            slack_cell(setup[0]),
            setup[2],
            slack_cell(hold[0]),
            hold[2],
            slack_cell(crossing_setup and crossing_setup[0]),
            slack_cell(crossing_hold and crossing_hold[0]),
            slack_cell(mesh_input and mesh_input[0]),
            slack_cell(mesh_output and mesh_output[0]),
        ])
    lines.append("Slack (ps)")
    lines += table(["session", "mode", "corner", "mesh", "setup WNS", "viol", "hold WNS", "viol", "cross setup", "cross hold", "mesh in", "mesh out"], rows)
    lines.append("")

    rows = []
    for session in skew_sessions:
        for level, figures in session.skew.items():
            rows.append([
                session.corner,
                level,
                figures["pins"],
                f"{figures['earliest']:.2f}",
                f"{figures['latest']:.2f}",
                f"{figures['mean']:.2f}",
                f"{figures['spread']:.2f}",
                f"{figures['early']:.2f}",
                f"{figures['late']:.2f}",
                f"{figures['bound']:.2f}",
            ])
    lines.append(f"Core clock arrival at register and memory clock pins (ps); the skew limit is {arguments.skew_limit:g} ps")
    lines += table(["corner", "level", "pins", "earliest", "latest", "mean", "spread", "early min", "late max", "no credit"], rows)
    lines.append("")
    rows = []
    for session in skew_sessions:
        derated = session.crpr_skew
        if derated:
            rows.append([session.corner, f"{derated['worst']:.2f}", f"{derated['credit']:.2f}", derated["common"], derated["launch"], derated["capture"]])
    lines.append(f"Derated skew with common path credit (ps), judged against {arguments.skew_limit:g} ps")
    lines += table(["corner", "skew", "credit", "common pin", "launch", "capture"], rows)
    for session in skew_sessions:
        whole = session.skew.get("all")
        if whole:
            lines.append(f"  {session.corner}: earliest {whole['earliest_at']}, latest {whole['latest_at']}")
        if session.reference:
            clock, pin, mean, _ = session.reference
            lines.append(f"  {session.corner}: port budgets count from {pin}, nearest the mean of the top's own registers, {mean:.2f} ps")
    lines.append("")

    for session in sessions.values():
        for check in ("setup", "hold"):
            entry = worst(session.crossing[check])
            if entry:
                lines.append(f"{session.name} worst {check} crossing {entry[0]:.2f} ps from {entry[1]} to {entry[2]}")
    lines.append("")

    eco = sessions.get(arguments.mesh_session)
    if eco is not None:
        for direction in ("input", "output"):
            entry = eco.mesh.get((direction, "setup"))
            if entry:
                lines.append(f"Mesh {direction}s at {arguments.mesh_budget} ps: setup slack {entry[0]:.2f} ps over {entry[1]} ports, from {entry[2]} to {entry[3]}")
        if shift is not None:
            lines.append(f"The {arguments.mesh_budget} ps budget took {shift:.2f} ps from the mesh paths' setup slack.")
        lines.append("")

    for problem in problems:
        lines.append(f"FAIL {problem}")
    lines.append("FLAT TIMING FAIL" if problems else "FLAT TIMING PASS")

    text = "\n".join(lines) + "\n"
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(text)
    sys.stdout.write(text)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
