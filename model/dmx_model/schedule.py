# ============================================================================
# schedule.py : allocation, rings and readers, cycle by cycle
# ============================================================================

from dataclasses import dataclass, field
from typing import List, Optional, Sequence

POINTS = (64, 128, 256, 512)
CP_LIMIT = (16, 32, 64, 127)
BANDS = 4
SLOTS = 4

# Div4 cycles from a grant to the cycle in which the symbol counts as
# written, N/4 + WRITE_LATENCY, as the RTL gives for every size
WRITE_LATENCY = 141
GUARD_SPARE = 16

# Release 1.0 closed at fewer ready words than this
GUARD_WORDS_1_0 = 160

# Bytes that the payload FIFO takes before pl_ready falls, 121 words of 7
FIFO_BYTES = 121 * 7

RELEASES = ("1.0", "1.1", "1.2")


@dataclass
class Symbol:
    band: int
    size: int
    cp: int
    length: int


@dataclass
class Slot:
    used: bool = False
    closed: bool = False
    count: int = 0
    size: int = 0
    cp: int = 0
    pending: int = 0


@dataclass
class Band:
    slots: List[Slot] = field(default_factory=lambda: [Slot() for _ in range(SLOTS)])
    cursor: int = 0
    started: Optional[int] = None
    active: bool = False
    in_symbol: bool = False
    next_slot: int = 0
    next_index: int = 0
    current_slot: int = 0
    current_size: int = 0
    current_left: int = 0
    current_last: bool = False
    taken: int = 0
    total: int = 0
    full_start: bool = False
    underruns: int = 0
    first_underrun: Optional[int] = None


@dataclass
class Result:
    underruns: List[int]
    first_underrun: List[Optional[int]]
    start: Optional[int]
    grants: List[tuple]
    mapper_idle: int
    cycles: int
    starts: List[Optional[int]]
    full_starts: List[bool]
    played: List[int]
    totals: List[int]
    stopped: bool

    @property
    def complete(self):
        return not self.stopped and self.played == self.totals


def limited(size, cp):
    return min(cp, CP_LIMIT[size])


def ready(slot):
    return slot.used and slot.closed and slot.pending == 0


def ring_full(band):
    """The cursor slot is closed only when every slot of the ring is."""
    slot = band.slots[band.cursor]
    return slot.used and slot.closed


def close_guard(size):
    return POINTS[size] // 4 + WRITE_LATENCY + GUARD_SPARE


def samples_ahead(band):
    """Rest of the playing symbol and the symbols not yet started in the
    closed slots from the read pointer, prefixes included."""
    samples = band.current_left if band.in_symbol else 0
    for k in range(SLOTS - 1):
        slot = band.slots[(band.next_slot + k) % SLOTS]
        if not (slot.used and slot.closed):
            break
        count = slot.count - (band.next_index if k == 0 else 0)
        samples += count * (POINTS[slot.size] + slot.cp)
    return samples


