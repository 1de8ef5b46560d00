#!/usr/bin/env python3
import argparse
import re
import sys


def spoil_abstract(text, east_pin, layer_pin, layer):
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text, re.M)
    if not size:
        sys.exit("the abstract has no SIZE")
    width = float(size.group(1))
    done = set()

    # one pin from the west edge to the east edge, at the same height
    def move(block):
        def rect(match):
            x1, y1, x2, y2 = (float(value) for value in match.group(2, 3, 4, 5))
            return "%sRECT  %g %s %g %s ;" % (match.group(1), width - (x2 - x1), match.group(3), width, match.group(5))
        block, count = re.subn(r"^(\s*)RECT\s+(0)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", rect, block, flags=re.M)
        if count == 1:
            done.add("east")
        return block

    # another pin onto another layer, in place
    def relayer(block):
        block, count = re.subn(r"^(\s*)LAYER\s+\S+\s*;", r"\1LAYER %s ;" % layer, block, flags=re.M)
        if count == 1:
            done.add("layer")
        return block

    for pin, change in ((east_pin, move), (layer_pin, relayer)):
        pattern = re.compile(r"^(\s*PIN %s\n.*?^\s*END %s\n)" % (re.escape(pin), re.escape(pin)), re.M | re.S)
        text = pattern.sub(lambda match: change(match.group(1)), text, count=1)
    if done != {"east", "layer"}:
        sys.exit("the abstract's pins %s and %s were not both changed" % (east_pin, layer_pin))
    return text


def spoil_obstructions(text, cover, opening):
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text, re.M)
    obstruction = re.search(r"^[ \t]*OBS[ \t]*\n(.*?)^[ \t]*END[ \t]*\n", text, re.M | re.S)
    if not (size and obstruction):
        sys.exit("the abstract has no SIZE or OBS")
    lines = obstruction.group(1).splitlines(keepends=True)
    layers = {}
    layer = None
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            layers[layer] = []
        elif words[:1] == ["RECT"]:
            layers[layer].append(number)
    if cover not in layers or opening not in layers:
        sys.exit("the abstract has no obstructions on %s or %s" % (cover, opening))

    # one layer blocked over the whole die again, over its pins too
    first = layers[cover][0]
    indent = re.match(r"\s*", lines[first]).group(0)
    lines[first] = "%sRECT  0 0 %s %s ;\n" % (indent, size.group(1), size.group(2))
    dropped = set(layers[cover][1:])

    # the largest obstruction of another layer left out
    def area(number):
        x1, y1, x2, y2 = (float(value) for value in lines[number].split()[1:5])
        return (x2 - x1) * (y2 - y1)
    largest = max(layers[opening], key=area)
    dropped.add(largest)
    body = "".join(line for number, line in enumerate(lines) if number not in dropped)
    return text[:obstruction.start(1)] + body + text[obstruction.end(1):], lines[largest].split()[1:5]


def spoil_model(text, pin, edge, change):
    # the first value of the pin's setup table, at zero slew on clock and data
    pattern = re.compile(r'(pin\("%s"\)\s*\{.*?timing_type\s*:\s*setup_rising;.*?%s_constraint\([^)]*\)\s*\{\s*values\(")(-?[0-9.]+)'
                         % (re.escape(pin), edge), re.S)
    match = pattern.search(text)
    if not match or "pin(" in match.group(1)[1:]:
        sys.exit("no setup %s constraint for %s in the model" % (edge, pin))
    value = float(match.group(2)) + change
    return text[:match.start(2)] + "%.5f" % value + text[match.end(2):]


def spoil_limit(text, pin):
    pattern = re.compile(r'pin\("%s"\)\s*\{[^{]*?(\n\s*max_transition\s*:\s*[0-9.]+\s*;)' % re.escape(pin))
    match = pattern.search(text)
    if not match:
        sys.exit("no max_transition for %s in the model" % pin)
    return text[:match.start(1)] + text[match.end(1):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--abstract", nargs=2, metavar=("LEF", "SPOILED"))
    parser.add_argument("--east", default="in_valid")
    parser.add_argument("--layer", nargs=2, default=["out_valid", "Metal4"])
    parser.add_argument("--obstructions", nargs=2, metavar=("LEF", "SPOILED"))
    parser.add_argument("--cover", default="Metal3")
    parser.add_argument("--open", default="TopMetal1")
    parser.add_argument("--model", nargs=2, metavar=("LIBERTY", "SPOILED"))
    parser.add_argument("--setup", nargs=3, default=["in_valid", "rise", "0.2"], metavar=("PIN", "EDGE", "NS"))
    parser.add_argument("--limits", nargs=2, metavar=("LIBERTY", "SPOILED"))
    parser.add_argument("--unlimited", default="out_ready")
    arguments = parser.parse_args()

    if arguments.abstract:
        source, spoiled = arguments.abstract
        with open(source) as file:
            text = spoil_abstract(file.read(), arguments.east, *arguments.layer)
        with open(spoiled, "w") as file:
            file.write(text)
        print("spoiled abstract: %s on the east edge, %s on %s" % (arguments.east, *arguments.layer))
    if arguments.obstructions:
        source, spoiled = arguments.obstructions
        with open(source) as file:
            text, opened = spoil_obstructions(file.read(), arguments.cover, arguments.open)
        with open(spoiled, "w") as file:
            file.write(text)
        print("spoiled obstructions: %s over the whole die, %s open at %s" % (arguments.cover, arguments.open, " ".join(opened)))
    if arguments.model:
        source, spoiled = arguments.model
        pin, edge, change = arguments.setup
        with open(source) as file:
            text = spoil_model(file.read(), pin, edge, float(change))
        with open(spoiled, "w") as file:
            file.write(text)
        print("spoiled model: setup %s of %s %+g ns" % (edge, pin, float(change)))
    if arguments.limits:
        source, spoiled = arguments.limits
        with open(source) as file:
            text = spoil_limit(file.read(), arguments.unlimited)
        with open(spoiled, "w") as file:
            file.write(text)
        print("spoiled model: no max_transition on %s" % arguments.unlimited)


if __name__ == "__main__":
    main()
