# =============================================================================
# reasm_model.py
# Behavioural reference model of the reassembly block
# =============================================================================
"""Untimed reference model of the IPv6 fragment reassembly block.

Packets are processed one at a time, in order, each to its final outcome
before the next one starts. Everything that the block decides from packet
contents, key table and context state alone is modelled exactly. Decisions
that depend on cycle timing in the block are taken here under a stated
assumption and reported in ``Result.notes``:

* Cells are freed at once when a fragment is dropped or a datagram is
  discarded or timed out, and when the gather releases a datagram (at a
  ``Drain`` item, or after every packet with ``auto_drain``). The reserve
  test and running out of cells are decided on that count, with the packet's
  own cells not yet taken. Near the reserve the block can decide otherwise.
* A complete datagram keeps its context and key way until the gather has
  read it. Here that happens at ``Drain`` (or after every packet with
  ``auto_drain``). A fragment that meets a complete context is noted.
* Timeouts are checked for every context after each tick. The block's sweep
  visits a context once per 4,096 cycles or more, so it can act up to one
  tick later. A timeout of 0 ticks is checked only at ticks.
"""

from __future__ import annotations

import sys
from dataclasses import dataclass, field
from typing import Iterable, Union

# -----------------------------------------------------------------------------
# Sizes
# -----------------------------------------------------------------------------
CELL_BYTES = 128
CELLS = 1024
SETS = 64
WAYS = 4
CONTEXTS = SETS * WAYS
GEN_MOD = 32
STAMP_MOD = 256
MAX_FRAG_BYTES = 2048
CELL_RESERVE = MAX_FRAG_BYTES // CELL_BYTES
MAX_EXT_BYTES = 56
MAX_DATAGRAM = 65535

# -----------------------------------------------------------------------------
# Event codes
# -----------------------------------------------------------------------------
EV_FRAG_IN = 1
EV_DGRAM_OUT = 2
EV_ATOMIC_OUT = 3
EV_NOT_IPV6 = 4
EV_NO_FRAG_HDR = 5
EV_SHORT = 6
EV_OVERSIZE = 7
EV_LENGTH = 8
EV_NOT_MULT8 = 9
EV_MISMATCH = 10
EV_NO_CONTEXT = 11
EV_NO_CELLS = 12
EV_OVERLAP = 13
EV_INTERVALS = 14
EV_BEYOND_END = 15
EV_TOO_LONG = 16
EV_IN_DISCARDING = 17
EV_LATE = 18
EV_TIMEOUT = 19

EVENT_NAMES = {
    EV_FRAG_IN: "FRAG_IN",
    EV_DGRAM_OUT: "DGRAM_OUT",
    EV_ATOMIC_OUT: "ATOMIC_OUT",
    EV_NOT_IPV6: "NOT_IPV6",
    EV_NO_FRAG_HDR: "NO_FRAG_HDR",
    EV_SHORT: "SHORT",
    EV_OVERSIZE: "OVERSIZE",
    EV_LENGTH: "LENGTH",
    EV_NOT_MULT8: "NOT_MULT8",
    EV_MISMATCH: "MISMATCH",
    EV_NO_CONTEXT: "NO_CONTEXT",
    EV_NO_CELLS: "NO_CELLS",
    EV_OVERLAP: "OVERLAP",
    EV_INTERVALS: "INTERVALS",
    EV_BEYOND_END: "BEYOND_END",
    EV_TOO_LONG: "TOO_LONG",
    EV_IN_DISCARDING: "IN_DISCARDING",
    EV_LATE: "LATE",
    EV_TIMEOUT: "TIMEOUT",
}

# Context states
FREE = "free"
OPEN = "open"
COMPLETE = "complete"
DISCARDING = "discarding"

NH_HOP_BY_HOP = 0
NH_ROUTING = 43
NH_FRAGMENT = 44
NH_DEST_OPTIONS = 60
EXTENSION_HEADERS = (NH_HOP_BY_HOP, NH_ROUTING, NH_DEST_OPTIONS)


# -----------------------------------------------------------------------------
# Input items besides packets
# -----------------------------------------------------------------------------
@dataclass(frozen=True)
class Tick:
    """Advance the time stamp by ``count`` ticks, sweeping after each."""

    count: int = 1


@dataclass(frozen=True)
class Drain:
    """The gather has read every complete datagram and released it."""


Item = Union[bytes, bytearray, Tick, Drain]


