from dataclasses import dataclass, field

from .constants import NUM_AGENTS, NUM_WORDS, OP_CAS, OP_STORE_COND
from .values import MASK64


@dataclass
class CompareResult:
    compared: int = 0
    mismatches: int = 0
    first_fail_word: int = None
    first_fail_sum: bool = False
    first_fail_signature: bool = False
    failing_words: list = field(default_factory=list)

    @property
    def passed(self):
        return self.mismatches == 0


class Checker:
    def __init__(self, words=NUM_WORDS):
        self.sums = [0] * words
        self.signatures = [0] * words
        self.failed = [0] * NUM_AGENTS
        self.retired = 0
        self.result = CompareResult()

    def retire(self, completion):
        if completion.readback:
            self._compare(completion)
            return
        word = completion.word
        self.sums[word] = (self.sums[word] + completion.delta) & MASK64
        self.signatures[word] = (self.signatures[word] + completion.signature) & MASK64
        self.retired += 1
        if completion.opcode in (OP_CAS, OP_STORE_COND) and not completion.success:
            self.failed[completion.agent] += 1

    def _compare(self, completion):
        word = completion.word
        sum_bad = self.sums[word] != completion.delta
        signature_bad = self.signatures[word] != completion.signature
        result = self.result
        result.compared += 1
        if sum_bad or signature_bad:
            result.mismatches += 1
            result.failing_words.append(word)
            if result.first_fail_word is None:
                result.first_fail_word = word
                result.first_fail_sum = sum_bad
                result.first_fail_signature = signature_bad
