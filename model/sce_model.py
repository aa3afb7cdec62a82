# Gooseberry-SCE reference model

import numpy as np

CHANNELS = 8
HEIGHT = 32
WIDTH = 64
TILE = 8
TILES = 32
MAP_BEATS = 512
WEIGHT_BEATS = 20
WEIGHT_WORDS = 80
FILL_BEATS = 160
MAX_LAYERS = 8


# map and bank layout

def tile_origin(tile):
    return 8 * (tile // 8), 8 * (tile % 8)


def bank_location(channel, row, word_column):
    """Bank and row address of one 16-pixel bank word of a bank set."""
    return (word_column + row) % 4, channel * 32 + row


def bank_word(feature_map, channel, row, word_column):
    """One bank word as an integer, pixel 0 in bits 7:0."""
    pixels = feature_map[channel, row, 16 * word_column:16 * word_column + 16]
    return pack_bytes(pixels)


def pack_bytes(values):
    word = 0
    for index, value in enumerate(values):
        word |= (int(value) & 0xFF) << (8 * index)
    return word


def unpack_bytes(word, count):
    values = []
    for index in range(count):
        byte = (word >> (8 * index)) & 0xFF
        values.append(byte - 256 if byte >= 128 else byte)
    return values


# stream beats

def map_to_beats(feature_map):
    beats = []
    for beat in range(MAP_BEATS):
        channel = beat // 64
        row = (beat // 2) % 32
        half = beat % 2
        beats.append(pack_bytes(feature_map[channel, row, 32 * half:32 * half + 32]))
    return beats


def beats_to_map(beats):
    feature_map = np.zeros((CHANNELS, HEIGHT, WIDTH), dtype=np.int64)
    for beat, word in enumerate(beats):
        channel = beat // 64
        row = (beat // 2) % 32
        half = beat % 2
        feature_map[channel, row, 32 * half:32 * half + 32] = unpack_bytes(word, 32)
    return feature_map


def weight_words(layer):
    """The 80 64-bit words of one layer: 72 weight words, then 8 parameter words."""
    weights = layer["weights"]
    words = [0] * WEIGHT_WORDS
    for ky in range(3):
        for kx in range(3):
            for group in range(2):
                for lane in range(4):
                    address = 4 * (2 * (3 * ky + kx) + group) + lane
                    words[address] = pack_bytes(weights[:, 4 * group + lane, ky, kx])
    for out_channel in range(CHANNELS):
        bias = int(layer["bias"][out_channel]) & 0xFFFFFFFF
        multiplier = int(layer["multiplier"][out_channel])
        shift = int(layer["shift"][out_channel])
        words[72 + out_channel] = bias | (multiplier << 32) | (shift << 48)
    return words


def weights_to_beats(layer):
    words = weight_words(layer)
    beats = []
    for beat in range(WEIGHT_BEATS):
        value = 0
        for index in range(4):
            value |= words[4 * beat + index] << (64 * index)
        beats.append(value)
    return beats


# computation

def wrap32(values):
    values = np.asarray(values, dtype=np.int64) & 0xFFFFFFFF
    return np.where(values >= 1 << 31, values - (1 << 32), values)


def requantize(accumulator, multiplier, shift, relu):
    product = np.asarray(accumulator, dtype=np.int64) * int(multiplier)
    rounding = (1 << (shift - 1)) if shift > 0 else 0
    quotient = (product + rounding) >> shift
    quotient = np.clip(quotient, -128, 127)
    if relu:
        quotient = np.maximum(quotient, 0)
    return quotient


def tile_mask_map(mask):
    active = np.zeros((HEIGHT, WIDTH), dtype=bool)
    for tile in range(TILES):
        if (mask >> tile) & 1:
            row, column = tile_origin(tile)
            active[row:row + 8, column:column + 8] = True
    return active


def accumulate(feature_map, layer):
    """Bias plus the 3x3 convolution over the zero-padded map, wrapped to INT32."""
    padded = np.zeros((CHANNELS, HEIGHT + 2, WIDTH + 2), dtype=np.int64)
    padded[:, 1:-1, 1:-1] = feature_map
    weights = layer["weights"].astype(np.int64)
    accumulator = np.zeros((CHANNELS, HEIGHT, WIDTH), dtype=np.int64)
    for ky in range(3):
        for kx in range(3):
            window = padded[:, ky:ky + HEIGHT, kx:kx + WIDTH]
            accumulator += np.einsum("oi,iyx->oyx", weights[:, :, ky, kx], window)
    accumulator += np.asarray(layer["bias"], dtype=np.int64)[:, None, None]
    return wrap32(accumulator)


def run_layer(feature_map, layer):
    accumulator = accumulate(feature_map, layer)
    output = np.zeros_like(accumulator)
    for out_channel in range(CHANNELS):
        output[out_channel] = requantize(accumulator[out_channel], layer["multiplier"][out_channel],
                                         int(layer["shift"][out_channel]), layer["relu"])
    output[:, ~tile_mask_map(layer["mask"])] = 0
    return output


def run_job(feature_map, layers):
    for layer in layers:
        feature_map = run_layer(feature_map, layer)
    return feature_map


# engine fill beats

def halo_beats(feature_map, tile):
    """The 160 fill beats of one tile as (halo row, channel, side, parity, bank word)."""
    tile_row, tile_column = tile_origin(tile)
    column_index = tile % 8
    word, parity = column_index // 2, column_index % 2
    beats = []
    for halo_row in range(10):
        row = tile_row + halo_row - 1
        for pair in range(4):
            for channel in (2 * pair, 2 * pair + 1):
                for side in range(2):
                    if parity == 0:
                        word_column = word - 1 + side
                    else:
                        word_column = word + side
                    if 0 <= row < HEIGHT and 0 <= word_column < 4:
                        data = bank_word(feature_map, channel, row, word_column)
                    else:
                        data = 0
                    beats.append((halo_row, channel, side, parity, data))
    return beats


def halo_tile(beats, tile):
    """The 10x10 halo tile that an engine assembles from its fill beats."""
    parity = (tile % 8) % 2
    halo = np.zeros((CHANNELS, 10, 10), dtype=np.int64)
    for halo_row, channel, side, beat_parity, data in beats:
        assert beat_parity == parity
        pixels = unpack_bytes(data, 16)
        # halo pixel i is map column 8tx + i - 1, bank word column starts at 16 * word_column
        if parity == 0:
            picks = [(15, 0)] if side == 0 else [(index, index + 1) for index in range(9)]
        else:
            picks = [(index + 7, index) for index in range(9)] if side == 0 else [(0, 9)]
        for source, target in picks:
            halo[channel, halo_row, target] = pixels[source]
    return halo
