# ============================================================================
# test_engine.py    Reciprocal, Levinson-Durbin and gain checks
# ============================================================================

from model import engine

FLAT = (0, 0, 0)


def float_value(gain: int) -> int:
    exponent = gain >> 11
    return ((0x800 | (gain & 0x7FF)) << (exponent - 1)) >> 11


def fields(word: int) -> list[int]:
    values = [(word >> (16 * index)) & 0xFFFF for index in range(4)]
    return [value - 0x10000 if value & 0x8000 else value for value in values[:3]] + [values[3]]


def test_recip_accuracy_over_every_error():
    for error in range(1, engine.R_MAX + 1):
        inverse, shift = engine.recip(error)
        assert abs(inverse * error * 2.0 ** (shift - 32) - 1) <= 2.0 ** -12, error


def test_gain_format_by_hand():
    assert engine.gain(0) == 0
    assert engine.gain(-5) == 0
    assert engine.gain(1) == 0x0800
    assert engine.gain(3) == 0x1400
    assert engine.gain(131071) == (17 << 11) | 0x7FF


def test_white_noise_gives_zero_taps():
    for jitter, width, floor in ((1024, 1024, 64), (8191, 0, 0), (1, 1, 65535), (3000, 7000, 5)):
        word = engine.solve(jitter, width, (4096,) + FLAT, (2048,) + FLAT, floor)
        r0 = engine.covariance(jitter, width, (4096,) + FLAT, (2048,) + FLAT, floor)[0]
        p1, p2, p3, gain = fields(word)
        assert (p1, p2, p3) == (0, 0, 0)
        dropped = max(0, r0.bit_length() - 12)
        assert float_value(gain) == (r0 >> dropped) << dropped


def test_first_order_process():
    for rho in (0.3, 0.5, 0.8, -0.6, -0.9):
        template = tuple(round(4096 * rho ** lag) for lag in range(4))
        word = engine.solve(4000, 4000, template, template, 0)
        p1, p2, p3, _ = fields(word)
        assert abs(p1 - rho * 16384) <= 16
        assert abs(p2) <= 16
        assert abs(p3) <= 16


def test_reflect_needs_positive_error():
    assert engine.reflect(5000, 0) == 0
    assert engine.reflect(5000, -7) == 0
    assert engine.reflect(8000, 4000) == engine.K_MAX
    assert abs(engine.reflect(1000, 4000) - 4096) <= 1


def test_refresh_fits_every_engine_count():
    assert engine.refresh_cycles(8) == 493
    for engines in range(2, 9):
        assert engine.refresh_cycles(engines) * engines <= 4096
