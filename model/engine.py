# ============================================================================
# engine.py    Covariance, Levinson-Durbin solve and tap word
# ============================================================================

from typing import NamedTuple, Sequence

R_MAX = (1 << 17) - 1
P_MAX = (1 << 15) - 1
K_MAX = 16383
LATENCY = 29
ISSUE_INTERVAL = 30

# Reciprocal seeds at the midpoint of each of 256 mantissa intervals
SEED = tuple((1 << 25) // (2 * (256 + index) + 1) for index in range(256))


def saturate(value: int, limit: int) -> int:
    return max(-limit - 1, min(limit, value))


def covariance(jitter: int, width: int, jitter_template: Sequence[int],
               width_template: Sequence[int], noise_floor: int) -> list[int]:
    lags = []
    for lag in range(4):
        value = (jitter * jitter_template[lag] + width * width_template[lag]) >> 12
        if lag == 0:
            value += noise_floor
        lags.append(saturate(value, R_MAX))
    return lags


def recip(error: int) -> tuple[int, int]:
    """Reciprocal of 1 <= error <= 131071 as y1 * 2^(shift - 32)."""
    shift = 17 - error.bit_length()
    mantissa = error << shift
    seed = SEED[(mantissa >> 8) & 0xFF]

    # one Newton-Raphson step
    product = ((mantissa >> 1) * seed) >> 15
    deviation = max(-512, min(511, product - 65536))
    return seed - ((seed * deviation) >> 16), shift


def reflect(numerator: int, error: int) -> int:
    if error <= 0:
        return 0
    inverse, shift = recip(error)
    return max(-K_MAX, min(K_MAX, (numerator * inverse) >> (18 - shift)))


def q14(left: int, right: int) -> int:
    return (left * right) >> 14


class Solution(NamedTuple):
    reflections: tuple[int, int, int]
    numerators: tuple[int, int]
    errors: tuple[int, int, int, int]
    coefficients: tuple[int, int, int]


def levinson(lags: Sequence[int]) -> Solution:
    r0, r1, r2, r3 = lags

    # order 1
    k1 = reflect(r1, r0)
    a1 = k1
    e1 = saturate(r0 - q14(k1, r1), R_MAX)

    # order 2
    n2 = saturate(r2 - q14(a1, r1), R_MAX)
    k2 = reflect(n2, e1)
    a1, a2 = saturate(a1 - q14(k2, a1), R_MAX), k2
    e2 = saturate(e1 - q14(k2, n2), R_MAX)

    # order 3
    n3 = saturate(r3 - q14(a1, r2) - q14(a2, r1), R_MAX)
    k3 = reflect(n3, e2)
    a1, a2, a3 = saturate(a1 - q14(k3, a2), R_MAX), saturate(a2 - q14(k3, a1), R_MAX), k3
    e3 = saturate(e2 - q14(k3, n3), R_MAX)

    return Solution((k1, k2, k3), (n2, n3), (r0, e1, e2, e3), (a1, a2, a3))


def gain(error: int) -> int:
    if error <= 0:
        return 0
    exponent = error.bit_length() - 1
    return ((exponent + 1) << 11) | (((error << 11) >> exponent) & 0x7FF)


def tap_word(gain_value: int, p3: int, p2: int, p1: int) -> int:
    fields = (p1, p2, p3, gain_value)
    return sum((value & 0xFFFF) << (16 * index) for index, value in enumerate(fields))


def solve(jitter: int, width: int, jitter_template: Sequence[int], width_template: Sequence[int],
          noise_floor: int) -> int:
    lags = covariance(jitter, width, jitter_template, width_template, noise_floor)
    solution = levinson(lags)
    a1, a2, a3 = solution.coefficients
    p1 = saturate(a1, P_MAX)
    p2 = saturate(a2, P_MAX)
    return tap_word(gain(solution.errors[3]), a3, p2, p1)


def refresh_cycles(engines: int) -> int:
    rounds = -(-128 // engines)
    return 2 * (127 % engines) + (rounds - 1) * ISSUE_INTERVAL + LATENCY
