import argparse
import json
import re
import subprocess
import sys
import textwrap
from pathlib import Path

parser = argparse.ArgumentParser(
    description="Run every testbench run in Verilator and tabulate each event's latency.")
parser.add_argument("--design", default="design.json")
parser.add_argument("--models", nargs="*", default=[], help="simulation models of kit cells and macros")
parser.add_argument("--build", required=True, help="folder for the simulator's build and the run logs")
parser.add_argument("--table", required=True, help="latency table, one row per LATENCY line")
parser.add_argument("--figures", required=True, help="FIGURE lines of every run")
parser.add_argument("--latency", type=int, required=True, help="the fixed latency in cycles")
parser.add_argument("--record", help="record of every event with the commit it ran on, written when every run passes")
parser.add_argument("--timeout", type=int, default=600, help="seconds for each run")
parser.add_argument("--threads", type=int, default=4)
arguments = parser.parse_args()

design = json.loads(Path(arguments.design).read_text())
bench = design["bench"]
period_ns = design["clocks"][0]["period_ns"]
build = Path(arguments.build)
build.mkdir(parents=True, exist_ok=True)
failures = []

# build
sources = design["files"] + bench["files"]
command = ["verilator", "--binary", "--timing", "-j", str(arguments.threads),
           "--timescale", bench.get("timescale", "1ns/1ps"), "-Wno-fatal", "-Wno-lint", "-Wno-style",
           "-DFUNCTIONAL", "--top-module", bench["top"], "--Mdir", str(build / "obj"), "-o", "bench"]
for model in arguments.models:
    command += ["-v", model]
for folder in design.get("inc", []) + bench.get("inc", []):
    command.append(f"-I{folder}")
with open(build / "build.log", "w") as log:
    if subprocess.run(command + sources, stdout=log, stderr=subprocess.STDOUT).returncode:
        sys.exit(f"the bench does not build, see {build / 'build.log'}")

header = re.compile(r"^\S+: test (\S+), \d+ commands, (\d+) frames,")
latency_line = re.compile(r"^LATENCY event=(\d+) id=([0-9a-fA-F]+) cycles=(\d+)( \(held by back-pressure\))?$")
figure_line = re.compile(r"^FIGURE (\S+) (\d+)$")
stall_line = re.compile(r"^out_ready low on (\d+) edges")
rows = []
figures = []

