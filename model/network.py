import json

import numpy as np

TILES = 256
TILE_BINS = 16
CANDIDATES = 7
WEIGHT_WORDS = 1024
WEIGHT_ROWS = 568
ACCUMULATOR_BITS = 24

# positions, taps, groups, outputs and first weight row of each layer
LAYERS = [
    {"positions": 256, "taps": 16, "groups": 1, "outputs": 12, "base": 0},
    {"positions": 64, "taps": 48, "groups": 1, "outputs": 12, "base": 16},
    {"positions": 16, "taps": 48, "groups": 1, "outputs": 12, "base": 64},
    {"positions": 1, "taps": 192, "groups": 2, "outputs": 24, "base": 112},
    {"positions": 1, "taps": 24, "groups": 3, "outputs": 28, "base": 496},
]


def layer1_inputs(masks):
    masks = np.asarray(masks, dtype=np.uint64)
    bits = (masks[..., None] >> np.arange(64, dtype=np.uint64)) & np.uint64(1)
    bits = bits.astype(np.int64).reshape(masks.shape + (4, 2, 4, 2))
    counts = bits.sum(axis=(-3, -1))
    return counts.reshape(masks.shape + (TILE_BINS,))


def windows(activations, width):
    batch = activations.shape[0]
    channels = activations.shape[-1]
    half = width // 2
    grid = activations.reshape(batch, half, 2, half, 2, channels)
    grid = grid.transpose(0, 1, 3, 2, 4, 5)
    return grid.reshape(batch, half * half, 4 * channels)


def wrap(accumulator):
    half = 1 << (ACCUMULATOR_BITS - 1)
    return ((accumulator + half) & ((1 << ACCUMULATOR_BITS) - 1)) - half


def shift_round(accumulator, shift):
    if shift == 0:
        return accumulator
    floor = accumulator >> shift
    remainder = accumulator - (floor << shift)
    half = 1 << (shift - 1)
    return floor + (remainder > half) + ((remainder == half) & (floor & 1))


def requantize(accumulator, shift, head=False):
    value = shift_round(wrap(accumulator), shift)
    if head:
        return np.clip(value, 0, 65535)
    return np.clip(value, 0, 127)


def forward(weights, shifts, inputs):
    inputs = np.asarray(inputs, dtype=np.int64)
    batch = inputs.shape[0]
    matrices = [np.asarray(matrix, dtype=np.int64) for matrix in weights]

    layer1 = requantize(inputs @ matrices[0].T, shifts[0])
    layer2 = requantize(windows(layer1, 16) @ matrices[1].T, shifts[1])
    layer3 = requantize(windows(layer2, 8) @ matrices[2].T, shifts[2])
    layer4 = requantize(layer3.reshape(batch, 192) @ matrices[3].T, shifts[3])
    return requantize(layer4 @ matrices[4].T, shifts[4], head=True)


def select_rings(head, conf_threshold):
    candidates = []
    for index in range(CANDIDATES):
        confidence = int(head[4 * index])
        if confidence >= conf_threshold:
            candidates.append((-confidence, index))
    rings = []
    for negative, index in sorted(candidates):
        x, y, radius = (int(head[4 * index + offset]) for offset in (1, 2, 3))
        rings.append((-negative, x, y, radius))
    return rings


def frame_words(event_id, errors, hits, rings):
    header = (event_id & 0xFFFFFF) | (len(rings) << 24) | (min(errors, 255) << 32) | (min(hits, 0xFFFF) << 40)
    words = [header]
    for confidence, x, y, radius in rings:
        words.append(x | (y << 16) | (radius << 32) | (confidence << 48))
    return words


def row_bytes(weights):
    space = bytearray(12 * WEIGHT_ROWS)
    for layer, matrix in zip(LAYERS, weights):
        matrix = np.asarray(matrix, dtype=np.int64)
        for group in range(layer["groups"]):
            for tap in range(layer["taps"]):
                row = layer["base"] + group * layer["taps"] + tap
                for lane in range(12):
                    output = 12 * group + lane
                    if output < layer["outputs"]:
                        space[12 * row + lane] = int(matrix[output, tap]) & 0xFF
    return bytes(space)


def pack_weights(weights):
    space = row_bytes(weights)
    return [int.from_bytes(space[8 * word:8 * word + 8], "little") for word in range(len(space) // 8)]


def unpack_weights(memory):
    space = b"".join(int(word).to_bytes(8, "little") for word in memory[:12 * WEIGHT_ROWS // 8])
    signed = np.frombuffer(space, dtype=np.int8).astype(np.int64).reshape(WEIGHT_ROWS, 12)
    weights = []
    for layer in LAYERS:
        rows = signed[layer["base"]:layer["base"] + layer["groups"] * layer["taps"]]
        rows = rows.reshape(layer["groups"], layer["taps"], 12).transpose(0, 2, 1)
        matrix = rows.reshape(12 * layer["groups"], layer["taps"])
        weights.append(matrix[:layer["outputs"]].copy())
    return weights


def load_parameters(path):
    with open(path) as handle:
        parameters = json.load(handle)
    weights = [np.array(matrix, dtype=np.int64) for matrix in parameters["weights"]]
    return weights, list(parameters["shifts"]), parameters
