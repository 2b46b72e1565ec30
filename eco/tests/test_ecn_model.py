# =============================================================================
# test_ecn_model.py
# Reference model tests of the ECN revision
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

NOT_ECT = 0
ECT1 = 1
ECT0 = 2
CE = 3

# DSCP 8 in Traffic Class bits 7:2, so that a wrong shift of the ECN field
# shows in the output
DSCP_BITS = 0x20


def frag(ident, offset, data, more, ecn, **options):
    return packets.fragment(SRC, DST, ident, offset, data, more,
                            traffic_class=DSCP_BITS | ecn, **options)


def original(payload, ecn):
    return packets.datagram(SRC, DST, payload, traffic_class=DSCP_BITS | ecn)


def counts(result):
    return {code: count for code, count in result.counters.items() if count}


def output_ecn(datagram):
    return (datagram[1] >> 4) & 3


# -----------------------------------------------------------------------------
# Accepted datagrams and their rebuilt ECN
# -----------------------------------------------------------------------------
@pytest.mark.parametrize("codes, expected", [
    ((NOT_ECT, NOT_ECT, NOT_ECT), NOT_ECT),
    ((ECT0, ECT0, ECT0), ECT0),
    ((ECT1, ECT1, ECT1), ECT1),
    ((CE, CE, CE), CE),
    ((ECT0, CE, ECT0), CE),
    ((ECT1, ECT1, CE), CE),
    ((ECT0, ECT1, ECT1), ECT0),
    ((ECT1, ECT0, ECT0), ECT1),
    ((ECT1, CE, ECT0), CE),
])
def test_agreeing_fragments_are_reassembled(codes, expected):
    payload = packets.payload_bytes(48, salt=1)
    items = [frag(30, 16 * k, payload[16 * k:16 * k + 16], k < 2, codes[k]) for k in range(3)]
    result = model.run(items)
    assert result.outputs == [original(payload, expected)]
    assert counts(result) == {model.EV_FRAG_IN: 3, model.EV_DGRAM_OUT: 1}


def test_offset_zero_fragment_last_gives_its_codepoint():
    payload = packets.payload_bytes(48, salt=2)
    items = [
        frag(31, 32, payload[32:], False, ECT1),
        frag(31, 16, payload[16:32], True, ECT1),
        frag(31, 0, payload[:16], True, ECT0),
    ]
    result = model.run(items)
    assert result.outputs == [original(payload, ECT0)]


def test_ce_in_a_later_fragment_marks_an_offset_zero_fragment_that_arrives_last():
    payload = packets.payload_bytes(48, salt=3)
    items = [
        frag(32, 16, payload[16:32], True, CE),
        frag(32, 32, payload[32:], False, ECT0),
        frag(32, 0, payload[:16], True, ECT0),
    ]
    result = model.run(items)
    assert result.outputs == [original(payload, CE)]


def test_first_arriving_fragment_does_not_set_the_codepoint():
    payload = packets.payload_bytes(32, salt=4)
    items = [
        frag(33, 16, payload[16:], False, ECT1),
        frag(33, 0, payload[:16], True, ECT0),
    ]
    result = model.run(items)
    assert output_ecn(result.outputs[0]) == ECT0
    assert result.outputs == [original(payload, ECT0)]


# -----------------------------------------------------------------------------
# Not-ECT mixed with ECT
# -----------------------------------------------------------------------------
@pytest.mark.parametrize("first, second", [
    (NOT_ECT, ECT0), (NOT_ECT, ECT1), (NOT_ECT, CE),
    (ECT0, NOT_ECT), (ECT1, NOT_ECT), (CE, NOT_ECT),
])
def test_mix_discards_the_datagram_as_a_mismatch(first, second):
    payload = packets.payload_bytes(48, salt=5)
    items = [
        frag(34, 0, payload[:16], True, first),
        frag(34, 16, payload[16:32], True, second),
        frag(34, 32, payload[32:], False, first),
    ]
    result = model.run(items)
    assert result.outputs == []
    assert result.events == [(0, 0), (1, model.EV_MISMATCH), (2, model.EV_IN_DISCARDING)]
    assert model.EVENT_NAMES[model.EV_MISMATCH] == "MISMATCH"


