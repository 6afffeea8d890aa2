from aex_model import faults
from aex_model.completion import ERROR_CAS_STATUS, ERROR_SC_OLD_VALUE
from aex_model.constants import (OP_CAS, OP_FETCH_ADD, OP_LOAD_EXCL, OP_STORE_COND,
                                 OP_SWAP, STATUS_OK)
from aex_model.fabric import Request
from aex_model.generator import random_history
from aex_model.hashing import shift_add_hash, unversioned_hash
from aex_model.scoreboard import perform_in_order, replay
from aex_model.values import initial_value, make_value

WORD = 17


def fetch_add(agent, addend, word=WORD):
    return Request(agent=agent, opcode=OP_FETCH_ADD, word=word, operand=addend)


def swap(agent, sequence, word=WORD):
    return Request(agent=agent, opcode=OP_SWAP, word=word, operand=make_value(agent, sequence))


def test_clean_history_passes():
    history = random_history(2000, word_mask=7, seed=4)
    result = replay(history)
    assert result.passed
    assert result.compare.compared == len(result.words)


def test_expected_sum_is_final_minus_initial():
    history = [fetch_add(0, 5), swap(1, 1), fetch_add(2, 9)]
    state = replay(history).words[WORD]
    assert state.sum == (make_value(1, 1) + 9 - initial_value(WORD)) % (1 << 64)
    assert (state.final, state.version) == (make_value(1, 1) + 9, 3)


def test_wrong_old_value_on_fetch_add_changes_the_signature():
    history = [fetch_add(0, 5), fetch_add(1, 7)]
    result = replay(history, fault=faults.wrong_old(1, initial_value(WORD) + 1))
    assert not result.passed
    assert result.compare.first_fail_word == WORD
    assert result.compare.first_fail_signature
    assert not result.compare.first_fail_sum


def test_linear_hash_misses_the_wrong_old_value():
    history = [fetch_add(0, 5), fetch_add(1, 7)]
    fault = faults.wrong_old(1, initial_value(WORD) + 1)
    assert replay(history, fault=fault, hash_function=shift_add_hash).passed


def test_stale_old_value_is_caught():
    history = [fetch_add(0, 5), fetch_add(1, 7)]
    assert not replay(history, fault=faults.stale_old(1)).passed
    assert not replay(history, fault=faults.stale_old(1, stale_version=True)).passed


def test_exchanged_swaps_need_the_version():
    history = [swap(0, 1), swap(1, 1)]
    fault = faults.exchange_old(0, 1)
    assert not replay(history, fault=fault).passed
    assert replay(history, fault=fault, hash_function=unversioned_hash).passed


def test_wrong_cas_status_is_an_agent_error():
    history = [Request(agent=0, opcode=OP_CAS, word=WORD, operand=make_value(0, 1),
                       compare=initial_value(WORD))]
    assert replay(history).passed
    result = replay(history, fault=faults.flip_status(0))
    assert result.agent_errors[ERROR_CAS_STATUS] == 1


def test_store_conditional_passed_after_a_lost_reservation():
    history = [Request(agent=0, opcode=OP_LOAD_EXCL, word=WORD),
               swap(1, 1),
               Request(agent=0, opcode=OP_STORE_COND, word=WORD, operand=make_value(0, 1))]
    assert replay(history).passed

    def wrongly_succeed(operations, responses):
        responses[2] = responses[2].altered(status=STATUS_OK)
        return responses

    result = replay(history, fault=wrongly_succeed)
    assert result.agent_errors[ERROR_SC_OLD_VALUE] == 1


def test_own_write_between_load_exclusive_and_store_conditional():
    # The fabric clears the agent's own reservation, so the store-conditional fails and nothing is counted
    history = [Request(agent=0, opcode=OP_LOAD_EXCL, word=WORD),
               fetch_add(0, 5),
               Request(agent=0, opcode=OP_STORE_COND, word=WORD, operand=make_value(0, 1))]
    _, responses = perform_in_order(history, [WORD])
    assert responses[2].status != STATUS_OK
    assert replay(history).passed


def test_dropped_response_leaves_the_run_stuck():
    history = [fetch_add(0, 5), fetch_add(1, 7)]
    result = replay(history, fault=faults.drop(0))
    assert result.stuck == [0]
    assert not result.passed


def test_faults_on_writes_of_a_random_history_are_caught():
    history = random_history(600, word_mask=3, seed=9)
    _, responses = perform_in_order(history, sorted({request.word for request in history}))
    writes = [index for index, request in enumerate(history)
              if request.opcode in (OP_FETCH_ADD, OP_SWAP)
              or (request.opcode == OP_CAS and responses[index].status == STATUS_OK)]
    for index in writes[::15]:
        assert not replay(history, fault=faults.wrong_old(index, responses[index].old ^ 1)).passed
