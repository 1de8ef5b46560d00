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

# Recovery and removal go with setup and hold, because sign-off's worst slack
# covers them. In the scan shift mode a recovery path from rst_n sets it.
checks = {
    "max": ("setup", "output setup", "recovery"),
    "min": ("hold", "output hold", "removal"),
}


def port(pin):
    return re.sub(r"\[\d+\]$", "", pin.split("/")[0])


# the classes, first match wins
classes = [
    ("reset", lambda check, start, end: check in ("recovery", "removal") or end.endswith("/RESET_B") or start == "rst_n"),
    ("memory read", lambda check, start, end: "u_macro/A_DOUT" in start),
    ("memory write", lambda check, start, end: "u_macro/" in end),
    ("scan", lambda check, start, end: end.endswith("/SCD") or end.endswith("/SCE") or start.startswith("scan_")),
    ("accumulate loop", lambda check, start, end: "u_array." in start and re.search(r"\.acc\[", end) is not None),
    ("ports", lambda check, start, end: port(start) in ports or port(end) in ports),
    ("transport", lambda check, start, end: ".transport[" in start or ".transport[" in end),
    ("other", lambda check, start, end: True),
]


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def paths(corner, kind):
    table = Path(arguments.timing) / arguments.mode / corner / "sta.tsv"
    if not table.is_file():
        fail(f"no timing table {table}")
    rows = []
    worst = None
    for number, line in enumerate(table.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "worst" and fields[1:2] == [kind]:
            try:
                worst = float(fields[2])
            except (IndexError, ValueError):
                fail(f"{table}:{number}: unparsed worst line")
            continue
        if fields[0] != "slack" or fields[1:2] != [kind]:
            continue
        if len(fields) != 7:
            fail(f"{table}:{number}: unparsed slack line")
        try:
            slack = float(fields[4])
        except ValueError:
            fail(f"{table}:{number}: unparsed slack line")
        if fields[2] not in checks[kind]:
            fail(f"{table}:{number}: {kind} check '{fields[2]}' belongs to no group")
        rows.append((slack, fields[2], fields[6], fields[5]))
    if not rows:
        fail(f"{table}: no {kind} slack lines")
    if worst is None:
        fail(f"{table}: no worst {kind} line")
    rows.sort()

    # the grouping must start from sign-off's own worst slack
    if abs(rows[0][0] - worst) > 1e-6:
        fail(f"{arguments.mode} mode, {corner}: worst {kind} path {rows[0][0]:+.3f} ns, "
             f"sign-off gives {worst:+.3f} ns")
    return rows[:arguments.count]


for kind, corner in (("max", arguments.setup_corner), ("min", arguments.hold_corner)):
    rows = paths(corner, kind)
    groups = {}
    for slack, check, start, end in rows:
        name = next(name for name, test in classes if test(check, start, end))
        groups.setdefault(name, []).append((slack, start, end))
    print(f"worst {len(rows)} {'/'.join(checks[kind])} paths, {arguments.mode} mode, {corner}")
    print(f"  {'class':16s} {'paths':>5s} {'worst (ns)':>10s}  worst path")
    for name, members in sorted(groups.items(), key=lambda item: item[1][0][0]):
        slack, start, end = members[0]
        print(f"  {name:16s} {len(members):5d} {slack:+10.3f}  {start} -> {end}")
