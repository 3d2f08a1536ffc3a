# ==============================================================================
# test_cells.py
# Cutting, header and CRC-32
# ==============================================================================

import pytest

from aqm_model.cells import (PAYLOAD_BYTES, crc32, cut_packet, input_beats, parse_header,
                             pattern_byte, pattern_packet)

PATTERN_SEED_1 = [227, 215, 49, 61]


def test_crc_check_value():
    assert crc32(b"123456789") == 0xCBF43926


def test_pattern_is_fixed():
    assert pattern_byte(0, 0) == 0
    assert [pattern_byte(1, k) for k in range(4)] == PATTERN_SEED_1
    assert len(set(pattern_packet(7, 256))) > 140


@pytest.mark.parametrize("length, cells", [(1, 1), (240, 1), (241, 2), (480, 2), (1500, 7),
                                           (9000, 38)])
def test_cell_count(length, cells):
    assert len(cut_packet(pattern_packet(3, length), 5, 1)) == cells


@pytest.mark.parametrize("length", [1, 63, 64, 239, 240, 241, 1500, 9000])
def test_payload_round_trip(length):
    packet = pattern_packet(length, length)
    cells = cut_packet(packet, 200, 2)
    joined = b"".join(cell.data[16:16 + cell.nbytes] for cell in cells)
    assert joined == packet
    for index, cell in enumerate(cells):
        assert len(cell.data) == 256
        header = parse_header(cell.data)
        assert header["voq"] == 200
        assert header["dp"] == 2
        assert header["first"] == (index == 0)
        assert header["last"] == (index == len(cells) - 1)
        assert header["reserved"] == 0
        assert header["index"] == index
        assert header["zero"] == bytes(8)
        assert header["crc"] == crc32(cell.data[16:])
        assert cell.data[16 + cell.nbytes:] == bytes(PAYLOAD_BYTES - cell.nbytes)


def test_last_cell_byte_count():
    cells = cut_packet(pattern_packet(1, 1000), 0, 0)
    assert [cell.nbytes for cell in cells] == [240, 240, 240, 240, 40]


def test_index_wraps_at_256():
    cells = cut_packet(bytes(240 * 257), 0, 0)
    assert cells[256].index == 0


def test_beats_little_endian():
    cell = cut_packet(bytes(range(1, 241)), 9, 3)[0]
    words = cell.beat_words()
    assert words[0] & 0xFF == 9
    assert words[0] >> 8 & 0xFF == 3 | 4 | 8
    assert words[0] >> 128 & 0xFF == 1
    assert words[3] >> 504 == 240


def test_input_beats_keep():
    beats = input_beats(bytes(130))
    assert [keep for _, keep, _ in beats] == [(1 << 64) - 1, (1 << 64) - 1, 3]
    assert [last for _, _, last in beats] == [False, False, True]


def test_empty_packet_refused():
    with pytest.raises(ValueError):
        cut_packet(b"", 0, 0)
