from dataclasses import dataclass

# Galois form, shifting right. The taps give x^32 + x^22 + x^2 + x + 1, a maximal-length polynomial.
DEFAULT_WIDTH = 32
DEFAULT_TAPS = 0x80200003
DEFAULT_SEED = 0x1D872B41


class Lfsr:
    def __init__(self, seed=0, width=DEFAULT_WIDTH, taps=DEFAULT_TAPS):
        self.width = width
        self.mask = (1 << width) - 1
        self.taps = taps & self.mask
        # A zero seed would lock the register, so the register takes a fixed non-zero default instead
        self.state = (seed & self.mask) or (DEFAULT_SEED & self.mask) or 1

    def step(self):
        low_bit = self.state & 1
        self.state >>= 1
        if low_bit:
            self.state ^= self.taps
        return self.state

    def period(self, limit):
        start = self.state
        for count in range(1, limit + 1):
            if self.step() == start:
                return count
        return None


@dataclass(frozen=True)
class DrawLayout:
    slot_lsb: int = 0
    word_lsb: int = 3
    addend_lsb: int = 12
    table_lsb: int = 20


@dataclass(frozen=True)
class Draw:
    slot: int
    kind: int
    word_offset: int
    addend: int
    table_index: int


def decode_draw(state, mix, layout=DrawLayout()):
    slot = (state >> layout.slot_lsb) & 7
    kind = (mix >> (3 * slot)) & 7
    addend = (state >> layout.addend_lsb) & 0xFF
    # A zero addend would repeat a value, so it becomes 1
    if addend == 0:
        addend = 1
    return Draw(slot=slot,
                kind=kind,
                word_offset=(state >> layout.word_lsb) & 0x1FF,
                addend=addend,
                table_index=(state >> layout.table_lsb) & 3)
