import argparse
import collections
import pathlib
import re
import sys

FLOW_PICK = re.compile(r"\[INFO FLW-(0152|0153|0154)\] Port budgets count from (\S+) on ")
FLOW_NAMES = {"0152": "flow_grt", "0153": "flow_route", "0154": "flow_eco"}
SDC_PICK = re.compile(r"-clock \[get_clocks \{(\S+)\}\] .*-reference_pin \[get_pins \{(\S+)\}\]")
SESSION = re.compile(r"session corner (slow|fast) mean (-?[\d.]+)")
PICK = re.compile(r"pick (\S+) (\S+) early (-?[\d.]+) late (-?[\d.]+)")

# Sign-off's corner for each of the sessions here
CORNERS = {"slow": "SS", "fast": "FF"}


def flow_picks(logs, compared, problems):
    picks = {}
    for log in logs:
        if not log.is_file():
            problems.append(f"{log}: missing")
            continue
        for line in log.read_text(errors="replace").splitlines():
            match = FLOW_PICK.search(line)
            if match:
                picks[FLOW_NAMES[match.group(1)]] = match.group(2)
    if compared not in picks:
        problems.append(f"the flow's logs name no {compared} pick")
    return picks


def signoff_pick(sdc, clock, problems):
    if not sdc.is_file():
        problems.append(f"{sdc}: missing")
        return None
    counts = collections.Counter()
    for line in sdc.read_text().splitlines():
        match = SDC_PICK.search(line)
        if match and match.group(1) == clock:
            counts[match.group(2)] += 1
    if len(counts) != 1:
        problems.append(f"{sdc}: {len(counts)} reference pins for {clock}, expected one")
        return None
    return next(iter(counts))


def read_session(path, problems):
    if not path.is_file():
        problems.append(f"{path}: missing")
        return None, {}
    mean = None
    picks = {}
    ended = False
    for line in path.read_text().splitlines():
        if SESSION.fullmatch(line):
            mean = float(SESSION.fullmatch(line).group(2))
        elif PICK.fullmatch(line):
            name, pin, early, late = PICK.fullmatch(line).groups()
            picks[name] = (pin, float(early), float(late))
        elif line == "end":
            ended = True
        else:
            problems.append(f"{path}: line does not parse: {line[:100]}")
    if mean is None or not ended:
        problems.append(f"{path}: no session line or no end line")
    return mean, picks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--signoff", required=True, type=pathlib.Path, help="the level's sign-off timing folder")
    parser.add_argument("--sessions", required=True, type=pathlib.Path, help="folder of slow.txt and fast.txt")
    parser.add_argument("--compare", default="flow_route", choices=sorted(FLOW_NAMES.values()),
                        help="the flow's pick that repaired the layout last")
    parser.add_argument("--margin", required=True, type=float, help="the flow's hold margin in ps")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--picks-only", action="store_true", help="print the pins for the sessions and stop")
    parser.add_argument("logs", nargs="+", type=pathlib.Path)
    arguments = parser.parse_args()
    problems = []

    picks = flow_picks(arguments.logs, arguments.compare, problems)
    for corner, name in CORNERS.items():
        pin = signoff_pick(arguments.signoff / "func" / name / "effective.sdc", arguments.clock, problems)
        if pin:
            picks[f"signoff_{name}"] = pin
    if arguments.picks_only:
        if problems:
            print("\n".join(f"FAIL {problem}" for problem in problems), file=sys.stderr)
            return 1
        print(" ".join(f"{name} {pin}" for name, pin in sorted(picks.items())))
        return 0

    lines = [f"{arguments.level}: the register that the port budgets count from, as the flow and sign-off pick it"]
    rows = []
    differences = {}
    for corner, name in CORNERS.items():
        mean, timed = read_session(arguments.sessions / f"{corner}.txt", problems)
        if mean is None:
            continue
        for pick in ["session"] + sorted(picks):
            if pick not in timed:
                problems.append(f"{corner}: no arrival of the {pick} pick")
                continue
            pin, early, late = timed[pick]
            rows.append(f"  {corner:4s} {pick:12s} {pin:52s} early {early:8.2f} late {late:8.2f} "
                        f"mid off mean {(early + late) / 2 - mean:+7.2f}")
        if arguments.compare in timed and f"signoff_{name}" in timed:
            flow, signoff = timed[arguments.compare], timed[f"signoff_{name}"]
            differences[corner] = (flow[1] - signoff[1], flow[2] - signoff[2])
    lines += rows
    for corner, (early, late) in differences.items():
        lines.append(f"  {corner}: {arguments.compare} against sign-off's pick, early {early:+.2f} ps, late {late:+.2f} ps")

    # The flow repairs hold against its own pick with its hold margin. An earlier reference at
    # sign-off makes its inputs' hold worse and a later one its outputs', so the margin must
    # cover the gap between the two picks' early arrivals at the fast corner either way.
    if "fast" in differences:
        gap = differences["fast"][0]
        verdict = "covered" if abs(gap) <= arguments.margin else "not covered"
        lines.append(f"  hold: the picks' early arrivals at FF differ by {gap:+.2f} ps, "
                     f"against the flow's hold margin of {arguments.margin:g} ps: {verdict}")
        if abs(gap) > arguments.margin:
            problems.append(f"the flow's hold margin of {arguments.margin:g} ps does not cover {gap:+.2f} ps")
    elif not problems:
        problems.append("no difference at the fast corner")

    for problem in problems:
        lines.append(f"FAIL {problem}")
    lines.append(f"PORT REFERENCE {'FAIL' if problems else 'PASS'} {arguments.level}")
    text = "\n".join(lines) + "\n"
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(text)
    sys.stdout.write(text)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
