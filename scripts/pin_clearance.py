#!/usr/bin/env python3
import argparse
import re
import sys

NUMBER = r"-?[0-9]+(?:\.[0-9]+)?"


def minimum_spacings(path):
    spacings = {}
    layer = None
    table = False
    with open(path) as file:
        for line in file:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
                table = False
            elif layer and words == ["END", layer]:
                layer = None
            elif layer and words[0] == "SPACING" and len(words) == 3 and words[2] == ";":
                spacings.setdefault(layer, []).append(float(words[1]))
            elif layer and words[0] == "SPACINGTABLE":
                table = True
            elif table and words[0] == "WIDTH":
                # the first row's first value holds at any width and run length
                spacings.setdefault(layer, []).append(float(words[2]))
                table = False
    return {name: min(values) for name, values in spacings.items()}


def read_abstract(text):
    units = re.search(r"^\s*DATABASE\s+MICRONS\s+([0-9]+)\s*;", text, re.M)
    size = re.search(r"^\s*SIZE\s+(%s)\s+BY\s+(%s)\s*;" % (NUMBER, NUMBER), text, re.M)
    obstruction = re.search(r"^([ \t]*)OBS[ \t]*\n(.*?)^[ \t]*END[ \t]*\n", text, re.M | re.S)
    if not (units and size and obstruction):
        sys.exit("the abstract has no database unit, SIZE or OBS")
    scale = int(units.group(1))

    def grid(value):
        return round(float(value) * scale)

    die = (0, 0, grid(size.group(1)), grid(size.group(2)))
    pins = {}
    for pin in re.finditer(r"^[ \t]*PIN[ \t]+(\S+)[ \t]*\n(.*?)^[ \t]*END[ \t]+\1[ \t]*\n", text, re.M | re.S):
        for port in re.finditer(r"^[ \t]*PORT[ \t]*\n(.*?)^[ \t]*END[ \t]*\n", pin.group(2), re.M | re.S):
            layer = None
            for line in port.group(1).splitlines():
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and len(words) == 3:
                    layer = words[1]
                elif words[0] == "RECT" and len(words) == 6 and layer:
                    pins.setdefault(layer, []).append(tuple(grid(value) for value in words[1:5]))
                else:
                    sys.exit("pin %s: line not read: %s" % (pin.group(1), line.strip()))
    blocked = {}
    layer = None
    for line in obstruction.group(2).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 3:
            layer = words[1]
            blocked.setdefault(layer, [])
        elif words[0] == "RECT" and len(words) == 6 and layer:
            blocked[layer].append(tuple(grid(value) for value in words[1:5]))
        else:
            sys.exit("OBS: line not read: %s" % line.strip())
    return scale, die, pins, blocked, obstruction


def subtract(areas, holes):
    # vertical slabs between every x edge, each cut into the y spans that the
    # areas cover and the holes leave, and equal neighbours joined
    edges = sorted({x for box in areas + holes for x in (box[0], box[2])})
    columns = []
    for left, right in zip(edges, edges[1:]):
        spans = []
        for start, end in sorted((box[1], box[3]) for box in areas if box[0] <= left and box[2] >= right):
            if spans and start <= spans[-1][1]:
                spans[-1] = (spans[-1][0], max(spans[-1][1], end))
            else:
                spans.append((start, end))
        for low, high in sorted((box[1], box[3]) for box in holes if box[0] <= left and box[2] >= right):
            kept = []
            for start, end in spans:
                if end <= low or start >= high:
                    kept.append((start, end))
                    continue
                if start < low:
                    kept.append((start, low))
                if end > high:
                    kept.append((high, end))
            spans = kept
        if columns and columns[-1][1] == left and columns[-1][2] == spans:
            columns[-1][1] = right
        else:
            columns.append([left, right, spans])
    return [(left, start, right, end) for left, right, spans in columns for start, end in spans]


def microns(value, scale):
    text = "%.*f" % (len(str(scale)) - 1, value / scale)
    return text.rstrip("0").rstrip(".") if "." in text else text


def transpose(boxes):
    return [(y1, x1, y2, x2) for x1, y1, x2, y2 in boxes]


def clear(areas, holes):
    # the fewer rectangles of vertical and horizontal slabs
    upright = subtract(areas, holes)
    lying = transpose(subtract(transpose(areas), transpose(holes)))
    return min(upright, lying, key=len)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True)
    parser.add_argument("abstract")
    parser.add_argument("output")
    arguments = parser.parse_args()

    spacings = minimum_spacings(arguments.tech)
    with open(arguments.abstract) as file:
        text = file.read()
    scale, die, pins, blocked, obstruction = read_abstract(text)

    # every pin shape grown by its layer's spacing, cut out of that layer's
    # obstructions and clipped to the die
    lines = []
    counts = []
    for layer, boxes in blocked.items():
        if layer in pins:
            if layer not in spacings:
                sys.exit("the technology LEF gives no spacing for %s" % layer)
            grow = round(spacings[layer] * scale)
            holes = [(max(x1 - grow, die[0]), max(y1 - grow, die[1]), min(x2 + grow, die[2]), min(y2 + grow, die[3]))
                     for x1, y1, x2, y2 in pins[layer]]
            holes = [box for box in holes if box[0] < box[2] and box[1] < box[3]]
            boxes = clear(boxes, holes)
        lines.append("%sLAYER %s ;" % (obstruction.group(1) + "  ", layer))
        for box in boxes:
            lines.append("%sRECT  %s ;" % (obstruction.group(1) + "   ", " ".join(microns(value, scale) for value in box)))
        counts.append("%s %d" % (layer, len(boxes)))
    body = "\n".join(lines) + "\n"
    text = text[:obstruction.start(2)] + body + text[obstruction.end(2):]
    with open(arguments.output, "w") as file:
        file.write(text)
    print("abstract obstructions: %s rectangles" % ", ".join(counts))


if __name__ == "__main__":
    main()
