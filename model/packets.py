# =============================================================================
# packets.py
# IPv6 datagram and fragment builders for tests
# =============================================================================

from __future__ import annotations

NH_FRAGMENT = 44
NH_UDP = 17


def extension_headers(chain: list, last_next_header: int) -> bytes:
    """Extension headers from (type, length in bytes) pairs, chained in order."""
    result = bytearray()
    for index, (kind, length) in enumerate(chain):
        assert length % 8 == 0 and 8 <= length <= 2048
        following = chain[index + 1][0] if index + 1 < len(chain) else last_next_header
        body = bytes((kind * 7 + index * 13 + i) & 0xFF for i in range(length - 2))
        result += bytes((following, length // 8 - 1)) + body
    return bytes(result)


def fixed_header(src: bytes, dst: bytes, payload_len: int, next_header: int,
                 hop_limit: int = 64, traffic_class: int = 0, flow_label: int = 0,
                 version: int = 6) -> bytes:
    return bytes((
        (version << 4) | (traffic_class >> 4),
        ((traffic_class & 0xF) << 4) | ((flow_label >> 16) & 0xF),
        (flow_label >> 8) & 0xFF,
        flow_label & 0xFF,
        payload_len >> 8,
        payload_len & 0xFF,
        next_header,
        hop_limit,
    )) + src + dst


def datagram(src: bytes, dst: bytes, payload: bytes, chain: list = (),
             next_header: int = NH_UDP, hop_limit: int = 64, traffic_class: int = 0,
             flow_label: int = 0) -> bytes:
    """An unfragmented datagram, as the block rebuilds it."""
    chain = list(chain)
    ext = extension_headers(chain, next_header)
    first = chain[0][0] if chain else next_header
    return fixed_header(src, dst, len(ext) + len(payload), first, hop_limit,
                        traffic_class, flow_label) + ext + payload


def fragment(src: bytes, dst: bytes, ident: int, offset: int, data: bytes, more: bool,
             chain: list = (), frag_nh: int = NH_UDP, hop_limit: int = 64,
             traffic_class: int = 0, flow_label: int = 0, version: int = 6,
             payload_len: int | None = None) -> bytes:
    """One fragment; offset in bytes, a multiple of 8."""
    assert offset % 8 == 0
    chain = list(chain)
    ext = extension_headers(chain, NH_FRAGMENT)
    first = chain[0][0] if chain else NH_FRAGMENT
    units = offset // 8
    frag_header = bytes((frag_nh, 0, units >> 5, ((units & 0x1F) << 3) | int(more))) \
        + ident.to_bytes(4, "big")
    if payload_len is None:
        payload_len = len(ext) + 8 + len(data)
    return fixed_header(src, dst, payload_len, first, hop_limit, traffic_class,
                        flow_label, version) + ext + frag_header + data


def payload_bytes(length: int, salt: int = 0) -> bytes:
    return bytes((i * 31 + salt * 17 + (i >> 8)) & 0xFF for i in range(length))


def fragments(src: bytes, dst: bytes, ident: int, payload: bytes, sizes: list,
              **options) -> list:
    """Split a payload into fragments of the given data sizes, in order."""
    assert sum(sizes) == len(payload)
    result = []
    offset = 0
    for index, size in enumerate(sizes):
        more = index + 1 < len(sizes)
        result.append(fragment(src, dst, ident, offset, payload[offset:offset + size], more,
                               **options))
        offset += size
    return result
