# =============================================================================
# test_model.py
# Directed tests of the reference model
# =============================================================================

import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import packets  # noqa: E402
import reasm_model as model  # noqa: E402
from reasm_model import Drain, Tick  # noqa: E402

SRC = bytes.fromhex("20010db8000000000000000000000001")
DST = bytes.fromhex("20010db8000000000000000000000002")

# Identifications that share set 5 (and set 9) for SRC, DST and seed 0
SET5 = [0x113, 0x152, 0x191, 0x1D0, 0x21F, 0x25E]
SET9 = [0x123, 0x162, 0x1A1, 0x1E0, 0x22F]


def frag(ident, offset, data, more, **options):
    return packets.fragment(SRC, DST, ident, offset, data, more, **options)


def original(payload, **options):
    return packets.datagram(SRC, DST, payload, **options)


def counts(result):
    return {code: count for code, count in result.counters.items() if count}


def independent_hash(src, dst, ident, seed):
    """Bit-list form of the hash, kept apart from the model's arithmetic."""
    bits = []
    for byte in src + dst:
        bits += [(byte >> b) & 1 for b in range(8)]
    bits += [(ident >> b) & 1 for b in range(32)]
    total = [0] * 6
    for index in range(48):
        piece = bits[6 * index:6 * index + 6]
        if (seed >> (index % 32)) & 1:
            piece = [piece[5]] + piece[0:5]
        total = [a ^ b for a, b in zip(total, piece)]
    return sum(bit << k for k, bit in enumerate(total))


# -----------------------------------------------------------------------------
# Hash
# -----------------------------------------------------------------------------
@pytest.mark.parametrize("seed, expected", [
    (0x00000000, [48, 32, 47, 46]),
    (0xFFFFFFFF, [33, 1, 31, 29]),
    (0xA5A5A5A5, [45, 13, 50, 33]),
])
def test_hash_typed_values(seed, expected):
    idents = [0, 1, 0x1234, 0xDEADBEEF]
    assert [model.hash_set(SRC, DST, i, seed) for i in idents] == expected
    assert [independent_hash(SRC, DST, i, seed) for i in idents] == expected


def test_hash_random_keys():
    rng = random.Random(7)
    for _ in range(200):
        src = bytes(rng.randrange(256) for _ in range(16))
        dst = bytes(rng.randrange(256) for _ in range(16))
        ident = rng.randrange(1 << 32)
        seed = rng.randrange(1 << 32)
        assert model.hash_set(src, dst, ident, seed) == independent_hash(src, dst, ident, seed)


def test_shared_sets():
    assert {model.hash_set(SRC, DST, i, 0) for i in SET5} == {5}
    assert {model.hash_set(SRC, DST, i, 0) for i in SET9} == {9}


# -----------------------------------------------------------------------------
# Reassembly and atomic fragments
# -----------------------------------------------------------------------------
def test_two_fragments_literal():
    data = bytes.fromhex("001f3e5d7c9bbad9f81736557493b2d1")
    result = model.run([frag(0x1234, 0, data[:8], True), frag(0x1234, 8, data[8:], False)])
    assert [out.hex() for out in result.outputs] == [
        "6000000000101140"
        "20010db8000000000000000000000001"
        "20010db8000000000000000000000002"
        "001f3e5d7c9bbad9f81736557493b2d1"
    ]
    assert counts(result) == {1: 2, 2: 1}
    assert result.notes == []


def test_reverse_order_and_odd_last_fragment():
    payload = packets.payload_bytes(1005)
    parts = packets.fragments(SRC, DST, 77, payload, [504, 496, 5])
    result = model.run(list(reversed(parts)))
    assert result.outputs == [original(payload)]
    assert len(result.outputs[0]) == 1045
    assert counts(result) == {1: 3, 2: 1}


def test_atomic_literal():
    data = bytes.fromhex("001f3e5d7c9bbad9")
    packet = frag(0x99, 0, data, False, chain=[(0, 8)], frag_nh=6)
    result = model.run([packet])
    assert [out.hex() for out in result.outputs] == [
        "6000000000100040"
        "20010db8000000000000000000000001"
        "20010db8000000000000000000000002"
        "0600000102030405"
        "001f3e5d7c9bbad9"
    ]
    assert counts(result) == {1: 1, 3: 1}


def test_atomic_passes_outside_context_state():
    # An atomic fragment with the key of an open datagram leaves it alone
    payload = packets.payload_bytes(64)
    result = model.run([
        frag(5, 0, payload[:32], True),
        frag(5, 0, payload[:16], False),
        frag(5, 32, payload[32:], False),
    ])
    assert result.outputs == [original(payload[:16]), original(payload)]
    assert counts(result) == {1: 3, 2: 1, 3: 1}


