import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(
    description="Global-route overflow of the ECO stage's rounds of incremental routing, from the stage's log.")
parser.add_argument("--log", required=True, help="log of the ECO stage")
parser.add_argument("--messages", required=True,
                    help="the router's log patterns, one a line: name, tab, regular expression")
parser.add_argument("--pending", required=True, help="open rows; a missing file lists nothing")
parser.add_argument("--key", default="global_route_overflow")
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


# the router's overflow message, with the groups it must give, and the total
# line of the congestion table that a verbose round prints
patterns = {}
try:
    lines = Path(arguments.messages).read_text().splitlines()
except OSError as error:
    fail(f"router messages: {error}")
for number, line in enumerate(lines, 1):
    name, _, pattern = line.partition("\t")
    if name not in ("overflow", "table"):
        continue
    try:
        patterns[name] = re.compile(pattern)
    except re.error as error:
        fail(f"{arguments.messages}:{number}: {error}")
overflow = patterns.get("overflow")
table = patterns.get("table")
if overflow is None or not {"edges", "tracks"} <= set(overflow.groupindex):
    fail(f"{arguments.messages}: no overflow pattern with the groups edges and tracks")
if table is None or "tracks" not in table.groupindex:
    fail(f"{arguments.messages}: no congestion table pattern with the group tracks")

# the stage's own lines: each round names the nets it routes again, and the
# summary closes the stage
round_line = re.compile(r"^ECO(?: (?P<label>\w+))?: (?:.*, )?(?P<nets>\d+) nets routed again$")
stage_line = re.compile(r"^ECO\b")
summary_line = re.compile(r"^ECO summary: ")

log = Path(arguments.log)
try:
    lines = log.read_text().splitlines()
except OSError as error:
    fail(f"ECO global-route overflow: no log ({error})")

starts = [number for number, line in enumerate(lines) if round_line.match(line)]
if not starts:
    fail(f"ECO global-route overflow: {log} has no round of incremental routing")
if not any(summary_line.match(line) for line in lines[starts[-1] + 1:]):
    fail(f"ECO global-route overflow: {log} ends before the stage's summary")

listed = None
try:
    for line in open(arguments.pending):
        if re.match(rf"{re.escape(arguments.key)}\s", line):
            listed = line.split(None, 1)[1].strip()
except FileNotFoundError:
    pass

# The router prints the overflow message of an incremental round only where
# some edge is over; a verbose round also ends with its congestion table. A
# round with neither cannot be told from one whose overflow went unmeasured.
failures = 0
for index, start in enumerate(starts, 1):
    heading = round_line.match(lines[start])
    name = f"round {index} ({heading.group('label') or 'patch'}, {int(heading.group('nets')):,} nets)"
    end = next((number for number in range(start + 1, len(lines)) if stage_line.match(lines[number])), len(lines))
    figures = [match for line in lines[start + 1:end] if (match := overflow.search(line))]
    totals = [match for line in lines[start + 1:end] if (match := table.search(line))]
    if int(heading.group("nets")) == 0:
        print(f"pass  ECO global-route overflow: {name}, no net to route")
    elif not figures and totals and int(totals[-1].group("tracks")) == 0:
        print(f"pass  ECO global-route overflow: {name}, its congestion table gives no edge over")
    elif not figures:
        print(f"FAIL  ECO global-route overflow: {name}, {log.name} gives no overflow for it and the stage "
              f"writes no congestion report, so it cannot be told")
        failures += 1
    else:
        tracks = int(figures[-1].group("tracks"))
        detail = f"{name}, {tracks} tracks over the adjusted capacity on {figures[-1].group('edges')} gcell edges"
        if tracks == 0:
            print(f"pass  ECO global-route overflow: {detail}")
        elif listed:
            print(f"open  ECO global-route overflow: {detail}, listed as {arguments.key}")
        else:
            print(f"FAIL  ECO global-route overflow: {detail}, not listed")
            failures += 1

sys.exit(1 if failures else 0)
