#!/usr/bin/env python3
import argparse
import os
import re
import sys

SCAN_LIMIT = 1000
CHAIN_LINE = re.compile(r"^CHAIN (\d+) length (\d+) parity (\d) first_known (-?\d+) compared (\d+) "
                        r"mismatches (\d+) unknown (\d+) (PASS|FAIL)$")
OUTPUT_LINE = re.compile(r"^OUTPUT (\w+) (control|data) width (\d+) samples (\d+) unknown (\d+) (.*)$")
OUTPUT_PORT = re.compile(r"^\s*output\s+logic\s*(\[[^\]]*\])?\s*(\w+)", re.MULTILINE)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError:
        return None


def status(folder, step):
    text = read(os.path.join(folder, f"{step}.status"))
    if text is None or not text.strip().isdigit():
        return None
    return int(text)


def judge_scan(folder):
    level = os.path.basename(os.path.normpath(folder))
    misses = []

    if status(folder, "copy") != 0:
        misses.append("the netlists could not be copied")

    # TRACE
    trace = read(os.path.join(folder, "trace.log"))
    sources = {}
    if trace is None:
        misses.append("no trace log")
    else:
        for line in trace.splitlines():
            if line.startswith("FAIL"):
                misses.append(f"trace: {line[5:]}")
            row = re.match(r"^\s*(\d+)\s+\d+\s+\d\s+\S+\s+(own|\S+ chain \d+)\s+(.*)$", line)
            if row:
                sources[int(row.group(1))] = row.group(2)
                if row.group(3).startswith("FAIL"):
                    misses.append(f"trace: chain {row.group(1)} {row.group(3)[5:]}")
        if not re.search(rf"^TRACE PASS {level} chains \d+$", trace, re.MULTILINE):
            misses.append("the trace did not pass")
    if status(folder, "trace") != 0:
        misses.append(f"trace exit status {status(folder, 'trace')}")

    table = read(os.path.join(folder, "chains.hex"))
    expected = [int(word, 16) for word in table.split()] if table else []
    if not expected:
        misses.append("no chain table")

    # SHIFT
    log = read(os.path.join(folder, "shift.log"))
    seconds = read(os.path.join(folder, "shift.seconds"))
    seen = {}
    if log is None:
        misses.append("no simulation log")
        log = ""
    for line in log.splitlines():
        match = CHAIN_LINE.match(line.strip())
        if match:
            seen[int(match.group(1))] = match
    if status(folder, "shift") != 0:
        misses.append(f"simulation exit status {status(folder, 'shift')}")
    summary = re.search(r"^SCAN SHIFT PASS chains (\d+) edges (\d+)$", log, re.MULTILINE)
    if not summary:
        misses.append("the simulation log has no passing summary")
    elif int(summary.group(1)) != len(expected):
        misses.append(f"the simulation shifted {summary.group(1)} chains, the table has {len(expected)}")

    shifted = re.search(r"SCAN SHIFT (PASS|FAIL) chains \d+ .*edges (\d+)$", log, re.MULTILINE)
    edges = f"{shifted.group(2)} edges" if shifted else "no edges"
    print(f"{level}: {len(expected)} chains, {edges} shifted in {seconds.strip() if seconds else '?'} s")
    print(f"  {'chain':>5} {'source':<18} {'flops':>6} {'parity':>6} {'first out':>9} {'compared':>8}  verdict")
    for index, word in enumerate(expected):
        match = seen.get(index)
        if not match:
            misses.append(f"chain {index} was not checked")
            print(f"  {index:>5} {sources.get(index, '-'):<18} {word >> 1:>6} {word & 1:>6} {'-':>9} {'-':>8}  FAIL not checked")
            continue
        length, parity, first, compared, verdict = (int(match.group(2)), int(match.group(3)), int(match.group(4)),
                                                     int(match.group(5)), match.group(8))
        if (length, parity) != (word >> 1, word & 1):
            verdict = "FAIL not the traced chain"
        elif not 1 <= length <= SCAN_LIMIT:
            verdict = f"FAIL not shifted, {length} flops"
        elif verdict != "PASS":
            verdict = f"FAIL {match.group(6)} mismatches, {match.group(7)} unknown"
        if verdict != "PASS":
            misses.append(f"chain {index}: {verdict[5:]}")
        first = first if first >= 0 else "never"
        print(f"  {index:>5} {sources.get(index, '-'):<18} {length:>6} {parity:>6} {first:>9} {compared:>8}  {verdict}")
    extra = sorted(set(seen) - set(range(len(expected))))
    if extra:
        misses.append(f"chains {extra} are not in the table")
    return level, len(expected), misses


