#!/usr/bin/env python3
# =============================================================================
# make_cases.py
# Writes directed vector files from the reference model
# =============================================================================
"""Write the directed vector files of tests/cases/.

Every case is run through the reference model twice, with complete datagrams
released after each packet and only at the end. A case whose outcome differs
between the two, or that the model notes as timing dependent, is refused,
so that a testbench can replay the files at any egress rate.
"""

import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import packets  # noqa: E402
import reasm_model as model  # noqa: E402
from reasm_model import Tick  # noqa: E402

CASES = ROOT / "tests" / "cases"

SRC = bytes.fromhex("20010db8000000000000000000000001")
DST = bytes.fromhex("20010db8000000000000000000000002")
SET5 = [0x113, 0x152, 0x191, 0x1D0, 0x21F]

FORMAT = """\
# Lines, in order of use:
#   seed HEX        HASH_SEED register value
#   timeout N       TIMEOUT_TICKS register value
#   packet HEX      one ingress packet, byte 0 first
#   tick N          the time stamp moves on by N ticks; packets between two
#                   tick lines arrive within one tick period
#   output HEX      expected egress datagram, in order
#   counter CODE N  expected event counter after the last output
"""


def frag(ident, offset, data, more, **options):
    return packets.fragment(SRC, DST, ident, offset, data, more, **options)


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------
def case_reassembly():
    items = []
    data = bytes.fromhex("001f3e5d7c9bbad9f81736557493b2d1")
    items += [frag(0x1234, 0, data[:8], True), frag(0x1234, 8, data[8:], False)]

    payload = packets.payload_bytes(1005)
    items += reversed(packets.fragments(SRC, DST, 77, payload, [504, 496, 5]))

    items.append(frag(0x99, 0, data[:8], False, chain=[(0, 8)], frag_nh=6))

    chain = [(0, 8)] + [(60, 8)] * 6
    items.append(frag(3, 0, packets.payload_bytes(24), False, chain=chain))

    # Hop Limit of the offset-0 fragment, which arrives second
    payload = packets.payload_bytes(40)
    chain = [(0, 8), (60, 16)]
    items.append(frag(61, 16, payload[16:], False, chain=chain, hop_limit=0x40, frag_nh=17))
    items.append(frag(61, 0, payload[:16], True, chain=chain, hop_limit=0x21, frag_nh=6))

    # Interleaved datagrams of several fragments each
    first = packets.payload_bytes(3000, salt=1)
    second = packets.payload_bytes(2500, salt=2)
    a = packets.fragments(SRC, DST, 0x700, first, [1448, 1448, 104])
    b = packets.fragments(SRC, DST, 0x701, second, [1232, 1232, 36], hop_limit=9)
    items += [a[0], b[0], a[1], b[2], a[2], b[1]]
    return ("reassembly",
            "Reassembled and atomic datagrams, orders, chains and the offset-0 Hop Limit",
            0, 200, items)


def case_drops():
    items = []
    zeros = bytes(16)

    # Header engine
    items.append(frag(1, 0, zeros, True, version=4))
    items.append(packets.datagram(SRC, DST, zeros))
    items.append(frag(1, 0, zeros, True, chain=[(0, 64)]))
    items.append(frag(1, 0, zeros, True, chain=[(0, 8)] + [(60, 8)] * 7))
    items.append(frag(1, 0, zeros, True, chain=[(0, 8), (50, 8)]))
    items.append(frag(1, 0, zeros, True)[:46])
    items.append(frag(1, 0, zeros, True, chain=[(0, 8)], payload_len=15))
    items.append(frag(1, 0, bytes(13), True))
    items.append(frag(1, 0, b"", True))

    # Length and size of the fragment alone
    payload = packets.payload_bytes(48)
    items.append(frag(13, 0, payload[:24], True)[:-8])
    items.append(frag(13, 0, payload[:24], True) + bytes(8))
    items += [frag(13, 0, payload[:24], True), frag(13, 24, payload[24:], False)]
    items.append(frag(12, 0, packets.payload_bytes(2001), False))

    # Mismatch against the first-arriving fragment
    payload = packets.payload_bytes(64)
    items.append(frag(21, 0, payload[:32], True, traffic_class=0x20))
    items.append(frag(21, 32, payload[32:], False, traffic_class=0x28))
    items.append(frag(21, 32, payload[32:], False, traffic_class=0x20))

    # Overlap, then fragments absorbed by the discarding context
    items += [frag(31, 0, payload[:16], True), frag(31, 8, payload[8:24], True),
              frag(31, 16, payload[16:32], True)]

    # Fifth interval
    payload = packets.payload_bytes(96)
    for offset in (0, 16, 32, 48, 8, 64, 80):
        items.append(frag(32, offset, payload[offset:offset + 8], True))

    # Past the end
    payload = packets.payload_bytes(64)
    items += [frag(33, 0, payload[:8], True), frag(33, 16, payload[16:21], False),
              frag(33, 16, payload[16:21], False)]
    items += [frag(34, 32, payload[32:40], True), frag(34, 8, payload[8:16], False)]
    items += [frag(35, 8, payload[8:13], False), frag(35, 16, payload[16:24], True)]

    # Full set
    payload = packets.payload_bytes(32)
    items += [frag(ident, 0, payload[:16], True) for ident in SET5[:4]]
    items.append(frag(SET5[4], 0, payload[:16], True))
    return ("drops", "Every drop cause of the engine, the lookup and the update, once or more",
            0, 200, items)


