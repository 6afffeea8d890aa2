from .values import MASK64, VERSION_MASK

HASH_CONSTANT = 0xB7E151628AE


def rotl(value, amount):
    amount %= 64
    return ((value << amount) | (value >> (64 - amount))) & MASK64


# SINGLE-ROTATION HASH
# Rounds a += b, b = rotl(b, r) ^ a. Kept to measure its escape rate against the double-rotation hash.

def single_rotation_round(a, b, amount):
    a = (a + b) & MASK64
    b = rotl(b, amount) ^ a
    return a, b


def single_rotation_hash(value, version):
    a = value & MASK64
    b = ((version & VERSION_MASK) << 44) | HASH_CONSTANT
    a, b = single_rotation_round(a, b, 13)
    a = rotl(a, 32)
    a, b = single_rotation_round(a, b, 17)
    a = rotl(a, 32)
    a, b = single_rotation_round(a, b, 29)
    return b


# DOUBLE-ROTATION HASH
# Rounds a += b, b ^= rotl(a, r) ^ rotl(a, s), the version in both ends of b, output a ^ b.

def double_rotation_round(a, b, first, second):
    a = (a + b) & MASK64
    b = b ^ rotl(a, first) ^ rotl(a, second)
    return a, b


def double_rotation_stage1(value, version):
    version &= VERSION_MASK
    a = value & MASK64
    b = ((version << 44) | HASH_CONSTANT) ^ version
    a, b = double_rotation_round(a, b, 13, 41)
    a = rotl(a, 32)
    a, b = double_rotation_round(a, b, 17, 53)
    return a, b


def double_rotation_stage2(a, b):
    a = rotl(a, 32)
    a, b = double_rotation_round(a, b, 29, 7)
    return a ^ b


def double_rotation_hash(value, version):
    a, b = double_rotation_stage1(value, version)
    return double_rotation_stage2(a, b)


# LINEAR HASHES
# Shift-and-add is multiplication by a constant, so the signature becomes a multiple of the sum.

def shift_add_hash(value, version):
    mixed = value + (value << 5) + (value << 17) + (value << 41)
    mixed += (version << 7) + (version << 29)
    return mixed & MASK64


def unversioned_hash(value, version):
    return double_rotation_hash(value, 0)


HASHES = {
    "double_rotation": double_rotation_hash,
    "single_rotation": single_rotation_hash,
    "shift_add": shift_add_hash,
    "unversioned": unversioned_hash,
}


def design_hash(value, version):
    return double_rotation_hash(value, version)


def signature(old, old_version, new, new_version, hash_function=design_hash):
    return (hash_function(new, new_version) - hash_function(old, old_version)) & MASK64
