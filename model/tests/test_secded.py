# ==============================================================================
# test_secded.py
# Single errors corrected, double errors detected
# ==============================================================================

import random

from aqm_model import secded


def test_columns_distinct_odd_weight():
    columns = secded.CODE_COLUMNS
    assert len(set(columns)) == secded.CODE_BITS
    assert all(bin(column).count("1") % 2 == 1 for column in columns)


def test_clean_words():
    generator = random.Random(1)
    for _ in range(200):
        data = generator.getrandbits(32)
        assert secded.decode(secded.encode(data)) == (data, False, False)


def test_every_single_error_corrected():
    generator = random.Random(2)
    for _ in range(20):
        data = generator.getrandbits(32)
        word = secded.encode(data)
        for bit in range(secded.CODE_BITS):
            assert secded.decode(word ^ 1 << bit) == (data, True, False)


def test_every_double_error_detected():
    data = 0x80123456
    word = secded.encode(data)
    for first in range(secded.CODE_BITS):
        for second in range(first + 1, secded.CODE_BITS):
            _, corrected, uncorrectable = secded.decode(word ^ 1 << first ^ 1 << second)
            assert uncorrectable and not corrected
