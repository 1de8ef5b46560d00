#!/usr/bin/env python3
import argparse
import collections
import re
import sys

import numpy


class Failure(Exception):
    pass


def read_table(path):
    cycles = None
    rows = []
    with open(path) as handle:
        header = None
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            if line.startswith("# cycles "):
                cycles = int(line.split()[2])
                continue
            fields = line.split("\t")
            if header is None:
                header = fields
                continue
            if len(fields) != len(header):
                raise Failure(f"{path}:{number}: {len(fields)} fields, not {len(header)}")
            rows.append(dict(zip(header, fields)))
    if header is None or not rows:
        raise Failure(f"{path}: empty")
    return cycles, rows


def print_domains(arguments, signals, cycles):
    words = (cycles + 63) // 64
    changes = numpy.fromfile(arguments.changes, dtype="<u8")
    if changes.size != words * len(signals):
        raise Failure(f"{arguments.changes} holds {changes.size} words, not {words * len(signals)}")
    changes = changes.reshape(len(signals), words)
    columns = ["domain set", "domains", "flops", "load", "gate saves mW"]
    table = []
    for spec in arguments.domain:
        label, pattern = spec.split("=", 1)
        pattern = re.compile(pattern)
        members = collections.defaultdict(list)
        for index, row in enumerate(signals):
            match = pattern.fullmatch(row["signal"])
            if match:
                members[match.groups()].append(index)
        if not members:
            raise Failure(f"domain {label} matches no signal")
        flops = 0
        saving = 0.0
        loaded = 0.0
        for indices in members.values():
            union = numpy.bitwise_or.reduce(changes[indices], axis=0)
            load = int(numpy.unpackbits(union.view(numpy.uint8)).sum()) / cycles
            bits = sum(int(signals[index]["bits"]) for index in indices)
            flops += bits
            loaded += bits * load
            saving += bits * arguments.hold_uw * (1 - load) / 1e3
        table.append([label, str(len(members)), str(flops), f"{loaded / flops:.3f}", f"{saving:.2f}"])
    print_table(columns, table)


def print_table(columns, table):
    widths = [max(len(columns[i]), *(len(row[i]) for row in table)) for i in range(len(columns))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(column.ljust(width) for column, width in zip(columns, widths)).rstrip())
    print(rule)
    for row in table:
        print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    print(rule)


def main():
    parser = argparse.ArgumentParser(
        usage="power_table.py REGISTERS.tsv ACTIVITY_GROUPS.tsv --signals ACTIVITY_SIGNALS.tsv [--hold-uw 6.2]",
        description="Rank the flip-flop groups of power_groups.py by the power that a clock gate could save, "
                    "from the load fractions of the RTL activity run, and print the table in reStructuredText.")
    parser.add_argument("registers")
    parser.add_argument("activity")
    parser.add_argument("--signals", required=True, help="activity_signals.tsv of the same run")
    parser.add_argument("--hold-uw", type=float, default=6.2,
                        help="power of a flip-flop that holds on a running clock, less that of a stopped one")
    parser.add_argument("--leaf", default=r"clkbuf_leaf_\*_clk", help="clock buffers that drive free-running leaves")
    parser.add_argument("--changes", help="activity_changes.bin of the same run, needed for --domain")
    parser.add_argument("--domain", action="append", default=[], metavar="LABEL=REGEX",
                        help="gate domains: RTL signals that match REGEX, one domain for each value of its groups")
    arguments = parser.parse_args()

    try:
        _, registers = read_table(arguments.registers)
        cycles, activity = read_table(arguments.activity)
        signal_cycles, signals = read_table(arguments.signals)
        if not cycles or cycles != signal_cycles:
            raise Failure("the activity tables give no cycle count or different ones")
    except (Failure, OSError, ValueError) as error:
        print(f"power_table: FAIL {error}", file=sys.stderr)
        return 1

    groups = {row["group"]: row for row in activity}
    word_fractions = collections.defaultdict(list)
    for row in signals:
        word_fractions[row["group"]].append(int(row["load_cycles"]) / cycles)

    leaf = re.compile(arguments.leaf)
    flops = [row for row in registers if row["kind"] in ("flip-flop", "gated flip-flop")]
    free = sum(int(row["count"]) for row in flops if row["kind"] == "flip-flop")
    leaf_mw = sum(float(row["mw"]) for row in registers if row["kind"] == "clock buffer" and leaf.fullmatch(row["group"]))
    leaf_uw = leaf_mw * 1e3 / free if free else 0.0

    lines = []
    missing = []
    spare_count = 0
    spare_mw = 0.0
    for row in flops:
        name = row["group"]
        count = int(row["count"])
        power = float(row["mw"])
        # spare flops have no RTL signal and hold behind their shut gates
        if re.fullmatch(r"spare_c\d+_r\d+_flop_\d+", name):
            spare_count += count
            spare_mw += power
            continue
        entry = groups.get(name)
        if entry is None:
            missing.append(name)
            continue
        load = int(entry["load_cycles"]) / cycles
        words = word_fractions[name]
        word_load = sum(words) / len(words)
        bit_change = int(entry["toggles"]) / (int(entry["bits"]) * cycles)
        if row["kind"] == "gated flip-flop":
            saving = leaf_share = None
        else:
            saving = count * arguments.hold_uw * (1 - load) / 1e3
            leaf_share = count * leaf_uw * (1 - load) / 1e3
        lines.append((name, count, power, power * 1e3 / count, load, word_load, bit_change, saving, leaf_share))

    lines.sort(key=lambda line: -(line[7] if line[7] is not None else -1))
    columns = ["rank", "group", "flops", "mW", "uW each", "load", "word load", "bit change", "gate saves mW",
               "leaf mW"]
    table = []
    for rank, (name, count, power, each, load, word_load, bit_change, saving, leaf_share) in enumerate(lines, 1):
        table.append([str(rank), f"``{name}``", str(count), f"{power:.2f}", f"{each:.2f}", f"{load:.3f}",
                      f"{word_load:.3f}", f"{bit_change:.3f}",
                      "gated" if saving is None else f"{saving:.2f}",
                      "" if leaf_share is None else f"{leaf_share:.2f}"])
    print_table(columns, table)
    print()
    total_saving = sum(line[7] for line in lines if line[7] is not None)
    total_leaf = sum(line[8] for line in lines if line[8] is not None)
    print(f"{cycles} cycles, {free} flip-flops on the free clock, {leaf_mw:.2f} mW in their leaf buffers "
          f"({leaf_uw:.2f} uW each), a held flip-flop {arguments.hold_uw:.2f} uW; gates on every group "
          f"would save {total_saving:.2f} mW in the flip-flops and {total_leaf:.2f} mW in the leaves.")
    if spare_count:
        print()
        print(f"{spare_count} spare flip-flops, outside the table, draw {spare_mw:.3f} mW behind their shut gates.")
    if arguments.domain:
        print()
        try:
            if not arguments.changes:
                raise Failure("--domain needs --changes")
            print_domains(arguments, signals, cycles)
        except (Failure, OSError, ValueError) as error:
            print(f"power_table: FAIL {error}", file=sys.stderr)
            return 1
    if missing:
        print()
        print(f"Not in the activity run: {', '.join(missing)}.")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
