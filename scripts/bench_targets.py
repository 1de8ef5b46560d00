import argparse
import csv
import sys
import tomllib

parser = argparse.ArgumentParser(
    description="Hold the testbench's latency table and figures to the fixed latency and the event interval.")
parser.add_argument("--table", required=True, help="latency table of scripts/latency.py")
parser.add_argument("--figures", required=True, help="figures table of scripts/latency.py")
parser.add_argument("--latency", type=int, required=True, help="the fixed latency in cycles")
parser.add_argument("--columns", type=int, required=True, help="array columns of the build")
parser.add_argument("--interval-at-ten-columns", type=int, required=True,
                    help="the longest event interval at 10 columns; it scales inversely with the columns")
parser.add_argument("--limits", required=True, help="the specification's limits, whose interval goal also binds")
arguments = parser.parse_args()

failures = 0


def verdict(name, ok, detail):
    global failures
    print(f"{'pass' if ok else 'FAIL'}  {name}: {detail}")
    failures += not ok


with open(arguments.table) as file:
    rows = list(csv.DictReader(file, delimiter="\t"))
with open(arguments.figures) as file:
    figures = list(csv.DictReader(file, delimiter="\t"))

# fixed latency: every event that the bench did not hold back
timed = [row for row in rows if row["held"] == "no"]
late = [row for row in timed if int(row["cycles"]) != arguments.latency]
runs = sorted({row["run"] for row in rows})
verdict("fixed latency", timed and not late,
        f"{len(timed) - len(late)} of {len(timed)} events in {len(runs)} runs at {arguments.latency} cycles"
        + (f", first miss {late[0]['run']} event {late[0]['event']}: {late[0]['cycles']}" if late else ""))
extremes = [row for row in figures if row["figure"] in ("latency_min_cycles", "latency_max_cycles")]
verdict("latency figures", len(extremes) == 2 * len(runs) and all(int(row["value"]) == arguments.latency
                                                                 for row in extremes),
        f"{len(extremes)} minimum and maximum figures over {len(runs)} runs")

# event interval of the sustained workload, against the tighter of the scaled
# requirement and the locked goal
with open(arguments.limits, "rb") as file:
    goals = [goal for goal in tomllib.load(file).get("goal", []) if goal["figure"] == "bench_event_interval_cycles"]
if len(goals) != 1 or "max" not in goals[0]:
    verdict("interval goal", False, f"{len(goals)} goals on bench_event_interval_cycles in {arguments.limits}, one expected")
    sys.exit(1)
limit = min(arguments.interval_at_ten_columns * 10 // arguments.columns, goals[0]["max"])
intervals = [int(row["value"]) for row in figures if row["figure"] == "event_interval_cycles"]
if len(intervals) != 1:
    verdict("event interval", False, f"{len(intervals)} event_interval_cycles figures, one expected")
else:
    verdict("event interval", intervals[0] <= limit,
            f"{intervals[0]} cycles, at most {limit} at {arguments.columns} columns")

sys.exit(1 if failures else 0)
