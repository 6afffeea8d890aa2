from collections import Counter
from dataclasses import dataclass, field

from .checker import Checker, CompareResult
from .completion import build_completion, build_readback_completion
from .constants import (NUM_WORDS, OP_LOAD, OP_LOAD_EXCL, OP_STORE,
                        OP_STORE_COND, STATUS_OK)
from .fabric import Fabric, Request
from .hashing import design_hash
from .values import initial_value

INIT_AGENT = 0
READBACK_AGENT = 4


@dataclass
class WordState:
    sum: int
    signature: int
    final: int
    version: int


@dataclass
class RunResult:
    compare: CompareResult
    agent_errors: Counter
    words: dict
    stuck: list = field(default_factory=list)

    @property
    def passed(self):
        return not self.stuck and not self.agent_errors and self.compare.passed


def perform_in_order(operations, words, initial=initial_value):
    fabric = Fabric(max(max(words, default=0) + 1, NUM_WORDS))
    for word in words:
        fabric.perform(Request(agent=INIT_AGENT, opcode=OP_STORE, word=word, operand=initial(word)))
    return fabric, [fabric.perform(request) for request in operations]


def replay(operations, words=None, fault=None, hash_function=design_hash, initial=initial_value):
    # The fabric performs every operation, and a fault alters only the responses that agents see
    operations = list(operations)
    if words is None:
        words = sorted({request.word for request in operations})
    fabric, responses = perform_in_order(operations, words, initial)
    if fault is not None:
        responses = fault(operations, list(responses))

    # RUN
    checker = Checker(len(fabric.values))
    errors = Counter()
    reservations = {}
    stuck = []
    for index, (request, response) in enumerate(zip(operations, responses)):
        if response is None:
            stuck.append(index)
            continue
        reserved = reservations.get(request.agent)
        reservation_value = reserved[1] if reserved and reserved[0] == request.word else None
        if request.opcode == OP_LOAD_EXCL and response.status == STATUS_OK:
            reservations[request.agent] = (request.word, response.old)
        if request.opcode == OP_STORE_COND:
            reservations.pop(request.agent, None)
        completion, error = build_completion(request, response, reservation_value, hash_function)
        if error:
            errors[error] += 1
        checker.retire(completion)

    # WORD STATE BEFORE READBACK
    states = {word: WordState(sum=checker.sums[word],
                              signature=checker.signatures[word],
                              final=fabric.values[word],
                              version=fabric.versions[word]) for word in words}

    # READBACK
    if not stuck:
        for word in words:
            response = fabric.perform(Request(agent=READBACK_AGENT, opcode=OP_LOAD, word=word))
            checker.retire(build_readback_completion(word, READBACK_AGENT, initial(word),
                                                     response, hash_function))
    return RunResult(compare=checker.result, agent_errors=errors, words=states, stuck=stuck)
