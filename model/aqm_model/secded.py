# ==============================================================================
# secded.py
# (39,32) Hsiao SEC-DED code of a descriptor
# ==============================================================================

from itertools import combinations

DATA_BITS = 32
CHECK_BITS = 7
CODE_BITS = DATA_BITS + CHECK_BITS

# Data columns are the first 32 weight-3 columns in lexical order. Only the
# code's behaviour (single errors corrected, double errors detected) is seen
# at the ports, so the columns of the RTL may be any Hsiao choice.
DATA_COLUMNS = [sum(1 << bit for bit in bits)
                for bits in combinations(range(CHECK_BITS), 3)][:DATA_BITS]

# Codeword bit i: data bit i for i < 32, check bit i - 32 above
CODE_COLUMNS = DATA_COLUMNS + [1 << bit for bit in range(CHECK_BITS)]


def check_bits(data):
    check = 0
    for bit, column in enumerate(DATA_COLUMNS):
        if data >> bit & 1:
            check ^= column
    return check


def encode(data):
    data &= (1 << DATA_BITS) - 1
    return check_bits(data) << DATA_BITS | data


def syndrome(codeword):
    value = 0
    for bit, column in enumerate(CODE_COLUMNS):
        if codeword >> bit & 1:
            value ^= column
    return value


def decode(codeword):
    """Return (data, corrected, uncorrectable)."""
    value = syndrome(codeword)
    if value == 0:
        return codeword & 0xFFFFFFFF, False, False
    if value in CODE_COLUMNS:
        fixed = codeword ^ (1 << CODE_COLUMNS.index(value))
        return fixed & 0xFFFFFFFF, True, False
    return codeword & 0xFFFFFFFF, False, True
