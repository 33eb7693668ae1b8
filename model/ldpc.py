"""QC-LDPC code, encoder and codeword layout."""

import bch
from base_matrix import BLOCK_COLUMNS, BLOCK_ROWS, CIRCULANT, INFO_COLUMNS, base_matrix, parity_rows

MASK = (1 << CIRCULANT) - 1
WORDS = 8
COLUMNS_PER_WORD = 8
PAYLOAD_BITS = WORDS * bch.MESSAGE
PAYLOAD_BEATS = (PAYLOAD_BITS + 63) // 64
INPUT_BEATS = BLOCK_COLUMNS * CIRCULANT // 64


def rotate_left(value, shift):
    shift %= CIRCULANT
    return ((value << shift) | (value >> (CIRCULANT - shift))) & MASK


def rotate_right(value, shift):
    return rotate_left(value, CIRCULANT - shift % CIRCULANT)


def syndrome(columns):
    """Check syndromes as 8 rows of 128 bits (bit i of row r is check 128 r + i)."""
    rows = [0] * BLOCK_ROWS
    for c, value in enumerate(columns):
        for r, s in base_matrix()[c]:
            rows[r] ^= rotate_left(value, s)
    return rows


def bit_checks(column, lane):
    """The three checks (row, index) of codeword bit (column, lane)."""
    return [(r, (lane + s) % CIRCULANT) for r, s in base_matrix()[column]]


_INVERSE = []


def parity_inverse():
    """Rows of the inverse of the parity part, one packed mask per parity bit."""
    if _INVERSE:
        return _INVERSE[0]

    # Reduce [H_p | I] to [I | H_p^-1] with packed rows
    size = BLOCK_ROWS * CIRCULANT
    rows = [row | (1 << (size + i)) for i, row in enumerate(parity_rows(base_matrix()))]
    for bit in range(size):
        mask = 1 << bit
        pivot = next(i for i in range(bit, size) if rows[i] & mask)
        rows[bit], rows[pivot] = rows[pivot], rows[bit]
        for i in range(size):
            if i != bit and rows[i] & mask:
                rows[i] ^= rows[bit]
    _INVERSE.append([row >> size for row in rows])
    return _INVERSE[0]


def encode_parity(info_columns):
    """Parity columns 64..71 for information columns 0..63."""
    rows = syndrome(list(info_columns) + [0] * (BLOCK_COLUMNS - INFO_COLUMNS))
    target = 0
    for r, value in enumerate(rows):
        target |= value << (r * CIRCULANT)
    parity = 0
    for bit, mask in enumerate(parity_inverse()):
        if bin(mask & target).count("1") & 1:
            parity |= 1 << bit
    return [(parity >> (CIRCULANT * i)) & MASK for i in range(BLOCK_COLUMNS - INFO_COLUMNS)]


def word_of_columns(columns, k):
    """BCH word k as a 1024-bit int, bit q = position q."""
    value = 0
    for m in range(COLUMNS_PER_WORD):
        value |= columns[COLUMNS_PER_WORD * k + m] << (CIRCULANT * m)
    return value


def set_word(columns, k, word):
    for m in range(COLUMNS_PER_WORD):
        columns[COLUMNS_PER_WORD * k + m] = (word >> (CIRCULANT * m)) & MASK


def position_of(k, q):
    """Block column and lane of position q of BCH word k."""
    return COLUMNS_PER_WORD * k + q // CIRCULANT, q % CIRCULANT


def encode(payload):
    """Codeword columns for a 7,840-bit payload (bit p = payload bit p)."""
    columns = [0] * BLOCK_COLUMNS
    for k in range(WORDS):
        message = (payload >> (bch.MESSAGE * k)) & ((1 << bch.MESSAGE) - 1)
        set_word(columns, k, bch.encode(message))
    columns[INFO_COLUMNS:] = encode_parity(columns[:INFO_COLUMNS])
    return columns


def extract_payload(columns):
    payload = 0
    for k in range(WORDS):
        message = word_of_columns(columns, k) & ((1 << bch.MESSAGE) - 1)
        payload |= message << (bch.MESSAGE * k)
    return payload


def payload_beats(payload):
    return [(payload >> (64 * n)) & ((1 << 64) - 1) for n in range(PAYLOAD_BEATS)]


def codeword_beats(columns):
    beats = []
    for value in columns:
        beats.append(value & ((1 << 64) - 1))
        beats.append(value >> 64)
    return beats


def beats_to_columns(beats):
    return [beats[2 * c] | (beats[2 * c + 1] << 64) for c in range(BLOCK_COLUMNS)]
