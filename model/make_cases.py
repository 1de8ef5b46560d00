import argparse
import os
import sys

import numpy as np

import casefile
import events
import network
import stream
from casefile import Backpressure, Beat, Comment, Pause, Repeat, Reset

CASE_SEED = 7
EDGE_IDS = [0xFFFFFF, 0x000000, 0xA5A5A5, 0x5A5A5A]
CENTERED_RING = (16.0, 16.0, 25.0)
CONFIDENCE_WEIGHTS = [72, 127, 40, 96, 127, 56, 88]
HERE = os.path.dirname(os.path.abspath(__file__))
DEFAULT_DIRECTORY = os.path.join(HERE, "..", "tests", "cases")
PARAMETERS = os.path.join(HERE, "parameters.json")


class Builder:
    def __init__(self, weights, shifts, conf_threshold):
        self.weights = weights
        self.shifts = shifts
        self.conf_threshold = conf_threshold
        self.commands = []
        self.pending = None
        self.idle = 0
        self.mark = False

    def word(self, value):
        if self.pending is None:
            self.pending = value
        else:
            self.emit(self.pending | (value << 32))

    def emit(self, value):
        self.commands.append(Beat(self.idle, value, self.mark))
        self.pending = None
        self.idle = 0
        self.mark = False

    def align(self):
        if self.pending is not None:
            self.word(stream.FILL)

    def aligned(self):
        return self.pending is None

    def wait(self, idle):
        self.align()
        self.idle = idle

    def repeat(self, count, first, second, idle=0):
        if not self.aligned():
            raise ValueError("a repeated beat must start with word 0")
        self.commands.append(Repeat(count, idle, first | (second << 32)))

    def backpressure(self):
        self.commands.append(Backpressure())

    def comment(self, text):
        self.commands.append(Comment(text))

    def pause(self, cycles):
        self.align()
        self.commands.append(Pause(cycles))

    def reset(self, idle, cycles):
        self.align()
        self.commands.append(Reset(idle, cycles))

    def start(self, event_id):
        self.word(stream.start_word(event_id))

    def hits(self, hits):
        for row, column, tot in hits:
            self.word(stream.hit_word(int(row), int(column), int(tot)))

    def end(self):
        self.mark = True
        self.word(stream.end_word())

    def event(self, event_id, hits):
        self.start(event_id)
        self.hits(hits)
        self.end()

    def header(self, target, address, length, companion=stream.FILL):
        # a header in word 0 takes companion as its ignored word 1
        if self.pending is None:
            self.pending = stream.header_word(target, address, length)
            self.word(companion)
        else:
            self.word(stream.header_word(target, address, length))

    def payload(self, values):
        if not self.aligned():
            raise ValueError("payload must follow a complete header beat")
        for value in values:
            self.emit(value)

    def packet(self, target, address, values, companion=stream.FILL):
        self.header(target, address, len(values), companion)
        self.payload(values)

    def configure(self, tot_cut=0, conf_threshold=None, weights=True):
        self.comment("configuration")
        if weights:
            self.packet(stream.WEIGHT_TARGET, 0, network.pack_weights(self.weights))
        self.packet(stream.DESCRIPTOR_TARGET, 0, list(self.shifts))
        threshold = self.conf_threshold if conf_threshold is None else conf_threshold
        self.packet(stream.CONTROL_TARGET, 0, [tot_cut, threshold])


def ring_hits(rng, ring_count=None, density=1.0, noise=30.0, minimum=1):
    while True:
        event = events.ring_event(rng, ring_count, density, noise)
        if len(event.rings) >= minimum:
            return event.hits


def exactly(rng, hits, count):
    if len(hits) > count:
        hits = hits[np.sort(rng.choice(len(hits), count, replace=False))]
    missing = count - len(hits)
    noise = np.stack([rng.integers(0, 128, missing), rng.integers(0, 128, missing),
                      rng.integers(0, 256, missing)], axis=1)
    hits = np.concatenate([hits, noise])
    return hits[np.argsort(hits[:, 0], kind="stable")]


