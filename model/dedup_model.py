# Dhaulagiri-DEDUP reference model

from dataclasses import dataclass

BEAT_BYTES = 32
HASHED_BEATS = 8
TPIDS = (0x8100, 0x88A8, 0x9100)
MASKED_POSITIONS = {0x0800: (22, 24, 25), 0x86DD: (21,)}

CRC32_POLY = 0xEDB88320
CRC32C_POLY = 0x82F63B78

CTRL_ENABLE = 0x1
CTRL_STRIP_EN = 0x2
CTRL_MASK_EN = 0x4
CTRL_RESET = 0x7

PERIOD_RESET = 1024
PERIOD_MIN = 512
PERIOD_MAX = 2048

WAYS = 4
INDEXES = 512


# CRC-32 and CRC-32C, reflected
def _crc_table(poly):
    table = []
    for byte in range(256):
        value = byte
        for _ in range(8):
            value = (value >> 1) ^ (poly if value & 1 else 0)
        table.append(value)
    return tuple(table)


_CRC_TABLES = {poly: _crc_table(poly) for poly in (CRC32_POLY, CRC32C_POLY)}


def crc_reflected(data, poly):
    table = _CRC_TABLES[poly]
    value = 0xFFFFFFFF
    for byte in data:
        value = (value >> 8) ^ table[(value ^ byte) & 0xFF]
    return value ^ 0xFFFFFFFF


def crc32(data):
    return crc_reflected(data, CRC32_POLY)


def crc32c(data):
    return crc_reflected(data, CRC32C_POLY)


# Beats and byte streams
def pack_beats(frame):
    if not frame:
        raise ValueError("a frame has at least one byte")
    beats = []
    for start in range(0, len(frame), BEAT_BYTES):
        chunk = bytes(frame[start:start + BEAT_BYTES])
        beats.append((chunk.ljust(BEAT_BYTES, b"\0"), (1 << len(chunk)) - 1))
    return beats


def raw_stream(beats):
    raw = bytearray()
    kept = 0
    for data, keep in beats:
        for lane in range(BEAT_BYTES):
            if keep >> lane & 1:
                raw.append(data[lane] if lane < len(data) else 0)
                kept += 1
            else:
                raw.append(0)
    return bytes(raw), kept


def _field(stream, position):
    high = stream[position] if position < len(stream) else 0
    low = stream[position + 1] if position + 1 < len(stream) else 0
    return high << 8 | low


def strip_count(raw):
    count = 0
    while count < 8 and _field(raw, 12 + count) in TPIDS:
        count += 4
    return count


def hash_message(beats, strip_en=True, mask_en=True):
    raw, kept = raw_stream(beats)

    # Remove up to two VLAN tags
    count = strip_count(raw) if strip_en else 0
    stripped = raw[:12] + raw[12 + count:]

    # Take the raw beat count, less the last beat where the strip empties it
    beat_count = min(len(beats), HASHED_BEATS)
    last_keep = beats[-1][1]
    if len(beats) <= HASHED_BEATS and last_keep >> count == 0:
        beat_count -= 1
    size = BEAT_BYTES * beat_count
    body = bytearray(stripped[:size].ljust(size, b"\0"))

    # Zero the fields that differ between tap points
    if mask_en:
        for position in MASKED_POSITIONS.get(_field(body, 12), ()):
            body[position] = 0

    # Append the stripped length, high byte first
    length = min(max(kept - count, 0), 0xFFFF)
    return bytes(body) + bytes((length >> 8, length & 0xFF))


def signature(beats, strip_en=True, mask_en=True):
    message = hash_message(beats, strip_en, mask_en)
    return crc32(message) << 32 | crc32c(message)


def frame_signature(frame, strip_en=True, mask_en=True):
    return signature(pack_beats(frame), strip_en, mask_en)


# Index and stored tag
def index_of(sig):
    return sig & 0x1FF


def fold(sig):
    return (sig >> 9 & 0xFFFFFFFF) ^ (sig >> 41)


def stored_tag(sig):
    return fold(sig) or 1


