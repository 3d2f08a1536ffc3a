# ==============================================================================
# cells.py
# Packet cutting, cell header and CRC-32
# ==============================================================================

import zlib
from dataclasses import dataclass

CELL_BYTES = 256
HEADER_BYTES = 16
PAYLOAD_BYTES = 240
BEAT_BYTES = 64
BEATS_PER_CELL = 4

MASK32 = 0xFFFFFFFF


def pattern_byte(seed, index):
    """Byte `index` of the test packet with `seed`, as the testbench makes it."""
    value = (seed * 0x9E3779B1 + index * 0x85EBCA77) & MASK32
    value ^= value >> 15
    value = (value * 0x2C1B3C6D) & MASK32
    value ^= value >> 12
    return value & 0xFF


def pattern_packet(seed, length):
    return bytes(pattern_byte(seed, k) for k in range(length))


def crc32(data):
    return zlib.crc32(data) & MASK32


def cell_count(length):
    return (length + PAYLOAD_BYTES - 1) // PAYLOAD_BYTES


@dataclass
class Cell:
    voq: int
    dp: int
    first: bool
    last: bool
    nbytes: int
    index: int
    crc: int
    data: bytes

    def beats(self):
        return [self.data[BEAT_BYTES * b:BEAT_BYTES * (b + 1)] for b in range(BEATS_PER_CELL)]

    def beat_words(self):
        """Each beat as a 512-bit integer, byte 0 in bits 7:0."""
        return [int.from_bytes(beat, "little") for beat in self.beats()]


def make_cell(payload, voq, dp, first, last, index):
    nbytes = len(payload)
    if not 1 <= nbytes <= PAYLOAD_BYTES:
        raise ValueError("cell payload must hold 1 to 240 bytes")
    field = payload + bytes(PAYLOAD_BYTES - nbytes)
    crc = crc32(field)

    header = bytearray(HEADER_BYTES)
    header[0] = voq & 0xFF
    header[1] = (dp & 3) | (int(first) << 2) | (int(last) << 3)
    header[2] = nbytes
    header[3] = index & 0xFF
    header[4:8] = crc.to_bytes(4, "little")

    return Cell(voq & 0xFF, dp & 3, first, last, nbytes, index & 0xFF, crc,
                bytes(header) + field)


def cut_packet(packet, voq, dp):
    """Cut a packet into cells in input order."""
    if not packet:
        raise ValueError("a packet holds at least one byte")
    count = cell_count(len(packet))
    cells = []
    for index in range(count):
        payload = packet[PAYLOAD_BYTES * index:PAYLOAD_BYTES * (index + 1)]
        cells.append(make_cell(payload, voq, dp, index == 0, index == count - 1, index))
    return cells


def parse_header(data):
    return {
        "voq": data[0],
        "dp": data[1] & 3,
        "first": bool(data[1] & 4),
        "last": bool(data[1] & 8),
        "reserved": data[1] >> 4,
        "nbytes": data[2],
        "index": data[3],
        "crc": int.from_bytes(data[4:8], "little"),
        "zero": data[8:16],
    }


def input_beats(packet):
    """AXI4-Stream beats of a packet: (tdata, tkeep, tlast), byte 0 in bits 7:0."""
    beats = []
    for start in range(0, len(packet), BEAT_BYTES):
        chunk = packet[start:start + BEAT_BYTES]
        keep = (1 << len(chunk)) - 1
        beats.append((int.from_bytes(chunk, "little"), keep, start + BEAT_BYTES >= len(packet)))
    return beats
