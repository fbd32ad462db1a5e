# ============================================================================
# lane.py    Context, projection and accumulate for one lane
# ============================================================================

from typing import Sequence

from model.stream import signed

CONTEXTS = 128
COUNT_LIMIT = 4095
SUM_MASK = (1 << 26) - 1
CLIP = 127


def is_transition(window: Sequence[int]) -> bool:
    """window holds d[n-4] .. d[n+3]."""
    return window[4] != window[3]


def context(window: Sequence[int]) -> int:
    bits = (window[0], window[1], window[2], window[4], window[5], window[6], window[7])
    value = 0
    for bit in bits:
        value = (value << 1) | (bit & 1)
    return value


def derivative_taps(word: int) -> tuple[list[int], list[int]]:
    jitter = [signed(word >> (8 * index), 8) for index in range(4)]
    width = [signed(word >> (32 + 8 * index), 8) for index in range(4)]
    return jitter, width


def project(taps: Sequence[int], window: Sequence[int]) -> int:
    """window holds r[n-2] .. r[n+1]."""
    return sum(tap * value for tap, value in zip(taps, window))


def scale(projection: int, shift: int) -> int:
    return max(-CLIP, min(CLIP, projection >> shift))


def squares(word: int, window: Sequence[int], shift: int) -> tuple[int, int]:
    jitter_taps, width_taps = derivative_taps(word)
    jitter = scale(project(jitter_taps, window), shift)
    width = scale(project(width_taps, window), shift)
    return jitter * jitter, width * width


def pack(count: int, width_sum: int, jitter_sum: int) -> int:
    return (count << 52) | ((width_sum & SUM_MASK) << 26) | (jitter_sum & SUM_MASK)


def unpack(word: int) -> tuple[int, int, int]:
    return (word >> 52) & 0xFFF, (word >> 26) & SUM_MASK, word & SUM_MASK


def accumulate(word: int, jitter_square: int, width_square: int) -> tuple[int, bool]:
    count, width_sum, jitter_sum = unpack(word)
    if count == COUNT_LIMIT:
        return word, False
    return pack(count + 1, width_sum + width_square, jitter_sum + jitter_square), True


class Lane:
    def __init__(self, derivatives: Sequence[int]):
        if len(derivatives) != CONTEXTS:
            raise ValueError("a derivative table holds 128 words")
        self.derivatives = list(derivatives)
        self.accumulators = [0] * CONTEXTS
        self.dropped = 0

    def update(self, decisions: Sequence[int], residuals: Sequence[int], shift: int) -> None:
        """decisions holds d[n-4] .. d[n+3], residuals r[n-2] .. r[n+1]."""
        address = context(decisions)
        jitter_square, width_square = squares(self.derivatives[address], residuals, shift)
        word, accepted = accumulate(self.accumulators[address], jitter_square, width_square)
        self.accumulators[address] = word
        if not accepted:
            self.dropped += 1

    def sweep(self, address: int) -> int:
        word = self.accumulators[address]
        self.accumulators[address] = 0
        return word
