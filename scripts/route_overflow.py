import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(
    description="Global-route overflow before detailed routing, against the open row that may list it.")
parser.add_argument("--report", required=True, help="congestion report of the last global-route pass")
parser.add_argument("--log", required=True, help="log of the global-route stage, read where the report is missing")
parser.add_argument("--messages", required=True,
                    help="the router's log patterns, one a line: name, tab, regular expression")
parser.add_argument("--pending", required=True, help="open rows; a missing file lists nothing")
parser.add_argument("--key", default="global_route_overflow")
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


# router's log patterns and the groups each must give
needed = {"step": set(), "report": {"report"}, "overflow": {"edges", "tracks"}, "written": {"report"}}
patterns = {}
try:
    lines = Path(arguments.messages).read_text().splitlines()
except OSError as error:
    fail(f"router messages: {error}")
for number, line in enumerate(lines, 1):
    name, _, pattern = line.partition("\t")
    try:
        patterns[name] = re.compile(pattern)
    except re.error as error:
        fail(f"{arguments.messages}:{number}: {error}")
for name, groups in needed.items():
    if name not in patterns or not groups <= set(patterns[name].groupindex):
        fail(f"{arguments.messages}: no {name} pattern with the groups {' '.join(sorted(groups)) or 'none'}")

finished = re.compile(r"^Elapsed time: ")


# The router writes the congestion report only when some edge is over, so a
# missing report is taken as no overflow only where the log shows the pass that
# names it ending with no overflow message, in a stage that finished.
def without_report():
    report = Path(arguments.report).name
    log = Path(arguments.log)
    try:
        lines = log.read_text().splitlines()
    except OSError as error:
        fail(f"global-route overflow: no congestion report {arguments.report}, and no log ({error})")

    start = None
    for number, line in enumerate(lines):
        named = patterns["report"].search(line)
        if patterns["step"].search(line) and named and Path(named.group("report")).name == report:
            start = number
    if start is None:
        fail(f"global-route overflow: no congestion report, and {log} has no global-route pass writing {report}")
    end = next((number for number in range(start + 1, len(lines)) if patterns["step"].search(lines[number])),
               len(lines))

    for line in lines[start + 1:end]:
        over = patterns["overflow"].search(line)
        if over:
            fail(f"global-route overflow: no congestion report, while {log} gives {over.group('tracks')} tracks "
                 f"over the adjusted capacity on {over.group('edges')} gcell edges")
        written = patterns["written"].search(line)
        if written and Path(written.group("report")).name == report:
            fail(f"global-route overflow: {log} has {report} written, but {arguments.report} is missing")
    if not any(finished.search(line) for line in lines[start:]):
        fail(f"global-route overflow: no congestion report, and {log} ends before its stage finished")

    print(f"pass  global-route overflow: none, {log.name} shows no edge over and the router wrote no congestion report")


if not Path(arguments.report).exists():
    without_report()
    sys.exit(0)
try:
    text = open(arguments.report).read()
except OSError as error:
    fail(f"congestion report: {error}")

entries = text.count("violation type:")
edges = re.findall(r"violation type: (\w+) congestion.*?comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s*"
                   r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text, re.S)
if len(edges) != entries:
    fail(f"congestion report: {entries} entries, {len(edges)} read from {arguments.report}")

tracks = sum(int(overflow) for _, _, _, overflow, *_ in edges)
places = ", ".join(f"{kind[0]} ({float(x0):.0f}, {float(y0):.0f})" for kind, _, _, _, x0, y0, _, _ in edges[:5])
detail = f"{tracks} tracks over the adjusted capacity on {len(edges)} gcell edges" + (f": {places}" if edges else "")

listed = None
try:
    for line in open(arguments.pending):
        if re.match(rf"{re.escape(arguments.key)}\s", line):
            listed = line.split(None, 1)[1].strip()
except FileNotFoundError:
    pass

if not edges:
    print(f"pass  global-route overflow: {detail}")
elif listed:
    print(f"open  global-route overflow: {detail}, listed as {arguments.key}")
else:
    fail(f"global-route overflow: {detail}, not listed")
