import argparse
import sys
import time

from . import escape, throughput
from .constants import OPCODE_NAMES, ORT_DEPTH, BANK_QUEUE_DEPTH
from .fabric import Request
from .scoreboard import replay

OPCODES_BY_NAME = {name: code for code, name in OPCODE_NAMES.items()}
FULL_HASHES = ("double_rotation", "single_rotation")
LINEAR_HASHES = ("shift_add", "unversioned")


def print_escape(trials, linear_trials, processes, seed):
    print(f"ESCAPE RATES (seed {seed}; {trials} trials for the full hashes, "
          f"{linear_trials} for the linear ones)")
    print(f"{'case':20s} {'hash':16s} {'trials':>8s} {'escapes':>8s} {'rate':>9s}   low 8/12/16/20 bits")
    for case in escape.CASES:
        for hash_name in FULL_HASHES + LINEAR_HASHES:
            count = trials if hash_name in FULL_HASHES else linear_trials
            start = time.time()
            result = escape.measure(case.name, hash_name, count, seed, processes)
            low = "/".join(str(value) for value in result.low_bit_escapes)
            print(f"{case.name:20s} {hash_name:16s} {result.trials:8d} {result.escapes:8d} "
                  f"{result.rate:9.2e}   {low}  ({time.time() - start:.0f} s)", flush=True)
    expected = "/".join(f"{trials / (1 << width):.1f}" for width in escape.LOW_BIT_WIDTHS)
    print(f"random function, low-bit escapes expected per {trials}: {expected}")
    print()


def print_throughput(cycles, seed):
    print(f"THROUGHPUT (completions retired per cycle over {cycles} cycles after warm-up, seed {seed})")
    print(f"{'ORT':>3s} {'trip':>4s} {'ideal':>6s} {'uniform q4':>10s} {'uniform q8':>10s} "
          f"{'hot bank':>8s} {'hot word':>8s} {'G/s q4':>7s}")
    for round_trip in (26, 27):
        timing = throughput.Timing(round_trip=round_trip)
        for depth in (4, 5, 6):
            ideal = throughput.ideal_rate(depth, round_trip)
            options = {"cycles": cycles, "seed": seed}
            shallow = throughput.simulate(depth, timing, "uniform", BANK_QUEUE_DEPTH, **options)
            deep = throughput.simulate(depth, timing, "uniform", 8, **options)
            bank = throughput.simulate(depth, timing, "hot_bank", BANK_QUEUE_DEPTH, **options)
            word = throughput.simulate(depth, timing, "hot_word", BANK_QUEUE_DEPTH, **options)
            marker = " <" if shallow.per_cycle < throughput.TARGET_PER_CYCLE else ""
            print(f"{depth:3d} {round_trip:4d} {ideal:6.3f} {shallow.per_cycle:10.3f} {deep.per_cycle:10.3f} "
                  f"{bank.per_cycle:8.3f} {word.per_cycle:8.3f} {shallow.giga_per_second:7.2f}{marker}")
    print(f"target {throughput.TARGET_PER_CYCLE} per cycle; '<' marks a miss; "
          f"ORT_DEPTH in the package is {ORT_DEPTH}")
    print()


def parse_operations(lines):
    operations = []
    for number, line in enumerate(lines, 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) < 3:
            raise SystemExit(f"line {number}: expected 'agent opcode word [operand [compare]]'")
        opcode = OPCODES_BY_NAME.get(fields[1])
        if opcode is None:
            opcode = int(fields[1], 0)
        numbers = [int(field, 0) for field in fields[3:]] + [0, 0]
        operations.append(Request(agent=int(fields[0], 0), opcode=opcode, word=int(fields[2], 0),
                                  operand=numbers[0], compare=numbers[1]))
    return operations


def print_expected(path):
    with open(path) as handle:
        operations = parse_operations(handle)
    result = replay(operations)
    print(f"{'word':>4s} {'sum':>18s} {'signature':>18s} {'final':>18s} {'version':>7s}")
    for word, state in sorted(result.words.items()):
        print(f"{word:4d} {state.sum:#018x} {state.signature:#018x} {state.final:#018x} {state.version:7d}")
    errors = ", ".join(f"{name} {count}" for name, count in sorted(result.agent_errors.items())) or "none"
    print(f"compare {'pass' if result.passed else 'fail'}, mismatches {result.compare.mismatches}, "
          f"agent errors {errors}")
    return 0 if result.passed else 1


def main(arguments=None):
    parser = argparse.ArgumentParser(prog="python3 -m aex_model")
    commands = parser.add_subparsers(dest="command", required=True)
    figures = commands.add_parser("figures")
    figures.add_argument("--trials", type=int, default=1000000)
    figures.add_argument("--linear-trials", type=int, default=10000)
    figures.add_argument("--cycles", type=int, default=20000)
    figures.add_argument("--processes", type=int, default=2)
    figures.add_argument("--seed", type=int, default=1)
    escape_command = commands.add_parser("escape")
    escape_command.add_argument("--trials", type=int, default=1000000)
    escape_command.add_argument("--linear-trials", type=int, default=10000)
    escape_command.add_argument("--processes", type=int, default=2)
    escape_command.add_argument("--seed", type=int, default=1)
    throughput_command = commands.add_parser("throughput")
    throughput_command.add_argument("--cycles", type=int, default=20000)
    throughput_command.add_argument("--seed", type=int, default=1)
    expect = commands.add_parser("expect")
    expect.add_argument("operations")
    options = parser.parse_args(arguments)

    if options.command == "expect":
        return print_expected(options.operations)
    if options.command in ("figures", "throughput"):
        print_throughput(options.cycles, options.seed)
    if options.command in ("figures", "escape"):
        print_escape(options.trials, options.linear_trials, options.processes, options.seed)
    return 0


if __name__ == "__main__":
    sys.exit(main())
