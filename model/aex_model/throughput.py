import random
from collections import deque
from dataclasses import dataclass

from .constants import (AGENTS_PER_PARTITION, BANK_QUEUE_DEPTH, CORE_CLOCK_GHZ,
                        NUM_AGENTS, NUM_BANKS, NUM_PARTITIONS, NUM_WORDS,
                        RSP_BUFFER_DEPTH)

TARGET_PER_CYCLE = 2.8


# Cycle counts of the RTL: grant to reuse of an ORT entry, completion leaving the stall point to its
# bank arbitration, pop to the credit being usable at the stall point, buffer pop to a new response
@dataclass(frozen=True)
class Timing:
    round_trip: int = 26
    stall_to_arbitration: int = 4
    bank_credit_return: int = 2
    response_credit_loop: int = 6


def ideal_rate(ort_depth, round_trip):
    return NUM_AGENTS * ort_depth / round_trip


def bound_rate(ort_depth, round_trip):
    # One request per link and one retirement per bank each cycle
    return min(ideal_rate(ort_depth, round_trip), NUM_PARTITIONS, NUM_BANKS)


# WORD CHOICE

def uniform_words(rng, agent):
    return rng.randrange(NUM_WORDS)


def hot_word(rng, agent):
    return 0


def hot_bank(rng, agent):
    return NUM_BANKS * rng.randrange(NUM_WORDS // NUM_BANKS)


WORKLOADS = {
    "uniform": uniform_words,
    "hot_bank": hot_bank,
    "hot_word": hot_word,
}


@dataclass
class ThroughputResult:
    ort_depth: int
    round_trip: int
    queue_depth: int
    workload: str
    cycles: int
    retired: int
    stalled_cycles: int

    @property
    def per_cycle(self):
        return self.retired / self.cycles

    @property
    def giga_per_second(self):
        return self.per_cycle * CORE_CLOCK_GHZ


class _Partition:
    def __init__(self, index, ort_depth, queue_depth):
        self.index = index
        self.free = [ort_depth] * AGENTS_PER_PARTITION
        self.pointer = 0
        self.pending = []
        self.buffer = deque()
        self.response_credits = RSP_BUFFER_DEPTH
        self.credit_returns = deque()
        self.stage1 = None
        self.bank_credits = [queue_depth] * NUM_BANKS
        self.bank_returns = deque()


def simulate(ort_depth, timing=Timing(), workload="uniform", queue_depth=BANK_QUEUE_DEPTH,
             warmup=2000, cycles=20000, seed=1):
    rng = random.Random(seed)
    choose_word = WORKLOADS[workload]
    partitions = [_Partition(index, ort_depth, queue_depth) for index in range(NUM_PARTITIONS)]
    queues = [[deque() for _ in range(NUM_PARTITIONS)] for _ in range(NUM_BANKS)]
    bank_pointer = [0] * NUM_BANKS
    response_delay = timing.round_trip - 1
    retired = 0
    stalled = 0

    for cycle in range(warmup + cycles):
        measuring = cycle >= warmup

        # BANKS: round-robin over the streams whose head has arrived
        for bank in range(NUM_BANKS):
            for offset in range(1, NUM_PARTITIONS + 1):
                stream = (bank_pointer[bank] + offset) % NUM_PARTITIONS
                queue = queues[bank][stream]
                if queue and queue[0] <= cycle:
                    queue.popleft()
                    bank_pointer[bank] = stream
                    partitions[stream].bank_returns.append((cycle + timing.bank_credit_return, bank))
                    if measuring:
                        retired += 1
                    break

        for part in partitions:
            # CREDITS RETURNED
            while part.bank_returns and part.bank_returns[0][0] <= cycle:
                part.bank_credits[part.bank_returns.popleft()[1]] += 1
            while part.credit_returns and part.credit_returns[0] <= cycle:
                part.credit_returns.popleft()
                part.response_credits += 1

            # RESPONSES INTO THE BUFFER against a response credit
            while part.pending and part.pending[0][0] <= cycle and part.response_credits:
                part.response_credits -= 1
                part.buffer.append(part.pending.pop(0)[1])

            # STALL POINT: the completion waits here for a credit of its bank
            if part.stage1 is not None:
                bank = part.stage1 % NUM_BANKS
                if part.bank_credits[bank]:
                    part.bank_credits[bank] -= 1
                    queues[bank][part.index].append(cycle + timing.stall_to_arbitration)
                    part.stage1 = None
                elif measuring:
                    stalled += 1

            # BUFFER POP into the stall point frees the ORT entry
            freed = None
            if part.stage1 is None and part.buffer:
                freed, part.stage1 = part.buffer.popleft()
                part.credit_returns.append(cycle + timing.response_credit_loop)

            # REQUEST ARBITER: one request per cycle on the link
            for offset in range(1, AGENTS_PER_PARTITION + 1):
                agent = (part.pointer + offset) % AGENTS_PER_PARTITION
                if part.free[agent]:
                    part.free[agent] -= 1
                    part.pointer = agent
                    word = choose_word(rng, part.index * AGENTS_PER_PARTITION + agent)
                    part.pending.append((cycle + response_delay, (agent, word)))
                    break

            if freed is not None:
                part.free[freed] += 1

    return ThroughputResult(ort_depth=ort_depth, round_trip=timing.round_trip,
                            queue_depth=queue_depth, workload=workload, cycles=cycles,
                            retired=retired, stalled_cycles=stalled)
