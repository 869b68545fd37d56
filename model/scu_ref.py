#!/usr/bin/env python3
"""SCU reference model"""

import argparse
import sys

import numpy as np

CHANNELS = 8
ROW_BYTES = 8
WEIGHT_BYTES = 64
OUTPUT_BYTES = 32

IN_ROW_MASK = (1 << 24) - 1
OUT_ROW_SHIFT = 24
NO_WORK_BIT = 62
LAST_BIT = 63


def wrap32(values):
    """Wrap integers to signed 32 bits."""
    values = np.asarray(values, dtype=np.int64)
    return (((values + (1 << 31)) & 0xFFFFFFFF) - (1 << 31)).astype(np.int64)


def decode_pair(word):
    """Split a pair word into (in_row, out_row, no_work, last)."""
    in_row = word & IN_ROW_MASK
    out_row = (word >> OUT_ROW_SHIFT) & IN_ROW_MASK
    no_work = (word >> NO_WORK_BIT) & 1
    last = (word >> LAST_BIT) & 1
    return in_row, out_row, bool(no_work), bool(last)


def encode_pair(in_row, out_row, no_work=False, last=False):
    """Build a pair word."""
    word = (in_row & IN_ROW_MASK) | ((out_row & IN_ROW_MASK) << OUT_ROW_SHIFT)
    if no_work:
        word |= 1 << NO_WORK_BIT
    if last:
        word |= 1 << LAST_BIT
    return word


def pairs_from_words(words, offset_count):
    """Turn pair words in send order into (offset, in_row, out_row) triples.

    Words after the last word of offset offset_count - 1 are not taken,
    matching pair_ready, and are returned as the second value.
    """
    pairs = []
    offset = 0
    taken = 0
    for word in words:
        if offset >= offset_count:
            break
        taken += 1
        in_row, out_row, no_work, last = decode_pair(word)
        if not no_work:
            pairs.append((offset, in_row, out_row))
        if last:
            offset += 1
    if offset < offset_count:
        raise ValueError(f"pair list ends in offset {offset} of {offset_count}")
    return pairs, len(words) - taken


def replay(features, weights, out_rows, pairs):
    """Accumulate pairs, in the order given, onto a copy of out_rows.

    features: (rows, 8) INT8, weights: (offsets, 8, 8) INT8 indexed [k][o][i],
    out_rows: (rows, 8) INT32. Returns the new output rows as int64 values
    in the INT32 range.
    """
    features = np.asarray(features, dtype=np.int64)
    weights = np.asarray(weights, dtype=np.int64)
    result = wrap32(out_rows).copy()
    for offset, in_row, out_row in pairs:
        sums = weights[offset] @ features[in_row]
        result[out_row] = wrap32(result[out_row] + sums)
    return result


# Memory images

def features_from_memory(memory, base, rows):
    data = np.frombuffer(bytes(memory[base:base + rows * ROW_BYTES]), dtype=np.int8)
    return data.reshape(rows, CHANNELS)


def weights_from_memory(memory, base, offsets):
    data = np.frombuffer(bytes(memory[base:base + offsets * WEIGHT_BYTES]), dtype=np.int8)
    return data.reshape(offsets, CHANNELS, CHANNELS)


def outputs_from_memory(memory, base, rows):
    data = np.frombuffer(bytes(memory[base:base + rows * OUTPUT_BYTES]), dtype="<i4")
    return data.reshape(rows, CHANNELS).astype(np.int64)


def run_layer(memory, feature_base, weight_base, output_base, offset_count, words):
    """Run one layer on a flat little-endian byte image.

    Returns a dict from output row to its eight INT32 values, for every row
    that a pair touches, and a new memory image with those rows written.
    """
    pairs, _ = pairs_from_words(words, offset_count)
    if not pairs:
        return {}, bytearray(memory)
    in_rows = max(p[1] for p in pairs) + 1
    out_count = max(p[2] for p in pairs) + 1
    features = features_from_memory(memory, feature_base, in_rows)
    weights = weights_from_memory(memory, weight_base, offset_count)
    outputs = outputs_from_memory(memory, output_base, out_count)
    result = replay(features, weights, outputs, pairs)

    touched = sorted({p[2] for p in pairs})
    image = bytearray(memory)
    rows = {}
    for row in touched:
        rows[row] = [int(v) for v in result[row]]
        start = output_base + row * OUTPUT_BYTES
        image[start:start + OUTPUT_BYTES] = result[row].astype("<i4").tobytes()
    return rows, image


# Hex files

def read_hex(path):
    """Read a $readmemh file: one word a line, // comments allowed."""
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                words.append(int(line.replace("_", ""), 16))
    return words


def write_hex(path, words, digits, header):
    with open(path, "w") as handle:
        for line in header:
            handle.write(f"// {line}\n")
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def pack_lanes(values, lane_bits):
    """Pack signed lanes, lane 0 in the low bits."""
    mask = (1 << lane_bits) - 1
    word = 0
    for lane, value in enumerate(values):
        word |= (int(value) & mask) << (lane * lane_bits)
    return word


def unpack_lanes(word, lanes, lane_bits):
    mask = (1 << lane_bits) - 1
    values = []
    for lane in range(lanes):
        value = (word >> (lane * lane_bits)) & mask
        if value >> (lane_bits - 1):
            value -= 1 << lane_bits
        values.append(value)
    return values


def features_from_hex(words):
    return np.array([unpack_lanes(w, 8, 8) for w in words], dtype=np.int8)


def weights_from_hex(words):
    return np.array([unpack_lanes(w, 64, 8) for w in words], dtype=np.int8).reshape(-1, 8, 8)


def outputs_from_hex(words):
    return np.array([unpack_lanes(w, 8, 32) for w in words], dtype=np.int64)


def outputs_to_hex(rows):
    return [pack_lanes(row, 32) for row in rows]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run one SCU layer from hex files.")
    parser.add_argument("--features", required=True)
    parser.add_argument("--weights", required=True)
    parser.add_argument("--pairs", required=True)
    parser.add_argument("--out-init", required=True)
    parser.add_argument("--offsets", type=int, required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args(argv)

    features = features_from_hex(read_hex(args.features))
    weights = weights_from_hex(read_hex(args.weights))
    out_init = outputs_from_hex(read_hex(args.out_init))
    pairs, left = pairs_from_words(read_hex(args.pairs), args.offsets)
    result = replay(features, weights, out_init, pairs)
    write_hex(args.output, outputs_to_hex(result), 64, ["Generated by model/scu_ref.py"])
    print(f"scu_ref: {len(pairs)} pairs, {args.offsets} offsets, {left} words not taken, "
          f"{len(result)} output rows written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
