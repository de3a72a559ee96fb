# ============================================================================
# port.py : payload port acceptance around core resets and copies
# ============================================================================

from dataclasses import dataclass, field
from typing import Dict, List, Optional, Sequence, Tuple

BANDS = 4
RELEASES = ("1.2", "1.3")

# Div4 edges from the edge that takes a start byte to the edge after which
# the mapper can first start the symbol, through the port register, the
# packer, the published pointer and the FIFO head
MAPPER_DIV4_EDGES = 4


@dataclass(frozen=True)
class Cycle:
    """One clk_core cycle, as the flops see it at the edge that ends it."""
    reset: bool = False
    div4_edge: bool = False
    copy: Optional[int] = None
    room: bool = True


@dataclass
class Acceptance:
    ready: List[bool]
    taken: List[Tuple[int, int, int]]
    dropped: List[bool]
    drops: List[int]
    left: int
    enables: List[int] = field(default_factory=list)

    def first_take(self, after: int = 0) -> Optional[int]:
        return next((edge for edge, _, _ in self.taken if edge > after), None)


# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

class PayloadPort:
    """pl_ready, the FIFO room flag, port_closed and the band enable shadows.

    Under release 1.2 the port ignores port_closed. Before the first div4
    edge with the reset the state is unknown, and the port is taken as
    closed with every band disabled.
    """

    def __init__(self, release: str = "1.3"):
        if release not in RELEASES:
            raise ValueError(f"unknown release {release}")
        self.release = release
        self.ready = False
        self.room = False
        self.closed = True
        self.enables = 0

    def edge(self, cycle: Cycle) -> bool:
        room = self.room
        closed = self.closed and self.release != "1.2"

        # Div4 side, the reset ahead of a copy
        if cycle.div4_edge:
            if cycle.reset:
                self.closed = True
                self.enables = 0
            elif cycle.copy is not None:
                self.closed = False
                self.enables = cycle.copy

        # Core side
        if cycle.reset:
            self.room = False
            self.ready = False
        else:
            self.room = cycle.room
            self.ready = room and not closed
        return self.ready


# ----------------------------------------------------------------------------
# Cycle sequences
# ----------------------------------------------------------------------------

class Timeline:
    """Builds the cycles of a run. The divided clocks stop while the reset
    synchronizer output is high and restart with the core phase at 0, so
    the first div4 edge after it is E4 and the reset ends at E8."""

    SYNCHRONIZER_CYCLES = 3

    def __init__(self):
        self.cycles: List[Cycle] = []
        self.phase = 0
        self.marks: Dict[str, int] = {}

    def _add(self, reset: bool, running: bool, room: bool = True):
        edge = False
        if running:
            self.phase = (self.phase + 1) % 4
            edge = self.phase == 0
        self.cycles.append(Cycle(reset=reset, div4_edge=edge, room=room))

    def run(self, count: int, room: bool = True):
        for _ in range(count):
            self._add(False, True, room)

    def core_reset(self, length: int):
        """rst_core_n low for length cycles, then the release through the
        synchronizer and the eight cycles of the domain resets."""
        for _ in range(length + self.SYNCHRONIZER_CYCLES):
            self._add(True, False)
        self.phase = 0
        for _ in range(8):
            self._add(True, True)
        self.marks["E8"] = len(self.cycles)

    def copy(self, enables: int, div4_edges: int = 1):
        """A copy that loads at the given div4 edge from now on."""
        seen = 0
        index = len(self.cycles)
        while True:
            if index == len(self.cycles):
                self.run(1)
            if self.cycles[index].div4_edge:
                seen += 1
                if seen == div4_edges:
                    break
            index += 1
        self.cycles[index] = Cycle(reset=self.cycles[index].reset, div4_edge=True,
                                   copy=enables, room=self.cycles[index].room)
        self.marks["L"] = index + 1

    def copy_at(self, edge: int, enables: int):
        """A copy at the div4 edge edge (1-based edge count), reset or not."""
        while len(self.cycles) < edge:
            self.run(1)
        old = self.cycles[edge - 1]
        if not old.div4_edge:
            raise ValueError(f"edge {edge} is not a div4 edge")
        self.cycles[edge - 1] = Cycle(reset=old.reset, div4_edge=True, copy=enables, room=old.room)


# ----------------------------------------------------------------------------
# Acceptance
# ----------------------------------------------------------------------------

def accept(cycles: Sequence[Cycle], symbols: Sequence[Tuple[int, int]], start: int = 0,
           release: str = "1.3") -> Acceptance:
    """Play a source against the port.

    cycles   the run, edge e ends cycles[e - 1]
    symbols  (band, bytes) in the order sent, offered from the cycle that
             ends at edge start + 1 on and held while pl_ready is low
    Each symbol meets the enables that the shadows hold after the
    MAPPER_DIV4_EDGES-th div4 edge that follows the take of its start byte,
    the earliest at which the mapper can start it. A mapper still busy with
    an earlier symbol starts it later, which is not followed here, so drops
    under the 1.2 rule are an upper bound.
    """
    port = PayloadPort(release)
    ready = []
    enables = []
    taken = []
    position = 0
    offset = 0
    for index, cycle in enumerate(cycles):
        edge = index + 1
        valid = edge > start and position < len(symbols)
        if valid and port.ready:
            band, count = symbols[position]
            if offset == 0:
                taken.append((edge, position, band))
            offset += 1
            if offset == count:
                position += 1
                offset = 0
        ready.append(port.edge(cycle))
        enables.append(port.enables)

    dropped = []
    drops = [0] * BANDS
    div4_edges = [index + 1 for index, cycle in enumerate(cycles) if cycle.div4_edge]
    for edge, _, band in taken:
        later = [e for e in div4_edges if e > edge]
        if len(later) < MAPPER_DIV4_EDGES:
            check = len(cycles)
        else:
            check = later[MAPPER_DIV4_EDGES - 1]
        disabled = not (enables[check - 1] >> band) & 1
        dropped.append(disabled)
        if disabled:
            drops[band] = min(drops[band] + 1, 0xFFFF)
    return Acceptance(ready=ready, taken=taken, dropped=dropped, drops=drops,
                      left=len(symbols) - position, enables=enables)


def opening(acceptance: Acceptance, after: int) -> Optional[int]:
    """First edge after edge after at which pl_ready rises."""
    for edge in range(after + 1, len(acceptance.ready) + 1):
        if acceptance.ready[edge - 1] and (edge == 1 or not acceptance.ready[edge - 2]):
            return edge
    return None
