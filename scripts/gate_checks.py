#!/usr/bin/env python3
"""Gate checks: the testbench's runs (every plusargs entry of design.json) with two sets of
checks bound into the checker. tb/gates/aex_gate_checks.sv holds the enables of the bank gates,
the bank macros' gates and the loss counters' gate to the specification's section Clock gating
at every edge. tb/gates/aex_queue_checks.sv, bound into each of the sixteen stream queues,
stops a push into a full queue and a pop from an empty one once the queue's reset has been
seen asserted.

  gate_checks.py files --out DIR [--rtl-root DIR]    writes DIR/files.f
  gate_checks.py run --out DIR [--jobs N] [--expect-fail CHECK] [--test NAME ...]
                                                    runs DIR/obj/bench once for each plusargs
                                                    entry of design.json and judges the logs

A run passes when it prints BENCH PASS and the summaries of the gate checks and of all sixteen
queue checks with no failure, each queue armed, and no error line. Over all runs, some gate
must be seen closed and some queue full. A failed check stops its run. With --expect-fail
(a design broken on purpose) the verdict passes only when some run stops on CHECK (gate,
overflow or underflow) or its summary counts failures of CHECK, and every other run is read.
--test keeps only the entries of those tests. Anything unread fails."""
import argparse
import concurrent.futures
import glob
import json
import os
import re
import subprocess
import sys

BIND_FILES = ["tb/gates/aex_gate_checks.sv", "tb/gates/aex_queue_checks.sv"]
SUMMARY = re.compile(r"^GATE CHECKS (\d+) edges out of reset, (\d+) failures; "
                     r"closed edges: banks (\d+) (\d+) (\d+) (\d+), loss counters (\d+), bank macros (\d+)$")
QUEUE_SUMMARY = re.compile(r"^QUEUE CHECKS (\S+): (\d+) edges armed, (\d+) overflows, (\d+) underflows, "
                           r"(\d+) pushes, (\d+) pops, highest count (\d+)$")
QUEUES = 16
QUEUE_DEPTH = 4
RUN_SECONDS = 120

# Each check's tag in its stop message
STOPS = {
    "gate": "GATE CHECK ",
    "overflow": "push into a full completion queue",
    "underflow": "pop from an empty completion queue",
}


def design():
    with open("design.json") as handle:
        return json.load(handle)


def expand(patterns):
    files = []
    for pattern in patterns:
        found = sorted(glob.glob(pattern))
        if not found:
            raise SystemExit(f"GATE CHECKS FAIL: {pattern} names no file")
        files.extend(found)
    return files


def write_files(out, rtl_root):
    data = design()
    rtl = []
    for name in expand(data["files"]):
        if rtl_root != "rtl" and name.startswith("rtl/"):
            name = os.path.join(rtl_root, name[len("rtl/"):])
            if not os.path.isfile(name):
                raise SystemExit(f"GATE CHECKS FAIL: {name} is missing from the RTL copy")
        rtl.append(name)
    bench = expand(data["bench"]["files"])
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "files.f"), "w") as handle:
        for name in rtl + bench + BIND_FILES:
            handle.write(os.path.abspath(name) + "\n")
    return 0


def run_name(plusargs):
    return plusargs.replace("+", "").replace(" ", ",")


def one_run(out, plusargs, period_ns):
    name = run_name(plusargs)
    log = os.path.join(out, f"run.{name}.log")
    command = [os.path.join(out, "obj", "bench"), "+verilator+seed+1"] + plusargs.split() + [f"+period_ns={period_ns}"]
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=RUN_SECONDS)
        text = result.stdout
        code = result.returncode
    except subprocess.TimeoutExpired as expired:
        text = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        code = "time-out"
    except OSError as error:
        text = str(error)
        code = "not started"
    with open(log, "w") as handle:
        handle.write(text)
    return name, code, text


def judge(name, text, expect_fail):
    """Returns the gate summary, the queue summaries, the checks that stopped the run and the
    faults that leave it unread."""
    faults = []
    lines = text.splitlines()
    stops = [check for check, tag in STOPS.items()
             if any("Assertion failed" in line and tag in line for line in lines)]
    summaries = [SUMMARY.match(line) for line in lines if line.startswith("GATE CHECKS")]
    queues = {}
    for line in lines:
        if line.startswith("QUEUE CHECKS"):
            match = QUEUE_SUMMARY.match(line)
            if match is None:
                faults.append(f"{name}: unread queue summary: {line.strip()}")
            else:
                queues[match.group(1)] = [int(value) for value in match.groups()[1:]]
    summary = None
    if len(summaries) == 1 and summaries[0] is not None:
        summary = [int(value) for value in summaries[0].groups()]
    if stops:
        # A failed check stops the run before the summaries.
        return summary, queues, stops, faults
    if summary is None:
        faults.append(f"{name}: the gate checks' summary is missing or unread")
    if len(queues) != QUEUES:
        faults.append(f"{name}: {len(queues)} queue summaries, expected {QUEUES}")
    if expect_fail:
        return summary, queues, stops, faults
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        faults.append(f"{name}: no BENCH PASS")
    errors = [line for line in lines if line.startswith("ERROR") or "%Error" in line
              or "GATE CHECK " in line or "QUEUE CHECK " in line]
    if errors:
        faults.append(f"{name}: {len(errors)} error lines, first: {errors[0].strip()}")
    if summary is not None:
        if summary[0] == 0:
            faults.append(f"{name}: no edge out of reset was checked")
        if summary[1] != 0:
            faults.append(f"{name}: {summary[1]} gate check failures")
    for path, (edges, overflows, underflows, _, _, _) in sorted(queues.items()):
        if edges == 0:
            faults.append(f"{name}: the checks of {path} were never armed")
        if overflows or underflows:
            faults.append(f"{name}: {path} counts {overflows} overflows and {underflows} underflows")
    return summary, queues, stops, faults


