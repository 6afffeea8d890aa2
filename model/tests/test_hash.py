from aex_model import escape
from aex_model.hashing import (HASHES, double_rotation_hash, double_rotation_stage1,
                               double_rotation_stage2, signature, single_rotation_hash)
from aex_model.values import initial_value

# Reference vectors for the RTL's two stages: value, version, stage-1 a and b, hash
VECTORS = (
    (0x0000000000000000, 0x00000, 0x4254be8ad0152002, 0x50637f61414b9289, 0x3c205be176cc59e6),
    (0x8000000000000000, 0x00000, 0x4254bd8b50151002, 0x56607e61417b828f, 0xbaa8c9c07e457e0a),
    (0xffffffffffffffff, 0xfffff, 0x48586f73d0053002, 0xed9033255e7ba492, 0x6e6e415125171e2d),
    (0x0123456789abcdef, 0x12345, 0x025e365af4c523a1, 0x7b0efecc6d711ea4, 0x5332008928eeb120),
)


def test_reference_vectors():
    for value, version, first, second, result in VECTORS:
        assert double_rotation_stage1(value, version) == (first, second)
        assert double_rotation_stage2(first, second) == result
        assert double_rotation_hash(value, version) == result


def test_single_rotation_vector():
    assert single_rotation_hash(0, 0) == 0xf56bb8676742632c


def test_version_wraps_in_the_hash():
    value = initial_value(9)
    assert double_rotation_hash(value, 1 << 20) == double_rotation_hash(value, 0)


def test_signatures_telescope():
    values = [initial_value(3), 0x1234, 0x99, 0x777777]
    total = sum(signature(values[index], index, values[index + 1], index + 1) for index in range(3))
    assert total % (1 << 64) == signature(values[0], 0, values[3], 3)


def measure_all(hash_name, trials):
    return {case.name: escape.measure(case.name, hash_name, trials, seed=5) for case in escape.CASES}


def test_design_hash_catches_every_case():
    for name, result in measure_all("double_rotation", 3000).items():
        assert result.escapes == 0, name
        # Escapes of the low 12 bits alone stay near 3000 / 4096
        assert result.low_bit_escapes[1] <= 6, name


def test_single_rotation_hash_is_structured():
    results = measure_all("single_rotation", 3000)
    assert results["stale_value"].low_bit_escapes[3] > 20
    assert results["exchange_values"].low_bit_escapes[1] > 300


def test_linear_hash_passes_every_fault():
    for name, result in measure_all("shift_add", 300).items():
        assert result.escapes == result.trials, name


def test_unversioned_hash_passes_exchanges_only():
    results = measure_all("unversioned", 300)
    for name in ("exchange_responses", "exchange_values", "rotate_three"):
        assert results[name].escapes == results[name].trials
    for name in ("stale_value", "stale_response", "random_old"):
        assert results[name].escapes == 0


def test_hash_table_names_the_design_hash():
    assert HASHES["double_rotation"] is double_rotation_hash
