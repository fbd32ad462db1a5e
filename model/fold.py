# ============================================================================
# fold.py    Per-context fold of the lane sums into zone variances
# ============================================================================

from typing import Sequence

from model import lane, stats

LFSR_SEED = 0xACE1
MEAN_MAX = stats.VARIANCE_MAX


class Lfsr:
    def __init__(self, seed: int = LFSR_SEED):
        self.state = seed

    def step(self) -> None:
        state = self.state
        feedback = ((state >> 15) ^ (state >> 13) ^ (state >> 12) ^ (state >> 10)) & 1
        self.state = ((state << 1) & 0xFFFF) | feedback

    def dither(self, alpha: int) -> tuple[int, int]:
        mask = (1 << alpha) - 1
        return self.state & mask, (self.state >> 8) & mask


def totals(words: Sequence[int]) -> tuple[int, int, int]:
    count = 0
    jitter_sum = 0
    width_sum = 0
    for word in words:
        lane_count, lane_width, lane_jitter = lane.unpack(word)
        count += lane_count
        width_sum += lane_width
        jitter_sum += lane_jitter
    return count, jitter_sum, width_sum


def mean(total: int, count: int) -> tuple[int, bool]:
    value = total // count
    if value > MEAN_MAX:
        return MEAN_MAX, True
    return value, False


def blend(variance: int, target: int, dither: int, alpha: int) -> int:
    return variance + ((target - variance + dither) >> alpha)


class Fold:
    def __init__(self):
        self.lfsr = Lfsr()
        self.saturated = 0
        self.folded_transitions = 0
        self.fields = 0

    def context(self, words: Sequence[int], store: stats.Statistics, zone: int, address: int,
                alpha: int, min_count: int) -> None:
        count, jitter_sum, width_sum = totals(words)
        self.folded_transitions += count
        if count < max(1, min_count):
            return

        # means, saturated at the variance range
        jitter_mean, jitter_clipped = mean(jitter_sum, count)
        width_mean, width_clipped = mean(width_sum, count)
        self.saturated += int(jitter_clipped) + int(width_clipped)

        # dithered blend into the stored word
        jitter, width = stats.unpack(store.read(zone, address, stats.FOLD_PORT))
        jitter_dither, width_dither = self.lfsr.dither(alpha)
        jitter = blend(jitter, jitter_mean, jitter_dither, alpha)
        width = blend(width, width_mean, width_dither, alpha)
        store.write(zone, address, stats.pack(jitter, width))
        self.lfsr.step()

    def sweep(self, lanes: Sequence[lane.Lane], store: stats.Statistics, zone: int,
              alpha: int, min_count: int) -> None:
        for address in range(lane.CONTEXTS):
            words = [unit.sweep(address) for unit in lanes]
            self.context(words, store, zone, address, alpha, min_count)
        self.fields += 1
