import random
from dataclasses import dataclass
from multiprocessing import Pool

from . import faults
from .completion import build_completion
from .constants import OP_FETCH_ADD, OP_SWAP, STATUS_OK
from .fabric import Request, Response
from .hashing import HASHES, signature
from .values import MASK64, VERSION_MASK, make_value, next_version

LOW_BIT_WIDTHS = (8, 12, 16, 20)


# VALUES AS THE AGENTS MAKE THEM

def realistic_value(rng):
    return make_value(rng.randrange(17), rng.getrandbits(20), rng.getrandbits(16))


def fresh_value(rng, agent):
    return make_value(agent, rng.getrandbits(20) + 1, 0)


# FAULT CASES
# Each builds a short history on one word in the fabric's order, with the true responses, and the fault.

def _fetch_add_pair(rng):
    start = realistic_value(rng)
    version = rng.getrandbits(12)
    first = rng.randint(1, 255)
    second = rng.randint(1, 255)
    operations = [Request(agent=0, opcode=OP_FETCH_ADD, word=0, operand=first),
                  Request(agent=1, opcode=OP_FETCH_ADD, word=0, operand=second)]
    middle = (start + first) & MASK64
    responses = [Response(0, 0, OP_FETCH_ADD, STATUS_OK, start, version),
                 Response(1, 0, OP_FETCH_ADD, STATUS_OK, middle, next_version(version))]
    return operations, responses, start, version


def _swaps(rng, count):
    start = realistic_value(rng)
    version = rng.getrandbits(12)
    operations = []
    responses = []
    old = start
    old_version = version
    for agent in range(count):
        operand = fresh_value(rng, agent)
        operations.append(Request(agent=agent, opcode=OP_SWAP, word=0, operand=operand))
        responses.append(Response(agent, 0, OP_SWAP, STATUS_OK, old, old_version))
        old = operand
        old_version = next_version(old_version)
    return operations, responses, start, version


def case_stale_value(rng):
    operations, responses, start, version = _fetch_add_pair(rng)
    return operations, responses, start, version, faults.stale_old(1)


def case_stale_response(rng):
    operations, responses, start, version = _fetch_add_pair(rng)
    return operations, responses, start, version, faults.stale_old(1, stale_version=True)


def case_random_old(rng):
    operations, responses, start, version = _fetch_add_pair(rng)
    wrong = realistic_value(rng)
    while wrong == responses[1].old:
        wrong = realistic_value(rng)
    return operations, responses, start, version, faults.wrong_old(1, wrong)


def case_exchange_responses(rng):
    operations, responses, start, version = _swaps(rng, 2)
    return operations, responses, start, version, faults.exchange_old(0, 1, with_versions=True)


def case_exchange_values(rng):
    operations, responses, start, version = _swaps(rng, 2)
    return operations, responses, start, version, faults.exchange_old(0, 1)


def case_rotate_three(rng):
    operations, responses, start, version = _swaps(rng, 3)
    return operations, responses, start, version, faults.rotate_old([0, 1, 2])


@dataclass(frozen=True)
class Case:
    name: str
    text: str
    build: object


CASES = (
    Case("stale_value", "fetch-add returns the previous old value, current version", case_stale_value),
    Case("stale_response", "fetch-add returns the previous old value and version", case_stale_response),
    Case("random_old", "fetch-add returns a random wrong old value", case_random_old),
    Case("exchange_responses", "two swaps exchange their old values and versions", case_exchange_responses),
    Case("exchange_values", "two swaps exchange their old values, versions kept", case_exchange_values),
    Case("rotate_three", "three swaps rotate their old values, versions kept", case_rotate_three),
)

CASES_BY_NAME = {case.name: case for case in CASES}


# ONE TRIAL
# Earlier history telescopes exactly, so the start state stands for the initial value and version 0.

def signature_error(case, hash_function, rng):
    operations, responses, start, version, fault = case.build(rng)
    final = operations[-1].operand if operations[-1].opcode == OP_SWAP else (
        (responses[-1].old + operations[-1].operand) & MASK64)
    final_version = (version + len(operations)) & VERSION_MASK
    seen = fault(operations, list(responses))

    total = 0
    accumulated = 0
    for request, response in zip(operations, seen):
        completion, error = build_completion(request, response, None, hash_function)
        if error:
            return None
        total = (total + completion.delta) & MASK64
        accumulated = (accumulated + completion.signature) & MASK64

    sum_error = (total - (final - start)) & MASK64
    expected = signature(start, version, final, final_version, hash_function)
    return sum_error, (accumulated - expected) & MASK64


@dataclass
class EscapeCount:
    case: str
    hash_name: str
    trials: int
    escapes: int
    caught_by_agent: int
    low_bit_escapes: tuple

    @property
    def rate(self):
        return self.escapes / self.trials


def _count(arguments):
    case_name, hash_name, trials, seed = arguments
    case = CASES_BY_NAME[case_name]
    hash_function = HASHES[hash_name]
    rng = random.Random(seed)
    escapes = 0
    caught = 0
    low = [0] * len(LOW_BIT_WIDTHS)
    for _ in range(trials):
        errors = signature_error(case, hash_function, rng)
        if errors is None:
            caught += 1
            continue
        sum_error, signature_diff = errors
        if sum_error == 0 and signature_diff == 0:
            escapes += 1
        for position, width in enumerate(LOW_BIT_WIDTHS):
            if sum_error == 0 and signature_diff & ((1 << width) - 1) == 0:
                low[position] += 1
    return escapes, caught, low


def measure(case_name, hash_name, trials, seed=1, processes=1):
    chunks = max(processes, 1)
    sizes = [trials // chunks + (1 if index < trials % chunks else 0) for index in range(chunks)]
    work = [(case_name, hash_name, size, seed * 1000 + index) for index, size in enumerate(sizes)]
    if processes > 1:
        with Pool(processes) as pool:
            parts = pool.map(_count, work)
    else:
        parts = [_count(item) for item in work]
    escapes = sum(part[0] for part in parts)
    caught = sum(part[1] for part in parts)
    low = tuple(sum(part[2][position] for part in parts) for position in range(len(LOW_BIT_WIDTHS)))
    return EscapeCount(case=case_name, hash_name=hash_name, trials=trials, escapes=escapes,
                       caught_by_agent=caught, low_bit_escapes=low)