def test_chain_of_56_bytes_is_accepted():
    data = packets.payload_bytes(24)
    chain = [(0, 8)] + [(60, 8)] * 6
    result = model.run([frag(3, 0, data, False, chain=chain)])
    assert result.outputs == [original(data, chain=chain)]
    assert counts(result) == {1: 1, 3: 1}


# -----------------------------------------------------------------------------
# Drops in the header engine
# -----------------------------------------------------------------------------
@pytest.mark.parametrize("name, packet, cause", [
    ("version 4", frag(1, 0, bytes(16), True, version=4), 4),
    ("no fragment header", original(bytes(16)), 5),
    ("chain over 56 bytes", frag(1, 0, bytes(16), True, chain=[(0, 64)]), 5),
    ("eight headers", frag(1, 0, bytes(16), True, chain=[(0, 8)] + [(60, 8)] * 7), 5),
    ("unknown header in chain", frag(1, 0, bytes(16), True, chain=[(0, 8), (50, 8)]), 5),
    ("cut inside the Fragment header", frag(1, 0, bytes(16), True)[:46], 6),
    ("payload length below E + 8", frag(1, 0, bytes(16), True, chain=[(0, 8)], payload_len=15), 6),
    ("non-final data of 13 bytes", frag(1, 0, bytes(13), True), 9),
    ("no data", frag(1, 0, b"", True), 9),
    ("no data, last", frag(1, 8, b"", False), 9),
])
def test_engine_drops(name, packet, cause):
    result = model.run([packet])
    assert counts(result) == {1: 1, cause: 1}, name
    assert result.outputs == []


def test_engine_drop_opens_no_context():
    # A dropped request never reaches the key table
    payload = packets.payload_bytes(32)
    result = model.run([
        frag(8, 0, payload[:13], True),
        frag(8, 0, payload[:16], True),
        frag(8, 16, payload[16:], False),
    ])
    assert result.outputs == [original(payload)]
    assert counts(result) == {1: 3, 2: 1, 9: 1}


# -----------------------------------------------------------------------------
# Drops of the fragment alone in the update
# -----------------------------------------------------------------------------
def test_oversize_fragment():
    payload = packets.payload_bytes(2096 + 8)
    result = model.run([
        frag(11, 0, payload[:2096], True),
        frag(11, 2096, payload[2096:], False),
        frag(12, 0, payload[:2001], False),
    ])
    # the oversize opener leaves an empty open context, so the datagram stays incomplete
    assert result.outputs == []
    assert counts(result) == {1: 3, 7: 2}


def test_length_mismatch():
    payload = packets.payload_bytes(48)
    short = frag(13, 0, payload[:24], True)[:-8]
    long = frag(13, 0, payload[:24], True) + bytes(8)
    result = model.run([
        short,
        long,
        frag(13, 0, payload[:24], True),
        frag(13, 24, payload[24:], False),
        frag(14, 0, payload[:8], False)[:-1],
    ])
    assert result.outputs == [original(payload)]
    assert counts(result) == {1: 5, 2: 1, 8: 3}


def test_counted_length_saturates():
    # 65,575 bytes count as 65,535, so the length check fails before the size check
    packet = frag(15, 0, bytes(65527), False)
    assert len(packet) == 65575
    result = model.run([packet])
    assert counts(result) == {1: 1, 8: 1}


def test_walk_past_the_end_is_noted():
    packet = frag(16, 0, bytes(8), True, chain=[(0, 8)])[:41]
    result = model.run([packet])
    assert counts(result) == {1: 1, 6: 1}
    assert any("past the packet's end" in note for note in result.notes)


# -----------------------------------------------------------------------------
# Lookup drops
# -----------------------------------------------------------------------------
def test_mismatch_against_reference():
    payload = packets.payload_bytes(64)
    result = model.run([
        frag(21, 0, payload[:32], True, traffic_class=0x20),
        frag(21, 32, payload[32:], False, traffic_class=0x28),
        frag(21, 32, payload[32:], False, traffic_class=0x20, flow_label=1),
        frag(21, 32, payload[32:], False, traffic_class=0x20, hop_limit=3),
    ])
    # Payload Length and Hop Limit are not compared
    assert result.outputs == [original(payload, traffic_class=0x20)]
    assert counts(result) == {1: 4, 2: 1, 10: 2}