# each run as design.json lists it, from the project's root
for plusargs in bench["plusargs"]:
    run = ",".join(word.lstrip("+") for word in plusargs.split())
    log_path = build / f"run.{run}.log"
    command = [str((build / "obj" / "bench").resolve())] + plusargs.split() + [f"+period_ns={period_ns}"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        failures.append(f"{run}: no end after {arguments.timeout} s")
        continue
    log_path.write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()

    # the simulator's own closing notes start with a dash
    own = [line for line in lines if line.strip() and not line.startswith("- ")]
    if result.returncode or not own or own[-1] != "BENCH PASS" or "BENCH FAIL" in result.stdout:
        failures.append(f"{run}: the run fails (exit {result.returncode}), see {log_path}")

    frames = None
    measured = 0
    stalled_edges = 0
    run_figures = {}
    for line in lines:
        if match := header.match(line):
            frames = int(match.group(2))
        elif match := stall_line.match(line):
            stalled_edges = int(match.group(1))
        elif line.startswith("LATENCY"):
            match = latency_line.match(line)
            if not match:
                failures.append(f"{run}: unread line {line!r}")
                continue
            event, event_id, cycles, held = match.groups()
            rows.append((run, event, event_id, cycles, "yes" if held else "no"))
            measured += 1
            if not held and int(cycles) != arguments.latency:
                failures.append(f"{run}: event {event} took {cycles} cycles, not {arguments.latency}")
            if held and int(cycles) <= arguments.latency:
                failures.append(f"{run}: event {event} is marked held but took {cycles} cycles")
        elif line.startswith("FIGURE"):
            match = figure_line.match(line)
            if not match:
                failures.append(f"{run}: unread line {line!r}")
                continue
            run_figures[match.group(1)] = int(match.group(2))
            figures.append((run, match.group(1), match.group(2)))

    # only the bench's own back-pressure may hold a frame
    if stalled_edges == 0 and any(row[0] == run and row[4] == "yes" for row in rows):
        failures.append(f"{run}: frames are marked held, but out_ready was never low")
    if frames is None:
        failures.append(f"{run}: no line gives the number of frames")
    elif measured != frames:
        failures.append(f"{run}: {measured} LATENCY lines for {frames} frames")
    for name in ("latency_min_cycles", "latency_max_cycles"):
        if name not in run_figures:
            failures.append(f"{run}: no FIGURE {name}")
        elif run_figures[name] != arguments.latency:
            failures.append(f"{run}: FIGURE {name} is {run_figures[name]}, not {arguments.latency}")
    if "workload" in run and "event_interval_cycles" not in run_figures:
        failures.append(f"{run}: no FIGURE event_interval_cycles")

Path(arguments.table).parent.mkdir(parents=True, exist_ok=True)
with open(arguments.table, "w") as table:
    table.write("run\tevent\tid\tcycles\theld\n")
    for row in rows:
        table.write("\t".join(row) + "\n")
with open(arguments.figures, "w") as table:
    table.write("run\tfigure\tvalue\n")
    for row in figures:
        table.write("\t".join(row) + "\n")

print(f"{len(rows)} LATENCY lines from {len(bench['plusargs'])} runs in {arguments.table}")
for failure in failures:
    print(f"FAIL  {failure}")
if failures:
    sys.exit(1)
held = sum(1 for row in rows if row[4] == "yes")
print(f"pass  every event took {arguments.latency} cycles but the {held} that the bench held back")
if not arguments.record:
    sys.exit(0)

# the commit the runs were made on, and whether tracked files differed from it
def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout

commit = git("rev-parse", "--short", "HEAD").strip()
record = Path(arguments.record)
changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines()
           if line[3:] != record.as_posix()]

def summary(name, chosen):
    latencies = [int(row[3]) for row in chosen]
    if not latencies:
        return [name, "0", "", ""]
    return [name, f"{len(latencies):,}", f"{min(latencies):,}", f"{max(latencies):,}"]

def table(lines):
    widths = [max(len(line[index]) for line in lines) for index in range(len(lines[0]))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule]
    for number, line in enumerate(lines):
        text.append("  ".join(field.ljust(width) for field, width in zip(line, widths)).rstrip())
        if number == 0:
            text.append(rule)
    text.append(rule)
    return "\n".join(text)

names = {",".join(word.lstrip("+") for word in plusargs.split()): plusargs for plusargs in bench["plusargs"]}
workload = [row for row in rows if row[0] == "test=workload"]
unheld = [row for row in rows if row[4] == "no"]
held_rows = [row for row in rows if row[4] == "yes"]
state = f", with uncommitted changes to {', '.join(changed)}" if changed else ""
origin = textwrap.fill(f"Written by ``make latency`` (``scripts/latency.py``) at commit {commit}{state}, "
                       f"from the {len(bench['plusargs'])} testbench runs of ``design.json`` in Verilator.", 78)
text = f"""Event latency
=============

{origin}

An event's latency counts the rising edges from the one that accepts its end
word to the first one at which its frame header is valid. Every frame took
exactly {arguments.latency:,} cycles but the held ones. A frame is held when it left
later because the testbench had kept ``out_ready`` low after the east port was
last idle and before the frame's release edge. The fixed latency holds only
while ``out_ready`` is high, and the testbench fails any late frame that no such
back-pressure explains. Events whose frame a reset discarded have no row.

{table([["events", "count", "minimum", "maximum"],
        summary("workload run", workload),
        summary("all runs, not held", unheld),
        summary("all runs, held by back-pressure", held_rows),
        summary("all runs", rows)])}

{table([["run", "event", "identifier", "latency", "held"]] +
       [[names.get(row[0], row[0]), row[1], row[2], f"{int(row[3]):,}", row[4]] for row in rows])}
"""
record.write_text(text)
print(f"record of {len(rows)} events at commit {commit}{state} in {record}")