def test_mix_on_the_completing_fragment_sends_nothing():
    payload = packets.payload_bytes(32, salt=6)
    items = [
        frag(35, 0, payload[:16], True, CE),
        frag(35, 16, payload[16:], False, NOT_ECT),
    ]
    result = model.run(items)
    assert result.outputs == []
    assert counts(result) == {model.EV_FRAG_IN: 2, model.EV_MISMATCH: 1}


def test_traffic_class_outside_ecn_is_still_compared():
    payload = packets.payload_bytes(32, salt=7)
    items = [
        frag(36, 0, payload[:16], True, ECT0),
        packets.fragment(SRC, DST, 36, 16, payload[16:], False, traffic_class=0x40 | ECT0),
        frag(36, 16, payload[16:], False, ECT0),
    ]
    result = model.run(items)
    assert result.events == [(0, 0), (1, model.EV_MISMATCH), (2, 0)]
    assert result.outputs == [original(payload, ECT0)]


# -----------------------------------------------------------------------------
# Order against the other discards
# -----------------------------------------------------------------------------
def four_intervals(ident, payload, ecn):
    """Offsets 0, 16, 32 and 48 of 8 bytes each, with M set: four intervals."""
    return [frag(ident, offset, payload[offset:offset + 8], True, ecn) for offset in (0, 16, 32, 48)]


def test_mix_at_four_intervals_is_a_mismatch():
    payload = packets.payload_bytes(64, salt=8)
    items = four_intervals(37, payload, ECT0) + [frag(37, 8, payload[8:16], True, NOT_ECT)]
    result = model.run(items)
    assert result.events[-1] == (4, model.EV_MISMATCH)
    assert counts(result) == {model.EV_FRAG_IN: 5, model.EV_MISMATCH: 1}


def test_mix_on_a_fifth_interval_counts_intervals():
    payload = packets.payload_bytes(80, salt=9)
    items = four_intervals(38, payload, ECT0) + [frag(38, 64, payload[64:72], True, NOT_ECT)]
    result = model.run(items)
    assert result.events[-1] == (4, model.EV_INTERVALS)
    assert counts(result) == {model.EV_FRAG_IN: 5, model.EV_INTERVALS: 1}


def test_mix_on_an_overlap_counts_overlap():
    payload = packets.payload_bytes(48, salt=10)
    items = [
        frag(39, 0, payload[:16], True, ECT0),
        frag(39, 8, payload[8:24], True, NOT_ECT),
    ]
    result = model.run(items)
    assert result.events[-1] == (1, model.EV_OVERLAP)


def test_mix_beyond_the_end_counts_beyond_end():
    payload = packets.payload_bytes(48, salt=11)
    items = [
        frag(40, 16, payload[16:32], False, NOT_ECT),
        frag(40, 32, payload[32:], True, ECT1),
    ]
    result = model.run(items)
    assert result.events[-1] == (1, model.EV_BEYOND_END)


def test_mix_meeting_a_discarding_datagram_is_absorbed():
    payload = packets.payload_bytes(48, salt=12)
    items = [
        frag(41, 0, payload[:16], True, ECT0),
        frag(41, 8, payload[8:24], True, ECT0),
        frag(41, 32, payload[32:], False, NOT_ECT),
    ]
    result = model.run(items)
    assert result.events == [(0, 0), (1, model.EV_OVERLAP), (2, model.EV_IN_DISCARDING)]


def test_mix_meeting_a_complete_datagram_is_late():
    payload = packets.payload_bytes(32, salt=13)
    items = [
        frag(42, 0, payload[:16], True, ECT0),
        frag(42, 16, payload[16:], False, ECT0),
        frag(42, 16, payload[16:], False, NOT_ECT),
        Drain(),
    ]
    result = model.run(items, auto_drain=False)
    assert result.events[-1] == (2, model.EV_LATE)
    assert result.outputs == [original(payload, ECT0)]


# -----------------------------------------------------------------------------
# Fragments that do not join the aggregate
# -----------------------------------------------------------------------------
def test_fragment_dropped_alone_leaves_the_aggregate():
    payload = packets.payload_bytes(32, salt=14)
    items = [
        frag(43, 0, payload[:16], True, ECT0),
        frag(43, 16, payload[16:], False, NOT_ECT, payload_len=8 + 17),
        frag(43, 16, payload[16:], False, ECT0),
    ]
    result = model.run(items)
    assert result.events == [(0, 0), (1, model.EV_LENGTH), (2, 0)]
    assert result.outputs == [original(payload, ECT0)]


