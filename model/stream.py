# ============================================================================
# stream.py    Sample front end: residuals and data fields
# ============================================================================

from typing import NamedTuple, Sequence

LANES = 4


class Field(NamedTuple):
    start: int
    end: int
    zone: int


def signed(value: int, bits: int) -> int:
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def symbol(decision: int) -> int:
    return 1 if decision else -1


def target_taps(target: int) -> tuple[int, int, int]:
    return tuple(signed(target >> (8 * index), 8) for index in range(3))


def residual(sample: int, decisions: Sequence[int], target: int) -> int:
    """decisions holds d[n], d[n-1], d[n-2]."""
    taps = target_taps(target)
    expected = sum(tap * symbol(decision) for tap, decision in zip(taps, decisions))
    return signed(sample, 8) - expected


def residuals(samples: Sequence[int], decisions: Sequence[int], target: int) -> list[int]:
    """Residual of every sample n >= 2 (the first two are left at 0)."""
    values = [0] * len(samples)
    for n in range(2, len(samples)):
        values[n] = residual(samples[n], (decisions[n], decisions[n - 1], decisions[n - 2]), target)
    return values


def fields(sector: Sequence[int], zone: Sequence[int]) -> list[Field]:
    if sector[0] or sector[-1]:
        raise ValueError("the stream must begin and end outside a data field")

    found = []
    start = None
    for cycle in range(1, len(sector)):
        if sector[cycle] and not sector[cycle - 1]:
            start = cycle
        if sector[cycle - 1] and not sector[cycle]:
            found.append(Field(start, cycle, zone[start] & 0x1F))
    return found


def compose(parts: Sequence[tuple[int, Sequence[int], Sequence[int]]], gap: int):
    """Join (zone, samples, decisions) fields, each preceded and the last followed by
    gap cycles of zero samples and zero decisions."""
    samples: list[int] = []
    decisions: list[int] = []
    sector: list[int] = []
    zone: list[int] = []

    def idle() -> None:
        samples.extend([0] * (LANES * gap))
        decisions.extend([0] * (LANES * gap))
        sector.extend([0] * gap)
        zone.extend([0] * gap)

    for field_zone, field_samples, field_decisions in parts:
        if len(field_samples) % LANES or len(field_samples) != len(field_decisions):
            raise ValueError("a field holds whole cycles of samples and decisions")
        idle()
        cycles = len(field_samples) // LANES
        samples.extend(field_samples)
        decisions.extend(field_decisions)
        sector.extend([1] * cycles)
        zone.extend([field_zone] * cycles)
    idle()
    return samples, decisions, sector, zone
