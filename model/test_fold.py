# ============================================================================
# test_fold.py    LFSR, means and dithered blend
# ============================================================================

import random

from model import fold, lane, stats

DEFAULT = stats.pack(1024, 1024)


def lane_words(count: int, jitter_mean: int, width_mean: int) -> list[int]:
    return [lane.pack(count, count * width_mean, count * jitter_mean)] * 4


def test_lfsr_steps():
    generator = fold.Lfsr()
    assert generator.dither(3) == (1, 4)
    generator.step()
    assert generator.state == 0x59C3
    generator.step()
    assert generator.state == 0xB387


def test_lfsr_has_full_period():
    generator = fold.Lfsr()
    seen = set()
    while generator.state not in seen:
        seen.add(generator.state)
        generator.step()
    assert len(seen) == 65535
    assert generator.state == fold.LFSR_SEED


def test_mean_saturates():
    assert fold.mean(4 * 16129, 4) == (8191, True)
    assert fold.mean(4 * 8191 + 3, 4) == (8191, False)
    assert fold.totals(lane_words(3, 100, 9)) == (12, 1200, 108)


def test_blend_reaches_constant_mean():
    unit = fold.Fold()
    store = stats.Statistics(DEFAULT)
    for _ in range(400):
        unit.context(lane_words(5, 5000, 17), store, 2, 9, alpha=4, min_count=1)
    assert stats.unpack(store.read(2, 9, stats.FOLD_PORT)) == (5000, 17)


def test_blend_average_settles_on_mean():
    rng = random.Random(11)
    generator = fold.Lfsr()
    variance = 0
    total = 0
    steps = 100000
    means = [3000 + rng.randrange(-100, 101) for _ in range(steps)]
    for index, target in enumerate(means):
        dither, _ = generator.dither(4)
        variance = fold.blend(variance, target, dither, 4)
        generator.step()
        if index >= 1000:
            total += variance
    average = total / (steps - 1000)
    assert abs(average - 3000) < 1


def test_min_count_skips_the_context():
    unit = fold.Fold()
    store = stats.Statistics(DEFAULT)
    unit.context(lane_words(1, 300, 300), store, 0, 0, alpha=0, min_count=5)
    assert store.read(0, 0, stats.FOLD_PORT) == DEFAULT
    assert unit.lfsr.state == fold.LFSR_SEED
    assert unit.folded_transitions == 4

    unit.context(lane_words(2, 300, 9000), store, 0, 0, alpha=0, min_count=5)
    assert stats.unpack(store.read(0, 0, stats.FOLD_PORT)) == (300, 8191)
    assert unit.saturated == 1
    assert unit.lfsr.state == 0x59C3