def test_dropped_opening_fragment_leaves_an_empty_aggregate():
    payload = packets.payload_bytes(32, salt=15)
    items = [
        frag(44, 0, payload[:16], True, NOT_ECT, payload_len=8 + 24),
        frag(44, 0, payload[:16], True, ECT1),
        frag(44, 16, payload[16:], False, ECT1),
    ]
    result = model.run(items)
    assert result.events == [(0, model.EV_LENGTH), (1, 0), (2, 0)]
    assert result.outputs == [original(payload, ECT1)]


def test_atomic_fragment_keeps_its_own_codepoint():
    payload = packets.payload_bytes(32, salt=16)
    items = [
        frag(45, 0, payload[:16], True, ECT0),
        frag(45, 0, payload, False, CE),
        frag(45, 16, payload[16:], False, ECT0),
    ]
    result = model.run(items)
    assert result.outputs == [original(payload, CE), original(payload, ECT0)]
    assert counts(result) == {model.EV_FRAG_IN: 3, model.EV_ATOMIC_OUT: 1, model.EV_DGRAM_OUT: 1}


def test_timeout_starts_a_new_aggregate():
    payload = packets.payload_bytes(32, salt=17)
    items = [
        frag(46, 16, payload[16:], False, ECT0),
        Tick(3),
        frag(46, 16, payload[16:], False, NOT_ECT),
        frag(46, 0, payload[:16], True, NOT_ECT),
    ]
    result = model.run(items, timeout_ticks=2)
    assert result.outputs == [original(payload, NOT_ECT)]
    assert counts(result) == {model.EV_FRAG_IN: 3, model.EV_TIMEOUT: 1, model.EV_DGRAM_OUT: 1}


@pytest.mark.parametrize("first, second, expected", [
    ((ECT0, CE), (ECT0, ECT0), ECT0),
    ((ECT1, ECT1), (NOT_ECT, NOT_ECT), NOT_ECT),
    ((NOT_ECT, NOT_ECT), (ECT1, ECT0), ECT1),
    ((CE, CE), (NOT_ECT, NOT_ECT), NOT_ECT),
])
def test_released_context_starts_a_new_aggregate(first, second, expected):
    payload = packets.payload_bytes(32, salt=18)
    items = [
        frag(47, 0, payload[:16], True, first[0]),
        frag(47, 16, payload[16:], False, first[1]),
        Drain(),
        frag(47, 0, payload[:16], True, second[0]),
        frag(47, 16, payload[16:], False, second[1]),
    ]
    result = model.run(items)
    before = CE if CE in first else first[0]
    assert result.outputs == [original(payload, before), original(payload, expected)]
    assert counts(result) == {model.EV_FRAG_IN: 4, model.EV_DGRAM_OUT: 2}


# -----------------------------------------------------------------------------
# Random codepoints and orders against a direct statement of the rule
# -----------------------------------------------------------------------------
@pytest.mark.parametrize("seed", range(40))
def test_random_codepoints(seed):
    chooser = random.Random(seed)
    pieces = chooser.randint(2, 5)
    payload = packets.payload_bytes(16 * pieces, salt=seed)
    codes = [chooser.choice((NOT_ECT, ECT1, ECT0, CE)) for _ in range(pieces)]
    order = list(range(pieces))
    chooser.shuffle(order)
    items = [frag(100 + seed, 16 * k, payload[16 * k:16 * k + 16], k + 1 < pieces, codes[k])
             for k in order]
    result = model.run(items)

    mixed_at = None
    for position in range(pieces):
        arrived = [codes[k] for k in order[:position + 1]]
        if NOT_ECT in arrived and any(code != NOT_ECT for code in arrived):
            mixed_at = position
            break

    if mixed_at is None:
        expected = CE if CE in codes else codes[0]
        assert result.outputs == [original(payload, expected)]
        assert counts(result) == {model.EV_FRAG_IN: pieces, model.EV_DGRAM_OUT: 1}
    else:
        assert result.outputs == []
        assert counts(result).get(model.EV_MISMATCH) == 1
        assert counts(result).get(model.EV_IN_DISCARDING, 0) == pieces - 1 - mixed_at
