import argparse
import os
import shlex
import signal
import subprocess
import sys
import time

parser = argparse.ArgumentParser(
    description="Make targets run one after another as checks, each judged by its exit status, and counted.")
parser.add_argument("--make", default="make", help="the make command, the calling make's $(MAKE)")
parser.add_argument("--step", action="append", default=[],
                    help="a target that is built but not counted; every check after it in the list needs it")
parser.add_argument("--timeout", type=float, default=7200, help="seconds allowed to each target")
parser.add_argument("targets", nargs="*", help="checks and steps in the order they run")
arguments = parser.parse_args()

sys.stdout.reconfigure(line_buffering=True)
make = shlex.split(arguments.make) + ["--no-print-directory"]
steps = set(arguments.step)

# a signal stops the running target and fails it and every one after it
running = None
stopped = None


def stop(number, frame):
    global stopped
    stopped = signal.Signals(number).name
    if running is not None and running.poll() is None:
        try:
            os.killpg(running.pid, number)
        except ProcessLookupError:
            pass


for name in ("SIGINT", "SIGTERM", "SIGHUP"):
    signal.signal(getattr(signal, name), stop)


def end(process, number, grace):
    try:
        os.killpg(process.pid, number)
    except ProcessLookupError:
        return
    try:
        process.wait(timeout=grace)
    except subprocess.TimeoutExpired:
        try:
            os.killpg(process.pid, signal.SIGKILL)
        except ProcessLookupError:
            pass
        process.wait()


def run(target):
    global running
    print(f"running {target}")
    started = time.monotonic()

    # Each target runs in its own process group, so that a time-out ends the
    # tools under it too. The descriptors stay open for the make jobserver.
    try:
        running = subprocess.Popen(make + [target], start_new_session=True, close_fds=False)
    except OSError as error:
        return f"{make[0]} cannot start: {error}"
    try:
        status = running.wait(timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        end(running, signal.SIGTERM, 30)
        return f"time-out after {arguments.timeout:.0f} s"
    finally:
        print(f"finished {target} after {time.monotonic() - started:.0f} s")

    if stopped is not None:
        end(running, signal.SIGTERM, 30)
        return f"stopped by {stopped}"
    if status < 0:
        return f"ended by {signal.Signals(-status).name}"
    if status != 0:
        return f"exit {status}"
    return None


verdicts = []
failed_step = None
for target in arguments.targets:
    if stopped is not None:
        problem = f"not run, stopped by {stopped}"
    elif failed_step is not None:
        problem = f"not run, step {failed_step} failed"
    else:
        problem = run(target)

    if target not in steps:
        verdicts.append((target, problem))
    elif problem is not None and failed_step is None:
        failed_step = target
        print(f"step {target} failed ({problem}), so every check after it fails")

checks_failed = sum(problem is not None for _, problem in verdicts)
print()
if not verdicts:
    print("FAIL  no checks listed")
for target, problem in verdicts:
    print(f"pass  {target}" if problem is None else f"FAIL  {target}: {problem}")
print(f"checks: {len(verdicts) - checks_failed} passed, {checks_failed} failed")
sys.exit(1 if checks_failed or failed_step or stopped or not verdicts else 0)
