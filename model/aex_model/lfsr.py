from dataclasses import dataclass

# Galois form, shifting towards bit 0, x^32 + x^22 + x^2 + x + 1
DEFAULT_WIDTH = 32
DEFAULT_TAPS = 0x80200003
STEPS_PER_DRAW = 32
RESET_STATE = 1
DEFAULT_SEED_HIGH = 0x9E3779B


def agent_seed(seed, agent):
    # A zero SEED register gives every agent its own fixed seed
    return seed if seed else (DEFAULT_SEED_HIGH << 4) | agent


class Lfsr:
    def __init__(self, seed=RESET_STATE, width=DEFAULT_WIDTH, taps=DEFAULT_TAPS,
                 steps_per_draw=STEPS_PER_DRAW):
        self.width = width
        self.mask = (1 << width) - 1
        self.taps = taps & self.mask
        self.steps_per_draw = steps_per_draw
        self.state = seed & self.mask

    def step(self):
        low_bit = self.state & 1
        self.state >>= 1
        if low_bit:
            self.state ^= self.taps
        return self.state

    def advance(self):
        for _ in range(self.steps_per_draw):
            self.step()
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
    addend = (state >> layout.addend_lsb) & 0xFF
    # A zero addend would repeat a value, so it becomes 1
    if addend == 0:
        addend = 1
    return Draw(slot=slot,
                kind=(mix >> (3 * slot)) & 7,
                word_offset=(state >> layout.word_lsb) & 0x1FF,
                addend=addend,
                table_index=(state >> layout.table_lsb) & 3)
