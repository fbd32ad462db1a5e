# ============================================================================
# stats.py    Zone statistics store with SEC-DED
# ============================================================================

from model import ecc

ZONES = 32
CONTEXTS = 128
VARIANCE_MAX = 8191

FOLD_PORT = 0
REFRESH_PORT = 1
REGISTER_PORT = 2


def pack(jitter: int, width: int) -> int:
    return (width << 13) | jitter


def unpack(data: int) -> tuple[int, int]:
    return data & VARIANCE_MAX, (data >> 13) & VARIANCE_MAX


class Statistics:
    def __init__(self, default: int):
        self.default = default & ecc.DATA_MASK
        self.words = [ecc.encode(self.default)] * (ZONES * CONTEXTS)
        self.single = [0, 0, 0]
        self.double = [0, 0, 0]
        self.last_error = None

    def read(self, zone: int, context: int, port: int) -> int:
        word = self.words[zone * CONTEXTS + context]
        decoded = ecc.decode(word, self.default)

        # error counters per decoder
        if decoded.single:
            self.single[port] += 1
        if decoded.double:
            self.double[port] += 1
        if decoded.single or decoded.double:
            self.last_error = (zone, context, decoded.double)
        return decoded.data

    def write(self, zone: int, context: int, data: int, inject: int = 0) -> None:
        self.words[zone * CONTEXTS + context] = ecc.encode(data) ^ (inject & 0xFFFFFFFF)

    def register_read(self, zone: int, context: int) -> int:
        data = self.read(zone, context, REGISTER_PORT)
        stored = self.words[zone * CONTEXTS + context]
        return (stored & 0xFC000000) | data

    def ecc_last(self) -> int:
        if self.last_error is None:
            return 0
        zone, context, double = self.last_error
        return (int(double) << 16) | (zone << 7) | context
