import argparse
import re
import sys

parser = argparse.ArgumentParser(
    description="Global-route overflow before detailed routing, against the open row that may list it.")
parser.add_argument("--report", required=True, help="congestion report of the last global-route pass")
parser.add_argument("--pending", required=True, help="open rows; a missing file lists nothing")
parser.add_argument("--key", default="global_route_overflow")
arguments = parser.parse_args()

try:
    text = open(arguments.report).read()
except OSError as error:
    print(f"FAIL  congestion report: {error}")
    sys.exit(1)

entries = text.count("violation type:")
edges = re.findall(r"violation type: (\w+) congestion.*?comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s*"
                   r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text, re.S)
if len(edges) != entries:
    print(f"FAIL  congestion report: {entries} entries, {len(edges)} read from {arguments.report}")
    sys.exit(1)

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
    print(f"FAIL  global-route overflow: {detail}, not listed")
    sys.exit(1)
