"""SCU reference model tests"""

import os
import random

import numpy as np
import pytest

import scu_ref
from scu_ref import encode_pair, replay, pairs_from_words, run_layer

HERE = os.path.dirname(os.path.abspath(__file__))
REF_LAYER = os.path.join(HERE, "..", "tests", "cases", "ref_layer")


def full_features(rows, value):
    return np.full((rows, 8), value, dtype=np.int8)


def full_weights(offsets, value):
    return np.full((offsets, 8, 8), value, dtype=np.int8)


def test_single_pair():
    features = np.arange(16, dtype=np.int8).reshape(2, 8)
    weights = np.zeros((1, 8, 8), dtype=np.int8)
    weights[0][3][5] = -2
    weights[0][0] = 1
    out = replay(features, weights, np.zeros((1, 8)), [(0, 1, 0)])
    assert out[0][0] == sum(range(8, 16))
    assert out[0][3] == -2 * 13
    assert list(out[0][1:3]) == [0, 0]


def test_largest_products():
    # Check the extreme products: -128 * -128 and -128 * 127
    features = full_features(1, -128)
    weights = full_weights(1, -128)
    weights[0][1] = 127
    out = replay(features, weights, np.zeros((1, 8)), [(0, 0, 0)])
    assert out[0][0] == 8 * 16384
    assert out[0][1] == 8 * -16256


def test_wraparound_positive():
    # Wrap after 16,644 pairs of 127 * 127 * 8 = 129,032 each
    features = full_features(1, 127)
    weights = full_weights(1, 127)
    count = 16644
    pairs = [(0, 0, 0)] * count
    out = replay(features, weights, np.zeros((1, 8)), pairs)
    exact = 129032 * count
    assert exact > 2**31 - 1
    assert out[0][0] == exact - 2**32
    assert out[0][0] < 0


def test_wraparound_from_start_value():
    # Step over both ends of the INT32 range from preset rows
    features = full_features(1, -128)
    weights = full_weights(2, -128)
    weights[1] = 127
    start = np.array([[2**31 - 1] * 8, [-(2**31)] * 8])
    out = replay(features, weights, start, [(0, 0, 0), (1, 0, 1)])
    assert out[0][0] == 2**31 - 1 + 131072 - 2**32
    assert out[1][0] == -(2**31) - 130048 + 2**32


def test_wraparound_matches_int32_hardware():
    rng = np.random.default_rng(1)
    features = rng.integers(-128, 128, (16, 8), dtype=np.int8)
    weights = rng.integers(-128, 128, (2, 8, 8), dtype=np.int8)
    start = rng.integers(-(2**31), 2**31, (4, 8), dtype=np.int64)
    pairs = [(int(rng.integers(2)), int(rng.integers(16)), int(rng.integers(4))) for _ in range(3000)]
    out = replay(features, weights, start, pairs)

    acc = start.astype(np.int32)
    with np.errstate(over="ignore"):
        for k, i, q in pairs:
            acc[q] = acc[q] + (weights[k].astype(np.int32) @ features[i].astype(np.int32))
    assert np.array_equal(out, acc.astype(np.int64))


def test_pair_word_fields():
    word = encode_pair(0xABCDEF, 0x123456, no_work=True, last=True)
    assert word == (1 << 63) | (1 << 62) | (0x123456 << 24) | 0xABCDEF
    assert scu_ref.decode_pair(word) == (0xABCDEF, 0x123456, True, True)


def test_empty_offsets_keep_weights_aligned():
    # Empty offsets first, in the middle and last
    words = [
        encode_pair(0, 0, no_work=True, last=True),
        encode_pair(1, 2),
        encode_pair(1, 3, last=True),
        encode_pair(0, 0, no_work=True, last=True),
        encode_pair(2, 2, last=True),
        encode_pair(0, 0, no_work=True, last=True),
    ]
    pairs, left = pairs_from_words(words, 5)
    assert pairs == [(1, 1, 2), (1, 1, 3), (3, 2, 2)]
    assert left == 0

    features = np.eye(8, dtype=np.int8)[:3]
    weights = np.zeros((5, 8, 8), dtype=np.int8)
    for k in range(5):
        weights[k][:, :] = k + 1
    out = replay(features, weights, np.zeros((4, 8)), pairs)
    assert list(out[2]) == [2 + 4] * 8
    assert list(out[3]) == [2] * 8


