#!/usr/bin/env python3
# Test vector generator

import argparse
import math
import os
import sys

import numpy as np

import sce_model as model

DENSE = 0xFFFFFFFF
CORNERS = (1 << 0) | (1 << 7) | (1 << 24) | (1 << 31)

# name, seed, then (mask, relu) per layer; None draws a random half-full mask
CASES = [
    ("dense4", 11, [(DENSE, True), (DENSE, False), (DENSE, True), (DENSE, False)]),
    ("deep", 12, [(None, False), (DENSE, True), (0, False), (None, False),
                  (CORNERS, False), (None, True), (0x0000FFFF, False), (DENSE, False)]),
    ("dense1", 13, [(DENSE, False)]),
    ("corners", 14, [(CORNERS, False)]),
    ("single", 15, [(0x00000001, True)]),
    ("empty", 16, [(0, False)]),
]

HEADER_WORDS = 2
CASE_WORDS = HEADER_WORDS + model.MAP_BEATS + model.MAX_LAYERS * model.WEIGHT_BEATS + model.MAP_BEATS


def sparse_weights(generator):
    weights = generator.integers(-1, 2, size=(8, 3, 3))
    weights[generator.random(size=(8, 3, 3)) < 0.85] = 0
    return weights


def partial_sum_spread(feature_map, weights):
    """Standard deviation of one output channel's sum before bias."""
    padded = np.zeros((8, 34, 66), dtype=np.int64)
    padded[:, 1:-1, 1:-1] = feature_map
    total = np.zeros((32, 64), dtype=np.int64)
    for ky in range(3):
        for kx in range(3):
            total += np.einsum("i,iyx->yx", weights[:, ky, kx].astype(np.int64),
                               padded[:, ky:ky + 32, kx:kx + 64])
    return max(float(np.std(total)), 1.0)


def make_layer(generator, variant, mask, relu, feature_map):
    """One layer whose output channels cover the requantizer's corners.

    Channel 0 has shift 0 and channel 1 shift 1 with small weights, so both
    saturate and round. Channel 3 takes a bias near the INT32 limits with a
    shift of 40 or more (63 for the wrap variant). Channel 4 has a bias close
    enough to the INT32 limit that the accumulator wraps. The rest are scaled
    from the input so that a few values saturate.
    """
    weights = generator.integers(-128, 128, size=(8, 8, 3, 3))
    bias = np.zeros(8, dtype=np.int64)
    multiplier = np.zeros(8, dtype=np.int64)
    shift = np.zeros(8, dtype=np.int64)
    for out_channel in range(8):
        if out_channel in (0, 1):
            weights[out_channel] = sparse_weights(generator)
            bias[out_channel] = generator.integers(-60, 60)
            multiplier[out_channel] = 1
            shift[out_channel] = out_channel
        elif out_channel == 3:
            bias[out_channel] = int(generator.choice([-1, 1])) * int(generator.integers(1 << 29, 1 << 31))
            multiplier[out_channel] = generator.integers(30000, 65536)
            shift[out_channel] = 63 if variant == "wrap" else int(generator.integers(40, 48))
        elif out_channel == 4:
            spread = partial_sum_spread(feature_map, weights[out_channel])
            margin = int(generator.integers(0, int(2 * spread) + 1))
            if generator.random() < 0.5:
                bias[out_channel] = (1 << 31) - 1 - margin
            else:
                bias[out_channel] = -(1 << 31) + margin
            multiplier[out_channel] = generator.integers(1, 256)
            shift[out_channel] = 30
        else:
            spread = partial_sum_spread(feature_map, weights[out_channel])
            multiplier[out_channel] = generator.integers(2000, 65536)
            shift[out_channel] = min(63, max(0, round(math.log2(multiplier[out_channel] * spread / 55.0))))
            bias[out_channel] = int(generator.normal(0.0, 0.7) * spread)
    return {"weights": weights, "bias": bias, "multiplier": multiplier, "shift": shift,
            "relu": relu, "mask": mask}


def hex_word(value):
    return f"{value:064x}"


def build_case(name, seed, plan):
    generator = np.random.default_rng(seed)
    feature_map = generator.integers(-128, 128, size=(8, 32, 64))
    layers = []
    current = feature_map
    for index, (mask, relu) in enumerate(plan):
        if mask is None:
            mask = int(generator.integers(0, 1 << 32))
        variant = "wrap" if index % 2 else "large"
        layer = make_layer(generator, variant, mask, relu, current)
        layers.append(layer)
        current = model.run_layer(current, layer)

    masks = 0
    flags = 0
    for index, layer in enumerate(layers):
        masks |= layer["mask"] << (32 * index)
        flags |= int(layer["relu"]) << index
    words = [masks, flags | ((len(layers) - 1) << 8)]
    words += model.map_to_beats(feature_map)
    for index in range(model.MAX_LAYERS):
        words += model.weights_to_beats(layers[index]) if index < len(layers) else [0] * model.WEIGHT_BEATS
    words += model.map_to_beats(current)
    assert len(words) == CASE_WORDS
    return words, current


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    arguments = parser.parse_args()

    # write one file per case
    for name, seed, plan in CASES:
        words, result = build_case(name, seed, plan)
        path = os.path.join(arguments.out, f"{name}.hex")
        with open(path, "w") as handle:
            handle.write(f"// Generated by model/gen_cases.py (case {name}, seed {seed}); do not edit\n")
            handle.write(f"// {len(plan)} layers, header 2 words, map 512, weights 8 x 20, result 512\n")
            for word in words:
                handle.write(hex_word(word) + "\n")
        saturated_high = int(np.sum(result == 127))
        saturated_low = int(np.sum(result == -128))
        zeros = int(np.sum(result == 0))
        print(f"wrote {path}: {len(plan)} layers, result +127 x{saturated_high}, "
              f"-128 x{saturated_low}, 0 x{zeros}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
