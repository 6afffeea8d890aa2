import random

from .constants import (CAS_TABLE_DEPTH, NUM_WORDS, OP_CAS, OP_FETCH_ADD,
                        OP_LOAD, OP_LOAD_EXCL, OP_STORE_COND, OP_SWAP,
                        STATUS_FAIL, STATUS_OK)
from .fabric import Fabric, Request
from .lfsr import DrawLayout, Lfsr, agent_seed, decode_draw
from .values import MASK64, initial_value, make_value

# MIX SLOT CODES
KIND_SWAP = 1
KIND_CAS = 2
KIND_LL_SC = 3
KIND_LOAD = 4

DEFAULT_MIX = 0x888688


class CasTable:
    def __init__(self):
        self.valid = [False] * CAS_TABLE_DEPTH
        self.words = [0] * CAS_TABLE_DEPTH
        self.values = [0] * CAS_TABLE_DEPTH
        self.replace = 0

    def update(self, word, value):
        # A hit refreshes its entry, a miss takes the replacement slot and moves the pointer on
        for index in range(CAS_TABLE_DEPTH):
            if self.valid[index] and self.words[index] == word:
                self.values[index] = value
                return
        index = self.replace
        self.valid[index] = True
        self.words[index] = word
        self.values[index] = value
        self.replace = (self.replace + 1) % CAS_TABLE_DEPTH

    def read(self, index):
        return self.valid[index], self.words[index], self.values[index]


class AgentSequence:
    def __init__(self, agent, seed=0, mix=DEFAULT_MIX, word_base=0, word_mask=0x1FF,
                 lfsr_taps=None, layout=DrawLayout()):
        options = {} if lfsr_taps is None else {"taps": lfsr_taps}
        self.agent = agent
        self.lfsr = Lfsr(agent_seed(seed, agent), **options)
        self.mix = mix
        self.word_base = word_base
        self.word_mask = word_mask
        self.layout = layout
        self.sequence = 1
        self.table = CasTable()
        self.reserved_word = None

    def _fresh_value(self):
        value = make_value(self.agent, self.sequence)
        self.sequence += 1
        return value

    def draw(self):
        draw = decode_draw(self.lfsr.state, self.mix, self.layout)
        self.lfsr.advance()
        return draw

    def next_request(self):
        if self.reserved_word is not None:
            word = self.reserved_word
            self.reserved_word = None
            return Request(agent=self.agent, opcode=OP_STORE_COND, word=word, operand=self._fresh_value())

        draw = self.draw()
        word = (self.word_base + (draw.word_offset & self.word_mask)) % NUM_WORDS
        if draw.kind == KIND_SWAP:
            return Request(agent=self.agent, opcode=OP_SWAP, word=word, operand=self._fresh_value())
        if draw.kind == KIND_CAS:
            # An empty table slot sends the CAS to the drawn word with its initial value as compare
            valid, table_word, table_value = self.table.read(draw.table_index)
            if valid:
                word, compare = table_word, table_value
            else:
                compare = initial_value(word)
            return Request(agent=self.agent, opcode=OP_CAS, word=word,
                           operand=self._fresh_value(), compare=compare)
        if draw.kind == KIND_LL_SC:
            self.reserved_word = word
            return Request(agent=self.agent, opcode=OP_LOAD_EXCL, word=word)
        if draw.kind == KIND_LOAD:
            return Request(agent=self.agent, opcode=OP_LOAD, word=word)
        return Request(agent=self.agent, opcode=OP_FETCH_ADD, word=word, operand=draw.addend)

    def observe(self, request, response):
        if response.status not in (STATUS_OK, STATUS_FAIL):
            return
        if request.opcode == OP_LOAD_EXCL and response.status != STATUS_OK:
            self.reserved_word = None
        writes = response.status == STATUS_OK and request.opcode in (OP_FETCH_ADD, OP_SWAP, OP_STORE_COND)
        if request.opcode == OP_CAS:
            writes = response.old == request.compare
        if not writes:
            seen = response.old
        elif request.opcode == OP_FETCH_ADD:
            seen = (response.old + request.operand) & MASK64
        else:
            seen = request.operand
        self.table.update(request.word, seen)


def random_history(operations, agents=16, seed=1, word_mask=0x1FF, mix=DEFAULT_MIX):
    # Agents take turns at random and the fabric performs each request at once, in the fabric's order
    rng = random.Random(seed)
    sequences = [AgentSequence(agent, seed=rng.getrandbits(32) | 1, mix=mix, word_mask=word_mask)
                 for agent in range(agents)]
    fabric = Fabric()
    for word in range(NUM_WORDS):
        fabric.values[word] = initial_value(word)
    history = []
    for _ in range(operations):
        sequence = sequences[rng.randrange(agents)]
        request = sequence.next_request()
        response = fabric.perform(request)
        sequence.observe(request, response)
        history.append(request)
    for sequence in sequences:
        if sequence.reserved_word is not None:
            request = sequence.next_request()
            history.append(request)
            sequence.observe(request, fabric.perform(request))
    return history
