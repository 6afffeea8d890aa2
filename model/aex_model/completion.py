from dataclasses import dataclass, replace

from .constants import (OP_CAS, OP_FETCH_ADD, OP_LOAD, OP_LOAD_EXCL, OP_STORE,
                        OP_STORE_COND, OP_SWAP, STATUS_FAIL, STATUS_OK)
from .hashing import design_hash, signature
from .values import MASK64, next_version, value_fields

# AGENT ERROR KINDS
ERROR_CAS_STATUS = "cas_status"
ERROR_SC_OLD_VALUE = "sc_old_value"
ERROR_STATUS = "status_error"

SEQUENCE_FIELD_MASK = (1 << 19) - 1


@dataclass(frozen=True)
class Completion:
    word: int
    agent: int
    opcode: int
    success: bool
    readback: bool
    sequence: int
    delta: int
    signature: int


def _write_completion(request, success, old, old_version, new, hash_function):
    new_version = next_version(old_version)
    sequence = 0
    if request.opcode != OP_FETCH_ADD:
        sequence = value_fields(new)[1] & SEQUENCE_FIELD_MASK
    return Completion(word=request.word,
                      agent=request.agent,
                      opcode=request.opcode,
                      success=success,
                      readback=False,
                      sequence=sequence,
                      delta=(new - old) & MASK64,
                      signature=signature(old, old_version, new, new_version, hash_function))


def _empty_completion(request, success):
    return Completion(word=request.word, agent=request.agent, opcode=request.opcode,
                      success=success, readback=False, sequence=0, delta=0, signature=0)


def build_completion(request, response, reservation_value=None, hash_function=design_hash):
    opcode = request.opcode

    # FAIL is a legal status only for CAS and SC
    legal = response.status == STATUS_OK or (response.status == STATUS_FAIL
                                             and opcode in (OP_CAS, OP_STORE_COND))
    if not legal:
        return _empty_completion(request, False), ERROR_STATUS

    if opcode == OP_FETCH_ADD:
        new = (response.old + request.operand) & MASK64
        completion = _write_completion(request, True, response.old, response.version, new, hash_function)
        return completion, None

    if opcode == OP_SWAP:
        completion = _write_completion(request, True, response.old, response.version,
                                       request.operand, hash_function)
        return completion, None

    if opcode == OP_CAS:
        success = response.old == request.compare
        error = ERROR_CAS_STATUS if success != (response.status == STATUS_OK) else None
        if not success:
            return _empty_completion(request, False), error
        completion = _write_completion(request, True, response.old, response.version,
                                       request.operand, hash_function)
        return completion, error

    if opcode == OP_STORE_COND:
        success = response.status == STATUS_OK
        if not success:
            return _empty_completion(request, False), None
        if reservation_value is None:
            raise ValueError("store-conditional without a reservation")
        error = ERROR_SC_OLD_VALUE if response.old != reservation_value else None
        completion = _write_completion(request, True, reservation_value, response.version,
                                       request.operand, hash_function)
        return completion, error

    if opcode == OP_STORE:
        # A store's completion carries the sequence field of the value it wrote
        completion = _empty_completion(request, True)
        return replace(completion, sequence=value_fields(request.operand)[1] & SEQUENCE_FIELD_MASK), None

    if opcode in (OP_LOAD, OP_LOAD_EXCL):
        return _empty_completion(request, True), None

    raise ValueError(f"unknown opcode {opcode}")


def build_readback_completion(word, agent, initial, response, hash_function=design_hash):
    final = response.old
    return Completion(word=word,
                      agent=agent,
                      opcode=OP_LOAD,
                      success=True,
                      readback=True,
                      sequence=0,
                      delta=(final - initial) & MASK64,
                      signature=signature(initial, 0, final, response.version, hash_function))
