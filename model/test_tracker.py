# ============================================================================
# test_tracker.py    One data field through the whole model
# ============================================================================

from model import engine, stats
from model.tracker import Config, Tracker

# Jitter tap 2 takes r[n] and width tap 3 takes r[n+1]
DERIVATIVE = 0x01000000_00010000
ZONE = 5

# Transitions at n = 4 (lane 0, context 12) and n = 6 (lane 2, context 16)
DECISIONS = [0, 0, 0, 0, 1, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0]
SAMPLES = [0, 0, 0, 0, 10, -3, 20, 7, 0, 0, 0, 0, 0, 0, 0, 0]
SECTOR = [0, 1, 1, 0]
ZONES = [0, ZONE, 3, 0]


def tracker(**settings) -> Tracker:
    config = Config(target=0, shift=0, **settings)
    model = Tracker(config, [[DERIVATIVE] * 128] * 4)
    model.run(SAMPLES, DECISIONS, SECTOR, ZONES)
    return model


def test_field_without_blend():
    model = tracker(alpha=0)
    table = model.statistics(ZONE)
    assert stats.unpack(table[12]) == (100, 9)
    assert stats.unpack(table[16]) == (400, 49)
    assert table.count(stats.pack(1024, 1024)) == 126
    assert model.statistics(3) == [stats.pack(1024, 1024)] * 128

    counters = model.counters()
    assert model.transitions == 2
    assert counters["FOLDED_TRANSITIONS"] == 2
    assert counters["FIELD_COUNT"] == 1
    assert counters["DROP_COUNT"] == 0


def test_fields_joined_by_gaps():
    model = Tracker(Config(target=0, shift=0, alpha=0), [[DERIVATIVE] * 128] * 4)
    field = (SAMPLES[4:12], DECISIONS[4:12])
    model.run_fields([(ZONE, *field), (7, *field)], gap=1)
    assert model.statistics(7) == model.statistics(ZONE)
    assert stats.unpack(model.statistics(7)[16]) == (400, 49)
    assert model.counters()["FIELD_COUNT"] == 2


def test_field_with_dithered_blend():
    # 1024 + ((100 - 1024 + 1) >> 3), 1024 + ((9 - 1024 + 4) >> 3), then the next LFSR state
    table = tracker(alpha=3).statistics(ZONE)
    assert stats.unpack(table[12]) == (908, 897)
    assert stats.unpack(table[16]) == (946, 902)


def test_tracking_disabled_drops_transitions():
    counters = tracker(track_en=False).counters()
    assert counters["DROP_COUNT"] == 2
    assert counters["FOLDED_TRANSITIONS"] == 0


def test_refresh_streams_solved_contexts():
    model = tracker(alpha=0)
    config = model.config
    table = model.refresh(ZONE)
    assert len(table) == 128
    expected = engine.solve(400, 49, config.jitter_template, config.width_template, config.noise_floor)
    assert table[16] == expected
    assert model.counters()["REFRESH_COUNT"] == 1


def test_refresh_decodes_with_ecc():
    model = tracker(alpha=0)
    model.store.write(ZONE, 12, stats.pack(100, 9), inject=1 << 30)
    model.store.write(ZONE, 20, stats.pack(100, 9), inject=0x3)
    table = model.refresh(ZONE)
    config = model.config
    default = engine.solve(1024, 1024, config.jitter_template, config.width_template, config.noise_floor)
    assert table[12] == engine.solve(100, 9, config.jitter_template, config.width_template, config.noise_floor)
    assert table[20] == default

    counters = model.counters()
    assert counters["ECC_SINGLE_COUNT"] == 1
    assert counters["ECC_DOUBLE_COUNT"] == 1
    assert counters["ECC_LAST"] == (1 << 16) | (ZONE << 7) | 20
