# ============================================================================
# tracker.py    Transaction-level model of the whole block
# ============================================================================

from dataclasses import dataclass
from typing import Sequence

from model import ecc, engine, lane, stats, stream
from model.fold import Fold

COUNTER_MASK = 0xFFFFFFFF
FIELD_GAP = 1024


@dataclass(frozen=True)
class Config:
    track_en: bool = True
    target: int = 0xF02040
    shift: int = 4
    alpha: int = 3
    min_count: int = 1
    default_jitter: int = 1024
    default_width: int = 1024
    jitter_template: tuple[int, int, int, int] = (4096, 2048, 512, 0)
    width_template: tuple[int, int, int, int] = (4096, -1024, 256, 0)
    noise_floor: int = 64

    @property
    def default(self) -> int:
        return stats.pack(self.default_jitter, self.default_width)


class Tracker:
    """Block state after a core reset and its initial sweeps. Each data field is folded
    into its own zone before the next field begins, as the RTL does when fields are
    separated by long gaps (run_fields puts FIELD_GAP cycles between them)."""

    def __init__(self, config: Config, derivatives: Sequence[Sequence[int]]):
        if len(derivatives) != stream.LANES:
            raise ValueError("one derivative table per lane")
        self.config = config
        self.lanes = [lane.Lane(table) for table in derivatives]
        self.store = stats.Statistics(config.default)
        self.fold = Fold()
        self.transitions = 0
        self.rejected = 0
        self.refreshes = 0

    def run(self, samples: Sequence[int], decisions: Sequence[int], sector: Sequence[int],
            zone: Sequence[int]) -> None:
        cycles = len(sector)
        if len(samples) != stream.LANES * cycles or len(decisions) != stream.LANES * cycles:
            raise ValueError("every cycle carries four samples and four decisions")
        decisions = [decision & 1 for decision in decisions]
        residuals = stream.residuals(samples, decisions, self.config.target)

        for field in stream.fields(sector, zone):

            # transitions of the field
            for cycle in range(field.start, field.end):
                for index, unit in enumerate(self.lanes):
                    n = stream.LANES * cycle + index
                    window = decisions[n - 4:n + 4]
                    if not lane.is_transition(window):
                        continue
                    self.transitions += 1
                    if not self.config.track_en:
                        self.rejected += 1
                        continue
                    unit.update(window, residuals[n - 2:n + 2], self.config.shift)

            # fold at the field end
            self.fold.sweep(self.lanes, self.store, field.zone, self.config.alpha,
                            self.config.min_count)

    def run_fields(self, parts: Sequence[tuple[int, Sequence[int], Sequence[int]]],
                   gap: int = FIELD_GAP) -> None:
        self.run(*stream.compose(parts, gap))

    def statistics(self, zone: int) -> list[int]:
        """Decoded statistics words of a zone, read without counting ECC events."""
        base = zone * stats.CONTEXTS
        words = self.store.words[base:base + stats.CONTEXTS]
        return [ecc.decode(word, self.store.default).data for word in words]

    def refresh(self, zone: int) -> list[int]:
        """Tap words of contexts 0 to 127 as a refresh of the zone streams them."""
        config = self.config
        table = []
        for context in range(stats.CONTEXTS):
            jitter, width = stats.unpack(self.store.read(zone, context, stats.REFRESH_PORT))
            table.append(engine.solve(jitter, width, config.jitter_template,
                                      config.width_template, config.noise_floor))
        self.refreshes += 1
        return table

    def counters(self) -> dict[str, int]:
        values = {
            "DROP_COUNT": sum(unit.dropped for unit in self.lanes) + self.rejected,
            "SAT_COUNT": self.fold.saturated,
            "ECC_SINGLE_COUNT": sum(self.store.single),
            "ECC_DOUBLE_COUNT": sum(self.store.double),
            "ECC_LAST": self.store.ecc_last(),
            "FIELD_COUNT": self.fold.fields,
            "FOLDED_TRANSITIONS": self.fold.folded_transitions,
            "REFRESH_COUNT": self.refreshes,
        }
        return {name: value & COUNTER_MASK for name, value in values.items()}
