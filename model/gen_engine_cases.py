# ============================================================================
# gen_engine_cases.py    Engine test vectors for the testbench
# ============================================================================

import argparse
import random
from pathlib import Path

from model import engine, stats

SEED = 0x4D4E
CORNERS = (0, 1, 8191)
VARIANCE_MAX = stats.VARIANCE_MAX
WORDS_PER_CASE = 9 + 128 + 2 * 128
OUTPUT = Path(__file__).resolve().parent.parent / "tests" / "cases" / "engine_cases.hex"

RESET_JITTER = (4096, 2048, 512, 0)
RESET_WIDTH = (4096, -1024, 256, 0)
RESET_FLOOR = 64

# Lag 0 of the width template is negative, so r0 <= 0 wherever the width variance
# dominates, and lags 1 to 3 give near-singular systems that clamp k and saturate p.
CORNER_JITTER = (26012, -5213, 8067, -9194)
CORNER_WIDTH = (-77, -32768, -32768, -32768)
CORNER_FLOOR = 0


def random_template(rng: random.Random) -> tuple[int, ...]:
    peak = rng.randrange(4096, 32768)
    return (peak,) + tuple(rng.randrange(-peak, peak + 1) for _ in range(3))


def saturating_pairs(count: int) -> list[tuple[int, int]]:
    """Corner pairs, spread over a scan, whose solution saturates p1 or p2."""
    found = []
    for corner in CORNERS:
        for other in range(VARIANCE_MAX + 1):
            for jitter, width in ((corner, other), (other, corner)):
                lags = engine.covariance(jitter, width, CORNER_JITTER, CORNER_WIDTH, CORNER_FLOOR)
                solution = engine.levinson(lags)
                if any(abs(value) > engine.P_MAX for value in solution.coefficients[:2]):
                    found.append((jitter, width))
    if len(found) < count:
        raise RuntimeError("the corner templates no longer saturate p")
    return found[::len(found) // count][:count]


def reset_case(rng: random.Random):
    variances = [(rng.randrange(VARIANCE_MAX + 1), rng.randrange(VARIANCE_MAX + 1)) for _ in range(128)]
    return RESET_JITTER, RESET_WIDTH, RESET_FLOOR, variances


def random_case(rng: random.Random):
    jitter, width, floor = random_template(rng), random_template(rng), rng.randrange(65536)
    variances = [(rng.randrange(VARIANCE_MAX + 1), rng.randrange(VARIANCE_MAX + 1)) for _ in range(128)]
    return jitter, width, floor, variances


def corner_case(rng: random.Random):
    variances = [(jitter, width) for jitter in CORNERS for width in CORNERS]
    variances += saturating_pairs(4)
    while len(variances) < 128:
        corner = rng.choice(CORNERS)
        other = rng.randrange(VARIANCE_MAX + 1)
        variances.append((corner, other) if rng.randrange(2) else (other, corner))
    return CORNER_JITTER, CORNER_WIDTH, CORNER_FLOOR, variances


def small_case(rng: random.Random):
    jitter, width, floor = random_template(rng), random_template(rng), rng.randrange(256)
    variances = [(rng.randrange(32), rng.randrange(32)) for _ in range(128)]
    return jitter, width, floor, variances


CASES = (
    ("reset templates, random variances", reset_case),
    ("random templates, random variances", random_case),
    ("corner variances, r0 <= 0 and clamped solutions", corner_case),
    ("random templates, small variances", small_case),
)


def coverage(jitter, width, floor, variances) -> dict[str, int]:
    found = {"r0 <= 0": 0, "k clamped": 0, "n saturated": 0, "p saturated": 0, "gain 0": 0}
    for jitter_variance, width_variance in variances:
        lags = engine.covariance(jitter_variance, width_variance, jitter, width, floor)
        solution = engine.levinson(lags)
        found["r0 <= 0"] += lags[0] <= 0
        found["k clamped"] += any(abs(value) == engine.K_MAX for value in solution.reflections)
        found["n saturated"] += any(value in (-engine.R_MAX - 1, engine.R_MAX) for value in solution.numerators)
        found["p saturated"] += any(abs(value) > engine.P_MAX for value in solution.coefficients[:2])
        found["gain 0"] += solution.errors[3] <= 0
    return found


def case_words(jitter, width, floor, variances) -> list[int]:
    words = [value & 0xFFFF for value in jitter]
    words += [value & 0xFFFF for value in width]
    words.append(floor & 0xFFFF)
    words += [stats.pack(jitter_variance, width_variance) for jitter_variance, width_variance in variances]

    # expected tap words, low half first
    for jitter_variance, width_variance in variances:
        tap = engine.solve(jitter_variance, width_variance, jitter, width, floor)
        words += [tap & 0xFFFFFFFF, tap >> 32]
    return words


def generate(report: bool = False) -> list[int]:
    rng = random.Random(SEED)
    words = []
    for index, (title, build) in enumerate(CASES):
        jitter, width, floor, variances = build(rng)
        words += case_words(jitter, width, floor, variances)
        if report:
            found = ", ".join(f"{name} {count}" for name, count in coverage(jitter, width, floor, variances).items())
            print(f"case {index}: {title}")
            print(f"  templates {jitter} / {width}, floor {floor}")
            print(f"  contexts with {found}")
    return words


def main() -> None:
    parser = argparse.ArgumentParser(description="Write the engine test vectors.")
    parser.add_argument("output", nargs="?", type=Path, default=OUTPUT)
    arguments = parser.parse_args()

    print(f"{len(CASES)} cases of {WORDS_PER_CASE} words: jitter templates lag 0..3, width templates "
          "lag 0..3, noise floor, statistics of contexts 0..127 ({width, jitter}), tap words of "
          "contexts 0..127 (low 32 bits, then high)")
    words = generate(report=True)
    arguments.output.write_text("".join(f"{word:08x}\n" for word in words))
    print(f"wrote {len(words)} words to {arguments.output}")


if __name__ == "__main__":
    main()
