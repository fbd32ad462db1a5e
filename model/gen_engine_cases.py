# ============================================================================
# gen_engine_cases.py    Engine test vectors for the testbench
# ============================================================================

import argparse
import functools
import random
from pathlib import Path
from unittest import mock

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

# The RTL's seed table holds {seed, shortfall} for each index, with
# shortfall = 2^24 - seed * (256 + index), so that its Newton-Raphson product
# needs only the mantissa bits below the index.
SEED_ENTRIES = tuple((seed << 16) | ((1 << 24) - seed * (256 + index)) for index, seed in enumerate(engine.SEED))

# Faults: one bit of every entry stuck at 0 or 1
SEED_FAULTS = tuple((bit, value) for bit in range(32) for value in (0, 1))
FAULT_TABLES = tuple(tuple(entry | (1 << bit) if value else entry & ~(1 << bit) for entry in SEED_ENTRIES)
                     for bit, value in SEED_FAULTS)

# Context c goes to engine c mod ENGINES, here at the block's default of 8.
ENGINES = 8
SLOTS = 128 // ENGINES
DIVISOR_MAX = 2 * VARIANCE_MAX

# Lag 0 of both templates is 4096, so r0 is exactly jitter + width, and r1 sits
# just below r0, so that the low bits of k1 follow every bit of the reciprocal.
SEED_JITTER = (4096, 4064, 3900, 3700)
SEED_WIDTH = (4096, 3000, 1500, 500)
SEED_FLOOR = 0
SEED_FINDERS = 2 * ENGINES
SEED_TRIES = 400
SEED_RANDOM = 800

# Lag 0 of the jitter template is full scale and that of the width template small,
# so r0 runs from 1 to above 65535. Lags 1 to 3 sit just below lag 0 for jitter and
# near -32768 for width, so r1 and r2 cancel close to the largest variances and E1
# and E2 reach the top range as well.
RECIP_JITTER = (32767, 32700, 32600, 32400)
RECIP_WIDTH = (256, -32768, -32700, -32600)
RECIP_FLOOR = 0
RECIP_RANDOM = 2000
RECIP_CANCEL = 300

# Faults: leading[position] stuck at 0 or 1 where it selects the seed index bits
INDEX_FAULTS = tuple((position, value) for position in range(1, 17) for value in (0, 1))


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


def seed_index(divisor: int) -> int:
    return ((divisor << (17 - divisor.bit_length())) >> 8) & 0xFF


def table_reciprocal(error: int, entries: tuple[int, ...], index_of=seed_index) -> tuple[int, int]:
    """The RTL's reciprocal, step by step, from a seed table or seed index that may be faulty."""
    shift = 17 - error.bit_length()
    mantissa = error << shift
    entry = entries[index_of(error)]
    seed = entry >> 16
    shortfall = entry & 0xFFFF
    residue = ((mantissa >> 1) & 0x7F) * seed - (shortfall << 7)
    deviation = ((residue >> 15) + 128) % 256 - 128
    return (seed - ((seed * deviation) >> 16)) % (1 << 17), shift


@functools.cache
def divisor_faults(divisor: int) -> frozenset[int]:
    """Faults of the seed table that change the reciprocal of one divisor."""
    index = seed_index(divisor)
    good = table_reciprocal(divisor, SEED_ENTRIES)
    return frozenset(fault for fault, table in enumerate(FAULT_TABLES)
                     if table[index] != SEED_ENTRIES[index] and table_reciprocal(divisor, table) != good)


def seed_solution(jitter: int, width: int, templates: tuple, entries: tuple[int, ...],
                  index_of=seed_index) -> tuple[int, list[int]]:
    """Tap word and the divisors of the three reflections, with the given seed table and index."""
    def reciprocal(error: int) -> tuple[int, int]:
        return table_reciprocal(error, entries, index_of)

    # The model's own solve runs with the table's reciprocal in place of its own.
    with mock.patch.object(engine, "recip", reciprocal):
        word = engine.solve(jitter, width, *templates)
        errors = engine.levinson(engine.covariance(jitter, width, *templates)).errors
    return word, [error for error in errors[:3] if error > 0]