# -----------------------------------------------------------------------------
# Header engine
# -----------------------------------------------------------------------------
@dataclass
class Header:
    drop: int = 0
    atomic: bool = False
    src: bytes = b""
    dst: bytes = b""
    ident: int = 0
    offset: int = 0          # 8-byte units
    more: bool = False
    payload_len: int = 0
    ext_bytes: int = 0       # extension bytes before the Fragment header
    last_hdr: int = 0
    hop_limit: int = 0
    frag_nh: int = 0
    data_len: int = 0        # D, fragmentable bytes carried
    image: bytes = b""       # reference copy image, 64 bytes
    walk_past_end: bool = False


def _byte(packet: bytes, index: int) -> int:
    # The engine sees the first two beats. Bytes past the end read as zero
    # here, and the model notes a walk that depends on them.
    return packet[index] if index < len(packet) else 0


def parse_header(packet: bytes) -> Header:
    """Walk and checks of the header engine, in their priority order."""
    header = Header()
    header.src = bytes(_byte(packet, i) for i in range(8, 24))
    header.dst = bytes(_byte(packet, i) for i in range(24, 40))
    header.payload_len = (_byte(packet, 4) << 8) | _byte(packet, 5)
    header.hop_limit = _byte(packet, 7)
    header.image = bytes(_byte(packet, i) for i in range(0, 8)) + bytes(
        _byte(packet, i) for i in range(40, 96)
    )

    if (_byte(packet, 0) >> 4) != 6:
        header.drop = EV_NOT_IPV6
        return header

    # Extension header walk
    next_header = _byte(packet, 6)
    position = 40
    count = 0
    while next_header != NH_FRAGMENT:
        if next_header not in EXTENSION_HEADERS:
            header.drop = EV_NO_FRAG_HDR
            return header
        if position + 1 >= len(packet):
            header.walk_past_end = True
        length = (_byte(packet, position + 1) + 1) * 8
        if position + length - 40 > MAX_EXT_BYTES:
            header.drop = EV_NO_FRAG_HDR
            return header
        count += 1
        next_header = _byte(packet, position)
        position += length
    ext_bytes = position - 40
    header.ext_bytes = ext_bytes
    header.last_hdr = count

    # Fragment header
    header.frag_nh = _byte(packet, 40 + ext_bytes)
    header.offset = (_byte(packet, 42 + ext_bytes) << 5) | (_byte(packet, 43 + ext_bytes) >> 3)
    header.more = bool(_byte(packet, 43 + ext_bytes) & 1)
    header.ident = int.from_bytes(
        bytes(_byte(packet, 44 + ext_bytes + i) for i in range(4)), "big"
    )

    if len(packet) < 48 + ext_bytes or header.payload_len < ext_bytes + 8:
        header.drop = EV_SHORT
        return header

    header.data_len = header.payload_len - ext_bytes - 8
    if header.data_len == 0 or (header.more and header.data_len % 8 != 0):
        header.drop = EV_NOT_MULT8
        return header

    header.atomic = header.offset == 0 and not header.more
    return header


def images_match(new: Header, reference: bytes) -> bool:
    """Compare with the reference copy, as the new fragment's mask gives."""
    for index in range(8 + new.ext_bytes):
        if index in (4, 5, 7):
            continue
        if new.image[index] != reference[index]:
            return False
    return True


# -----------------------------------------------------------------------------
# Lookup hash
# -----------------------------------------------------------------------------
def hash_set(src: bytes, dst: bytes, ident: int, seed: int) -> int:
    """Set of a key: XOR of 48 six-bit slices, each rotated left by a seed bit."""
    key = (ident << 256) | (int.from_bytes(dst, "little") << 128) | int.from_bytes(src, "little")
    result = 0
    for index in range(48):
        piece = (key >> (6 * index)) & 0x3F
        if (seed >> (index % 32)) & 1:
            piece = ((piece << 1) | (piece >> 5)) & 0x3F
        result ^= piece
    return result


# -----------------------------------------------------------------------------
# State
# -----------------------------------------------------------------------------
@dataclass
class Way:
    valid: bool = False
    discarding: bool = False
    gen: int = 0
    src: bytes = b""
    dst: bytes = b""
    ident: int = 0


@dataclass
class Interval:
    start: int               # 8-byte units
    end: int                 # 8-byte units, rounded up
    cells: int               # cells held by its fragments


@dataclass
class Context:
    state: str = FREE
    gen: int = 0
    stamp: int = 0
    ext_bytes: int = 0
    last_hdr: int = 0
    final_known: bool = False
    final_end: int = 0       # bytes
    hop_limit: int = 0
    frag_nh: int = 0
    zero_seen: bool = False
    intervals: list = field(default_factory=list)
    data: dict = field(default_factory=dict)   # offset in units -> bytes