@dataclass(frozen=True)
class Lookup:
    hit: bool
    evict: bool = False
    way: int | None = None


class Window:
    def __init__(self, slices=8):
        if not 6 <= slices <= 10:
            raise ValueError(f"SLICES {slices} is outside 6 to 10")
        self.slices = slices
        self.current = 0
        self.rows = [[[0] * WAYS for _ in range(INDEXES)] for _ in range(slices)]

    @property
    def retiring(self):
        return (self.current + 1) % self.slices

    def live_slices(self):
        return [number for number in range(self.slices) if number != self.retiring]

    def rollover(self):
        self.current = self.retiring

        # Clear the new retiring slice at once. The walker takes 256 cycles,
        # but no lookup reads a retiring slice and the walk ends before the
        # slice becomes current.
        self.rows[self.retiring] = [[0] * WAYS for _ in range(INDEXES)]

    def lookup(self, index, tag):
        if not tag:
            raise ValueError("a stored tag is never zero")

        # Compare with every live slice
        for number in self.live_slices():
            if tag in self.rows[number][index]:
                return Lookup(hit=True)

        # Insert into the lowest empty way, else evict way T[1:0]
        row = self.rows[self.current][index]
        if 0 in row:
            way = row.index(0)
            evict = False
        else:
            way = tag & 0x3
            evict = True
        row[way] = tag
        return Lookup(hit=False, evict=evict, way=way)


@dataclass(frozen=True)
class Verdict:
    port: int
    tag: int
    drop: bool = False
    evict: bool = False
    bypass: bool = False

    @property
    def word(self):
        return (self.evict << 29 | self.bypass << 28 | self.drop << 27
                | (self.port & 0x7) << 24 | (self.tag & 0xFFFFFF))

    @property
    def expect(self):
        return self.drop | self.evict << 1


class Engine:
    def __init__(self, slices=8):
        self.window = Window(slices)
        self.ctrl = CTRL_RESET
        self.slice_period = PERIOD_RESET
        self.cycle = 0
        self.slice_start = 0
        self.next_rollover = PERIOD_RESET
        self.verdicts = 0
        self.drops = 0
        self.evictions = 0
        self.rollovers = 0

    @property
    def status(self):
        return self.window.current << 4 | self.window.slices << 8

    def write_ctrl(self, value):
        self.ctrl = value & 0x7

    def write_slice_period(self, value):
        self.slice_period = min(max(value & 0xFFFFFFFF, PERIOD_MIN), PERIOD_MAX)

        # Compare the running timer with the new period
        self.next_rollover = max(self.slice_start + self.slice_period, self.cycle)

    def rollover(self):
        self.window.rollover()
        self.rollovers += 1
        self.slice_start = self.cycle
        self.next_rollover = self.cycle + self.slice_period

    def advance(self, cycle):
        if cycle < self.cycle:
            raise ValueError("time runs forward only")

        # Roll over exactly at the period. The hardware may hold a rollover
        # by one cycle to the next slot boundary.
        while self.next_rollover <= cycle:
            self.cycle = self.next_rollover
            self.rollover()
        self.cycle = cycle

    def lookup(self, sig, port=0, tag=0, cycle=None):
        if cycle is not None:
            self.advance(cycle)
        self.verdicts += 1

        # Bypass without lookup or write while disabled
        if not self.ctrl & CTRL_ENABLE:
            return Verdict(port, tag, bypass=True)

        result = self.window.lookup(index_of(sig), stored_tag(sig))
        self.drops += result.hit
        self.evictions += result.evict
        return Verdict(port, tag, drop=result.hit, evict=result.evict)

    def packet(self, beats, port=0, tag=0, cycle=None):
        sig = signature(beats, bool(self.ctrl & CTRL_STRIP_EN),
                        bool(self.ctrl & CTRL_MASK_EN))
        return self.lookup(sig, port, tag, cycle)

    def frame(self, frame, port=0, tag=0, cycle=None):
        return self.packet(pack_beats(frame), port, tag, cycle)
