import argparse
import math
from dataclasses import dataclass

import network

LATENCY = 4608
START_DELAY = 128
FRAME_TIME = 48
LAYER_OVERHEAD = 80
END_SPACING = 8
FRAME_SLOTS = 4
RESET_READY = 3

# schedule length S of the specification's table, by column count
SPECIFICATION_TABLE = {5: 2504, 6: 2216, 7: 2072, 8: 1848, 9: 1858, 10: 1808, 11: 1768, 12: 1768}


def layer_cycles(columns):
    return [
        layer["groups"] * math.ceil(layer["positions"] / columns) * max(layer["taps"], 2 * columns)
        for layer in network.LAYERS
    ]


def schedule_length(columns):
    return sum(layer_cycles(columns)) + len(network.LAYERS) * LAYER_OVERHEAD


def backlog_limit(columns):
    return LATENCY - schedule_length(columns) - FRAME_TIME


def store_hold(columns):
    return layer_cycles(columns)[0] + LAYER_OVERHEAD


@dataclass
class Admission:
    accept: int
    start: int
    release: int
    last: int


def admit(wishes, columns, frame_words=None, beats=None):
    # wishes[i] is the earliest edge for end word i, and beats[i] counts the
    # beats of event i from its start word to its end word. The east side is
    # taken as always ready.
    count = len(wishes)
    frame_words = frame_words or [1] * count
    beats = beats or [1] * count
    schedule = schedule_length(columns)
    limit = backlog_limit(columns)
    hold = store_hold(columns)

    admissions = []
    array_free = -math.inf
    store_free = [-math.inf, -math.inf]
    for index in range(count):
        first = -math.inf
        if admissions:
            first = admissions[-1].accept + END_SPACING
        first = max(first, array_free - limit)
        if index >= FRAME_SLOTS:
            first = max(first, admissions[index - FRAME_SLOTS].last + 2)
        first = max(first, store_free[index % 2])
        accept = int(max(wishes[index], first + beats[index] - 1))

        backlog = max(0, array_free - accept)
        start = int(accept + max(START_DELAY, backlog))
        array_free = start + schedule
        store_free[index % 2] = start + hold
        release = accept + LATENCY
        admissions.append(Admission(accept, start, release, release + frame_words[index] - 1))
    return admissions


def largest_interval(accepts):
    # spacings between end words that both follow the first four
    return max((accepts[index] - accepts[index - 1] for index in range(5, len(accepts))), default=None)


def sustained_interval(columns, events=16, beats=200):
    admissions = admit([0] * events, columns, beats=[beats] * events)
    return largest_interval([admission.accept for admission in admissions])


# in_ready comes from the admission rules and the two-beat input buffer. The
# design's registered in_ready can move each stall by a cycle or two, so these
# edges only place resets and estimate intervals.
class Timeline:
    def __init__(self, columns):
        self.schedule = schedule_length(columns)
        self.limit = backlog_limit(columns)
        self.hold = store_hold(columns)
        self.previous = -1
        self.clear(0)

    def clear(self, ready):
        self.ready = ready
        self.last_end = -math.inf
        self.array_free = -math.inf
        self.store_free = [-math.inf, -math.inf]
        self.events = 0
        self.pending = []
        self.done = []
        self.processed = -math.inf
        self.payload_next = -math.inf
        self.accumulator_busy = [-math.inf, -math.inf]
        self.accumulator = 0
        self.tile_row = None
        self.open_tiles = set()
        self.write_free = -math.inf

    def wait(self, cycles):
        self.previous += cycles

    def reset(self, idle, cycles):
        asserted = self.previous + 1 + idle
        self.previous = asserted + cycles
        self.clear(asserted + cycles + RESET_READY)
        return asserted

    def beat(self, idle, actions):
        edge = max(self.previous + 1 + idle, self.ready, self.last_end + END_SPACING)
        edge = max(edge, self.array_free - self.limit)
        if len(self.pending) >= FRAME_SLOTS:
            edge = max(edge, self.pending[-FRAME_SLOTS].last + 2)
        if len(self.done) == 2:
            edge = max(edge, self.done[0] + 1)
        edge = int(edge)
        self.previous = edge

        time = max(edge + 1, self.processed)
        admission = None
        for action in actions:
            kind = action[0]
            if kind == "payload":
                if action[1]:
                    time = max(time, self.payload_next)
                    self.payload_next = time + 1
            elif kind == "header":
                drained = max([frame.last for frame in self.pending], default=-math.inf)
                time = max(time, drained + 1)
                self.payload_next = time + 1
            elif kind == "start":
                time = max(time, self.store_free[self.events % 2])
                self.tile_row = None
                self.open_tiles = set()
            elif kind == "hit":
                time = self.hit(time, action[1], action[2])
            elif kind == "end":
                admission = self.end(edge, time, len(action[1].words))

        self.processed = time
        self.done = (self.done + [time])[-2:]
        return edge, admission

    def hit(self, time, tile_row, tile):
        if self.tile_row is None or tile_row > self.tile_row:
            if self.tile_row is not None:
                self.close(time)
                self.accumulator = 1 - self.accumulator
            time = max(time, self.accumulator_busy[self.accumulator])
            self.tile_row = tile_row
            self.open_tiles = set()
        self.open_tiles.add(tile)
        return time

    def close(self, time):
        begin = max(time, self.write_free)
        self.write_free = begin + len(self.open_tiles)
        self.accumulator_busy[self.accumulator] = self.write_free

    def end(self, edge, time, words):
        if self.tile_row is not None:
            self.close(time)
            self.accumulator = 1 - self.accumulator
        self.tile_row = None

        backlog = max(0, self.array_free - edge)
        start = int(edge + max(START_DELAY, backlog))
        self.array_free = start + self.schedule
        self.store_free[self.events % 2] = start + self.hold
        self.events += 1
        self.last_end = edge
        admission = Admission(edge, start, edge + LATENCY, edge + LATENCY + words - 1)
        self.pending = (self.pending + [admission])[-8:]
        return admission


def main():
    parser = argparse.ArgumentParser(description="schedule length and sustained event interval")
    parser.add_argument("--beats", type=int, default=200, help="beats per event of the sustained stream")
    arguments = parser.parse_args()

    print("columns  layers                          S     table  limit  interval")
    failed = False
    for columns in sorted(SPECIFICATION_TABLE):
        schedule = schedule_length(columns)
        table = SPECIFICATION_TABLE[columns]
        failed |= schedule != table
        cycles = " ".join(f"{value:5d}" for value in layer_cycles(columns))
        interval = sustained_interval(columns, beats=arguments.beats)
        print(f"{columns:7d}  {cycles}  {schedule:5d}  {table:5d}  {backlog_limit(columns):5d}  {interval:8d}")
    if failed:
        raise SystemExit("schedule length differs from the specification's table")


if __name__ == "__main__":
    main()