def test_set_full():
    payload = packets.payload_bytes(32)
    items = [frag(ident, 0, payload[:16], True) for ident in SET5[:4]]
    items += [frag(SET5[4], 0, payload[:16], True), frag(SET5[4], 16, payload[16:], False)]
    result = model.run(items)
    assert result.outputs == []
    assert counts(result) == {1: 6, 11: 2}


def spread_idents(count, start=0x10000):
    """Identifications with at most four to a set, chosen by the bit-list hash."""
    per_set = {}
    chosen = []
    ident = start
    while len(chosen) < count:
        group = independent_hash(SRC, DST, ident, 0)
        if per_set.get(group, 0) < 4:
            per_set[group] = per_set.get(group, 0) + 1
            chosen.append(ident)
        ident += 1
    return chosen


def test_reserve_and_running_out_of_cells():
    big = packets.payload_bytes(1448)
    small = packets.payload_bytes(200)
    idents = spread_idents(85)
    items = [frag(ident, 0, big, True) for ident in idents[:84]]      # 84 x 12 cells, 16 left
    items.append(frag(idents[0], 1448, small, True))                  # 2 cells, 14 left
    items.append(frag(idents[84], 0, small, True))                    # below the reserve
    items.append(frag(idents[1], 1448, small, True))                  # running fragments go on
    items.append(frag(idents[2], 1448, big, True))                    # the last 12 cells
    items.append(frag(idents[3], 1448, small, True))                  # none left
    items.append(frag(idents[3], 1648, small, True))                  # its datagram is discarding
    result = model.run(items)
    assert counts(result) == {1: 90, 11: 1, 12: 1, 17: 1}
    assert [event for _, event in result.events[84:]] == [0, 11, 0, 0, 12, 17]
    assert any("ran out of cells" in note for note in result.notes)


# -----------------------------------------------------------------------------
# Discards in the update
# -----------------------------------------------------------------------------
def test_overlap_then_in_discarding():
    payload = packets.payload_bytes(48)
    result = model.run([
        frag(31, 0, payload[:16], True),
        frag(31, 8, payload[8:24], True),
        frag(31, 16, payload[16:32], True),
        frag(31, 32, payload[32:], False),
    ])
    assert result.outputs == []
    assert counts(result) == {1: 4, 13: 1, 17: 2}


def test_fifth_interval():
    payload = packets.payload_bytes(96)
    offsets = [0, 16, 32, 48, 8, 64, 80]
    result = model.run([frag(32, offset, payload[offset:offset + 8], True) for offset in offsets])
    # 8 joins the first two, 64 makes a fourth, 80 a fifth
    assert [event for _, event in result.events] == [0, 0, 0, 0, 0, 0, 14]
    assert counts(result) == {1: 7, 14: 1}


@pytest.mark.parametrize("name, offsets", [
    ("second last fragment", [(0, 8, True), (16, 5, False), (16, 5, False)]),
    ("interval past a last fragment", [(32, 8, True), (8, 8, False)]),
    ("non-final fragment past the end", [(8, 5, False), (16, 8, True)]),
    # ends are compared in bytes, so this one is past the end before it overlaps
    ("overlapping the last and past it", [(16, 5, False), (16, 8, True)]),
])
def test_beyond_end(name, offsets):
    payload = packets.payload_bytes(64)
    items = [frag(33, offset, payload[offset:offset + size], more) for offset, size, more in offsets]
    result = model.run(items)
    assert result.events[-1][1] == 15, name
    assert counts(result) == {1: len(items), 15: 1}


def test_dr6_exactly_65535_bytes_accepted():
    payload = packets.payload_bytes(65535)
    items = packets.fragments(SRC, DST, 41, payload, [1448] * 45 + [375])
    result = model.run(items)
    assert len(result.outputs) == 1
    output = result.outputs[0]
    assert len(output) == 65575
    assert output[4:6] == b"\xff\xff"
    assert output == original(payload)
    assert counts(result) == {1: 46, 2: 1}


def test_dr6_one_more_byte_dropped():
    payload = packets.payload_bytes(65536)
    items = packets.fragments(SRC, DST, 42, payload, [1448] * 45 + [376])
    result = model.run(items)
    assert result.outputs == []
    assert result.events[-1][1] == 16
    assert counts(result) == {1: 46, 16: 1}


def test_dr6_review_case_46_fragments_of_1448():
    payload = packets.payload_bytes(46 * 1448)
    items = packets.fragments(SRC, DST, 43, payload, [1448] * 46)
    result = model.run(items)
    assert result.outputs == []
    assert [event for _, event in result.events] == [0] * 45 + [16]


