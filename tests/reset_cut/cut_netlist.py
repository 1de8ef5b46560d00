#!/usr/bin/env python3
"""Copy a netlist with its registers renamed to the reset cut models.

Every master of the netlist is listed with its count. A master that the kit's
Verilog models build from a flip-flop or latch primitive is sequential and
must have a model named reset_cut_MASTER; the memory macros named with
--memory stay as they are, since the testbench watches their pins. Any other
master that the kit does not define fails the copy.
"""

import argparse
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^(\s*)([A-Za-z_][A-Za-z0-9_$]*)(\s+)(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)(\s*\()")
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)")
SEQUENTIAL_PRIMITIVE = re.compile(r"^\s*ihp_(dff|latch)\w*\s*\(", re.MULTILINE)
MODEL_PREFIX = "reset_cut_"


def kit_cells(path):
    cells = {}
    with open(path) as source:
        text = source.read()
    for body in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.MULTILINE | re.DOTALL):
        cells[body.group(1)] = bool(SEQUENTIAL_PRIMITIVE.search(body.group(2)))
    return cells


def model_names(path):
    names = set()
    with open(path) as source:
        for line in source:
            match = MODULE.match(line)
            if match and match.group(1).startswith(MODEL_PREFIX):
                names.add(match.group(1)[len(MODEL_PREFIX):])
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--kit", required=True, help="the kit's cell models")
    parser.add_argument("--models", required=True, help="the reset cut models")
    parser.add_argument("--memory", action="append", default=[], help="a memory macro kept as it is")
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    cells = kit_cells(arguments.kit)
    models = model_names(arguments.models)
    if not any(cells.values()) or not models:
        print(f"RESET CUT FAIL: no sequential cells in {arguments.kit} or no models in {arguments.models}")
        return 1

    with open(arguments.netlist) as source:
        lines = source.readlines()
    defined = {match.group(1) for match in map(MODULE.match, lines) if match}

    counts = {}
    for number, line in enumerate(lines):
        match = INSTANCE.match(line)
        if not match or match.group(2) in KEYWORDS or match.group(2) in defined:
            continue
        master = match.group(2)
        counts[master] = counts.get(master, 0) + 1
        if cells.get(master) and master in models:
            lines[number] = match.group(1) + MODEL_PREFIX + master + line[len(match.group(1)) + len(master):]

    failures = []
    renamed = 0
    for master in sorted(counts):
        if master in arguments.memory:
            kind = "memory, watched by the testbench"
        elif master not in cells:
            kind = "unknown"
            failures.append(f"{master} is neither a kit cell nor a listed memory")
        elif not cells[master]:
            kind = "combinational"
        elif master in models:
            kind = "sequential, renamed to " + MODEL_PREFIX + master
            renamed += counts[master]
        else:
            kind = "sequential, no model"
            failures.append(f"{master} is sequential and has no reset cut model")
        print(f"master {master:36s} {counts[master]:7d}  {kind}")

    print(f"{len(counts)} masters, {sum(counts.values())} instances, {renamed} registers renamed")
    if not counts or renamed == 0:
        failures.append(f"no registers found in {arguments.netlist}")
    for failure in failures:
        print("RESET CUT FAIL: " + failure)
    if failures:
        return 1

    with open(arguments.output, "w") as target:
        target.writelines(lines)
    return 0


if __name__ == "__main__":
    sys.exit(main())
