from dataclasses import dataclass, replace

from .constants import (NUM_WORDS, OP_CAS, OP_FETCH_ADD, OP_LOAD, OP_LOAD_EXCL,
                        OP_STORE, OP_STORE_COND, OP_SWAP, STATUS_FAIL, STATUS_OK)
from .values import MASK64, next_version


@dataclass(frozen=True)
class Request:
    agent: int
    opcode: int
    word: int
    operand: int = 0
    compare: int = 0
    tag: int = 0


@dataclass(frozen=True)
class Response:
    agent: int
    tag: int
    opcode: int
    status: int
    old: int
    version: int

    def altered(self, **fields):
        return replace(self, **fields)


class Fabric:
    def __init__(self, words=NUM_WORDS):
        self.values = [0] * words
        self.versions = [0] * words
        self.reservations = {}

    def _write(self, word, value, version):
        self.values[word] = value & MASK64
        self.versions[word] = version
        # Every write clears every reservation on the word, the writer's own included
        for agent in [agent for agent, reserved in self.reservations.items() if reserved == word]:
            del self.reservations[agent]

    def perform(self, request):
        word = request.word
        old = self.values[word]
        version = self.versions[word]
        status = STATUS_OK
        opcode = request.opcode

        if opcode == OP_STORE:
            self._write(word, request.operand, 0)
        elif opcode == OP_FETCH_ADD:
            self._write(word, old + request.operand, next_version(version))
        elif opcode == OP_SWAP:
            self._write(word, request.operand, next_version(version))
        elif opcode == OP_CAS:
            if old == request.compare:
                self._write(word, request.operand, next_version(version))
            else:
                status = STATUS_FAIL
        elif opcode == OP_LOAD_EXCL:
            self.reservations[request.agent] = word
        elif opcode == OP_STORE_COND:
            reserved = self.reservations.pop(request.agent, None) == word
            if reserved:
                self._write(word, request.operand, next_version(version))
            else:
                status = STATUS_FAIL
        elif opcode != OP_LOAD:
            raise ValueError(f"unknown opcode {opcode}")

        return Response(agent=request.agent, tag=request.tag, opcode=opcode,
                        status=status, old=old, version=version)