def failures_of(check, summary, queues):
    if check == "gate":
        return summary[1] if summary is not None else 0
    column = 1 if check == "overflow" else 2
    return sum(counts[column] for counts in queues.values())


def run(out, jobs, expect_fail, tests):
    data = design()
    period_ns = data["clocks"][0]["period_ns"]
    status_file = os.path.join(out, "build.status")
    try:
        build_status = int(open(status_file).read().strip())
    except (OSError, ValueError):
        build_status = None
    if build_status != 0:
        print(f"GATE CHECKS FAIL: the bench did not build (status {build_status}); see {out}/build.log")
        return 1
    plusargs = data["bench"]["plusargs"]
    if tests:
        plusargs = [entry for entry in plusargs if entry.split()[0] in [f"+test={test}" for test in tests]]
        named = {entry.split()[0][len("+test="):] for entry in plusargs}
        if named != set(tests):
            print(f"GATE CHECKS FAIL: no plusargs entry of design.json for {', '.join(sorted(set(tests) - named))}")
            return 1
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(lambda entry: one_run(out, entry, period_ns), plusargs))
    faults = []
    caught = []
    closed = [0] * 6
    edges = 0
    queue_edges = 0
    highest = 0
    for name, code, text in results:
        summary, queues, stops, run_faults = judge(name, text, expect_fail)
        faults.extend(run_faults)
        if not expect_fail and code != 0:
            faults.append(f"{name}: exit {code}")
        if stops:
            print(f"{name}: stopped by the {' and '.join(stops)} check")
            if expect_fail in stops:
                caught.append(name)
            elif not expect_fail:
                faults.append(f"{name}: stopped by the {' and '.join(stops)} check")
            continue
        if summary is not None:
            edges += summary[0]
            closed = [total + value for total, value in zip(closed, summary[2:])]
            print(f"{name}: {summary[0]} edges checked, {summary[1]} failures, closed edges banks "
                  f"{summary[2]} {summary[3]} {summary[4]} {summary[5]}, loss counters {summary[6]}, bank macros {summary[7]}")
        if queues:
            run_edges = sum(counts[0] for counts in queues.values())
            run_pushes = sum(counts[3] for counts in queues.values())
            run_highest = max(counts[5] for counts in queues.values())
            queue_edges += run_edges
            highest = max(highest, run_highest)
            print(f"{name}: {len(queues)} queues, {run_edges} queue edges checked, {run_pushes} pushes, "
                  f"overflows {failures_of('overflow', summary, queues)}, underflows {failures_of('underflow', summary, queues)}, "
                  f"highest count {run_highest}")
        if expect_fail and failures_of(expect_fail, summary, queues) > 0:
            caught.append(name)
    if expect_fail:
        if faults:
            for fault in faults:
                print(f"  {fault}")
            print("GATE CHECKS CASE FAIL: some run could not be read")
            return 1
        if not caught:
            print(f"GATE CHECKS CASE FAIL: no run caught the case with the {expect_fail} check")
            return 1
        print(f"GATE CHECKS CASE PASS: {expect_fail} check caught it in {', '.join(caught)}")
        return 0
    if edges > 0 and min(closed) == 0:
        faults.append("some gate was never seen closed, so its check judged nothing")
    if queue_edges > 0 and highest < QUEUE_DEPTH:
        faults.append(f"no queue was seen full (highest count {highest}), so the overflow check judged no full queue")
    for fault in faults:
        print(f"  {fault}")
    if faults:
        print(f"GATE CHECKS FAIL: {len(faults)} faults over {len(results)} runs")
        return 1
    print(f"GATE CHECKS PASS: {len(results)} runs, {edges} edges checked, {QUEUES} queues with "
          f"{queue_edges} queue edges checked, highest count {highest}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("action", choices=["files", "run"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--rtl-root", default="rtl")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--expect-fail", choices=sorted(STOPS))
    parser.add_argument("--test", action="append", default=[], help="run only this test's entries")
    arguments = parser.parse_args()
    if arguments.action == "files":
        return write_files(arguments.out, arguments.rtl_root)
    return run(arguments.out, arguments.jobs, arguments.expect_fail, arguments.test)


if __name__ == "__main__":
    sys.exit(main())
