from .constants import (INITIAL_OWNER, NUM_BANKS, NUM_WORDS, VALUE_COUNT_BITS,
                        VALUE_OWNER_BITS, VALUE_SEQ_BITS, VERSION_BITS)

MASK64 = (1 << 64) - 1
VERSION_MASK = (1 << VERSION_BITS) - 1
COUNT_MASK = (1 << VALUE_COUNT_BITS) - 1
SEQ_MASK = (1 << VALUE_SEQ_BITS) - 1
OWNER_MASK = (1 << VALUE_OWNER_BITS) - 1
SEQ_SHIFT = VALUE_COUNT_BITS
OWNER_SHIFT = VALUE_COUNT_BITS + VALUE_SEQ_BITS
MAX_ADDEND = 255


def make_value(owner, sequence, count=0):
    if not 0 <= owner <= OWNER_MASK:
        raise ValueError(f"owner {owner} out of range")
    if not 0 <= sequence <= SEQ_MASK:
        raise ValueError(f"sequence {sequence} out of range")
    if not 0 <= count <= COUNT_MASK:
        raise ValueError(f"count {count} out of range")
    return (owner << OWNER_SHIFT) | (sequence << SEQ_SHIFT) | count


def value_fields(value):
    return ((value >> OWNER_SHIFT) & OWNER_MASK,
            (value >> SEQ_SHIFT) & SEQ_MASK,
            value & COUNT_MASK)


def initial_value(word):
    return make_value(INITIAL_OWNER, word, 0)


def byte_address(base, word):
    return (base + 8 * word) & ((1 << 48) - 1)


def word_of_address(base, address):
    offset = address - base
    if offset % 8 or not 0 <= offset // 8 < NUM_WORDS:
        raise ValueError(f"address {address:#x} is not a word of the pool at {base:#x}")
    return offset // 8


def bank_of(word):
    return word % NUM_BANKS


def row_of(word):
    return word // NUM_BANKS


def next_version(version):
    return (version + 1) & VERSION_MASK


def longest_fetch_add_run():
    # Fetch-adds of the largest addend that keep the count field from carrying into the sequence
    return COUNT_MASK // MAX_ADDEND
