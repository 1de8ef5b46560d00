import os

# one thread, so that every run sums in the same order and writes the same file
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[variable] = "1"

import argparse
import json
import math
import time

import numpy as np

import events
import network

SEED = 1
TRAINING_EVENTS = 6000
TEST_EVENTS = 1000
CALIBRATION_EVENTS = 1000
STEPS = 6000
BATCH = 64
LEARNING_RATE = 1e-2
WEIGHT_DECAY = 1e-4

# the float head works in units of 16 pixels, and a ring's confidence target is 1
OUTPUT_UNIT = 16.0
HEAD_FRACTION_BITS = 8
CONF_THRESHOLD = 2048
MARGIN = 2.0 ** -8
FOUND_DISTANCE = 4.0

# the head's input and weight ranges are bounded in training, so that profiling
# gives their product at least the eight fraction bits of the Q8.8 output
HEAD_INPUT_LIMIT = 7.75
HEAD_WEIGHT_LIMIT = 7.75

SHAPES = [(12, 16), (12, 48), (12, 48), (24, 192), (28, 24)]
DEFAULT_OUTPUT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "parameters.json")


def make_set(rng, count):
    inputs = np.zeros((count, network.TILES, network.TILE_BINS), dtype=np.float32)
    present = np.zeros((count, network.CANDIDATES), dtype=np.float32)
    values = np.zeros((count, network.CANDIDATES, 3), dtype=np.float32)
    rings = []
    for index in range(count):
        event = events.ring_event(rng)
        inputs[index] = events.layer1_inputs(event.hits)
        present[index], values[index] = events.targets(event.rings)
        rings.append(event.rings)
    return inputs, present, values, rings


def windows_back(gradient, width):
    batch = gradient.shape[0]
    half = width // 2
    grid = gradient.reshape(batch, half, half, 2, 2, 12).transpose(0, 1, 3, 2, 4, 5)
    return grid.reshape(batch, width, width, 12)


def float_forward(weights, inputs):
    batch = inputs.shape[0]
    z1 = inputs @ weights[0].T
    a1 = np.maximum(z1, 0)
    x2 = network.windows(a1, 16)
    z2 = x2 @ weights[1].T
    a2 = np.maximum(z2, 0)
    x3 = network.windows(a2, 8)
    z3 = x3 @ weights[2].T
    a3 = np.maximum(z3, 0)
    x4 = a3.reshape(batch, 192)
    z4 = x4 @ weights[3].T
    a4 = np.clip(z4, 0, HEAD_INPUT_LIMIT)
    head = a4 @ weights[4].T
    cache = (inputs, z1, x2, z2, x3, z3, x4, z4, a4)
    return head, (a1, a2, a3, a4), cache


def loss_and_gradients(weights, inputs, present, values):
    batch = inputs.shape[0]
    head, _, cache = float_forward(weights, inputs)
    inputs, z1, x2, z2, x3, z3, x4, z4, a4 = cache

    output = head.reshape(batch, network.CANDIDATES, 4)
    conf_error = output[:, :, 0] - present
    value_error = (output[:, :, 1:] - values / OUTPUT_UNIT) * present[:, :, None]
    loss = (np.sum(conf_error ** 2) + np.sum(value_error ** 2)) / batch

    gradient = np.concatenate([conf_error[:, :, None], value_error], axis=2) * (2.0 / batch)
    d_head = gradient.reshape(batch, 28).astype(np.float32)

    d5 = d_head.T @ a4
    d_z4 = (d_head @ weights[4]) * ((z4 > 0) & (z4 < HEAD_INPUT_LIMIT))
    d4 = d_z4.T @ x4
    d_z3 = (d_z4 @ weights[3]).reshape(batch, 16, 12) * (z3 > 0)
    d3 = d_z3.reshape(-1, 12).T @ x3.reshape(-1, 48)
    d_a2 = windows_back(d_z3 @ weights[2], 8).reshape(batch, 64, 12)
    d_z2 = d_a2 * (z2 > 0)
    d2 = d_z2.reshape(-1, 12).T @ x2.reshape(-1, 48)
    d_a1 = windows_back(d_z2 @ weights[1], 16).reshape(batch, 256, 12)
    d_z1 = d_a1 * (z1 > 0)
    d1 = d_z1.reshape(-1, 12).T @ inputs.reshape(-1, 16)
    return loss, [d1, d2, d3, d4, d5]