def test_dr6_limit_counts_extension_headers():
    chain = [(0, 8)]
    accepted = packets.payload_bytes(65527)
    refused = packets.payload_bytes(65528)
    result = model.run(
        packets.fragments(SRC, DST, 44, accepted, [1448] * 45 + [367], chain=chain)
        + packets.fragments(SRC, DST, 45, refused, [1448] * 45 + [368], chain=chain)
    )
    assert result.outputs == [original(accepted, chain=chain)]
    assert result.outputs[0][4:6] == b"\xff\xff"
    assert counts(result) == {1: 92, 2: 1, 16: 1}


# -----------------------------------------------------------------------------
# Complete datagrams (DR-3) and timeouts
# -----------------------------------------------------------------------------
def test_dr3_complete_datagram_held_in_its_set():
    payload = packets.payload_bytes(64)
    d = SET5[0]
    items = [frag(d, 0, payload[:32], True), frag(d, 32, payload[32:], False)]
    items.append(frag(d, 32, payload[32:], False))                       # duplicate last
    items += [frag(ident, 0, payload[:32], True) for ident in SET5[1:4]]
    items.append(frag(SET5[4], 0, payload[:32], True))                   # set is full
    items.append(Tick(200))                                              # open ones time out
    items.append(frag(d, 0, payload[:32], True))                         # still complete
    items.append(Drain())
    items += [frag(SET5[4], 0, payload[:32], True), frag(SET5[4], 32, payload[32:], False)]
    result = model.run(items, auto_drain=False)
    assert result.outputs == [original(payload), original(payload)]
    assert counts(result) == {1: 10, 2: 2, 11: 1, 18: 2, 19: 3}
    assert [event for _, event in result.events] == [0, 0, 18, 0, 0, 0, 11, 18, 0, 0]


def test_timeout_by_tick():
    payload = packets.payload_bytes(64)
    m = model.ReassemblyModel(timeout_ticks=3)
    m.run([frag(51, 0, payload[:32], True)])
    m.tick(2)
    assert m.counters[19] == 0
    m.tick(1)
    assert m.counters[19] == 1
    assert m.free_cells == model.CELLS


def test_discarding_context_times_out_and_way_returns():
    payload = packets.payload_bytes(64)
    result = model.run([
        frag(52, 0, payload[:32], True),
        frag(52, 16, payload[16:48], True),
        frag(52, 32, payload[32:], False),
        Tick(5),
        frag(52, 0, payload[:32], True),
        frag(52, 32, payload[32:], False),
    ], timeout_ticks=5)
    assert result.outputs == [original(payload)]
    assert counts(result) == {1: 5, 2: 1, 13: 1, 17: 1, 19: 1}


def test_timeout_stamp_wraps():
    payload = packets.payload_bytes(64)
    result = model.run([Tick(250), frag(53, 0, payload[:32], True), Tick(9)], timeout_ticks=10)
    assert counts(result) == {1: 1}
    result = model.run([Tick(250), frag(53, 0, payload[:32], True), Tick(10)], timeout_ticks=10)
    assert counts(result) == {1: 1, 19: 1}


# -----------------------------------------------------------------------------
# DR-5, DR-8 and DR-11
# -----------------------------------------------------------------------------
def test_dr5_two_interleaved_maximum_datagrams():
    # 45 x 1,448 + 368 bytes each: 544 cells, 1,088 for both
    sizes = [1448] * 45 + [368]
    first = packets.payload_bytes(65528, salt=1)
    second = packets.payload_bytes(65528, salt=2)
    a = packets.fragments(SRC, DST, 0x5000, first, sizes)
    b = packets.fragments(SRC, DST, 0x5001, second, sizes)
    items = [packet for pair in zip(a, b) for packet in pair]
    small = packets.payload_bytes(600, salt=3)
    items += packets.fragments(SRC, DST, 0x5002, small, [304, 296])
    result = model.run(items)
    # the second runs out at its 43rd fragment, which returns its cells
    assert result.outputs == [original(first), original(small)]
    assert result.events[85][1] == 12
    assert counts(result) == {1: 94, 2: 2, 12: 1, 17: 3}


def test_dr8_hop_limit_of_offset_zero_fragment():
    payload = packets.payload_bytes(40)
    chain = [(0, 8), (60, 16)]
    result = model.run([
        frag(61, 16, payload[16:], False, chain=chain, hop_limit=0x40, frag_nh=17),
        frag(61, 0, payload[:16], True, chain=chain, hop_limit=0x21, frag_nh=6),
    ])
    assert result.outputs == [original(payload, chain=chain, next_header=6, hop_limit=0x21)]
    assert result.outputs[0][7] == 0x21
    assert result.outputs[0][48] == 6