def test_no_work_words_have_no_effect():
    words = [
        encode_pair(5, 1, no_work=True),
        encode_pair(0, 0),
        encode_pair(7, 7, no_work=True),
        encode_pair(0, 0, last=True),
    ]
    pairs, _ = pairs_from_words(words, 1)
    assert pairs == [(0, 0, 0), (0, 0, 0)]


def test_words_after_final_offset_not_taken():
    words = [encode_pair(0, 0, last=True), encode_pair(1, 1, last=True)]
    pairs, left = pairs_from_words(words, 1)
    assert pairs == [(0, 0, 0)]
    assert left == 1


def test_short_pair_list_rejected():
    with pytest.raises(ValueError):
        pairs_from_words([encode_pair(0, 0)], 1)


@pytest.mark.parametrize("seed", range(5))
def test_any_order_same_result(seed):
    rng = np.random.default_rng(seed)
    features = rng.integers(-128, 128, (64, 8), dtype=np.int8)
    weights = rng.integers(-128, 128, (3, 8, 8), dtype=np.int8)
    start = rng.integers(-(2**31), 2**31, (8, 8), dtype=np.int64)
    pairs = [(int(rng.integers(3)), int(rng.integers(64)), int(rng.integers(8))) for _ in range(400)]
    reference = replay(features, weights, start, pairs)
    shuffled = list(pairs)
    random.Random(seed).shuffle(shuffled)
    assert np.array_equal(replay(features, weights, start, shuffled), reference)
    assert np.array_equal(replay(features, weights, start, pairs[::-1]), reference)


def test_run_layer_from_memory_image():
    feature_base, weight_base, output_base = 0x1000, 0x2040, 0x3020
    memory = bytearray(0x4000)
    features = np.arange(-64, 64, dtype=np.int8).reshape(16, 8)
    weights = np.arange(-64, 64, dtype=np.int8).reshape(2, 8, 8)
    start = np.arange(32, dtype="<i4").reshape(4, 8) * 1000
    memory[feature_base:feature_base + features.nbytes] = features.tobytes()
    memory[weight_base:weight_base + weights.nbytes] = weights.tobytes()
    memory[output_base:output_base + start.nbytes] = start.tobytes()

    words = [encode_pair(3, 1), encode_pair(15, 2, last=True), encode_pair(4, 1, last=True)]
    rows, image = run_layer(memory, feature_base, weight_base, output_base, 2, words)
    expected = replay(features, weights, start, [(0, 3, 1), (0, 15, 2), (1, 4, 1)])
    assert sorted(rows) == [1, 2]
    assert rows[1] == list(expected[1])
    got = np.frombuffer(bytes(image[output_base:output_base + 128]), dtype="<i4").reshape(4, 8)
    assert np.array_equal(got, expected)


def test_hex_lanes_round_trip():
    values = [-(2**31), -1, 0, 1, 2**31 - 1, 5, -5, 123456789]
    word = scu_ref.pack_lanes(values, 32)
    assert scu_ref.unpack_lanes(word, 8, 32) == values
    assert scu_ref.unpack_lanes(scu_ref.pack_lanes([-128, 127], 8), 2, 8) == [-128, 127]


def test_weight_hex_layout():
    # Check that W[k][o][i] sits at bits 8*(8o+i)
    word = 0x80 << (8 * (8 * 2 + 5))
    weights = scu_ref.weights_from_hex([word])
    assert weights[0][2][5] == -128
    assert np.count_nonzero(weights) == 1


def test_reference_layer_files():
    def path(name):
        return os.path.join(REF_LAYER, name)

    features = scu_ref.features_from_hex(scu_ref.read_hex(path("features.hex")))
    weights = scu_ref.weights_from_hex(scu_ref.read_hex(path("weights.hex")))
    start = scu_ref.outputs_from_hex(scu_ref.read_hex(path("out_init.hex")))
    expected = scu_ref.outputs_from_hex(scu_ref.read_hex(path("out_expected.hex")))
    pairs, left = pairs_from_words(scu_ref.read_hex(path("pairs.hex")), len(weights))
    assert features.shape == (4096, 8)
    assert start.shape == (512, 8)
    assert left == 0
    assert np.array_equal(replay(features, weights, start, pairs), expected)
    shuffled = list(pairs)
    random.Random(9).shuffle(shuffled)
    assert np.array_equal(replay(features, weights, start, shuffled), expected)
