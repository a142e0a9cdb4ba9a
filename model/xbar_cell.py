"""Cell, header and lane word format of the Doubs-XBAR links."""

import zlib

CELL_BYTES = 64
CRC_BYTES = 60
WORDS = 4
LANES = 4
MARKER_BASE = 0x7E5AC300
MARKER_PERIOD = 257
SLOTS_PER_PERIOD = 64

TYPE_DATA = 0b01
TYPE_IDLE = 0b10

HEADER_POLY = 0x07
HEADER_BITS = 56


def header_check(header, poly=HEADER_POLY):
    crc = 0
    for bit in range(HEADER_BITS - 1, -1, -1):
        feedback = ((crc >> 7) & 1) ^ ((header >> bit) & 1)
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= poly
    return crc


def seal_header(header, poly=HEADER_POLY):
    body = header & ((1 << HEADER_BITS) - 1)
    return body | (header_check(body, poly) << HEADER_BITS)


def header_ok(header, poly=HEADER_POLY):
    body = header & ((1 << HEADER_BITS) - 1)
    if header >> HEADER_BITS != header_check(body, poly):
        return False
    return body & 0b11 in (TYPE_DATA, TYPE_IDLE)


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


# ingress header, line card to slice

def ingress_header(kind, dest=0, sdest=0, sent=0, ret=0, recv=0, resync=False):
    header = kind
    header |= int(resync) << 2
    header |= (dest & 7) << 3
    header |= (sdest & 7) << 6
    header |= (sent & 0xF) << 9
    header |= (ret & 0xFF) << 13
    header |= (recv & 0xFF) << 21
    return seal_header(header)


def parse_ingress_header(header):
    return {
        "type": field(header, 0, 2),
        "resync": bool(field(header, 2, 1)),
        "dest": field(header, 3, 3),
        "sdest": field(header, 6, 3),
        "sent": field(header, 9, 4),
        "ret": field(header, 13, 8),
        "recv": field(header, 21, 8),
        "check_ok": header_ok(header),
    }


# egress header, slice to line card

def egress_header(kind, src=0, freed=(0,) * 8, sent=0, resync=False):
    header = kind
    header |= int(resync) << 2
    header |= (src & 7) << 3
    for dest, count in enumerate(freed):
        header |= (count & 0xF) << (4 * dest + 6)
    header |= (sent & 0xFF) << 38
    return seal_header(header)


def parse_egress_header(header):
    return {
        "type": field(header, 0, 2),
        "resync": bool(field(header, 2, 1)),
        "src": field(header, 3, 3),
        "freed": [field(header, 4 * dest + 6, 4) for dest in range(8)],
        "sent": field(header, 38, 8),
        "check_ok": header_ok(header),
    }


# whole cells

def build_cell(header, payload=b""):
    """Header, then payload bytes 8 to 59 (zero filled), then the CRC-32."""
    body = header.to_bytes(8, "little") + payload.ljust(CRC_BYTES - 8, b"\0")[: CRC_BYTES - 8]
    return body + zlib.crc32(body).to_bytes(4, "little")


def resync_payload(received):
    counts = 0
    for dest, count in enumerate(received):
        counts |= (count & 0xF) << (4 * dest)
    return counts.to_bytes(4, "little")


def parse_resync_payload(cell):
    counts = int.from_bytes(cell[8:12], "little")
    return [field(counts, 4 * dest, 4) for dest in range(8)]


def cell_header(cell):
    return int.from_bytes(cell[0:8], "little")


def crc_ok(cell):
    return zlib.crc32(cell[:CRC_BYTES]) == int.from_bytes(cell[CRC_BYTES:], "little")


def cell_words(cell):
    return [int.from_bytes(cell[16 * w: 16 * w + 16], "little") for w in range(WORDS)]


def words_to_cell(words):
    return b"".join(word.to_bytes(16, "little") for word in words)


def lane_words(word):
    return [(word >> (32 * lane)) & 0xFFFFFFFF for lane in range(LANES)]


def marker(lane):
    return MARKER_BASE + lane