def test_dr11_discarding_ways_taken_by_a_new_datagram():
    payload = packets.payload_bytes(64)
    items = []
    for ident in SET5[:4]:
        items += [frag(ident, 0, payload[:32], True), frag(ident, 16, payload[16:48], True)]
    items += [frag(SET5[4], 0, payload[:32], True), frag(SET5[4], 32, payload[32:], False)]
    items.append(frag(SET5[1], 32, payload[32:], False))    # still discarding
    items.append(frag(SET5[0], 32, payload[32:], False))    # its way was taken
    result = model.run(items)
    assert result.outputs == [original(payload)]
    assert counts(result) == {1: 12, 2: 1, 13: 4, 17: 1}
    assert [event for _, event in result.events[8:]] == [0, 0, 17, 0]


def test_hash_seed_moves_sets():
    payload = packets.payload_bytes(32)
    items = [frag(ident, 0, payload[:16], True) for ident in SET9[:4]]
    items += [frag(SET9[4], 0, payload[:16], True), frag(SET9[4], 16, payload[16:], False)]
    assert counts(model.run(items, hash_seed=0)) == {1: 6, 11: 2}
    seeded = [independent_hash(SRC, DST, ident, 0x0000_0400) for ident in SET9]
    assert len(set(seeded)) > 1
    assert counts(model.run(items, hash_seed=0x0000_0400)) == {1: 6, 2: 1}


# -----------------------------------------------------------------------------
# Cases of the second review
# -----------------------------------------------------------------------------
def test_review_case1_duplicate_before_release():
    payload = packets.payload_bytes(48)
    items = [frag(71, 0, payload[:24], True), frag(71, 24, payload[24:], False),
             frag(71, 0, payload[:24], True), Drain()]
    result = model.run(items, auto_drain=False)
    assert result.outputs == [original(payload)]
    assert counts(result) == {1: 3, 2: 1, 18: 1}


def test_review_case1_duplicate_after_release():
    payload = packets.payload_bytes(48)
    items = [frag(71, 0, payload[:24], True), frag(71, 24, payload[24:], False),
             Drain(), frag(71, 0, payload[:24], True), Tick(200)]
    result = model.run(items, auto_drain=False)
    assert result.outputs == [original(payload)]
    assert counts(result) == {1: 3, 2: 1, 19: 1}
    assert any("released datagram" in note for note in result.notes)


def test_review_case2_truncated_openers_hold_their_ways():
    payload = packets.payload_bytes(800)
    items = []
    for ident in SET5[:4]:
        items.append(frag(ident, 0, payload[:400], True)[:-100])
    late = packets.fragments(SRC, DST, SET5[4], payload, [400, 400])
    items += late
    items.append(Tick(200))
    items += late
    result = model.run(items)
    assert [event for _, event in result.events] == [8, 8, 8, 8, 11, 11, 0, 0]
    assert result.outputs == [original(payload)]
    assert counts(result) == {1: 8, 2: 1, 8: 4, 11: 2, 19: 4}


def test_review_case4_first_arriving_fragment_sets_reference():
    payload = packets.payload_bytes(72)
    chain = [(0, 8)] + [(60, 8)] * 6
    result = model.run([
        frag(74, 0, payload[:24], True, chain=chain),
        frag(74, 24, payload[24:48], True),
        frag(74, 24, payload[24:48], True, chain=chain),
        frag(74, 48, payload[48:], False, chain=chain),
    ])
    assert result.outputs == [original(payload, chain=chain)]
    assert counts(result) == {1: 4, 2: 1, 10: 1}


def test_review_case6_short_non_final_fragment_dropped_alone():
    payload = packets.payload_bytes(200)
    result = model.run([
        frag(76, 0, payload[:13], True),
        frag(76, 0, payload[:80], True),
        frag(76, 80, payload[80:], False),
    ])
    assert result.outputs == [original(payload)]
    assert counts(result) == {1: 3, 2: 1, 9: 1}


# -----------------------------------------------------------------------------
# Generations
# -----------------------------------------------------------------------------
def test_generation_advances_on_reuse():
    payload = packets.payload_bytes(32)
    m = model.ReassemblyModel(timeout_ticks=1)
    ctx = model.hash_set(SRC, DST, 81, 0) * model.WAYS
    for round_number in range(1, 35):
        m.push(frag(81, 0, payload[:16], True))
        assert m.ways[ctx].gen == round_number % model.GEN_MOD
        m.tick(1)
    assert m.counters[19] == 34
