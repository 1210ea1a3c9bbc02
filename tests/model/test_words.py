import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import fcp_model as fcp  # noqa: E402


def unpack(word, slot):
    value = (word >> (18 * slot)) & 0x3FFFF
    return value - (1 << 18) if value & (1 << 17) else value


def sample_matrices(seed):
    rng = np.random.default_rng(seed)
    return rng.integers(-(1 << 17), 1 << 17, (16, 16)), rng.integers(-(1 << 17), 1 << 17, (16, 16))


# MATRIX WORDS

@pytest.mark.parametrize("columns, words", [(5, 52), (6, 43), (7, 37)])
def test_matrix_word_count(columns, words):
    w_matrix, _ = sample_matrices(columns)
    packed = fcp.matrix_words(w_matrix, columns)
    assert len(packed) == words
    assert all(0 <= word < 1 << (18 * columns) for word in packed)


@pytest.mark.parametrize("columns", [5, 6, 7])
def test_matrix_memory_layout(columns):
    w_a, p_a = sample_matrices(10 + columns)
    w_b, p_b = sample_matrices(20 + columns)
    image = fcp.matrix_memory({1: (w_a, p_a), 0: (w_b, p_b)}, columns)
    per_matrix = -(-256 // columns)

    for number, (w_matrix, p_matrix) in ((1, (w_a, p_a)), (0, (w_b, p_b))):
        base = 128 * number
        for row in range(16):
            for column in range(16):
                k = 16 * row + column
                assert unpack(image[base + k // columns], k % columns) == w_matrix[row, column]
                assert unpack(image[base + per_matrix + k // columns], k % columns) == p_matrix[row, column]

        # Slots past coefficient 255 stay zero
        last_slots = 256 - (per_matrix - 1) * columns
        for address in (base + per_matrix - 1, base + 2 * per_matrix - 1):
            assert image[address] >> (18 * last_slots) == 0

    assert len(image) == 4 * per_matrix
    assert max(image) < 256


def test_matrix_sizes_from_the_layout():
    image = fcp.matrix_memory({0: sample_matrices(1), 1: sample_matrices(2)}, 5)
    assert len(image) == 208
    assert len(fcp.matrix_memory({0: sample_matrices(1)}, 6)) == 86


def test_matrix_word_hand_value():
    w_matrix = np.zeros((16, 16), dtype=np.int64)
    w_matrix[15, 15] = -1                          # k = 255: word 42, slot 3 at C = 6
    w_matrix[0, 1] = 0x1FFFF                       # k = 1: word 0, slot 1
    packed = fcp.matrix_words(w_matrix, 6)
    assert packed[42] == 0x3FFFF << 54
    assert packed[0] == 0x1FFFF << 18


# HISTORY AND STREAM WORDS

def test_history_words():
    words = [0xA0000000 + i for i in range(16)]
    packed = fcp.history_words(65, words)
    assert sorted(packed) == [4, 5, 6, 7]
    assert (packed[5] >> 32) & 0xFFFFFFFF == 0xA0000005
    assert packed[7] >> 96 == 0xA000000F
    assert packed[4] & 0xFFFFFFFF == 0xA0000000


def test_stream_tag():
    assert fcp.stream_tag(True, False, True, 1, 7) == 0xB7
    assert fcp.stream_tag(False, True, False, 0, 15) == 0x4F
    assert fcp.stream_word(0x15, -1) == 0x15FFFFFF
    assert fcp.stream_word(0x80, (1 << 23) - 1) == 0x807FFFFF


def test_adc_word():
    samples = [0] * 16
    samples[0] = -1
    samples[5] = 0x1234
    samples[15] = -32768
    word = fcp.adc_word(samples)
    assert word & 0xFFFF == 0xFFFF
    assert (word >> 64) & 0xFFFFFFFF == 0x12340000    # group 1, probe 5 = 4 * 1 + 1
    assert word >> 240 == 0x8000
