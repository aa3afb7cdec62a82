#!/usr/bin/env python3
# Reference model self-check

import sys

import numpy as np

import sce_model as model
from gen_cases import make_layer


def plain_pixel(feature_map, layer, out_channel, row, column):
    total = int(layer["bias"][out_channel])
    for in_channel in range(model.CHANNELS):
        for ky in range(3):
            for kx in range(3):
                source_row = row + ky - 1
                source_column = column + kx - 1
                if 0 <= source_row < model.HEIGHT and 0 <= source_column < model.WIDTH:
                    pixel = int(feature_map[in_channel, source_row, source_column])
                    total += int(layer["weights"][out_channel, in_channel, ky, kx]) * pixel
    total = (total + (1 << 31)) % (1 << 32) - (1 << 31)
    product = total * int(layer["multiplier"][out_channel])
    shift = int(layer["shift"][out_channel])
    if shift > 0:
        product += 1 << (shift - 1)
    value = product // (1 << shift)
    value = max(-128, min(127, value))
    if layer["relu"]:
        value = max(0, value)
    tile = (row // 8) * 8 + column // 8
    if not (layer["mask"] >> tile) & 1:
        value = 0
    return value


def halo_pixel(feature_map, layer, out_channel, row, column):
    tile = (row // 8) * 8 + column // 8
    halo = model.halo_tile(model.halo_beats(feature_map, tile), tile)
    tile_row, tile_column = model.tile_origin(tile)
    local_row, local_column = row - tile_row, column - tile_column
    window = halo[:, local_row:local_row + 3, local_column:local_column + 3]
    total = int(layer["bias"][out_channel]) + int(np.sum(layer["weights"][out_channel].astype(np.int64) * window))
    accumulator = model.wrap32([total])
    value = model.requantize(accumulator, layer["multiplier"][out_channel],
                             int(layer["shift"][out_channel]), layer["relu"])[0]
    if not (layer["mask"] >> tile) & 1:
        value = 0
    return int(value)


def main():
    failures = 0
    generator = np.random.default_rng(7)

    # check stream formats
    feature_map = generator.integers(-128, 128, size=(8, 32, 64))
    beats = model.map_to_beats(feature_map)
    if not np.array_equal(model.beats_to_map(beats), feature_map):
        print("FAIL map beats do not round-trip")
        failures += 1
    for beat in range(model.MAP_BEATS):
        channel, row, half = beat // 64, (beat // 2) % 32, beat % 2
        banks = {model.bank_location(channel, row, 2 * half + side)[0] for side in range(2)}
        if len(banks) != 2:
            print(f"FAIL beat {beat} puts both words in one bank")
            failures += 1
    print("stream formats checked")

    # check convolution against plain loops
    layers = [make_layer(generator, profile, mask, relu, feature_map)
              for profile, mask, relu in (("wide", 0xFFFFFFFF, False),
                                          ("wide", 0x5A5AA5A5, True),
                                          ("wrap", 0x81000081, False))]
    for layer in layers:
        output = model.run_layer(feature_map, layer)
        points = [(c, y, x) for c in range(8) for y in (0, 7, 8, 31) for x in (0, 7, 8, 15, 16, 63)]
        points += [tuple(p) for p in generator.integers(0, [8, 32, 64], size=(200, 3))]
        for channel, row, column in points:
            expected = plain_pixel(feature_map, layer, channel, row, column)
            via_halo = halo_pixel(feature_map, layer, channel, row, column)
            if output[channel, row, column] != expected or via_halo != expected:
                print(f"FAIL pixel c{channel} y{row} x{column}: model {output[channel, row, column]} "
                      f"halo {via_halo} loops {expected}")
                failures += 1
        feature_map = output
    print(f"convolution checked on {len(layers)} chained layers")

    # check rounding and clamping
    cases = [(-3, 1, 1, False, -1), (3, 1, 1, False, 2), (-1, 1, 1, False, 0), (-5, 1, 0, False, -5),
             (1000, 1, 0, False, 127), (-1000, 1, 0, False, -128), (-7, 1, 0, True, 0),
             (-(1 << 31), 65535, 63, False, 0), ((1 << 31) - 1, 65535, 40, False, 127),
             (-(1 << 31), 65535, 40, False, -128), ((1 << 31) - 1, 65535, 47, False, 1)]
    for accumulator, multiplier, shift, relu, expected in cases:
        value = int(model.requantize([accumulator], multiplier, shift, relu)[0])
        if value != expected:
            print(f"FAIL requantize {accumulator} x {multiplier} >> {shift}: {value}, expected {expected}")
            failures += 1
    print(f"requantization checked on {len(cases)} values")

    print("MODEL PASS" if failures == 0 else f"MODEL FAIL ({failures})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