def train(rng, inputs, present, values):
    weights = [
        (rng.normal(0.0, 1.0, shape) * math.sqrt(2.0 / shape[1])).astype(np.float32) for shape in SHAPES
    ]
    first = [np.zeros_like(matrix) for matrix in weights]
    second = [np.zeros_like(matrix) for matrix in weights]
    beta1, beta2 = 0.9, 0.999

    # adam with a cosine-decaying step size
    average = None
    for step in range(1, STEPS + 1):
        chosen = rng.integers(0, len(inputs), BATCH)
        loss, gradients = loss_and_gradients(weights, inputs[chosen], present[chosen], values[chosen])
        average = loss if average is None else 0.99 * average + 0.01 * loss
        rate = LEARNING_RATE * (0.1 + 0.9 * 0.5 * (1.0 + math.cos(math.pi * step / STEPS)))
        for index, gradient in enumerate(gradients):
            gradient = gradient + 2.0 * WEIGHT_DECAY * weights[index]
            first[index] = beta1 * first[index] + (1 - beta1) * gradient
            second[index] = beta2 * second[index] + (1 - beta2) * gradient ** 2
            corrected = first[index] / (1 - beta1 ** step)
            scale = np.sqrt(second[index] / (1 - beta2 ** step)) + 1e-8
            weights[index] = (weights[index] - rate * corrected / scale).astype(np.float32)
        limit = HEAD_WEIGHT_LIMIT / OUTPUT_UNIT
        weights[4] = np.clip(weights[4], -limit, limit)
        if step % 500 == 0:
            print(f"step {step:5d}  loss {average:.4f}")
    return weights, float(average)


def integer_bits(maximum):
    return math.ceil(math.log2(maximum + MARGIN))


def quantize(weights, calibration):
    head, activations, _ = float_forward(weights, calibration)
    maxima = [float(np.max(np.abs(values))) for values in activations] + [float(np.max(np.abs(head)))]

    weight_bits = [7 - integer_bits(float(np.max(np.abs(matrix)))) for matrix in weights]
    activation_bits = [0] + [7 - integer_bits(maximum) for maximum in maxima[:4]] + [HEAD_FRACTION_BITS]
    if integer_bits(maxima[4]) > 16 - HEAD_FRACTION_BITS:
        raise SystemExit("head range exceeds unsigned Q8.8")

    integers = []
    shifts = []
    for layer, matrix in enumerate(weights):
        scaled = np.rint(matrix.astype(np.float64) * 2.0 ** weight_bits[layer])
        integers.append(np.clip(scaled, -128, 127).astype(np.int64))
        shift = activation_bits[layer] + weight_bits[layer] - activation_bits[layer + 1]
        if not 0 <= shift <= 31:
            raise SystemExit(f"layer {layer + 1} needs shift {shift}")
        shifts.append(shift)
    profile = {
        "max_abs_output": [round(maximum, 4) for maximum in maxima],
        "weight_fraction_bits": weight_bits,
        "activation_fraction_bits": activation_bits[1:],
    }
    return integers, shifts, profile


def evaluate(confidence, centers, radii, rings, threshold):
    exact = 0
    found = 0
    total = 0
    center_errors = []
    radius_errors = []
    for index, truth in enumerate(rings):
        selected = confidence[index] >= threshold
        exact += int(selected.sum() == len(truth))
        total += len(truth)
        for x, y, radius in truth:
            if not selected.any():
                continue
            distance = np.hypot(centers[index, selected, 0] - x, centers[index, selected, 1] - y)
            nearest = int(np.argmin(distance))
            if distance[nearest] <= FOUND_DISTANCE:
                found += 1
                center_errors.append(distance[nearest])
                radius_errors.append(abs(radii[index, selected][nearest] - radius))
    return {
        "count_accuracy": round(exact / len(rings), 4),
        "rings_found": round(found / max(total, 1), 4),
        "mean_center_error_px": round(float(np.mean(center_errors)) if center_errors else 0.0, 3),
        "mean_radius_error_px": round(float(np.mean(radius_errors)) if radius_errors else 0.0, 3),
    }


