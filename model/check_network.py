import argparse
import os
import sys

import numpy as np

import network

HERE = os.path.dirname(os.path.abspath(__file__))
PARAMETERS = os.path.join(HERE, "parameters.json")
FIELDS = ["confidence", "center x", "center y", "radius"]


def reach(weights):
    # Entry [tile, output] tells whether a chain of nonzero weights leads from
    # the tile to the head output. Each tile is a batch entry of its own, so the
    # tap order is the model's own window arrangement.
    nonzero = [(np.asarray(matrix) != 0).astype(np.int64) for matrix in weights]
    tiles = network.TILES
    inputs = np.repeat(np.eye(tiles, dtype=np.int64)[:, :, None], network.TILE_BINS, axis=2)

    layer1 = (inputs @ nonzero[0].T) > 0
    layer2 = (network.windows(layer1.astype(np.int64), 16) @ nonzero[1].T) > 0
    layer3 = (network.windows(layer2.astype(np.int64), 8) @ nonzero[2].T) > 0
    layer4 = (layer3.reshape(tiles, -1).astype(np.int64) @ nonzero[3].T) > 0
    return (layer4.astype(np.int64) @ nonzero[4].T) > 0


def describe(output):
    candidate, field = divmod(output, 4)
    return f"candidate {candidate} {FIELDS[field]}"


def main():
    parser = argparse.ArgumentParser(description="check that every head output depends on every tile")
    parser.add_argument("--parameters", default=PARAMETERS)
    arguments = parser.parse_args()

    try:
        weights, _, _ = network.load_parameters(arguments.parameters)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL cannot read {arguments.parameters}: {error}", file=sys.stderr)
        raise SystemExit(1)
    shapes = [(layer["outputs"], layer["taps"]) for layer in network.LAYERS]
    for number, (matrix, shape) in enumerate(zip(weights, shapes), 1):
        if matrix.shape != shape:
            print(f"FAIL layer {number} weights are {matrix.shape}, not {shape}", file=sys.stderr)
            raise SystemExit(1)

    connected = reach(weights)
    failed = False
    for output in range(connected.shape[1]):
        missing = np.flatnonzero(~connected[:, output])
        if len(missing):
            listed = " ".join(str(tile) for tile in missing[:16])
            more = " ..." if len(missing) > 16 else ""
            print(f"FAIL head output {output} ({describe(output)}) does not depend on {len(missing)} tiles: {listed}{more}",
                  file=sys.stderr)
            failed = True
    if failed:
        raise SystemExit(1)
    print(f"every one of the {connected.shape[1]} head outputs depends on all {connected.shape[0]} tiles")


if __name__ == "__main__":
    main()
