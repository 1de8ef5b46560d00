#!/usr/bin/env python3
"""Put the gate faults of a table into a copy of the RTL, or run each fault and require its checks' messages."""

import argparse
import json
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

# with the error limit raised, the simulator exits 0 after an error, so the log is read instead
ERROR = re.compile(r"^.*(%Error|Assertion failed|differs? from (its|their) free-clocked copy).*$", re.MULTILINE)


def fail(message):
    sys.exit(f"gate_check_faults: {message}")


KINDS = ("late", "open")


def read_table(path):
    """Return {(file, instance, occurrence, kind): [message patterns]} in the table's order."""
    faults = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read the fault table: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split(None, 4)
        if len(fields) != 5 or not (fields[2] == "-" or fields[2].isdigit()) or fields[3] not in KINDS:
            fail(f"{path}:{number}: not a file, an instance, an occurrence, a kind ({' or '.join(KINDS)}) "
                 f"and a message: {line}")
        file, instance, occurrence, kind, message = fields
        try:
            re.compile(message)
        except re.error as error:
            fail(f"{path}:{number}: the message is no pattern: {error}")
        faults.setdefault((file, instance, occurrence, kind), []).append(message)
    if not faults:
        fail(f"{path} lists no fault")
    return faults


def plusarg(fault):
    file, instance, occurrence, kind = fault
    name = f"gate_fault_{Path(file).stem}_{instance}"
    return f"{name}_{kind}" if occurrence == "-" else f"{name}_{occurrence}_{kind}"


def apply(args, faults):
    delay = Path(__file__).with_name("delay_gate.py")
    for fault in faults:
        file, instance, occurrence, kind = fault
        target = Path(args.rtl) / file
        original = target.read_text()
        command = [sys.executable, str(delay), str(target), instance, "--plusarg", plusarg(fault)]
        if occurrence != "-":
            command += ["--occurrence", occurrence]
        if kind == "open":
            command.append("--open")
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0 or target.read_text() == original:
            fail(f"{instance} in {file} was not changed ({kind}): {result.stdout}{result.stderr}".strip())
        print(result.stdout.strip())


def simulate(command, timeout):
    begin = time.monotonic()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout)
        return result.returncode, result.stdout, time.monotonic() - begin
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout.decode(errors="replace") if isinstance(expired.stdout, bytes) else expired.stdout or ""
        return None, output, time.monotonic() - begin


def run(args, faults):
    design = json.loads(Path(args.design).read_text())
    period = design["clocks"][0]["period_ns"]
    cases = str(Path(args.cases).resolve()) + "/"
    logs = Path(args.logs)
    logs.mkdir(parents=True, exist_ok=True)

    # every error is printed, so a fault's own check is found behind the errors that follow from it
    base = [args.bench, "+verilator+seed+1", "+verilator+error+limit+1000", f"+test={args.case}",
            f"+cases={cases}", f"+period_ns={period}"]
    runs = [("no_fault", base, [])] + [(plusarg(fault), base + [f"+{plusarg(fault)}"], messages)
                                         for fault, messages in faults.items()]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda item: simulate(item[1], args.timeout), runs))

    missed = []
    for (name, command, messages), (code, output, seconds) in zip(runs, results):
        (logs / f"{name}.log").write_text(" ".join(command) + "\n" + output)
        if code is None:
            print(f"{name}: TIME-OUT after {args.timeout:g} s")
            missed.append(name)
        elif name == "no_fault":
            stray = ERROR.search(output)
            if stray or code != 0 or not re.search(r"^BENCH PASS$", output, re.MULTILINE):
                print(f"{name}: FAIL, the copy without a fault does not pass "
                      f"({stray.group(0).strip() if stray else f'exit {code}'})")
                missed.append(name)
            else:
                print(f"{name}: bench pass, no error ({seconds:.1f} s)")
        else:
            for message in messages:
                found = re.search(r"^.*(" + message + r").*$", output, re.MULTILINE)
                if found:
                    print(f"{name}: seen, {found.group(0).strip()} ({seconds:.1f} s)")
                else:
                    print(f"{name}: NOT SEEN, {message} (exit {code})")
                    missed.append(name)
    if missed:
        fail(f"{len(missed)} of {len(runs)} runs failed: {' '.join(sorted(set(missed)))}")
    print(f"gate_check_faults: {len(faults)} faults caught by their checks, the copy passes without a fault")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True)
    sub = parser.add_subparsers(dest="step", required=True)
    put = sub.add_parser("apply", help="put every fault of the table into a copy, each behind its own plusarg")
    put.add_argument("--rtl", required=True, help="folder of the copied RTL")
    check = sub.add_parser("run", help="one run without a fault, then one run for each fault")
    check.add_argument("--bench", required=True, help="simulator executable built from the copy")
    check.add_argument("--design", default="design.json")
    check.add_argument("--cases", required=True)
    check.add_argument("--case", required=True, help="the testbench case of every run")
    check.add_argument("--logs", required=True)
    check.add_argument("--jobs", type=int, default=3)
    check.add_argument("--timeout", type=float, default=120)
    args = parser.parse_args()

    faults = read_table(args.table)
    if args.step == "apply":
        apply(args, faults)
    else:
        run(args, faults)


if __name__ == "__main__":
    main()