def seed_detections(jitter: int, width: int, templates: tuple) -> tuple[set[int], set[int]]:
    """Seed faults that change the tap word of a context, and the seed indices it reads."""
    good, divisors = seed_solution(jitter, width, templates, SEED_ENTRIES)
    if good != engine.solve(jitter, width, *templates):
        raise RuntimeError("the seed table no longer matches the model's reciprocal")
    candidates = set().union(*(divisor_faults(divisor) for divisor in divisors))
    found = {fault for fault in candidates
             if seed_solution(jitter, width, templates, FAULT_TABLES[fault])[0] != good}
    return found, {seed_index(divisor) for divisor in divisors}


def seed_case(rng: random.Random):
    """Contexts on which any seed table bit stuck at 0 or 1 changes a tap word, for every engine."""
    templates = (SEED_JITTER, SEED_WIDTH, SEED_FLOOR)

    # Every fault gets contexts that find it, drawn from the divisors that it changes.
    scored = []
    for fault in range(len(SEED_FAULTS)):
        divisors = [divisor for divisor in range(1, DIVISOR_MAX + 1) if fault in divisor_faults(divisor)]
        finders = 0
        for _ in range(SEED_TRIES if divisors else 0):
            divisor = rng.choice(divisors)
            width = rng.randrange(max(0, divisor - VARIANCE_MAX), min(VARIANCE_MAX, divisor) + 1)
            pair = (divisor - width, width)
            faults, indices = seed_detections(*pair, templates)
            if fault in faults:
                scored.append((pair, faults, indices))
                finders += 1
                if finders == SEED_FINDERS:
                    break
    for _ in range(SEED_RANDOM):
        pair = (rng.randrange(VARIANCE_MAX + 1), rng.randrange(VARIANCE_MAX + 1))
        scored.append((pair, *seed_detections(*pair, templates)))

    # Each engine in turn takes the context that adds the most faults, then the most seed indices.
    covered = [set() for _ in range(ENGINES)]
    indices = [set() for _ in range(ENGINES)]
    variances = []
    for _ in range(SLOTS):
        for engine_index in range(ENGINES):
            best = max(scored, key=lambda item: (len(item[1] - covered[engine_index]),
                                                 len(item[2] - indices[engine_index])))
            scored.remove(best)
            covered[engine_index] |= best[1]
            indices[engine_index] |= best[2]
            variances.append(best[0])
    return SEED_JITTER, SEED_WIDTH, SEED_FLOOR, variances


def seed_coverage(jitter, width, floor, variances) -> tuple[list[int], int]:
    """Seed faults found by each engine's contexts, and how many faults change any entry."""
    found = [set() for _ in range(ENGINES)]
    for context, (jitter_variance, width_variance) in enumerate(variances):
        faults, _ = seed_detections(jitter_variance, width_variance, (jitter, width, floor))
        found[context % ENGINES] |= faults
    live = sum(table != SEED_ENTRIES for table in FAULT_TABLES)
    return [len(faults) for faults in found], live


def faulty_index(divisor: int, fault: tuple[int, int]) -> int:
    """The RTL's seed index with one leading-one bit stuck, as the index logic sees it."""
    stuck_position, stuck_value = fault
    top = divisor.bit_length() - 1
    index = 0
    for position in range(1, 17):
        leading = stuck_value if position == stuck_position else int(position == top)
        for offset in range(min(8, position) if leading else 0):
            index |= ((divisor >> (position - 1 - offset)) & 1) << (7 - offset)
    return index


