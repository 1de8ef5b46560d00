#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys

CLASSES = ("sequential", "clock", "combinational", "macro")
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# top-level cells have no unit in their name
TOP_LEVEL = [
    (re.compile(r"_\d+_$"), "synthesized logic, by number"),
    (re.compile(r"(rebuffer|hold|fanout|load_slew|max_cap|remap|split|wire|input|output)\d+$"), "repair and port buffers"),
    (re.compile(r"eco_hits_"), "release 1.1 change cells"),
    (re.compile(r"(FILLER|ANTENNA|TAP|PHY)_"), "fill, antenna and tap cells"),
]

FLOP_SUFFIX = re.compile(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$")


class Failure(Exception):
    pass


def read_groups(path):
    groups = {}
    gated = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3 and words[0] == "GROUP":
                if words[1] == "gated":
                    gated.add(words[2])
                elif words[1] in ("sequential", "clock"):
                    groups[words[2]] = words[1]
                else:
                    raise Failure(f"{path}: unknown group {words[1]}")
    if not any(kind == "clock" for kind in groups.values()):
        raise Failure(f"{path}: no clock cells listed")
    if not any(kind == "sequential" for kind in groups.values()):
        raise Failure(f"{path}: no sequential cells listed")
    if gated - {name for name, kind in groups.items() if kind == "sequential"}:
        raise Failure(f"{path}: a gated cell is not listed as sequential")
    return groups, gated


def read_instances(path):
    rows = []
    seen = set()
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise Failure(f"{path}:1: header is not {' '.join(HEADER)}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Failure(f"{path}:{number}: {len(fields)} fields, not 6")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise Failure(f"{path}:{number}: power is not a number")
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                raise Failure(f"{path}:{number}: internal, switching and leakage do not add up to the total")
            if fields[0] in seen:
                raise Failure(f"{path}:{number}: {fields[0]} is listed twice")
            seen.add(fields[0])
            rows.append((fields[0], fields[1], total))
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def classify(name, cell, groups):
    if cell.startswith("RM_"):
        return "macro"
    kind = groups.get(name)
    if kind == "clock":
        return "clock"
    if kind == "sequential":
        return "sequential"
    return "combinational"


def unit_of(name, kind):
    first = name.split(".", 1)[0]
    if "." in name and first.startswith("u_"):
        return first
    if kind == "clock":
        return "clock network"
    for pattern, label in TOP_LEVEL:
        if pattern.match(name):
            return label
    return "other top-level cells"


def register_group(name):
    name = FLOP_SUFFIX.sub("", name)
    name = re.sub(r"\[\d+\]", "[*]", name)
    return re.sub(r"(\[\*\])+$", "", name)


def clock_group(name):
    if "." in name:
        return re.sub(r"\[\d+\]", "[*]", name)
    return re.sub(r"\d+", "*", name)


def summarize(rows, groups, gated):
    known = {name for name, _, _ in rows}
    missing = [name for name in groups if name not in known]
    if missing:
        raise Failure(f"{len(missing)} listed cells are not in the instance table, first {missing[0]}")

    units = collections.defaultdict(lambda: collections.Counter())
    registers = collections.defaultdict(lambda: [None, 0, 0.0])
    classes = collections.Counter()
    total = 0.0
    for name, cell, power in rows:
        kind = classify(name, cell, groups)
        unit = unit_of(name, kind)
        units[unit][kind] += power
        units[unit]["cells"] += 1
        classes[kind] += power
        total += power
        if kind == "sequential" and not cell.startswith("RM_"):
            key = ("gated flip-flop" if name in gated else "flip-flop", register_group(name))
        elif kind == "clock":
            key = ("clock gate" if "." in name else "clock buffer", clock_group(name))
        else:
            continue
        entry = registers[key]
        entry[0] = key[0]
        entry[1] += 1
        entry[2] += power
    return units, registers, classes, total


def check_totals(units, registers, classes, total, report):
    unit_sum = sum(sum(counts[kind] for kind in CLASSES) for counts in units.values())
    if abs(unit_sum - total) > 1e-9 * abs(total):
        raise Failure(f"units sum to {unit_sum * 1e3:.6f} mW, the file to {total * 1e3:.6f} mW")
    grouped = sum(entry[2] for entry in registers.values())
    expected = classes["sequential"] + classes["clock"]
    if abs(grouped - expected) > 1e-9 * abs(total):
        raise Failure(f"register groups sum to {grouped * 1e3:.6f} mW, sequential and clock to {expected * 1e3:.6f} mW")
    if report is None:
        return
    figures = json.load(open(report))
    figures = figures.get("figures", figures)
    for key, value in (("power_mw", total), ("sequential_power_mw", classes["sequential"]),
                       ("clock_power_mw", classes["clock"]), ("combinational_power_mw", classes["combinational"]),
                       ("macro_power_mw", classes["macro"])):
        if key not in figures:
            raise Failure(f"{report}: no figure {key}")
        recorded = figures[key]["value"] if isinstance(figures[key], dict) else figures[key]
        if abs(recorded - value * 1e3) > 1e-6:
            raise Failure(f"{key}: {value * 1e3:.6f} mW here, {recorded:.6f} mW in {report}")


def write_tables(units, registers, classes, total, prefix):
    with open(f"{prefix}units.tsv", "w") as handle:
        handle.write("unit\tcells\tsequential_mw\tclock_mw\tcombinational_mw\tmacro_mw\ttotal_mw\n")
        order = sorted(units, key=lambda unit: -sum(units[unit][kind] for kind in CLASSES))
        for unit in order:
            counts = units[unit]
            values = [counts[kind] * 1e3 for kind in CLASSES]
            handle.write("\t".join([unit, str(counts["cells"])] + [f"{value:.4f}" for value in values + [sum(values)]]) + "\n")
        values = [classes[kind] * 1e3 for kind in CLASSES]
        cells = sum(counts["cells"] for counts in units.values())
        handle.write("\t".join(["total", str(cells)] + [f"{value:.4f}" for value in values + [total * 1e3]]) + "\n")

    with open(f"{prefix}registers.tsv", "w") as handle:
        handle.write("group\tkind\tcount\tmw\tuw_each\n")
        for (kind, group), (_, count, power) in sorted(registers.items(), key=lambda item: -item[1][2]):
            handle.write(f"{group}\t{kind}\t{count}\t{power * 1e3:.4f}\t{power * 1e6 / count:.3f}\n")


def held_flops(rows, groups, gated, path):
    toggles = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) == 4 and fields[2].isdigit():
                toggles[(fields[0], fields[1])] = int(fields[2])
    held = collections.defaultdict(list)
    for name, cell, power in rows:
        if groups.get(name) != "sequential" or cell.startswith("RM_"):
            continue
        base = FLOP_SUFFIX.sub("", name)
        match = re.fullmatch(r"(.*)\[(-?\d+)\]", base)
        key = (match.group(1), match.group(2)) if match else None
        if key not in toggles:
            key = (base, "0")
        if toggles.get(key) == 0:
            held["behind a gate" if name in gated else "on the free clock"].append(power)
    for kind, powers in sorted(held.items()):
        print(f"held flip-flops {kind}: {len(powers)}, {sum(powers) * 1e6 / len(powers):.3f} uW each")


def main():
    parser = argparse.ArgumentParser(
        usage="power_groups.py INSTANCES.tsv --groups GROUPS.log [--report REPORT.json] [--out PREFIX] [--activity BITS.tsv]",
        description="Sum an instance power table (instance, cell, internal, switching, leakage and total power in W) "
                    "by unit and by register group. GROUPS.log names the sequential and clock-network cells in "
                    "lines 'GROUP sequential NAME' and 'GROUP clock NAME', and may mark registers behind a clock gate in "
                    "lines 'GROUP gated NAME'. With a report, the totals must also "
                    "equal its power figures.")
    parser.add_argument("instances")
    parser.add_argument("--groups", required=True, help="GROUP lines of the sequential and clock-network cells")
    parser.add_argument("--report", help="report.json whose power figures the totals must equal")
    parser.add_argument("--out", default="power_", help="prefix of the written units.tsv and registers.tsv")
    parser.add_argument("--activity", help="activity_bits.tsv of the RTL run, to print the power of flip-flops that never change")
    arguments = parser.parse_args()

    try:
        groups, gated = read_groups(arguments.groups)
        rows = read_instances(arguments.instances)
        units, registers, classes, total = summarize(rows, groups, gated)
        check_totals(units, registers, classes, total, arguments.report)
    except (Failure, OSError, json.JSONDecodeError) as error:
        print(f"power_groups: FAIL {error}", file=sys.stderr)
        return 1

    write_tables(units, registers, classes, total, arguments.out)
    if arguments.activity:
        held_flops(rows, groups, gated, arguments.activity)
    print(f"total {total * 1e3:.3f} mW: " + ", ".join(f"{kind} {classes[kind] * 1e3:.3f}" for kind in CLASSES))
    print(f"wrote {arguments.out}units.tsv and {arguments.out}registers.tsv")
    return 0


if __name__ == "__main__":
    sys.exit(main())
