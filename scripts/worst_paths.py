import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(
    description="Group the worst setup and hold paths of a sign-off timing run by class.")
parser.add_argument("--timing", required=True, help="sign-off run's timing folder, one subfolder a mode and corner")
parser.add_argument("--mode", default="func")
parser.add_argument("--setup-corner", required=True)
parser.add_argument("--hold-corner", required=True)
parser.add_argument("--count", type=int, default=200, help="paths of each kind to group")
parser.add_argument("--ports", required=True, help="the block's port names, space separated")
arguments = parser.parse_args()

ports = set(arguments.ports.split())



def port(pin):
    return re.sub(r"\[\d+\]$", "", pin.split("/")[0])


# the classes, first match wins
classes = [
    ("memory read", lambda start, end: "u_macro/A_DOUT" in start),
    ("memory write", lambda start, end: "u_macro/" in end),
    ("scan", lambda start, end: end.endswith("/SCD") or end.endswith("/SCE") or start.startswith("scan_")),
    ("accumulate loop", lambda start, end: "u_array." in start and re.search(r"\.acc\[", end) is not None),
    ("reset", lambda start, end: end.endswith("/RESET_B") or start == "rst_n"),
    ("ports", lambda start, end: port(start) in ports or port(end) in ports),
    ("transport", lambda start, end: ".transport[" in start or ".transport[" in end),
    ("other", lambda start, end: True),
]


def paths(corner, kind):
    table = Path(arguments.timing) / arguments.mode / corner / "sta.tsv"
    if not table.is_file():
        sys.exit(f"no timing table {table}")
    rows = []
    for number, line in enumerate(table.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != kind:
            continue
        if len(fields) != 7:
            sys.exit(f"{table}:{number}: unparsed slack line")
        rows.append((float(fields[4]), fields[2], fields[6], fields[5]))
    if not rows:
        sys.exit(f"{table}: no {kind} slack lines")
    return sorted(rows)[:arguments.count]


for kind, corner, checks in (("max", arguments.setup_corner, ("setup", "output setup")),
                             ("min", arguments.hold_corner, ("hold", "output hold"))):
    rows = [row for row in paths(corner, kind) if row[1] in checks]
    groups = {}
    for slack, check, start, end in rows:
        name = next(name for name, test in classes if test(start, end))
        groups.setdefault(name, []).append((slack, start, end))
    print(f"worst {len(rows)} {'/'.join(checks)} paths, {arguments.mode} mode, {corner}")
    print(f"  {'class':16s} {'paths':>5s} {'worst (ns)':>10s}  worst path")
    for name, members in sorted(groups.items(), key=lambda item: item[1][0][0]):
        slack, start, end = members[0]
        print(f"  {name:16s} {len(members):5d} {slack:+10.3f}  {start} -> {end}")