def index_detections(jitter: int, width: int, templates: tuple) -> tuple[set[int], set[tuple[int, int]]]:
    """Index faults that change the tap word of a context, and its (divisor, leading one) pairs."""
    good, _ = seed_solution(jitter, width, templates, SEED_ENTRIES)
    errors = engine.levinson(engine.covariance(jitter, width, *templates)).errors[:3]
    divisors = [error for error in errors if error > 0]
    found = set()
    for fault_index, fault in enumerate(INDEX_FAULTS):
        if all(faulty_index(divisor, fault) == seed_index(divisor) for divisor in divisors):
            continue
        index_of = functools.partial(faulty_index, fault=fault)
        if seed_solution(jitter, width, templates, SEED_ENTRIES, index_of)[0] != good:
            found.add(fault_index)
    leading = {(number, error.bit_length() - 1) for number, error in enumerate(errors) if error > 0}
    return found, leading


def reciprocal_case(rng: random.Random):
    """Contexts that run E0, E1 and E2 through every leading-one position in every engine."""
    templates = (RECIP_JITTER, RECIP_WIDTH, RECIP_FLOOR)

    # Variances are drawn with a random bit length, so that small divisors are as common as large ones.
    pairs = []
    for _ in range(RECIP_RANDOM):
        pairs.append(tuple(min(VARIANCE_MAX, rng.randrange(1 << rng.randrange(14))) for _ in range(2)))

    # near the largest variances, where r1 and r2 cancel
    for _ in range(RECIP_CANCEL):
        jitter = rng.randrange(VARIANCE_MAX - 191, VARIANCE_MAX + 1)
        width = rng.randrange(VARIANCE_MAX - 291, VARIANCE_MAX + 1)
        pairs.append((jitter, width))

    scored = [(pair, *index_detections(*pair, templates)) for pair in pairs]

    # Each engine in turn takes the context that adds the most index faults, then the most
    # leading-one positions of its own, then the most (divisor, position) pairs of the case.
    covered = [set() for _ in range(ENGINES)]
    positions = [set() for _ in range(ENGINES)]
    leading = set()
    variances = []
    for _ in range(SLOTS):
        for engine_index in range(ENGINES):
            best = max(scored, key=lambda item: (len(item[1] - covered[engine_index]),
                                                 len({position for _, position in item[2]} - positions[engine_index]),
                                                 len(item[2] - leading)))
            scored.remove(best)
            covered[engine_index] |= best[1]
            positions[engine_index] |= {position for _, position in best[2]}
            leading |= best[2]
            variances.append(best[0])
    return RECIP_JITTER, RECIP_WIDTH, RECIP_FLOOR, variances


def index_coverage(jitter, width, floor, variances) -> tuple[list[int], list[int], int]:
    """Index faults and leading-one positions per engine, and (divisor, position) pairs of the case."""
    found = [set() for _ in range(ENGINES)]
    positions = [set() for _ in range(ENGINES)]
    leading = set()
    for context, (jitter_variance, width_variance) in enumerate(variances):
        faults, pairs = index_detections(jitter_variance, width_variance, (jitter, width, floor))
        found[context % ENGINES] |= faults
        positions[context % ENGINES] |= {position for _, position in pairs}
        leading |= pairs
    return [len(faults) for faults in found], [len(items) for items in positions], len(leading)


CASES = (
    ("reset templates, random variances", reset_case),
    ("random templates, random variances", random_case),
    ("corner variances, r0 <= 0 and clamped solutions", corner_case),
    ("random templates, small variances", small_case),
    ("r1 just below r0, contexts that expose every seed table fault", seed_case),
    ("r1 just below r0, E0 to E2 at every leading-one position", reciprocal_case),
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
            engines_found, live = seed_coverage(jitter, width, floor, variances)
            print(f"  seed table faults found per engine (of {live}): {engines_found}")
            faults_found, positions_found, leading_found = index_coverage(jitter, width, floor, variances)
            print(f"  seed index faults found per engine (of {len(INDEX_FAULTS)}): {faults_found}")
            print(f"  leading-one positions per engine (of 17): {positions_found}, "
                  f"(divisor, position) pairs of the case (of 51): {leading_found}")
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
