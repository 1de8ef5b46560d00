#!/usr/bin/env python3
"""Run the testbench cases of design.json and any extra runs on one simulator build and judge each log."""

import argparse
import json
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

MISMATCH = re.compile(r"^SIDE BY SIDE MISMATCH .*$", re.MULTILINE)
COUNTS = re.compile(r"^SIDE BY SIDE compared (\d+) cycles, (\d+) activation-bank writes, (\d+) head groups$",
                    re.MULTILINE)
BENCH_FAIL = re.compile(r"^BENCH FAIL .*$", re.MULTILINE)
HARNESS_STOP = re.compile(r"(side by side|release registers): .*$", re.MULTILINE)
REGISTER_MISMATCH = re.compile(r"^RELEASE REGISTER MISMATCH .*$", re.MULTILINE)
REGISTER_COUNTS = re.compile(r"^RELEASE REGISTERS compared (\d+) cycles, wrappers (\d+) values with writes in ([0-9a-f]{3}) "
                             r"\(\d+ writes\), next_word (\d+) values \(\d+ loads\), write words (\d+) values \(\d+ loads\)$",
                             re.MULTILINE)


def run_name(plusargs):
    parts = [word.lstrip("+").partition("=") for word in plusargs.split()]
    return "_".join(value if key == "test" else key + value for key, _, value in parts)


def read_offsets(path):
    """Return the plusargs of an offsets file, a stream name and a whole number of cycles on each line."""
    plusargs = []
    names = set()
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        sys.exit(f"run_cases: cannot read the offsets file: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        match = re.fullmatch(r"\s*(\w+)\s+(-?\d+)\s*", line)
        if not match:
            sys.exit(f"run_cases: {path}:{number}: not a stream name and a whole number of cycles: {line}")
        name, offset = match.groups()
        if name in names:
            sys.exit(f"run_cases: {path}:{number}: stream {name} declared twice")
        names.add(name)
        plusargs.append(f"+offset_{name}={int(offset)}")
    return [f"+offset_streams={len(names)}", *plusargs]


def simulate(command, timeout):
    """Return the exit status (None after a time-out), the output and the seconds taken."""
    begin = time.monotonic()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout)
        output = result.stdout
        code = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) \
            else (expired.stdout or "")
        code = None
    return code, output, time.monotonic() - begin


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--bench", required=True, help="simulator executable")
    parser.add_argument("--cases", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--offsets", help="declared stream offsets, passed to the comparison")
    parser.add_argument("--registers", action="store_true",
                        help="the build compares registers with the release RTL, which takes no offsets")
    parser.add_argument("--run", action="append", default=[], metavar="PLUSARGS",
                        help="one more run beside those of design.json, for example '+test=NAME +seed=4'")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=120)
    mode = parser.add_mutually_exclusive_group()
    mode.add_argument("--expect-mismatch", metavar="PATTERN",
                      help="every run that fails must fail with a mismatch matching PATTERN, and one must fail")
    mode.add_argument("--bench-only", action="store_true",
                      help="the build holds the design alone; report the testbench verdicts")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    period = design["clocks"][0]["period_ns"]
    runs = design["bench"]["plusargs"]
    if not runs:
        sys.exit("run_cases: design.json lists no testbench run")
    runs = runs + args.run
    if not all(run.strip() for run in runs):
        sys.exit("run_cases: a run without plusargs")
    names = [run_name(plusargs) for plusargs in runs]
    if len(set(names)) != len(names):
        sys.exit(f"run_cases: a run is listed twice in {' '.join(names)}")
    if not args.bench_only and not args.registers and not args.offsets:
        sys.exit("run_cases: the comparison needs --offsets")
    if args.registers and (args.offsets or args.bench_only):
        sys.exit("run_cases: the register comparison takes neither --offsets nor --bench-only")
    offsets = read_offsets(args.offsets) if args.offsets else []
    logs = Path(args.logs)
    logs.mkdir(parents=True, exist_ok=True)
    cases = str(Path(args.cases).resolve()) + "/"

    commands = [[args.bench, "+verilator+seed+1", *plusargs.split(), f"+cases={cases}", f"+period_ns={period}",
                 *offsets] for plusargs in runs]
    started = time.monotonic()
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda command: simulate(command, args.timeout), commands))

    broken = []
    failed = []
    written = 0
    for name, command, (code, output, seconds) in zip(names, commands, results):
        (logs / f"{name}.log").write_text(" ".join(command) + "\n" + output)

        passed = code == 0 and re.search(r"^BENCH PASS$", output, re.MULTILINE) is not None
        mismatch = (REGISTER_MISMATCH if args.registers else MISMATCH).search(output)
        bench_fail = BENCH_FAIL.search(output)
        counts = (REGISTER_COUNTS if args.registers else COUNTS).search(output)
        if code is None:
            verdict = f"TIME-OUT after {args.timeout:g} s"
            broken.append(name)
        elif args.bench_only:
            if passed:
                verdict = "bench pass"
            elif bench_fail:
                verdict = f"bench fail: {bench_fail.group(0)}"
                failed.append(name)
            else:
                verdict = f"no verdict (exit {code})"
                broken.append(name)
        elif passed and not mismatch and args.registers:
            values = [int(value, 16 if index == 2 else 10) for index, value in enumerate(counts.groups())] if counts else []
            if values and all(values):
                written |= values[2]
                verdict = (f"pass, {values[0]} cycles, {values[1]} wrapper values, {values[3]} next_word values "
                           f"and {values[4]} write word values compared")
                if args.expect_mismatch:
                    verdict += ", fault not seen"
            else:
                verdict = f"FAIL: the run left a register group uncompared ({counts.group(0) if counts else 'no count line'})"
                broken.append(name)
        elif passed and not mismatch:
            if counts and int(counts.group(2)) > 0 and int(counts.group(3)) > 0:
                verdict = f"pass, {counts.group(2)} bank writes and {counts.group(3)} head groups compared"
                if args.expect_mismatch:
                    verdict += ", fault not seen"
            else:
                verdict = "FAIL: the run compared no bank write or no head group"
                broken.append(name)
        elif mismatch:
            verdict = mismatch.group(0)
            failed.append(name)
            if args.expect_mismatch and not re.search(args.expect_mismatch, verdict):
                verdict = f"FAIL: unexpected mismatch: {verdict}"
                broken.append(name)
        else:
            stop = bench_fail or HARNESS_STOP.search(output)
            verdict = f"FAIL: {stop.group(0) if stop else f'no verdict (exit {code})'}"
            broken.append(name)
        print(f"{name}: {verdict} ({seconds:.1f} s)", flush=True)

    total = time.monotonic() - started
    print(f"{len(runs)} runs in {total:.1f} s on {min(args.jobs, len(runs))} processes")
    if args.bench_only:
        print(f"testbench alone: {len(failed)} of {len(runs)} runs fail")
        status = 1 if broken else 0
    elif args.expect_mismatch:
        print(f"fault seen in {len(failed)} of {len(runs)} runs")
        if not failed:
            print("FAIL  the comparison did not see the fault")
        status = 1 if broken or not failed else 0
    else:
        if failed:
            print(f"FAIL  mismatches in {len(failed)} runs: {' '.join(failed)}")
        status = 1 if broken or failed else 0
    # every wrapper's write registers must be compared in some run
    if args.registers and not args.expect_mismatch and written != 0x3FF:
        print(f"FAIL  the wrappers of mask {0x3FF & ~written:03x} had no write compared in any run")
        status = 1
    if broken:
        print(f"FAIL  runs without the expected verdict: {' '.join(broken)}")
    sys.exit(status)


if __name__ == "__main__":
    main()
