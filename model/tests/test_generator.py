from aex_model.constants import OP_FETCH_ADD, OP_LOAD_EXCL, OP_STORE_COND
from aex_model.generator import AgentSequence, random_history
from aex_model.lfsr import Lfsr, agent_seed, decode_draw


def test_sixteen_bit_register_has_full_period():
    register = Lfsr(seed=1, width=16, taps=0xB400)
    assert register.period(1 << 16) == (1 << 16) - 1


def test_zero_seed_takes_the_agent_default():
    assert agent_seed(0, 5) == 0x9E3779B5
    assert agent_seed(0x1234, 5) == 0x1234


def test_one_draw_is_thirty_two_steps():
    single = Lfsr(seed=0x9E3779B5, steps_per_draw=1)
    leap = Lfsr(seed=0x9E3779B5)
    for _ in range(32):
        single.advance()
    assert leap.advance() == single.state


def test_first_draws_of_agent_five():
    sequence = AgentSequence(5, seed=0)
    draws = [sequence.draw() for _ in range(3)]
    assert draws[0] == decode_draw(0x9E3779B5, sequence.mix)
    assert [draw.slot for draw in draws] == [5, 5, 1]


def test_addend_is_never_zero():
    assert decode_draw(0, 0).addend == 1
    assert all(decode_draw(state << 12, 0).addend >= 1 for state in range(256))


def test_store_conditional_follows_its_load_exclusive():
    sequence = AgentSequence(3, seed=11, mix=0o33333333)
    first = sequence.next_request()
    second = sequence.next_request()
    assert (first.opcode, second.opcode) == (OP_LOAD_EXCL, OP_STORE_COND)
    assert first.word == second.word


def test_words_stay_in_the_window():
    sequence = AgentSequence(0, seed=5, word_base=500, word_mask=0xF)
    words = {sequence.next_request().word for _ in range(200)}
    assert words <= {(500 + offset) % 512 for offset in range(16)}


def test_fetch_add_only_mix():
    sequence = AgentSequence(1, seed=2, mix=0)
    assert {sequence.next_request().opcode for _ in range(50)} == {OP_FETCH_ADD}


def test_sequences_are_repeatable():
    assert random_history(300, seed=8) == random_history(300, seed=8)