def ready_words_ahead(band):
    """Release 1.0: words of the written symbols not yet started."""
    words = 0
    for k in range(SLOTS - 1):
        slot = band.slots[(band.next_slot + k) % SLOTS]
        if not ready(slot):
            break
        count = slot.count - (band.next_index if k == 0 else 0)
        words += count * (POINTS[slot.size] // 2)
    return words


def closing(band, release):
    slot = band.slots[band.cursor]
    if not (slot.used and not slot.closed):
        return False
    if release == "1.0":
        waiting = band.started is None or (band.active and not band.in_symbol)
        return waiting or (band.active and band.in_symbol and ready_words_ahead(band) < GUARD_WORDS_1_0)
    return samples_ahead(band) < close_guard(slot.size)


def simulate(symbols: Sequence[Symbol], bands_on: Sequence[int], release="1.2",
             port_bytes=4.0, stall_limit=4000, tail=2000):
    """Plays symbols, in the order that the source sends them, with every
    band of bands_on enabled from cycle 0. The source offers port_bytes a
    div4 cycle while the FIFO has room. The mapper starts a symbol once its
    bytes are in, requests in the next cycle and maps N/4 groups after the
    grant. Underruns are counted while a band still has symbols to play.
    A run with no grant and no symbol started by a reader for stall_limit
    cycles, while symbols are left, ends as stopped."""
    if release not in RELEASES:
        raise ValueError(f"unknown release {release}")
    bands = [Band() for _ in range(BANDS)]
    for symbol in symbols:
        bands[symbol.band].total += 1
    ends = []
    total = 0
    for symbol in symbols:
        total += symbol.length
        ends.append(total)

    offered = 0.0
    consumed = 0
    index = 0
    waiting = None
    mapper_free = 0
    granted_last = [False] * BANDS
    written = []
    grants = []
    idle = 0
    start = None
    progress = 0
    stopped = False
    cycle = 0

    while True:
        # Source and mapper front
        room = FIFO_BYTES - (offered - consumed)
        offered += max(0.0, min(port_bytes, room, total - offered))
        if waiting is None and index < len(symbols) and cycle >= mapper_free and offered >= ends[index]:
            waiting = (symbols[index], cycle + 1)
            index += 1
        requesting = waiting is not None and cycle >= waiting[1]

        # Allocation, from the state at the start of the cycle
        grant = [False] * BANDS
        close = [False] * BANDS
        for b in bands_on:
            band = bands[b]
            slot = band.slots[band.cursor]
            is_open = slot.used and not slot.closed
            close_now = closing(band, release)
            request = requesting and waiting[0].band == b
            same = request and waiting[0].size == slot.size \
                and limited(waiting[0].size, waiting[0].cp) == slot.cp
            grant[b] = request and not granted_last[b] and (not slot.used or (is_open and same and not close_now))
            close[b] = close_now or (is_open and request and not same)

        for item in [w for w in written if w[0] == cycle]:
            bands[item[1]].slots[item[2]].pending -= 1
            written.remove(item)

        # Readers
        waiting_start = {b: bands[b].started is None for b in bands_on}
        start_ready = {b: waiting_start[b] and ready(bands[b].slots[bands[b].next_slot]) for b in bands_on}
        common = all(start_ready[b] or not waiting_start[b] for b in bands_on) and any(start_ready.values())
        for b in bands_on:
            band = bands[b]
            following = band.slots[band.next_slot]
            alone = release == "1.2" and start_ready[b] and ring_full(band)
            take = ready(following) and ((start_ready[b] and (common or alone))
                                         or (band.active and (not band.in_symbol or band.current_left == 1)))
            if band.active and not band.in_symbol and band.taken < band.total:
                band.underruns += 1
                if band.first_underrun is None:
                    band.first_underrun = cycle
            if band.in_symbol:
                band.current_left -= 1
                if band.current_left == 0:
                    band.in_symbol = False
                    if band.current_last:
                        band.slots[band.current_slot] = Slot()
            if take:
                if band.started is None:
                    band.started = cycle
                    band.full_start = alone and not common
                    start = cycle if start is None else start
                progress = cycle
                band.active = True
                band.in_symbol = True
                band.taken += 1
                band.current_slot = band.next_slot
                band.current_size = following.size
                band.current_left = POINTS[following.size] + following.cp
                band.current_last = band.next_index + 1 == following.count
                if band.current_last:
                    band.next_slot = (band.next_slot + 1) % SLOTS
                    band.next_index = 0
                else:
                    band.next_index += 1

        # Allocation state
        for b in bands_on:
            band = bands[b]
            slot = band.slots[band.cursor]
            if grant[b]:
                symbol = waiting[0]
                slot.count = slot.count + 1 if slot.used else 1
                slot.used = True
                slot.size = symbol.size
                slot.cp = limited(symbol.size, symbol.cp)
                slot.pending += 1
                grants.append((cycle, b, band.cursor, slot.count))
                written.append((cycle + POINTS[symbol.size] // 4 + WRITE_LATENCY, b, band.cursor))
                if slot.count == 8 >> symbol.size:
                    slot.closed = True
                    band.cursor = (band.cursor + 1) % SLOTS
                consumed += symbol.length
                progress = cycle
                mapper_free = cycle + 1 + POINTS[symbol.size] // 4
                waiting = None
            elif close[b]:
                slot.closed = True
                band.cursor = (band.cursor + 1) % SLOTS
            granted_last[b] = grant[b]

        if requesting and not any(grant):
            idle += 1
        cycle += 1
        left = any(band.taken < band.total for band in bands)
        if (index < len(symbols) or waiting is not None or left) and cycle - progress > stall_limit:
            stopped = True
            break
        if index == len(symbols) and waiting is None and cycle > mapper_free + tail and not left:
            break

    return Result([bands[b].underruns for b in range(BANDS)],
                  [bands[b].first_underrun for b in range(BANDS)],
                  start, grants, idle, cycle,
                  [bands[b].started for b in range(BANDS)],
                  [bands[b].full_start for b in range(BANDS)],
                  [bands[b].taken for b in range(BANDS)],
                  [bands[b].total for b in range(BANDS)],
                  stopped)


def in_order(order, sizes, cps, bits=8):
    """Symbols of a source that sends the bands in the given order, each
    symbol of N points carrying N x bits / 8 bytes."""
    return [Symbol(b, sizes[b], cps[b], POINTS[sizes[b]] * bits // 8) for b in order]


def playing_order(sizes, cps, horizon):
    """Bands in the order of a source that sends next the band whose symbols
    so far have the least playing time, the higher band first on a tie."""
    queued = [0] * BANDS
    order = []
    while min(queued) < horizon:
        band = min(range(BANDS), key=lambda b: (queued[b], -b))
        order.append(band)
        queued[band] += POINTS[sizes[band]] + limited(sizes[band], cps[band])
    return order
