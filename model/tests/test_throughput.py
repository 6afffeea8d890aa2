from aex_model.throughput import Timing, bound_rate, ideal_rate, simulate


def test_ideal_rate():
    assert ideal_rate(5, 25) == 3.2
    assert bound_rate(8, 25) == 4


def test_planned_depth_meets_the_target():
    result = simulate(5, Timing(round_trip=27), "uniform", cycles=3000, warmup=500)
    assert 2.8 <= result.per_cycle <= ideal_rate(5, 27) + 0.01


def test_four_entries_miss_the_target():
    assert simulate(4, Timing(round_trip=26), "uniform", cycles=3000, warmup=500).per_cycle < 2.8


def test_one_word_retires_one_per_cycle():
    result = simulate(5, Timing(), "hot_word", cycles=2000, warmup=500)
    assert result.per_cycle == 1.0
    assert result.stalled_cycles > 0