def ring_count_histogram(confidence, threshold):
    counts = (confidence >= threshold).sum(axis=1)
    return [int(np.sum(counts == count)) for count in range(network.CANDIDATES + 1)]


def write_parameters(path, header, shifts, integers):
    lines = ['{"note": "generated by model/train.py; do not edit",']
    for key, value in header.items():
        lines.append(f" {json.dumps(key)}: {json.dumps(value)},")
    lines.append(f' "shifts": {json.dumps(shifts)},')
    lines.append(' "weights": [')
    for layer, matrix in enumerate(integers):
        rows = [f"   {json.dumps([int(value) for value in row])}" for row in matrix]
        closing = "  ]" if layer == len(integers) - 1 else "  ],"
        lines.append("  [\n" + ",\n".join(rows) + "\n" + closing)
    lines.append(" ]}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="train, quantize and write the network parameters")
    parser.add_argument("--output", default=DEFAULT_OUTPUT)
    arguments = parser.parse_args()
    began = time.time()

    rng = np.random.default_rng(SEED)
    inputs, present, values, _ = make_set(rng, TRAINING_EVENTS)
    test_inputs, _, _, test_rings = make_set(rng, TEST_EVENTS)
    print(f"events generated in {time.time() - began:.1f} s")

    weights, final_loss = train(rng, inputs, present, values)
    weights[4] = weights[4] * np.float32(OUTPUT_UNIT)

    head, _, _ = float_forward(weights, test_inputs)
    head = head.reshape(TEST_EVENTS, network.CANDIDATES, 4)
    float_accuracy = evaluate(head[:, :, 0], head[:, :, 1:3], head[:, :, 3], test_rings,
                              CONF_THRESHOLD / 2.0 ** HEAD_FRACTION_BITS)

    integers, shifts, profile = quantize(weights, inputs[:CALIBRATION_EVENTS])
    quantized = network.forward(integers, shifts, test_inputs.astype(np.int64))
    quantized = quantized.reshape(TEST_EVENTS, network.CANDIDATES, 4)
    scale = 2.0 ** -HEAD_FRACTION_BITS
    quantized_accuracy = evaluate(quantized[:, :, 0], quantized[:, :, 1:3] * scale,
                                  quantized[:, :, 3] * scale, test_rings, CONF_THRESHOLD)
    truth = [int(sum(len(rings) == count for rings in test_rings)) for count in range(network.CANDIDATES + 1)]

    header = {
        "seed": SEED,
        "training": {"events": TRAINING_EVENTS, "steps": STEPS, "batch": BATCH, "final_loss": round(final_loss, 4)},
        "accuracy": {"test_events": TEST_EVENTS, "conf_threshold": CONF_THRESHOLD,
                     "found_distance_px": FOUND_DISTANCE, "float": float_accuracy, "quantized": quantized_accuracy},
        "ring_counts": {"true": truth,
                        "quantized_threshold_256": ring_count_histogram(quantized[:, :, 0], 256),
                        "quantized_threshold_2048": ring_count_histogram(quantized[:, :, 0], CONF_THRESHOLD)},
        "profiling": profile,
        "conf_threshold": CONF_THRESHOLD,
    }
    write_parameters(arguments.output, header, shifts, integers)

    print(f"shifts {shifts}")
    print(f"profiling {profile}")
    print(f"float accuracy {float_accuracy}")
    print(f"quantized accuracy {quantized_accuracy}")
    for key, histogram in header["ring_counts"].items():
        print(f"ring counts {key}: {histogram}")
    print(f"wrote {arguments.output} in {time.time() - began:.1f} s")


if __name__ == "__main__":
    main()
