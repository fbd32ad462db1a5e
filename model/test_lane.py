# ============================================================================
# test_lane.py    Lane and front-end examples worked by hand
# ============================================================================

from model import lane, stream

RESET_TARGET = 0xF02040
WINDOW = [1, 0, 1, 1, 0, 0, 1, 0]
DERIVATIVE = 0x04030201_FB1EEC0A
RESIDUALS = [100, -50, 20, 7]


def test_residual():
    # 70 - (64 + 32 + 16)
    assert stream.residual(70, (1, 1, 0), RESET_TARGET) == -42
    # -128 - (-64 + 32 - 16)
    assert stream.residual(0x80, (0, 1, 1), RESET_TARGET) == -80


def test_context_and_transition():
    assert lane.is_transition(WINDOW)
    assert lane.context(WINDOW) == 0b1010010
    assert not lane.is_transition([0, 0, 0, 1, 1, 0, 0, 0])


def test_projection_scale_and_square():
    jitter, width = lane.derivative_taps(DERIVATIVE)
    assert jitter == [10, -20, 30, -5]
    assert width == [1, 2, 3, 4]

    # 1000 + 1000 + 600 - 35 clips, 100 - 100 + 60 + 28 does not
    assert lane.project(jitter, RESIDUALS) == 2565
    assert lane.squares(DERIVATIVE, RESIDUALS, 4) == (16129, 25)

    assert lane.scale(-35, 4) == -3
    assert lane.scale(-5000, 4) == -127


def test_accumulator_stops_at_4095():
    word = lane.pack(4094, 10, 20)
    word, accepted = lane.accumulate(word, 3, 4)
    assert accepted
    assert lane.unpack(word) == (4095, 14, 23)

    stopped, accepted = lane.accumulate(word, 3, 4)
    assert not accepted
    assert stopped == word


def test_lane_update():
    unit = lane.Lane([DERIVATIVE] * lane.CONTEXTS)
    unit.update(WINDOW, RESIDUALS, 4)
    unit.update(WINDOW, RESIDUALS, 4)
    assert unit.accumulators[82] == lane.pack(2, 50, 32258)
    assert unit.sweep(82) == lane.pack(2, 50, 32258)
    assert unit.accumulators[82] == 0
