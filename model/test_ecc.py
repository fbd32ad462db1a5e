# ============================================================================
# test_ecc.py    SEC-DED encode and decode checks
# ============================================================================

import random

from model import ecc

DEFAULT = 0x0080400
WORDS = [random.Random(7).randrange(1 << ecc.DATA_BITS) for _ in range(64)]


def test_layout_by_hand():
    assert ecc.encode(0) == 0
    assert ecc.encode(1) == 0x8C000001
    assert ecc.encode(1 << 25) == 0x7E000000


def test_clean_words_decode():
    for data in WORDS:
        assert ecc.decode(ecc.encode(data), DEFAULT) == (data, False, False)


def test_every_single_error_is_corrected():
    for data in WORDS:
        word = ecc.encode(data)
        for bit in range(32):
            assert ecc.decode(word ^ (1 << bit), DEFAULT) == (data, True, False)


def test_every_double_error_is_detected():
    for data in WORDS[:16]:
        word = ecc.encode(data)
        for first in range(32):
            for second in range(first + 1, 32):
                flipped = word ^ (1 << first) ^ (1 << second)
                assert ecc.decode(flipped, DEFAULT) == (DEFAULT, False, True)
