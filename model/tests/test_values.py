import re
from pathlib import Path

import pytest

from aex_model import constants
from aex_model.values import (bank_of, byte_address, initial_value, longest_fetch_add_run,
                              make_value, next_version, row_of, value_fields, word_of_address)

PACKAGE = Path(__file__).resolve().parents[2] / "rtl" / "aex_pkg.sv"

SHARED_NAMES = ("NUM_PARTITIONS", "AGENTS_PER_PARTITION", "NUM_AGENTS", "NUM_BANKS", "NUM_WORDS",
                "WORD_BITS", "ROW_BITS", "ORT_DEPTH", "TAG_BITS", "CAS_TABLE_DEPTH",
                "RSP_BUFFER_DEPTH", "BANK_QUEUE_DEPTH", "OP_LOAD", "OP_STORE", "OP_FETCH_ADD",
                "OP_SWAP", "OP_CAS", "OP_LOAD_EXCL", "OP_STORE_COND", "STATUS_OK", "STATUS_FAIL",
                "STATUS_ERROR", "VALUE_COUNT_BITS", "VALUE_SEQ_BITS", "VALUE_OWNER_BITS",
                "INITIAL_OWNER", "VERSION_BITS", "PHASE_IDLE", "PHASE_CLEAR", "PHASE_INIT",
                "PHASE_RUN", "PHASE_DRAIN", "PHASE_READBACK", "PHASE_COMPARE", "PHASE_DONE")


def package_constants():
    text = PACKAGE.read_text()
    found = {}
    for name, value in re.findall(r"localparam\s+[^=;]*?\b(\w+)\s*=\s*([^;]+);", text):
        sized = re.fullmatch(r"\s*\d+'d(\d+)\s*", value)
        plain = re.fullmatch(r"\s*(\d+)\s*", value)
        if sized or plain:
            found[name] = int((sized or plain).group(1))
    return found


def test_constants_match_package():
    found = package_constants()
    missing = [name for name in SHARED_NAMES if name not in found]
    assert not missing, f"not in the package: {missing}"
    for name in SHARED_NAMES:
        assert getattr(constants, name) == found[name], name


def test_package_check_sees_a_difference(monkeypatch):
    monkeypatch.setattr(constants, "ORT_DEPTH", constants.ORT_DEPTH + 1)
    with pytest.raises(AssertionError):
        test_constants_match_package()


def test_value_fields_round_trip():
    value = make_value(7, 123456, 200)
    assert value_fields(value) == (7, 123456, 200)
    assert value >> 59 == 7


def test_initial_values_use_the_spare_owner():
    assert initial_value(0) == 0x8000000000000000
    assert value_fields(initial_value(511)) == (16, 511, 0)
    agent_values = {make_value(agent, 1) for agent in range(16)}
    assert not agent_values & {initial_value(word) for word in range(512)}


def test_value_ranges_are_enforced():
    with pytest.raises(ValueError):
        make_value(32, 0)
    with pytest.raises(ValueError):
        make_value(0, 1 << 35)


def test_word_placement():
    assert (bank_of(0x1FF), row_of(0x1FF)) == (3, 127)
    assert byte_address(0x1000, 3) == 0x1018
    assert word_of_address(0x1000, 0x1018) == 3
    with pytest.raises(ValueError):
        word_of_address(0x1000, 0x1019)


def test_longest_fetch_add_run():
    run = longest_fetch_add_run()
    assert run == 65793
    assert run * 255 < 1 << 24 <= (run + 1) * 255


def test_version_wraps():
    assert next_version((1 << 20) - 1) == 0
