from dataclasses import dataclass

import numpy as np

import network

PLANE = 128
MAXIMUM_RINGS = network.CANDIDATES
RING_COUNT_WEIGHTS = [0.08, 0.22, 0.25, 0.2, 0.12, 0.07, 0.04, 0.02]
RADIUS_RANGE = (8.0, 40.0)
JITTER = 0.6


@dataclass
class RingEvent:
    rings: np.ndarray
    hits: np.ndarray


def ring_event(rng, ring_count=None, density=0.8, noise=12.0, rings=None):
    if rings is not None:
        rings = np.asarray(rings, dtype=float)
        centers = rings[:, :2]
        radii = rings[:, 2]
    else:
        if ring_count is None:
            ring_count = int(rng.choice(len(RING_COUNT_WEIGHTS), p=RING_COUNT_WEIGHTS))
        centers = rng.uniform(0.0, PLANE, (ring_count, 2))
        radii = rng.uniform(*RADIUS_RANGE, ring_count)

    parts = []
    for (x, y), radius in zip(centers, radii):
        count = rng.poisson(density * 2.0 * np.pi * radius)
        angle = rng.uniform(0.0, 2.0 * np.pi, count)
        rows = np.rint(y + radius * np.sin(angle) + rng.normal(0.0, JITTER, count))
        columns = np.rint(x + radius * np.cos(angle) + rng.normal(0.0, JITTER, count))
        tot = np.clip(rng.normal(100.0, 40.0, count), 1, 255)
        parts.append(np.stack([rows, columns, tot], axis=1))

    count = rng.poisson(noise)
    rows = rng.integers(0, PLANE, count)
    columns = rng.integers(0, PLANE, count)
    tot = np.clip(rng.exponential(12.0, count), 0, 255)
    parts.append(np.stack([rows, columns, tot], axis=1))

    hits = np.concatenate(parts).astype(np.int64)
    inside = (hits[:, 0] >= 0) & (hits[:, 0] < PLANE) & (hits[:, 1] >= 0) & (hits[:, 1] < PLANE)
    hits = hits[inside]
    hits = hits[np.lexsort((rng.random(len(hits)), hits[:, 0]))]

    # rings as (x, y, radius), x along the column, in order of x
    rings = np.concatenate([centers, radii[:, None]], axis=1)
    rings = rings[np.argsort(rings[:, 0], kind="stable")]
    return RingEvent(rings, hits)


def layer1_inputs(hits, tot_cut=0):
    occupancy = np.zeros((PLANE, PLANE), dtype=np.int64)
    counted = hits[hits[:, 2] > tot_cut]
    occupancy[counted[:, 0], counted[:, 1]] = 1
    counts = occupancy.reshape(16, 4, 2, 16, 4, 2).sum(axis=(2, 5))
    return counts.transpose(0, 2, 1, 3).reshape(network.TILES, network.TILE_BINS)


def targets(rings):
    present = np.zeros(MAXIMUM_RINGS)
    values = np.zeros((MAXIMUM_RINGS, 3))
    present[:len(rings)] = 1.0
    values[:len(rings)] = rings
    return present, values
