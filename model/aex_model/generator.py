import random

from .constants import (CAS_TABLE_DEPTH, NUM_WORDS, OP_CAS, OP_FETCH_ADD,
                        OP_LOAD, OP_LOAD_EXCL, OP_STORE_COND, OP_SWAP, STATUS_OK)
from .fabric import Fabric, Request
from .lfsr import DrawLayout, Lfsr, decode_draw
from .values import MASK64, initial_value, make_value

# MIX SLOT CODES
KIND_FETCH_ADD = 0
KIND_SWAP = 1
KIND_CAS = 2
KIND_LL_SC = 3
KIND_LOAD = 4

DEFAULT_MIX = 0x00D1C688


class AgentSequence:
    def __init__(self, agent, seed=0, mix=DEFAULT_MIX, word_base=0, word_mask=0x1FF,
                 lfsr_width=None, lfsr_taps=None, layout=DrawLayout()):
        options = {}
        if lfsr_width is not None:
            options["width"] = lfsr_width
        if lfsr_taps is not None:
            options["taps"] = lfsr_taps
        self.agent = agent
        self.lfsr = Lfsr(seed, **options)
        self.mix = mix
        self.word_base = word_base
        self.word_mask = word_mask
        self.layout = layout
        self.sequence = 1
        self.table = []
        self.table_pointer = 0
        self.reserved_word = None

    def _fresh_value(self):
        value = make_value(self.agent, self.sequence)
        self.sequence += 1
        return value

    def next_request(self):
        if self.reserved_word is not None:
            word = self.reserved_word
            self.reserved_word = None
            return Request(agent=self.agent, opcode=OP_STORE_COND, word=word, operand=self._fresh_value())

        draw = decode_draw(self.lfsr.step(), self.mix, self.layout)
        word = (self.word_base + (draw.word_offset & self.word_mask)) % NUM_WORDS
        kind = draw.kind
        if kind == KIND_SWAP:
            return Request(agent=self.agent, opcode=OP_SWAP, word=word, operand=self._fresh_value())
        if kind == KIND_CAS:
            if self.table:
                word, compare = self.table[draw.table_index % len(self.table)]
            else:
                compare = initial_value(word)
            return Request(agent=self.agent, opcode=OP_CAS, word=word,
                           operand=self._fresh_value(), compare=compare)
        if kind == KIND_LL_SC:
            self.reserved_word = word
            return Request(agent=self.agent, opcode=OP_LOAD_EXCL, word=word)
        if kind == KIND_LOAD:
            return Request(agent=self.agent, opcode=OP_LOAD, word=word)
        return Request(agent=self.agent, opcode=OP_FETCH_ADD, word=word, operand=draw.addend)

    def observe(self, request, response):
        # The table keeps the value each word holds after this agent's own operation, as the agent sees it
        opcode = request.opcode
        if opcode == OP_FETCH_ADD:
            seen = (response.old + request.operand) & MASK64
        elif opcode == OP_SWAP:
            seen = request.operand
        elif opcode in (OP_CAS, OP_STORE_COND) and response.status == STATUS_OK:
            seen = request.operand
        else:
            seen = response.old
        for index, (word, _) in enumerate(self.table):
            if word == request.word:
                self.table[index] = (word, seen)
                return
        if len(self.table) < CAS_TABLE_DEPTH:
            self.table.append((request.word, seen))
        else:
            self.table[self.table_pointer] = (request.word, seen)
            self.table_pointer = (self.table_pointer + 1) % CAS_TABLE_DEPTH


def random_history(operations, agents=16, seed=1, word_mask=0x1FF, mix=DEFAULT_MIX):
    # Agents take turns at random, the fabric performs each request at once, so the list is in the fabric's order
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