def without_waits(hits, count, tot_cut, margin=4):
    # hits with ToT 0 never count, so they add stream time without changing a
    # tile. They go where a word would wait for the flush of the tile row
    # before last, which writes one tile per cycle.
    hits = [tuple(int(value) for value in hit) for hit in hits]
    tiles = {}
    for row, column, tot in hits:
        if tot > tot_cut:
            tiles.setdefault(row // 8, set()).add(column // 8)

    padded = []
    opened = []
    for row, column, tot in hits:
        tile_row = row // 8
        if tot > tot_cut and (not opened or tile_row > opened[-1][0]):
            if len(opened) >= 2:
                required = 2 * (len(tiles[opened[-2][0]]) + margin)
                missing = required - (len(padded) - opened[-1][1])
                padded.extend([(row, column, 0)] * max(missing, 0))
            opened.append((tile_row, len(padded)))
        padded.append((row, column, tot))
    if len(padded) > count:
        raise ValueError(f"event needs {len(padded)} hits")
    padded.extend([padded[-1][:2] + (0,)] * (count - len(padded)))
    return padded


def one_per_tile(rng, tile_rows=range(16)):
    hits = []
    for tile_row in tile_rows:
        rows = rng.integers(0, 8, 16) + 8 * tile_row
        columns = rng.integers(0, 8, 16) + 8 * np.arange(16)
        tot = rng.integers(0, 256, 16)
        order = np.argsort(rows, kind="stable")
        hits.extend(zip(rows[order], columns[order], tot[order]))
    return hits


def tile_row_hits(rng, tile_row, count):
    rows = np.sort(rng.integers(0, 8, count)) + 8 * tile_row
    return [(row, 8 * tile + int(rng.integers(0, 8)), int(rng.integers(20, 256))) for tile, row in enumerate(rows)]


def case_workload(builder, rng, base):
    builder.configure(tot_cut=4)
    for number in range(11):
        hits = exactly(rng, ring_hits(rng, density=1.2, noise=40.0, minimum=2), 280)
        builder.comment(f"ring event {number}: 360 hits, 181 beats")
        event_id = EDGE_IDS[number] if number < len(EDGE_IDS) else base + number
        builder.event(event_id, without_waits(hits, 360, 4))

    # only the arc right of and below the center lies on the plane, and the
    # 32 x 32 pixel cell that holds the center gets none of its hits
    hits = events.ring_event(rng, density=1.2, noise=40.0, rings=[CENTERED_RING]).hits
    builder.comment("ring event 11: one ring centered at row 16, column 16 with radius 25, 360 hits, 181 beats")
    builder.event(base + 11, without_waits(hits, 360, 4))


def case_short_empty(builder, rng, base):
    builder.configure(conf_threshold=0)
    builder.comment("every candidate is a ring, so each frame has eight words")
    builder.comment("ring event, then empty and short events as close as admission allows")
    builder.event(base, ring_hits(rng, ring_count=4))
    builder.start(base + 1)
    builder.end()
    builder.start(base + 2)
    builder.end()
    builder.event(base + 3, [(64, 64, 200)])
    builder.event(base + 4, ring_hits(rng, ring_count=2))
    builder.start(base + 5)
    builder.end()
    builder.event(base + 6, [(3, 120, 90), (3, 121, 90)])
    builder.start(base + 7)
    builder.end()

    builder.configure(weights=False)
    builder.comment("ring events followed by empty and one-hit events, header-only frames")
    number = 8
    for _ in range(3):
        builder.event(base + number, ring_hits(rng, ring_count=3))
        builder.start(base + number + 1)
        builder.end()
        builder.event(base + number + 2, [(100, 5, 30)])
        builder.start(base + number + 3)
        builder.end()
        number += 4


def case_sparse(builder, rng, base):
    builder.configure(tot_cut=10)
    builder.event(base, ring_hits(rng, ring_count=3))

    builder.comment("one hit in every tile, some under the cut; the next event starts in word 1 of the end beat")
    builder.start(base + 1)
    builder.hits(one_per_tile(rng))
    builder.align()
    builder.end()
    builder.start(base + 2)

    builder.comment("single-hit tile rows in word 0 with a hit two tile rows further in word 1")
    builder.hits(tile_row_hits(rng, 0, 16))
    for tile_row in (1, 4, 7, 10, 13):
        builder.align()
        single = tile_row_hits(rng, tile_row, 1)
        jump = (8 * tile_row + 16, int(rng.integers(0, 8)), 150)
        builder.hits(single + [jump])
        builder.hits(tile_row_hits(rng, tile_row + 2, 16)[1:])
    builder.end()

    builder.comment("one hit per tile row, every word closes a tile row")
    builder.start(base + 3)
    for tile_row in range(16):
        builder.hits([(8 * tile_row + int(rng.integers(0, 8)), 8 * tile_row + int(rng.integers(0, 8)), 200)])
    builder.end()
    builder.start(base + 4)
    builder.hits(one_per_tile(rng, range(0, 16, 2)))
    builder.end()
    builder.event(base + 5, ring_hits(rng, ring_count=2))


def case_config_in_event(builder, rng, base):
    builder.configure()
    builder.event(base, ring_hits(rng, ring_count=2))

    every_type = [(kind << 29) | (0x155 << 16) | (0x2A << 8) | 0x81 for kind in range(8)]
    every_type[stream.HEADER] = stream.header_word(stream.WEIGHT_TARGET, 0, 2)
    payload = [every_type[index] | (every_type[7 - index] << 32) for index in range(8)]

    builder.comment("weight header inside an event, an end word as its ignored word 1, payload of every type")
    hits = ring_hits(rng, ring_count=3)
    builder.start(base + 1)
    builder.hits(hits[:len(hits) // 2])
    builder.align()
    builder.packet(stream.WEIGHT_TARGET, 0, payload, companion=stream.end_word())
    builder.hits(hits[len(hits) // 2:])
    builder.end()

    builder.comment("control header in word 1 inside an event; threshold 0 in its payload must not apply")
    hits = ring_hits(rng, ring_count=2)
    builder.start(base + 2)
    builder.hits(hits[:len(hits) // 2])
    builder.align()
    builder.word(stream.FILL)
    builder.header(stream.CONTROL_TARGET, 0, 8)
    builder.payload([0, 0] + payload[2:])
    builder.hits(hits[len(hits) // 2:])
    builder.end()

    builder.comment("descriptor header with length 0 inside an event, then a header of target 3")
    hits = ring_hits(rng, ring_count=1)
    builder.start(base + 3)
    builder.hits(hits[:len(hits) // 2])
    builder.align()
    builder.header(stream.DESCRIPTOR_TARGET, 0, 0, companion=stream.end_word())
    builder.header(3, 0, 3, companion=stream.start_word(0x777777))
    builder.payload(payload[:3])
    builder.hits(hits[len(hits) // 2:])
    builder.end()
    builder.event(base + 4, ring_hits(rng, ring_count=3))


def case_backpressure(builder, rng, base):
    builder.backpressure()
    builder.configure(conf_threshold=1024)
    for number in range(10):
        builder.event(base + number, ring_hits(rng, minimum=2))
        if number % 3 == 2:
            builder.wait(int(rng.integers(1, 40)))
            builder.start(base + 0x100 + number)
            builder.end()


def case_idle_gap(builder, rng, base):
    builder.comment("nothing is presented for a while after reset")
    builder.pause(200)
    builder.configure()
    builder.event(base, ring_hits(rng, ring_count=3))
    builder.pause(6000)
    builder.comment("event after a long idle gap")
    builder.event(base + 1, ring_hits(rng, ring_count=2))
    builder.event(base + 2, ring_hits(rng, ring_count=4))
    builder.comment("the last event is followed by a long idle gap")
    builder.pause(6000)


def case_config_between(builder, rng, base):
    builder.configure()
    for number in range(3):
        builder.event(base + number, ring_hits(rng, minimum=2))

    builder.comment("new threshold, cut, head shift and head weights while the frames above are in flight")
    builder.packet(stream.CONTROL_TARGET, 0, [0xFFFFFFFF_FFFFFF28, 0x12345678_9ABC0300])
    shifts = list(builder.shifts)
    shifts[4] += 1
    builder.packet(stream.DESCRIPTOR_TARGET, 4, [shifts[4] | 0xFFE0])
    head = [matrix.copy() for matrix in builder.weights]
    head[4] = head[4][np.r_[4:28, 0:4]]
    words = network.pack_weights(head)
    first = 12 * network.LAYERS[4]["base"] // 8
    builder.packet(stream.WEIGHT_TARGET, first, words[first:], companion=stream.end_word())
    for number in range(3, 6):
        builder.event(base + number, ring_hits(rng, minimum=2))

    builder.comment("writes past the end of the weight memory and the descriptor table are dropped")
    builder.word(stream.FILL)
    builder.packet(stream.WEIGHT_TARGET, 1020, [0x7F7F7F7F_7F7F7F7F] * 8)
    builder.packet(stream.DESCRIPTOR_TARGET, 3, [builder.shifts[3], builder.shifts[4], 0, 0])
    builder.packet(stream.CONTROL_TARGET, 1, [1536, 0, 0])
    for number in range(6, 9):
        builder.event(base + number, ring_hits(rng, minimum=2))


def case_protocol_errors(builder, rng, base):
    builder.configure(tot_cut=8)
    reserved = [(kind << 29) | 0x1234 for kind in (5, 6, 7)]

    builder.comment("between events: hit, end, three reserved words, target 3 header with payload, fills")
    builder.hits([(10, 10, 50)])
    builder.word(stream.end_word())
    for word in reserved:
        builder.word(word)
    builder.align()
    builder.header(3, 5, 2)
    builder.payload([stream.end_word() | (stream.start_word(0x55) << 32), reserved[0] | (reserved[1] << 32)])
    builder.word(stream.FILL)
    builder.word(stream.FILL)
    builder.event(base, ring_hits(rng, ring_count=2))

    builder.comment("inside an event: start, lower rows, config header, reserved word, rows under the cut")
    hits = ring_hits(rng, ring_count=3)
    middle = len(hits) // 2
    row = max(int(hits[middle - 1][0]), 1)
    builder.start(base + 1)
    builder.hits(hits[:middle])
    builder.start(0xABCDEF)
    builder.hits([(row - 1, 7, 99)])
    builder.word(reserved[2])
    builder.align()
    builder.header(stream.CONTROL_TARGET, 0, 0, companion=reserved[0])
    builder.hits([(row, 9, 3), (row - 1, 11, 2), (row + 1, 13, 1), (row, 15, 200)])
    builder.hits([hit for hit in hits[middle:] if hit[0] > row])
    builder.end()
    builder.hits([(127, 127, 255)])

    builder.comment("a valid header with a reserved word 1, which is ignored")
    builder.align()
    builder.header(stream.DESCRIPTOR_TARGET, 0, 1, companion=reserved[1])
    builder.payload([builder.shifts[0]])
    builder.event(base + 2, ring_hits(rng, ring_count=1))

    builder.comment("three hundred reserved words saturate the count at 255")
    for index in range(300):
        builder.word(reserved[index % 3])
    builder.event(base + 3, ring_hits(rng, ring_count=2))
    builder.comment("a start word resets the row order check")
    builder.event(base + 4, ring_hits(rng, ring_count=2))
    builder.event(base + 5, [(0, 0, 100)])


def case_reset(builder, rng, base):
    builder.configure(tot_cut=6)
    builder.event(base, ring_hits(rng, ring_count=3))
    builder.event(base + 1, ring_hits(rng, ring_count=2))
    builder.word(0xE0000000)
    builder.word(0xE0000000)
    builder.pause(5500)

    builder.comment("reset in mid-event, right after a beat of two hits; both frames above are out")
    hits = ring_hits(rng, ring_count=3)
    middle = 2 * (len(hits) // 4) + 1
    builder.start(base + 2)
    builder.hits(hits[:middle])
    builder.reset(0, 4)
    builder.comment("the rest of the interrupted event arrives first, as hits and an end word outside an event")
    builder.hits(hits[middle:middle + 3])
    builder.word(stream.end_word())
    builder.comment("descriptors again; weights are kept, control registers keep their reset values")
    builder.packet(stream.DESCRIPTOR_TARGET, 0, list(builder.shifts))
    builder.event(base + 3, ring_hits(rng, ring_count=3))
    builder.pause(5200)

    builder.packet(stream.CONTROL_TARGET, 0, [6, builder.conf_threshold])
    builder.event(base + 4, ring_hits(rng, ring_count=2))
    builder.event(base + 5, ring_hits(rng, ring_count=4))
    builder.comment("reset with both frames above in flight; they are discarded")
    builder.reset(100, 3)

    builder.comment("first access after reset is an event, computed with reset descriptors (all shifts 0)")
    builder.event(base + 6, ring_hits(rng, ring_count=2))
    builder.configure(weights=False, tot_cut=6)
    builder.event(base + 7, ring_hits(rng, ring_count=3))
    builder.pause(5200)
    builder.comment("reset after every frame is out, then traffic at once")
    builder.reset(20, 10)
    builder.configure(weights=False)
    builder.event(base + 8, ring_hits(rng, ring_count=2))
    builder.event(base + 9, ring_hits(rng, ring_count=1))


def case_long_events(builder, rng, base):
    builder.configure(tot_cut=12)
    for number in range(5):
        hits = ring_hits(rng, ring_count=int(rng.integers(4, 8)), density=3.0, noise=0.0)
        builder.comment(f"event {number}: 3,598 hits, 1,800 beats")
        builder.event(base + number, exactly(rng, hits, 3598))


def hit_at(row, column):
    return stream.hit_word(row, column, 200)


def case_hit_count(builder, rng, base):
    builder.backpressure()
    builder.configure()
    reserved = [(kind << 29) | (0x40 << 16) | (0x40 << 8) | 0xC8 for kind in (5, 6, 7)]

    builder.comment("event 0: hits outside the event before its start and after its end, late hits in both words")
    hits = ring_hits(rng, ring_count=2)
    middle = len(hits) // 2
    row = max(int(hits[middle - 1][0]), 1)
    builder.align()
    builder.hits([(0, 3, 80)])
    builder.start(base)
    builder.hits(hits[:middle])
    builder.hits([(row - 1, 20, 90), (0, 21, 90), (row, 22, 90), (row - 1, 23, 90), (row, 24, 90)])
    builder.hits([hit for hit in hits[middle:] if hit[0] >= row])
    builder.align()
    builder.end()
    builder.hits([(127, 127, 200)])

    builder.comment("event 1: a hit in word 1 of the start beat, a second start word, reserved words and fills")
    hits = ring_hits(rng, ring_count=3)
    middle = len(hits) // 2
    row = max(int(hits[middle - 1][0]), 1)
    builder.align()
    builder.start(base + 1)
    builder.hits(hits[:middle])
    builder.comment("the second start word leaves the row order check alone, so the next hit is late")
    builder.start(0x5A5A01)
    builder.hits([(row - 1, 30, 120)])
    builder.word(reserved[0])
    builder.word(reserved[1])
    builder.hits([(row, 31, 120)])
    builder.word(reserved[2])
    builder.word(stream.FILL)
    builder.word(stream.FILL)
    builder.hits([hit for hit in hits[middle:] if hit[0] >= row])
    builder.align()
    builder.comment("the end word in word 1 after a hit in word 0")
    builder.hits([(127, 0, 60)])
    builder.end()

    # payload beats that would add hits, close the event or open another one
    # if they were decoded as words
    payload = [
        hit_at(127, 1) | (hit_at(127, 2) << 32),
        stream.start_word(0x5A5A02) | (hit_at(127, 3) << 32),
        hit_at(127, 4) | (stream.end_word() << 32),
        stream.header_word(stream.CONTROL_TARGET, 0, 1) | (hit_at(127, 5) << 32),
        reserved[0] | (hit_at(127, 6) << 32),
        stream.FILL | (hit_at(127, 7) << 32),
        stream.end_word() | (stream.start_word(0x5A5A03) << 32),
        hit_at(127, 8) | (reserved[2] << 32),
    ]

    builder.comment("event 2: configuration headers inside the event, with payload beats of hit words and every type")
    hits = ring_hits(rng, ring_count=2)
    third = len(hits) // 3
    row = max(int(hits[2 * third - 1][0]), 1)
    builder.start(base + 2)
    builder.hits(hits[:third])
    builder.align()
    builder.comment("weight header in word 0; the hit in its word 1 is ignored")
    builder.packet(stream.WEIGHT_TARGET, 0, payload, companion=hit_at(int(hits[third][0]), 40))
    builder.hits(hits[third:2 * third])
    builder.align()
    builder.comment("control header in word 1 after a hit, then a header of target 3 with a hit as word 1")
    builder.hits([(row, 41, 200)])
    builder.header(stream.CONTROL_TARGET, 0, 3)
    builder.payload(payload[:3])
    builder.header(3, 0, 5, companion=hit_at(row, 42))
    builder.payload(payload[3:])
    builder.comment("descriptor header of length 0 in word 1 after a hit")
    builder.hits([(row, 43, 200)])
    builder.header(stream.DESCRIPTOR_TARGET, 0, 0)
    builder.hits([hit for hit in hits[2 * third:] if hit[0] >= row])
    builder.end()

    builder.comment("tot_cut 100 from here on, written between events")
    builder.align()
    builder.packet(stream.CONTROL_TARGET, 0, [100, builder.conf_threshold])

    builder.comment("event 3: hits under the cut are counted and still take part in the row order check")
    hits = ring_hits(rng, ring_count=3)
    middle = len(hits) // 2
    row = int(hits[middle - 1][0])
    builder.start(base + 3)
    builder.hits(hits[:middle])
    builder.hits([(row + 1, 50, 0), (row + 1, 51, 100), (row, 52, 255), (row + 1, 53, 101), (row + 1, 53, 99)])
    builder.hits([hit for hit in hits[middle:] if hit[0] > row])
    builder.end()

    builder.comment("event 4: one pixel hit 41 times, twice in most beats, above and under the cut")
    builder.start(base + 4)
    builder.hits([(77, 33, 150 if index % 3 else 40) for index in range(41)])
    builder.end()

    builder.comment("event 5: start and end in one beat, no hit")
    builder.align()
    builder.start(base + 5)
    builder.end()

    builder.comment("event 6: two hits among late hits, one under the cut, and a late hit in the end beat")
    builder.start(base + 6)
    builder.hits([(90, 64, 200), (80, 64, 200), (90, 65, 5), (10, 64, 200)])
    builder.end()

    builder.comment("event 7: 65,534 hits, repeated pixels in non-decreasing rows")
    builder.align()
    builder.start(base + 7)
    builder.hits([(16, 16, 200)])
    builder.repeat(32766, hit_at(16, 16), hit_at(16, 17))
    builder.hits([(40, 50, 200)])
    builder.end()

    builder.comment("event 8: 65,535 hits and 1,000 late ones, the last two in one beat from 65,533")
    builder.align()
    builder.start(base + 8)
    builder.hits([(20, 20, 200)])
    builder.repeat(32266, hit_at(20, 20), hit_at(20, 21))
    builder.repeat(1000, hit_at(70, 70), hit_at(69, 0))
    builder.hits([(70, 71, 200), (100, 100, 200)])
    builder.end()

    builder.comment("event 9: 69,537 hits saturate at 65,535; the beat from 65,534 adds two")
    builder.align()
    builder.start(base + 9)
    builder.word(stream.FILL)
    builder.repeat(32767, hit_at(8, 8), hit_at(8, 9))
    builder.hits([(30, 30, 200), (30, 31, 200)])
    builder.repeat(2000, hit_at(60, 60), hit_at(60, 61))
    builder.hits([(120, 5, 200)])
    builder.end()

    builder.comment("event 10: the count starts again from zero")
    builder.event(base + 10, [(5, 5, 200), (5, 6, 200), (6, 6, 200)])

    builder.comment("event 11: rows 10, 5, 7 and 10; a late hit leaves the row check at 10, so row 7 is late too")
    builder.align()
    builder.start(base + 11)
    builder.hits([(10, 1, 200), (5, 2, 200), (7, 3, 200), (10, 4, 200)])
    builder.end()

    builder.comment("event 12: a late row 6 in word 1, then rows 8 and 9 between it and row 10 in the next beat")
    builder.align()
    builder.start(base + 12)
    builder.hits([(10, 1, 200), (10, 2, 200), (6, 3, 200), (8, 4, 200), (9, 5, 200), (12, 6, 200)])
    builder.end()

    builder.comment("event 13: each of the 16,384 pixels once, in row order")
    builder.align()
    builder.start(base + 13)
    builder.word(stream.FILL)
    builder.hits([(row, column, 200) for row in range(128) for column in range(128)])
    builder.end()

    builder.comment("event 14: 65,534 hits on one pixel, then {hit, end} reaches 65,535 through the bypass")
    builder.align()
    builder.start(base + 14)
    builder.word(stream.FILL)
    builder.repeat(32767, hit_at(0, 0), hit_at(0, 0))
    builder.hits([(0, 1, 200)])
    builder.end()

    builder.comment("event 15: empty, with fills and reserved words between its start and end words")
    builder.align()
    builder.start(base + 15)
    builder.word(stream.FILL)
    builder.word(reserved[0])
    builder.word(stream.FILL)
    builder.word(reserved[1])
    builder.word(reserved[2])
    builder.word(stream.FILL)
    builder.end()

    # the event cut short keeps the input busy until every earlier frame has
    # left, even after thousands of cycles of east back-pressure
    builder.comment("an event of 40,000 hits is cut short by a reset and sends no frame")
    builder.align()
    builder.start(base + 0x100)
    builder.word(stream.FILL)
    builder.repeat(20000, hit_at(64, 64), hit_at(64, 65))
    builder.reset(0, 8)

    builder.comment("event 16: the first event after the reset is empty")
    builder.start(base + 16)
    builder.end()

    builder.comment("event 17: a start and a hit, then a hit and the end")
    builder.event(base + 17, [(3, 3, 200), (4, 4, 200)])



def full_tile_row(tile_row, row_offset=0):
    return [(8 * tile_row + row_offset, 8 * tile + (tile * 5) % 8, 200) for tile in range(16)]


def case_shift_return(builder, rng, base):
    builder.configure(conf_threshold=0)
    builder.comment("every candidate is a ring, so each frame carries all 28 head outputs")
    builder.event(base, ring_hits(rng, ring_count=4))

    # each list of shifts crosses 8 in both directions between adjacent layers
    settings = [
        ("layer 1 at 8 after the earlier 3 and the head at 0, layer 2 back at 1", [8, 1, 6, 4, 0]),
        ("layer 2 at 8 after 3, layer 3 back at 4", [3, 8, 4, 4, 0]),
        ("layer 3 at 8 after 6, layer 4 back at 2", [3, 6, 8, 2, 0]),
        ("layers 2 and 4 at 9 and 8 after 3, layer 3 and the head back at 3 and 0", [3, 9, 3, 8, 0]),
        ("the head at 8 after layer 4 at 4, layer 1 back at 3 in the next event", [3, 6, 6, 4, 8]),
    ]
    number = 1
    for text, shifts in settings:
        builder.comment(f"shifts {' '.join(map(str, shifts))}: {text}")
        builder.packet(stream.DESCRIPTOR_TARGET, 0, shifts)
        for ring_count in (3, 6):
            builder.event(base + number, ring_hits(rng, ring_count=ring_count))
            number += 1

    builder.comment("trained shifts again, layer 1 at 3 after the head at 8")
    builder.packet(stream.DESCRIPTOR_TARGET, 0, list(builder.shifts))
    builder.event(base + number, ring_hits(rng, ring_count=5))


def stalled_beats(rng, row):
    # three beats of two hits each in different tiles of one pixel row, so
    # that a lost or doubled beat changes the tile masks
    columns = np.sort(rng.choice(128, 6, replace=False))
    return [(row, int(column), 200) for column in columns]


def case_input_stall(builder, rng, base):
    builder.configure(conf_threshold=0)

    builder.comment("word 1 waits for a tile-row accumulator while tile row 0 flushes 16 tiles, beats A, B and C right behind")
    builder.start(base)
    builder.align()
    builder.hits(full_tile_row(0))
    builder.hits([(8, 9, 200), (16, 17, 200)])
    builder.hits(stalled_beats(rng, 16))
    builder.hits([hit for hit in ring_hits(rng, ring_count=2) if hit[0] >= 17])
    builder.end()

    builder.comment("word 0 waits while tile row 2 flushes 16 tiles, beats A, B and C right behind")
    builder.align()
    builder.start(base + 1)
    builder.word(stream.FILL)
    builder.hits(full_tile_row(2, 3))
    builder.hits([(24, 100, 200)])
    builder.word(stream.FILL)
    builder.hits([(32, 4, 200), (32, 12, 200)])
    builder.hits(stalled_beats(rng, 33))
    builder.hits([hit for hit in ring_hits(rng, ring_count=3) if hit[0] >= 34])
    builder.end()

    builder.comment("an event that ends on two full tile rows, the next event's beats A, B and C right after its end word")
    builder.comment("the pause frees the tile store of the next event before it starts")
    builder.pause(3000)
    builder.start(base + 2)
    builder.word(stream.FILL)
    builder.hits([hit for hit in ring_hits(rng, ring_count=2) if hit[0] < 112])
    builder.hits(full_tile_row(14, 7))
    builder.hits(full_tile_row(15, 2))
    builder.end()
    builder.align()
    builder.start(base + 3)
    builder.hits(stalled_beats(rng, 0)[:5])
    builder.hits([hit for hit in ring_hits(rng, ring_count=4) if hit[0] >= 1])
    builder.end()


def case_end_after_rings(builder, rng, base):
    builder.configure(conf_threshold=0)
    builder.comment("every candidate is a ring, so each ring event sends a frame of eight words")
    builder.comment("each ring event waits until the array has room, so that only the pause after its end word holds the next beats")
    number = 0
    for ring_count in (7, 5, 7):
        builder.comment("end word in word 1, then a start beat and an end beat offered at once")
        builder.pause(4000)
        builder.start(base + number)
        builder.hits(ring_hits(rng, ring_count=ring_count))
        if builder.aligned():
            builder.word(stream.FILL)
        builder.end()
        builder.start(base + number + 1)
        builder.align()
        builder.end()
        builder.align()
        number += 2

        builder.comment("end word in word 0, then a start beat and an end beat with the words in word 1")
        builder.pause(4000)
        builder.start(base + number)
        builder.hits(ring_hits(rng, ring_count=ring_count))
        builder.align()
        builder.end()
        builder.align()
        builder.word(stream.FILL)
        builder.start(base + number + 1)
        builder.word(stream.FILL)
        builder.end()
        number += 2


def case_empty_config(builder, rng, base):
    builder.configure()
    builder.event(base, ring_hits(rng, ring_count=3))

    builder.comment("weight header of length 0 in word 0 while a frame is in flight, then a start beat and an end beat")
    builder.align()
    builder.header(stream.WEIGHT_TARGET, 0, 0)
    builder.start(base + 1)
    builder.align()
    builder.end()

    builder.comment("descriptor header of length 0 in word 1, then a start beat and an end beat")
    builder.align()
    builder.word(stream.FILL)
    builder.header(stream.DESCRIPTOR_TARGET, 0, 0)
    builder.start(base + 2)
    builder.align()
    builder.end()

    builder.comment("control header of length 0 in word 1 of a ring event's end beat, then a start beat and an end beat")
    builder.start(base + 3)
    builder.hits(ring_hits(rng, ring_count=2))
    builder.align()
    builder.end()
    builder.header(stream.CONTROL_TARGET, 0, 0)
    builder.start(base + 4)
    builder.align()
    builder.end()

    builder.comment("a ring event with the configuration unchanged")
    builder.event(base + 5, ring_hits(rng, ring_count=4))

def negated_bytes(word):
    return int.from_bytes(bytes((-byte) & 0xFF for byte in word.to_bytes(8, "little")), "little")


def interrupted_event(builder, rng, event_id):
    hits = ring_hits(rng, ring_count=4)
    builder.start(event_id)
    builder.hits(hits[:2 * (len(hits) // 4) + 1])


def case_reset_access(builder, rng, base):
    trained = network.pack_weights(builder.weights)[:4]
    negated = [negated_bytes(word) for word in trained]
    builder.configure()
    builder.event(base, ring_hits(rng, ring_count=3))
    builder.event(base + 1, ring_hits(rng, ring_count=4))

    builder.comment("reset in mid-event while the two events above are computed; their frames are discarded")
    interrupted_event(builder, rng, base + 2)
    builder.reset(0, 4)
    builder.comment("first beat after reset: a weight header whose payload negates the bytes of words 0 to 3,")
    builder.comment("then an event at once, computed with reset descriptors")
    builder.packet(stream.WEIGHT_TARGET, 0, negated)
    builder.event(base + 3, ring_hits(rng, ring_count=2))
    builder.configure(weights=False)
    builder.event(base + 4, ring_hits(rng, ring_count=3))
    builder.event(base + 5, ring_hits(rng, ring_count=5))
    builder.pause(5200)

    builder.event(base + 6, ring_hits(rng, ring_count=3))
    builder.event(base + 7, ring_hits(rng, ring_count=2))
    builder.comment("reset in mid-event while the two events above are computed")
    interrupted_event(builder, rng, base + 8)
    builder.reset(0, 6)
    builder.comment("first beat after reset: a start word and a hit, so that the tile store is written at once")
    builder.event(base + 9, ring_hits(rng, ring_count=2))
    builder.configure(weights=False)
    builder.event(base + 10, ring_hits(rng, ring_count=4))
    builder.pause(5200)

    builder.event(base + 11, ring_hits(rng, ring_count=2))
    builder.event(base + 12, ring_hits(rng, ring_count=3))
    builder.comment("reset in mid-event while the two events above are computed")
    interrupted_event(builder, rng, base + 13)
    builder.reset(0, 3)
    builder.comment("first beat after reset: a weight header that restores words 0 to 3, then an event at once")
    builder.packet(stream.WEIGHT_TARGET, 0, trained)
    builder.event(base + 14, ring_hits(rng, ring_count=3))
    builder.configure(weights=False)
    builder.event(base + 15, ring_hits(rng, ring_count=4))
    builder.event(base + 16, ring_hits(rng, ring_count=2))
    builder.pause(5200)

    builder.event(base + 17, ring_hits(rng, ring_count=4))
    builder.event(base + 18, ring_hits(rng, ring_count=1))
    builder.comment("reset in mid-event while the two events above are computed")
    interrupted_event(builder, rng, base + 19)
    builder.reset(0, 5)
    builder.comment("first beat after reset: a start word and a hit again")
    builder.event(base + 20, ring_hits(rng, ring_count=3))
    builder.configure(weights=False)
    builder.event(base + 21, ring_hits(rng, ring_count=5))


def head_packet(builder, head):
    words = network.pack_weights(list(builder.weights[:4]) + [head])
    first = 12 * network.LAYERS[4]["base"] // 8
    builder.packet(stream.WEIGHT_TARGET, first, words[first:])


def confidences(builder, head, hits):
    weights = list(builder.weights[:4]) + [head]
    inputs = events.layer1_inputs(np.asarray(hits))
    return network.forward(weights, builder.shifts, inputs[None])[0, 0::4]


def chosen_event(builder, rng, head, wanted):
    while True:
        hits = ring_hits(rng, ring_count=int(rng.integers(1, 8)))
        if wanted(confidences(builder, head, hits)):
            return hits


def case_high_confidence(builder, rng, base):
    builder.configure()
    upper = 1 << 15

    builder.comment("each candidate's confidence row holds one weight on all 24 layer-4 outputs, 72, 127, 40, 96, 127, 56")
    builder.comment("and 88 for candidates 0 to 6, so candidates 1 and 4 tie and the largest confidences saturate")
    level = builder.weights[4].copy()
    level[0::4] = np.array(CONFIDENCE_WEIGHTS)[:, None]
    head_packet(builder, level)
    number = 0
    for saturated in (0, 2, 4):
        builder.comment(f"{saturated} confidences at 65,535 and at least two more at 32,768 or above")
        hits = chosen_event(builder, rng, level, lambda values: (values == 65535).sum() == saturated
                            and ((values >= upper) & (values < 65535)).sum() >= 2)
        builder.event(base + number, hits)
        number += 1

    builder.comment("trained confidence rows times 12, saturated to INT8, so that the order follows the event")
    scaled = builder.weights[4].copy()
    scaled[0::4] = np.clip(12 * scaled[0::4], -128, 127)
    head_packet(builder, scaled)
    for _ in range(3):
        builder.comment("at least two rings at 32,768 or above, and one below")
        hits = chosen_event(builder, rng, scaled, lambda values: (values >= upper).sum() >= 2
                            and ((values >= builder.conf_threshold) & (values < upper)).any())
        builder.event(base + number, hits)
        number += 1

    builder.comment("equal weights again, with thresholds of 32,768 and 65,535")
    head_packet(builder, level)
    for threshold in (upper, 65535):
        builder.packet(stream.CONTROL_TARGET, 1, [threshold])
        hits = chosen_event(builder, rng, level, lambda values: (values >= threshold).sum() >= 2
                            and ((values < threshold) & (values >= upper // 2)).any())
        builder.event(base + number, hits)
        number += 1


CASES = [
    ("workload", case_workload,
     ["Sustained stream at full input rate of twelve ring events with a few hundred hits each."]),
    ("short_empty", case_short_empty,
     ["Short and empty events right after ring events, end words as close as admission allows."]),
    ("sparse", case_sparse,
     ["One hit per tile at full rate, events that start right after another ends,",
      "and tile rows with a single hit in word 0 followed by a hit two tile rows further in word 1."]),
    ("config_in_event", case_config_in_event,
     ["Configuration headers inside events, with payload words that carry every type code."]),
    ("backpressure", case_backpressure,
     ["Ring events at full rate for random east back-pressure; every word must arrive exactly once."]),
    ("idle_gap", case_idle_gap,
     ["An idle start after reset, an event after a long idle gap, and a long idle gap after the last event."]),
    ("config_between", case_config_between,
     ["Configuration between events while earlier frames are in flight."]),
    ("protocol_errors", case_protocol_errors,
     ["Every protocol error kind, with the counts checked in the frame headers."]),
    ("reset", case_reset,
     ["Resets in mid-event, with frames in flight, and after every frame is out."]),
    ("long_events", case_long_events,
     ["Events of 1,800 beats back to back at full rate."]),
    ("hit_count", case_hit_count,
     ["Hit counts of events with protocol errors among their hits, of an event that hits every pixel once,",
      "of events of up to 69,537 hits and of empty events, with a reset and random east back-pressure."]),
    ("shift_return", case_shift_return,
     ["Layer shifts of 8 or more right after shifts below 8 and back, at every layer change and between events."]),
    ("input_stall", case_input_stall,
     ["Three beats offered back to back while a word waits for a tile-row accumulator, in word 1, in word 0",
      "and at the start of an event that follows the flush of two full tile rows."]),
    ("end_after_rings", case_end_after_rings,
     ["Empty events of a start beat and an end beat right after events with seven rings."]),
    ("empty_config", case_empty_config,
     ["Configuration headers of length 0, each followed by a start beat and an end beat."]),
    ("reset_access", case_reset_access,
     ["Four resets in mid-event while earlier events are computed, each followed at once by a memory access:",
      "a weight write and then an event, or an event whose first beat holds a hit."]),
    ("high_confidence", case_high_confidence,
     ["Confidences of 32,768 and above, equal and saturated confidences, and thresholds of 32,768 and 65,535,",
      "with the head's confidence weights raised."]),
]


def build(index, function, weights, shifts, conf_threshold):
    builder = Builder(weights, shifts, conf_threshold)
    rng = np.random.default_rng([CASE_SEED, index])
    function(builder, rng, (index + 1) << 16)
    builder.align()
    return builder.commands


def main():
    parser = argparse.ArgumentParser(description="write the test cases and check them against the model")
    parser.add_argument("--directory", default=DEFAULT_DIRECTORY)
    parser.add_argument("--parameters", default=PARAMETERS)
    arguments = parser.parse_args()

    weights, shifts, parameters = network.load_parameters(arguments.parameters)
    os.makedirs(arguments.directory, exist_ok=True)
    failed = False
    for index, (name, function, description) in enumerate(CASES):
        commands = build(index, function, weights, shifts, parameters["conf_threshold"])
        expected = casefile.run(commands)
        input_path = os.path.join(arguments.directory, name + ".in")
        output_path = os.path.join(arguments.directory, name + ".out")
        with open(input_path, "w") as handle:
            handle.write(casefile.format_input(commands, description))
        with open(output_path, "w") as handle:
            handle.write(casefile.format_output(expected, description))

        # read back what was written and run it again
        reread = casefile.parse_input(input_path)
        events = casefile.run(reread)
        if casefile.expected_words(events) != casefile.parse_output(output_path):
            print(f"{name}: frames of the written case differ from its .out", file=sys.stderr)
            failed = True
        print(casefile.summary(name, reread, events))
    if failed:
        raise SystemExit(1)


if __name__ == "__main__":
    main()
