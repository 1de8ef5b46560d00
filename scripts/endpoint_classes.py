import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

parser = argparse.ArgumentParser(description="Group the missing endpoints of a stage's timing by path class.")
parser.add_argument("--table", required=True, help="endpoint table of scripts/endpoint_slacks.tcl")
parser.add_argument("--ports", required=True, help="the block's port names, space separated")
parser.add_argument("--below", type=float, default=0.0, help="count endpoints below this slack, ns")
parser.add_argument("--worst", type=int, default=3, help="worst paths to list for each class")
arguments = parser.parse_args()

ports = set(arguments.ports.split())


def port(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def unit(pin):
    return pin.split(".")[0].split("/")[0]


# the classes, first match wins; the rest go by the unit of their end
classes = [
    ("reset", lambda start, end: start == "rst_n" or end.endswith("/RESET_B")),
    ("memory read", lambda start, end: "u_macro/A_CLK" in start or "u_macro/A_DOUT" in start),
    ("memory write", lambda start, end: "u_macro/" in end),
    ("scan", lambda start, end: end.endswith("/SCD") or end.endswith("/SCE") or port(start) in ("scan_en", "scan_in")),
    ("west input", lambda start, end: port(start) in ("in_data", "in_valid")),
    ("east output", lambda start, end: port(end) in ports and port(end) != "in_ready" and not port(end).startswith("scan")),
    ("ports, other", lambda start, end: port(start) in ports or port(end) in ports),
    ("clock-gate enable", lambda start, end: end.endswith("/GATE")),
    ("accumulate loop", lambda start, end: "u_array." in start and re.search(r"\.acc\[", end) is not None),
]


def name_of(start, end):
    for name, test in classes:
        if test(start, end):
            return name
    return f"other, {unit(end)}"


table = Path(arguments.table)
if not table.is_file():
    print(f"FAIL  no endpoint table {table}")
    sys.exit(1)
lines = table.read_text().splitlines()
if not lines or lines[0].split("\t") != ["check", "corner", "slack_ns", "start", "end"]:
    print(f"FAIL  {table}: no header line")
    sys.exit(1)

groups = defaultdict(list)
for number, line in enumerate(lines[1:], 2):
    fields = line.split("\t")
    if len(fields) != 5:
        print(f"FAIL  {table}:{number}: unparsed line")
        sys.exit(1)
    check, corner, slack, start, end = fields
    if float(slack) >= arguments.below:
        continue
    groups[(check, corner, name_of(start, end))].append((float(slack), start, end))

for check in ("setup", "hold"):
    keys = sorted((key for key in groups if key[0] == check), key=lambda key: min(groups[key])[0])
    total = sum(len(groups[key]) for key in keys)
    print(f"{check}: {total} endpoints below {arguments.below:.3f} ns")
    if not keys:
        continue
    print(f"  {'class':36} {'corner':6} {'ends':>6} {'worst_ns':>9} {'tns_ns':>10}")
    for key in keys:
        rows = sorted(groups[key])
        print(f"  {key[2]:36} {key[1]:6} {len(rows):6d} {rows[0][0]:9.3f} {sum(min(row[0], 0.0) for row in rows):10.3f}")
    for key in keys:
        print(f"  worst of {key[2]}:")
        for slack, start, end in sorted(groups[key])[:arguments.worst]:
            print(f"    {slack:7.3f}  {start} -> {end}")