def case_length_limit():
    # The discarded datagram goes first, so the other never waits for egress to free cells
    items = []
    refused = packets.payload_bytes(65536)
    items += packets.fragments(SRC, DST, 42, refused, [1448] * 45 + [376])
    accepted = packets.payload_bytes(65535)
    items += packets.fragments(SRC, DST, 41, accepted, [1448] * 45 + [375])
    return ("length_limit",
            "Reassembled length of one byte over 65,535, which is discarded, then of exactly 65,535",
            0, 200, items)


def case_timeouts():
    items = []
    payload = packets.payload_bytes(800)

    # Open, discarding and truncated-opener contexts time out
    items.append(frag(51, 0, payload[:32], True))
    items += [frag(52, 0, payload[:32], True), frag(52, 16, payload[16:48], True)]
    for ident in SET5[:4]:
        items.append(frag(ident, 0, payload[:400], True)[:-100])
    late = packets.fragments(SRC, DST, SET5[4], payload, [400, 400])
    items += late
    items.append(Tick(6))

    # Ways are free again
    items += late
    items += packets.fragments(SRC, DST, 52, payload[:64], [32, 32])
    items.append(frag(53, 0, payload[:32], True))
    items.append(Tick(2))
    items.append(frag(53, 32, payload[32:64], False))
    return ("timeouts", "Timeouts of open, discarding and truncated-opener contexts, and reuse",
            0x5EED, 4, items)


# -----------------------------------------------------------------------------
# Writing
# -----------------------------------------------------------------------------
def outcome(result):
    return result.outputs, result.counters, result.events


def write_case(name, description, seed, timeout, items):
    held = model.run(items, hash_seed=seed, timeout_ticks=timeout, auto_drain=False)
    drained = model.run(items, hash_seed=seed, timeout_ticks=timeout, auto_drain=True)
    if held.notes or drained.notes or outcome(held) != outcome(drained):
        raise SystemExit(f"case {name} depends on timing: {held.notes + drained.notes}")

    lines = [
        f"# reasm vector file: {name}",
        "# Generated by tests/make_cases.py from the reference model; do not edit.",
        f"# {description}.",
        FORMAT.rstrip("\n"),
        f"seed {seed:08x}",
        f"timeout {timeout}",
    ]
    for item in items:
        if isinstance(item, Tick):
            lines.append(f"tick {item.count}")
        else:
            lines.append(f"packet {bytes(item).hex()}")
    for datagram in drained.outputs:
        lines.append(f"output {datagram.hex()}")
    for code in sorted(drained.counters):
        lines.append(f"counter {code} {drained.counters[code]}")

    path = CASES / f"{name}.txt"
    path.write_text("\n".join(lines) + "\n", encoding="ascii")
    packets_in = sum(not isinstance(item, Tick) for item in items)
    print(f"{path.relative_to(ROOT)}: {packets_in} packets, {len(drained.outputs)} datagrams")


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    for case in (case_reassembly(), case_drops(), case_length_limit(), case_timeouts()):
        write_case(*case)


if __name__ == "__main__":
    main()
