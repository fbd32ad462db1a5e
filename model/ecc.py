# ============================================================================
# ecc.py    SEC-DED code of the statistics words
# ============================================================================

from typing import NamedTuple

DATA_BITS = 26
DATA_MASK = (1 << DATA_BITS) - 1

# Hamming positions 1..31 without the powers of two, in increasing order
DATA_POSITIONS = tuple(position for position in range(1, 32) if position & (position - 1))


class Decoded(NamedTuple):
    data: int
    single: bool
    double: bool


def parity(value: int) -> int:
    return bin(value).count("1") & 1


def syndrome_bits(data: int) -> int:
    check = 0
    for index, position in enumerate(DATA_POSITIONS):
        if (data >> index) & 1:
            check ^= position
    return check


def encode(data: int) -> int:
    data &= DATA_MASK
    check = syndrome_bits(data)
    word = data | (check << DATA_BITS)
    return word | (parity(word) << 31)


def decode(word: int, default: int) -> Decoded:
    data = word & DATA_MASK
    stored = (word >> DATA_BITS) & 0x1F
    syndrome = syndrome_bits(data) ^ stored
    odd = parity(word & 0xFFFFFFFF)

    # clean word
    if syndrome == 0 and odd == 0:
        return Decoded(data, False, False)

    # uncorrectable
    if odd == 0:
        return Decoded(default & DATA_MASK, False, True)

    # single error, repaired where it hit a data bit
    if syndrome in DATA_POSITIONS:
        data ^= 1 << DATA_POSITIONS.index(syndrome)
    return Decoded(data, True, False)
