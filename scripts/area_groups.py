#!/usr/bin/env python3
"""Register groups and duplicate registers from the cell table of area_by_kind.tcl."""

import argparse
import collections
import sys

COLUMNS = ["name", "master", "area", "kind", "unit", "group", "owner", "gate", "hold_cells", "reset", "signature"]
REGISTER_KINDS = {"scan_flop", "flop"}


def read_cells(path):
    cells = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            sys.exit(f"FAIL  {path}: header {header} is not {COLUMNS}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                sys.exit(f"FAIL  {path}:{number}: {len(fields)} fields, not {len(COLUMNS)}")
            cell = dict(zip(COLUMNS, fields))
            try:
                cell["area"] = float(cell["area"])
            except ValueError:
                sys.exit(f"FAIL  {path}:{number}: area {cell['area']!r}")
            cells.append(cell)
    if not cells:
        sys.exit(f"FAIL  {path}: no cells")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cells", help="cell table written by area_by_kind.tcl (AREA_CELLS)")
    parser.add_argument("--top", type=int, default=40, help="register groups listed")
    arguments = parser.parse_args()
    cells = read_cells(arguments.cells)

    # each register with the hold cells and reset tie cells that serve it alone
    registers = {cell["name"]: cell for cell in cells if cell["kind"] in REGISTER_KINDS}
    attached = collections.defaultdict(lambda: {"hold_mux": [0, 0.0], "tie_reset": [0, 0.0]})
    for cell in cells:
        if cell["kind"] in ("hold_mux", "tie_reset"):
            if cell["owner"] not in registers:
                sys.exit(f"FAIL  {cell['name']}: {cell['kind']} of {cell['owner']}, which is no register")
            entry = attached[cell["owner"]][cell["kind"]]
            entry[0] += 1
            entry[1] += cell["area"]

    def register_total(name):
        extra = attached[name]
        return registers[name]["area"] + extra["hold_mux"][1] + extra["tie_reset"][1]

    groups = collections.defaultdict(lambda: [0, 0.0, 0, 0.0, 0, 0.0])
    for name, register in registers.items():
        row = groups[register["group"]]
        row[0] += 1
        row[1] += register["area"]
        row[2] += attached[name]["hold_mux"][0]
        row[3] += attached[name]["hold_mux"][1]
        row[4] += attached[name]["tie_reset"][0]
        row[5] += attached[name]["tie_reset"][1]

    print(f"{'register group':<52} {'regs':>6} {'reg um2':>10} {'hold':>6} {'hold um2':>9} "
          f"{'ties':>6} {'tie um2':>8} {'total um2':>10}")
    ranked = sorted(groups.items(), key=lambda item: -(item[1][1] + item[1][3] + item[1][5]))
    for group, row in ranked[:arguments.top]:
        print(f"{group:<52} {row[0]:>6} {row[1]:>10.1f} {row[2]:>6} {row[3]:>9.1f} "
              f"{row[4]:>6} {row[5]:>8.1f} {row[1] + row[3] + row[5]:>10.1f}")
    totals = [sum(row[index] for row in groups.values()) for index in range(6)]
    print(f"{'all ' + str(len(groups)) + ' groups':<52} {totals[0]:>6} {totals[1]:>10.1f} {totals[2]:>6} "
          f"{totals[3]:>9.1f} {totals[4]:>6} {totals[5]:>8.1f} {totals[1] + totals[3] + totals[5]:>10.1f}")
    print()

    # registers with the same clock branch, reset and data inputs hold the
    # same value; all but the first of each set are duplicates
    sets = collections.defaultdict(list)
    for name in sorted(registers):
        signature = registers[name]["signature"]
        if signature not in ("", "-"):
            sets[signature].append(name)
    duplicates = collections.defaultdict(lambda: [0, 0.0, set()])
    for names in sets.values():
        for name in names[1:]:
            row = duplicates[registers[name]["group"]]
            row[0] += 1
            row[1] += register_total(name)
            row[2].update(registers[other]["group"] for other in names if registers[other]["group"] != registers[name]["group"])
    print(f"{'duplicate registers by group':<52} {'regs':>6} {'um2':>10}  also in")
    for group, row in sorted(duplicates.items(), key=lambda item: -item[1][1]):
        print(f"{group:<52} {row[0]:>6} {row[1]:>10.1f}  {' '.join(sorted(row[2])) or '-'}")
    print(f"{'all duplicates':<52} {sum(row[0] for row in duplicates.values()):>6} "
          f"{sum(row[1] for row in duplicates.values()):>10.1f}")


if __name__ == "__main__":
    main()
