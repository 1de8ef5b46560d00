from dataclasses import dataclass, field

import network

FILL, HIT, START, END, HEADER = 0, 1, 2, 3, 4
WEIGHT_TARGET, DESCRIPTOR_TARGET, CONTROL_TARGET = 0, 1, 2
TARGET_ENTRIES = {WEIGHT_TARGET: network.WEIGHT_WORDS, DESCRIPTOR_TARGET: 5, CONTROL_TARGET: 2}
HIT_COUNT_LIMIT = 0xFFFF


def hit_word(row, column, tot):
    return (HIT << 29) | (row << 16) | (column << 8) | tot


def start_word(event_id):
    return (START << 29) | event_id


def end_word():
    return END << 29


def header_word(target, address, length):
    return (HEADER << 29) | (target << 26) | (address << 16) | length


@dataclass
class Result:
    event_id: int
    errors: int
    hits: int
    rings: list
    words: list
    head: list = field(repr=False)


class Block:
    def __init__(self):
        self.weight_memory = [0] * network.WEIGHT_WORDS
        self.weights = None
        self.reset()

    def reset(self):
        self.shifts = [0] * 5
        self.tot_cut = 0
        self.conf_threshold = 256
        self.in_event = False
        self.event_id = 0
        self.last_row = 0
        self.hits = 0
        self.masks = [0] * network.TILES
        self.errors = 0
        self.payload_left = 0
        self.payload_target = None
        self.payload_entry = 0

    def beat(self, value):
        # a header waits until every earlier frame has been sent, so writing its
        # payload at once in stream order gives the same frames
        if self.payload_left:
            self.payload_left -= 1
            if self.payload_target is not None:
                self.write(self.payload_target, self.payload_entry, value)
            self.payload_entry += 1
            return [("payload", self.payload_target is not None)]

        actions = []
        for word in (value & 0xFFFFFFFF, value >> 32):
            kind = word >> 29
            if kind == HEADER:
                actions.extend(self.header(word))
                break
            actions.extend(self.word(kind, word))
        return actions

    def word(self, kind, word):
        if kind == FILL:
            return []

        if kind == HIT:
            row = (word >> 16) & 0x7F
            column = (word >> 8) & 0x7F
            tot = word & 0xFF
            if not self.in_event or row < self.last_row:
                return self.error()
            self.last_row = row
            self.hits = min(self.hits + 1, HIT_COUNT_LIMIT)
            if tot <= self.tot_cut:
                return []
            tile = 16 * (row // 8) + column // 8
            self.masks[tile] |= 1 << (8 * (row % 8) + column % 8)
            return [("hit", row // 8, tile)]

        if kind == START:
            if self.in_event:
                return self.error()
            self.in_event = True
            self.event_id = word & 0xFFFFFF
            self.last_row = 0
            self.hits = 0
            self.masks = [0] * network.TILES
            return [("start",)]

        if kind == END:
            if not self.in_event:
                return self.error()
            self.in_event = False
            result = self.compute()
            self.errors = 0
            return [("end", result)]

        return self.error()

    def header(self, word):
        target = (word >> 26) & 3
        self.payload_left = word & 0x7FF
        self.payload_entry = (word >> 16) & 0x3FF
        if self.in_event or target not in TARGET_ENTRIES:
            self.payload_target = None
            return self.error()
        self.payload_target = target
        return [("header",)]

    def error(self):
        self.errors = min(self.errors + 1, 255)
        return []

    def write(self, target, entry, value):
        if entry >= TARGET_ENTRIES[target]:
            return
        if target == WEIGHT_TARGET:
            self.weight_memory[entry] = value
            self.weights = None
        elif target == DESCRIPTOR_TARGET:
            self.shifts[entry] = value & 0x1F
        elif entry == 0:
            self.tot_cut = value & 0xFF
        else:
            self.conf_threshold = value & 0xFFFF

    def compute(self):
        if self.weights is None:
            self.weights = network.unpack_weights(self.weight_memory)
        inputs = network.layer1_inputs(self.masks)
        head = network.forward(self.weights, self.shifts, inputs[None])[0]
        rings = network.select_rings(head, self.conf_threshold)
        words = network.frame_words(self.event_id, self.errors, self.hits, rings)
        return Result(self.event_id, self.errors, self.hits, rings, words, [int(value) for value in head])