def judge_reset(folder, source):
    level = os.path.basename(os.path.normpath(folder))
    misses = []

    text = read(source)
    ports = [match.group(2) for match in OUTPUT_PORT.finditer(text)] if text else []
    if not ports:
        misses.append(f"no output ports read from {source}")

    log = read(os.path.join(folder, "reset.log"))
    if log is None:
        misses.append("no simulation log")
        log = ""
    if status(folder, "reset") != 0:
        misses.append(f"simulation exit status {status(folder, 'reset')}")
    seen = {}
    for line in log.splitlines():
        match = OUTPUT_LINE.match(line.strip())
        if match:
            seen[match.group(1)] = match
    summary = re.search(rf"^RESET SIM PASS {level} outputs (\d+)$", log, re.MULTILINE)
    if not summary:
        misses.append("the simulation log has no passing summary")
    elif int(summary.group(1)) != len(ports):
        misses.append(f"the bench watched {summary.group(1)} outputs of {len(ports)}")

    controls = 0
    print(f"{level}: {len(ports)} output ports")
    print(f"  {'output':<18} {'kind':<8} {'width':>5} {'samples':>7} {'unknown':>7}  verdict")
    for port in ports:
        match = seen.get(port)
        if not match:
            misses.append(f"{port} was not checked")
            print(f"  {port:<18} {'-':<8} {'-':>5} {'-':>7} {'-':>7}  FAIL not checked")
            continue
        kind, width, samples, unknown, rest = (match.group(2), int(match.group(3)), int(match.group(4)),
                                               int(match.group(5)), match.group(6))
        if kind == "control":
            controls += 1
            verdict = "PASS" if rest.endswith("PASS") and samples > 0 and unknown == 0 else "FAIL"
            if verdict != "PASS":
                misses.append(f"{port} unknown in {unknown} of {samples} samples ({rest.rsplit(' ', 1)[0]})")
        else:
            bits = re.search(r"unknown_bits_at_end (\d+)", rest)
            verdict = f"data, {bits.group(1) if bits else '?'} bits unknown at the end"
        print(f"  {port:<18} {kind:<8} {width:>5} {samples:>7} {unknown:>7}  {verdict}")
    extra = sorted(set(seen) - set(ports))
    if extra:
        misses.append(f"outputs {extra} are not ports of {level}")
    return level, controls, misses


# A bench expected to fail must reach its own failing verdict, so that a run that never
# compiled or never finished can't count as the expected failure.
def judge_bench(folder, expect):
    name = os.path.basename(os.path.normpath(folder))
    misses = []
    log = read(os.path.join(folder, "sim.log"))
    code = None
    text = read(os.path.join(folder, "status"))
    if text is not None and text.strip().isdigit():
        code = int(text)
    if log is None:
        return name, 0, ["no simulation log"]
    if code is None:
        misses.append("no exit status")
    passed = re.search(r"^BENCH PASS$", log, re.MULTILINE)
    failed = re.search(r"BENCH FAIL", log)
    errors = [line.strip() for line in log.splitlines() if line.startswith("ERROR")]
    if expect == "pass":
        if code != 0 or not passed or failed or errors:
            misses.append(f"expected to pass, exit status {code}, {len(errors)} error lines")
    else:
        if code == 0 or passed or not failed or not errors:
            misses.append(f"expected to fail with errors, exit status {code}, {len(errors)} error lines")
    # A run that must fail shows what it caught as expected, without the simulator's ERROR
    # word, so that a log of a passing check holds no line that reads as a failure.
    if expect == "pass":
        for line in errors:
            print(f"  {name}: {line}")
    else:
        for line in errors:
            message = re.sub(r"^ERROR:?\s*", "", line)
            print(f"  {name}: caught as expected: {message}")
    return name, 1, misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["scan", "reset", "bench"])
    parser.add_argument("--level", nargs="+", action="append", required=True, metavar=("FOLDER", "RTL"))
    parser.add_argument("--expect", choices=["pass", "fail"], default="pass")
    arguments = parser.parse_args()

    total = 0
    failed = []
    for level in arguments.level:
        if arguments.check == "scan":
            name, count, misses = judge_scan(level[0])
        elif arguments.check == "bench":
            name, count, misses = judge_bench(level[0], arguments.expect)
        else:
            if len(level) != 2:
                parser.error("a reset level needs its folder and its RTL file")
            name, count, misses = judge_reset(level[0], level[1])
        total += count
        for miss in misses:
            print(f"  MISS {miss}")
        if misses:
            failed.append(name)

    names = " ".join(os.path.basename(os.path.normpath(level[0])) for level in arguments.level)
    title = {"scan": "SCAN SHIFT", "reset": "RESET SIM", "bench": f"BENCH {names} ({arguments.expect} expected)"}[arguments.check]
    counted = {"scan": "chains", "reset": "control outputs", "bench": "runs"}[arguments.check]
    if failed:
        print(f"{title} FAIL levels {len(arguments.level)} {counted} {total} failed {' '.join(failed)}")
        return 1
    print(f"{title} PASS levels {len(arguments.level)} {counted} {total}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