@dataclass
class Result:
    outputs: list            # output datagrams, in order
    counters: dict           # event code -> count
    events: list             # (packet index, outcome code or 0)
    notes: list              # decisions that depend on timing in the block


# -----------------------------------------------------------------------------
# Model
# -----------------------------------------------------------------------------
class ReassemblyModel:
    def __init__(self, hash_seed: int = 0, timeout_ticks: int = 200, auto_drain: bool = True):
        self.hash_seed = hash_seed & 0xFFFF_FFFF
        self.timeout_ticks = timeout_ticks & 0xFF
        self.auto_drain = auto_drain
        self.ways = [Way() for _ in range(CONTEXTS)]
        self.contexts = [Context() for _ in range(CONTEXTS)]
        self.references = [bytes(64) for _ in range(CONTEXTS)]
        self.now = 0
        self.free_cells = CELLS
        self.pending_cells = 0   # cells of sent datagrams not yet read by the gather
        self.outputs = []
        self.counters = {code: 0 for code in EVENT_NAMES}
        self.events = []
        self.notes = []
        self.packets = 0
        self.completed_keys = set()

    # -------------------------------------------------------------------------
    # Items
    # -------------------------------------------------------------------------
    def run(self, items: Iterable[Item]) -> Result:
        for item in items:
            if isinstance(item, Tick):
                self.tick(item.count)
            elif isinstance(item, Drain):
                self.drain()
            else:
                self.push(bytes(item))
        self.drain()
        return Result(list(self.outputs), dict(self.counters), list(self.events), list(self.notes))

    def _count(self, code: int) -> None:
        self.counters[code] = (self.counters[code] + 1) & 0xFFFF_FFFF

    def _note(self, text: str) -> None:
        self.notes.append(f"packet {self.packets - 1}: {text}")

    # -------------------------------------------------------------------------
    # Time and the gather
    # -------------------------------------------------------------------------
    def tick(self, count: int = 1) -> None:
        for _ in range(count):
            self.now = (self.now + 1) % STAMP_MOD
            for ctx in range(CONTEXTS):
                self._timeout(ctx)

    def _timeout(self, ctx: int) -> None:
        context = self.contexts[ctx]
        if context.state not in (OPEN, DISCARDING):
            return
        if (self.now - context.stamp) % STAMP_MOD < self.timeout_ticks:
            return
        if context.state == OPEN:
            self._free(sum(interval.cells for interval in context.intervals))
        self._release_way(ctx, context.gen)
        self.contexts[ctx] = Context(gen=context.gen)
        self._count(EV_TIMEOUT)

    def drain(self) -> None:
        for ctx, context in enumerate(self.contexts):
            if context.state == COMPLETE:
                self._release_way(ctx, context.gen)
                self.contexts[ctx] = Context(gen=context.gen)
        self._free(self.pending_cells)
        self.pending_cells = 0

    def _free(self, cells: int) -> None:
        self.free_cells += cells
        assert self.free_cells <= CELLS

    def _release_way(self, ctx: int, gen: int) -> None:
        way = self.ways[ctx]
        if way.gen == gen:
            way.valid = False
            way.discarding = False

    # -------------------------------------------------------------------------
    # One packet
    # -------------------------------------------------------------------------
    def push(self, packet: bytes) -> None:
        self.packets += 1
        self._count(EV_FRAG_IN)
        outcome = self._fragment(packet)
        if outcome:
            self._count(outcome)
        self.events.append((self.packets - 1, outcome))
        if self.auto_drain:
            self.drain()

    def _fragment(self, packet: bytes) -> int:
        header = parse_header(packet)
        if header.walk_past_end:
            self._note("header walk read past the packet's end, taken as zero bytes")
        counted = min(len(packet), MAX_DATAGRAM)

        # Ingress: cells for the stored part
        stored = min(len(packet), MAX_FRAG_BYTES)
        needed = -(-stored // CELL_BYTES)
        free_before = self.free_cells
        taken = min(needed, self.free_cells)
        self.free_cells -= taken
        no_cells = taken < needed
        if no_cells:
            self._note("ran out of cells, decided on an untimed cell count")

        # Lookup
        drop = header.drop
        opened = False
        ctx = None
        if not drop and not header.atomic:
            ctx, opened, drop = self._lookup(header, free_before, needed)

        # Drop terms of the fragment alone
        if not drop and counted != 40 + header.payload_len:
            drop = EV_LENGTH
        if not drop and len(packet) > MAX_FRAG_BYTES:
            drop = EV_OVERSIZE

        if drop:
            self._free(taken)
            if opened:
                self.contexts[ctx] = self._fresh_context(header, self.ways[ctx].gen)
            return drop

        if header.atomic:
            if no_cells:
                self._free(taken)
                return EV_NO_CELLS
            self.pending_cells += taken
            self._send(self._atomic_output(packet, header))
            self._count(EV_ATOMIC_OUT)
            return 0

        return self._update(ctx, opened, header, packet, taken, no_cells)

    # -------------------------------------------------------------------------
    # Lookup: hit, or allocate on a miss
    # -------------------------------------------------------------------------
    def _lookup(self, header: Header, free_before: int, needed: int):
        group = hash_set(header.src, header.dst, header.ident, self.hash_seed)
        base = group * WAYS
        for way_index in range(WAYS):
            way = self.ways[base + way_index]
            if (way.valid and way.ident == header.ident and way.src == header.src
                    and way.dst == header.dst):
                ctx = base + way_index
                if not images_match(header, self.references[ctx]):
                    return ctx, False, EV_MISMATCH
                return ctx, False, 0

        if free_before - needed < CELL_RESERVE <= free_before:
            self._note("reserve test near its limit, decided before the packet's own cells")
        if free_before < CELL_RESERVE:
            return None, False, EV_NO_CONTEXT

        choice = None
        for way_index in range(WAYS):
            if not self.ways[base + way_index].valid:
                choice = base + way_index
                break
        if choice is None:
            for way_index in range(WAYS):
                if self.ways[base + way_index].discarding:
                    choice = base + way_index
                    break
        if choice is None:
            if any(self.contexts[base + w].state == COMPLETE for w in range(WAYS)):
                self._note("set full with a complete datagram not yet released")
            return None, False, EV_NO_CONTEXT

        key = (header.src, header.dst, header.ident)
        if key in self.completed_keys:
            self.completed_keys.discard(key)
            self._note("new context for the key of a released datagram, which the block may still hold complete")
        way = self.ways[choice]
        way.gen = (way.gen + 1) % GEN_MOD
        way.valid = True
        way.discarding = False
        way.src = header.src
        way.dst = header.dst
        way.ident = header.ident
        self.references[choice] = header.image
        return choice, True, 0

    def _fresh_context(self, header: Header, gen: int) -> Context:
        return Context(state=OPEN, gen=gen, stamp=self.now, ext_bytes=header.ext_bytes,
                       last_hdr=header.last_hdr)

    # -------------------------------------------------------------------------
    # Context update
    # -------------------------------------------------------------------------
    def _update(self, ctx: int, opened: bool, header: Header, packet: bytes,
                taken: int, no_cells: bool) -> int:
        if opened:
            self.contexts[ctx] = self._fresh_context(header, self.ways[ctx].gen)
        context = self.contexts[ctx]

        if context.state in (FREE, COMPLETE) or context.gen != self.ways[ctx].gen:
            if context.state == COMPLETE:
                self._note("fragment for a complete datagram, before its release")
            self._free(taken)
            return EV_LATE
        if context.state == DISCARDING:
            self._free(taken)
            return EV_IN_DISCARDING

        start = header.offset
        end_bytes = header.offset * 8 + header.data_len
        end = -(-end_bytes // 8)

        outcome = 0
        if no_cells:
            outcome = EV_NO_CELLS
        elif end_bytes + header.ext_bytes > MAX_DATAGRAM:
            outcome = EV_TOO_LONG
        elif not header.more and context.final_known:
            outcome = EV_BEYOND_END
        elif not header.more and any(iv.end * 8 > end_bytes for iv in context.intervals):
            outcome = EV_BEYOND_END
        elif header.more and context.final_known and end_bytes > context.final_end:
            outcome = EV_BEYOND_END
        elif any(start < iv.end and iv.start < end for iv in context.intervals):
            outcome = EV_OVERLAP
        if outcome:
            self._discard(ctx, taken)
            return outcome

        # Merge into at most four intervals
        before = [iv for iv in context.intervals if iv.end == start]
        after = [iv for iv in context.intervals if iv.start == end]
        if not before and not after and len(context.intervals) == 4:
            self._discard(ctx, taken)
            return EV_INTERVALS
        merged = Interval(start, end, taken)
        for interval in before + after:
            merged.start = min(merged.start, interval.start)
            merged.end = max(merged.end, interval.end)
            merged.cells += interval.cells
            context.intervals.remove(interval)
        context.intervals.append(merged)
        context.intervals.sort(key=lambda iv: iv.start)
        context.data[start] = packet[48 + header.ext_bytes:48 + header.ext_bytes + header.data_len]

        if header.offset == 0:
            context.hop_limit = header.hop_limit
            context.frag_nh = header.frag_nh
            context.zero_seen = True
        if not header.more:
            context.final_known = True
            context.final_end = end_bytes

        if (context.final_known and len(context.intervals) == 1
                and context.intervals[0].start == 0
                and context.intervals[0].end == -(-context.final_end // 8)):
            context.state = COMPLETE
            self.completed_keys.add((self.ways[ctx].src, self.ways[ctx].dst, self.ways[ctx].ident))
            self.pending_cells += context.intervals[0].cells
            self._send(self._reassembled_output(ctx))
            self._count(EV_DGRAM_OUT)
        return 0

    def _discard(self, ctx: int, taken: int) -> None:
        context = self.contexts[ctx]
        self._free(taken + sum(interval.cells for interval in context.intervals))
        context.state = DISCARDING
        context.intervals = []
        context.data = {}
        way = self.ways[ctx]
        if way.gen == context.gen:
            way.discarding = True

    # -------------------------------------------------------------------------
    # Gather: rebuilt datagrams
    # -------------------------------------------------------------------------
    def _send(self, datagram: bytes) -> None:
        self.outputs.append(datagram)

    def _reassembled_output(self, ctx: int) -> bytes:
        context = self.contexts[ctx]
        image = self.references[ctx]
        way = self.ways[ctx]
        ext_bytes = context.ext_bytes
        header = bytearray(image[0:8]) + way.src + way.dst + bytearray(image[8:8 + ext_bytes])
        payload_len = ext_bytes + context.final_end
        header[4] = payload_len >> 8
        header[5] = payload_len & 0xFF
        header[7] = context.hop_limit
        header[_next_header_position(header, context.last_hdr)] = context.frag_nh
        data = b"".join(context.data[offset] for offset in sorted(context.data))
        assert len(data) == context.final_end
        return bytes(header) + data

    def _atomic_output(self, packet: bytes, header: Header) -> bytes:
        ext_bytes = header.ext_bytes
        rebuilt = bytearray(packet[0:40 + ext_bytes])
        payload_len = ext_bytes + header.data_len
        rebuilt[4] = payload_len >> 8
        rebuilt[5] = payload_len & 0xFF
        rebuilt[_next_header_position(rebuilt, header.last_hdr)] = header.frag_nh
        return bytes(rebuilt) + packet[48 + ext_bytes:48 + ext_bytes + header.data_len]


def _next_header_position(header: bytes, last_hdr: int) -> int:
    """Byte that carried Next Header 44: byte 6, or the k-th extension header's first byte."""
    if last_hdr == 0:
        return 6
    position = 40
    for _ in range(last_hdr - 1):
        position += (header[position + 1] + 1) * 8
    return position


# -----------------------------------------------------------------------------
# Entry points
# -----------------------------------------------------------------------------
def run(items: Iterable[Item], hash_seed: int = 0, timeout_ticks: int = 200,
        auto_drain: bool = True) -> Result:
    """Run a list of packets and time steps, and return outputs and counters."""
    return ReassemblyModel(hash_seed, timeout_ticks, auto_drain).run(items)


def read_case(path: str):
    """Read a vector file: settings, input items, expected outputs and counters."""
    settings = {"hash_seed": 0, "timeout_ticks": 200}
    items, outputs, counters = [], [], {}
    with open(path, encoding="ascii") as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "seed":
                settings["hash_seed"] = int(words[1], 16)
            elif words[0] == "timeout":
                settings["timeout_ticks"] = int(words[1])
            elif words[0] == "packet":
                items.append(bytes.fromhex(words[1]))
            elif words[0] == "tick":
                items.append(Tick(int(words[1])))
            elif words[0] == "output":
                outputs.append(bytes.fromhex(words[1]))
            elif words[0] == "counter":
                counters[int(words[1])] = int(words[2])
    return settings, items, outputs, counters


def main(argv: list) -> int:
    status = 0
    for path in argv:
        settings, items, outputs, counters = read_case(path)
        result = run(items, **settings)
        good = result.outputs == outputs and all(
            result.counters[code] == count for code, count in counters.items()
        )
        print(f"{'PASS' if good else 'FAIL'} {path}")
        status |= not good
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
