#!/usr/bin/env python3
"""Clock gate checks: the testbench's twelve runs with tb/gates/aex_gate_checks.sv bound into
the checker, which holds the enables of the bank gates and of the loss counters' gate to the
specification's section Clock gating at every edge of every run.

  gate_checks.py files --out DIR [--rtl-root DIR]    writes DIR/files.f
  gate_checks.py run --out DIR [--jobs N] [--expect-fail]
                                                    runs DIR/obj/bench once for each plusargs
                                                    entry of design.json and judges the logs

A run passes when it prints BENCH PASS and the gate checks' summary with no failure, and no
error line. A failed check stops its run. With --expect-fail (a design with a gate held open on
purpose) the verdict passes only when some run stops on a gate check, or its summary counts
failures, and every other run is read. Anything unread fails."""
import argparse
import concurrent.futures
import glob
import json
import os
import re
import subprocess
import sys

BIND_FILE = "tb/gates/aex_gate_checks.sv"
SUMMARY = re.compile(r"^GATE CHECKS (\d+) edges out of reset, (\d+) failures; "
                     r"closed edges: banks (\d+) (\d+) (\d+) (\d+), loss counters (\d+), bank macros (\d+)$")
RUN_SECONDS = 120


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
        for name in rtl + bench + [BIND_FILE]:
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


def judge(name, code, text, expect_fail):
    """Returns (summary or None, list of faults)."""
    faults = []
    lines = text.splitlines()
    summaries = [SUMMARY.match(line) for line in lines if line.startswith("GATE CHECKS")]
    if len(summaries) != 1 or summaries[0] is None:
        faults.append(f"{name}: the gate checks' summary is missing or unread")
        summary = None
    else:
        summary = [int(value) for value in summaries[0].groups()]
    if expect_fail:
        # An assertion stops the run at its first failure, before the summary.
        stopped = [line for line in lines if "GATE CHECK " in line and "Assertion failed" in line]
        if stopped:
            return [0, len(stopped), 0, 0, 0, 0, 0, 0], []
        return summary, faults
    if code != 0:
        faults.append(f"{name}: exit {code}")
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        faults.append(f"{name}: no BENCH PASS")
    errors = [line for line in lines if line.startswith("ERROR") or "%Error" in line or "GATE CHECK " in line]
    if errors:
        faults.append(f"{name}: {len(errors)} error lines, first: {errors[0].strip()}")
    if summary is not None:
        if summary[0] == 0:
            faults.append(f"{name}: no edge out of reset was checked")
        if summary[1] != 0:
            faults.append(f"{name}: {summary[1]} gate check failures")
    return summary, faults


def run(out, jobs, expect_fail):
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
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(lambda entry: one_run(out, entry, period_ns), plusargs))
    faults = []
    caught = []
    closed = [0] * 6
    edges = 0
    for name, code, text in results:
        summary, run_faults = judge(name, code, text, expect_fail)
        faults.extend(run_faults)
        if expect_fail and summary is not None and summary[0] == 0 and summary[1] > 0:
            print(f"{name}: stopped by a gate check")
            caught.append(name)
            continue
        if summary is not None:
            edges += summary[0]
            closed = [total + value for total, value in zip(closed, summary[2:])]
            print(f"{name}: {summary[0]} edges checked, {summary[1]} failures, closed edges banks "
                  f"{summary[2]} {summary[3]} {summary[4]} {summary[5]}, loss counters {summary[6]}, bank macros {summary[7]}")
            if summary[1] > 0:
                caught.append(name)
    if expect_fail:
        if faults:
            for fault in faults:
                print(f"  {fault}")
            print("GATE CHECKS CASE FAIL: some run could not be read")
            return 1
        if not caught:
            print("GATE CHECKS CASE FAIL: no run caught the gate held open")
            return 1
        print(f"GATE CHECKS CASE PASS: caught by {', '.join(caught)}")
        return 0
    if edges > 0 and min(closed) == 0:
        faults.append("some gate was never seen closed, so its check judged nothing")
    for fault in faults:
        print(f"  {fault}")
    if faults:
        print(f"GATE CHECKS FAIL: {len(faults)} faults over {len(results)} runs")
        return 1
    print(f"GATE CHECKS PASS: {len(results)} runs, {edges} edges checked")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("action", choices=["files", "run"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--rtl-root", default="rtl")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--expect-fail", action="store_true")
    arguments = parser.parse_args()
    if arguments.action == "files":
        return write_files(arguments.out, arguments.rtl_root)
    return run(arguments.out, arguments.jobs, arguments.expect_fail)


if __name__ == "__main__":
    sys.exit(main())
