import argparse
import os
import shlex
import signal
import subprocess
import sys
import time
from pathlib import Path

parser = argparse.ArgumentParser(
    description="Make targets run side by side within a thread budget as checks, each judged by its exit status, "
                "and counted. A target is NAME[:STEP[:THREADS[:FOLDER]]], where STEP is none or the step that it "
                "needs, and targets that name the same FOLDER never run together.")
parser.add_argument("--make", default="make", help="the make command, the calling make's $(MAKE)")
parser.add_argument("--step", action="append", default=[],
                    help="a target that is built but not counted; the checks that name it need it")
parser.add_argument("--cores", type=int, default=len(os.sched_getaffinity(0)),
                    help="threads that the running targets may take together")
parser.add_argument("--logs", default="build/check-logs", help="folder of each target's log")
parser.add_argument("--tail", type=int, default=40, help="lines of a failed target's log that are printed")
parser.add_argument("--timeout", type=float, default=7200, help="seconds allowed to each target")
parser.add_argument("targets", nargs="*", help="checks, in the order of the summary")
arguments = parser.parse_args()

sys.stdout.reconfigure(line_buffering=True)
make = shlex.split(arguments.make) + ["--no-print-directory"]
if arguments.cores < 1:
    parser.error(f"--cores {arguments.cores}: at least one thread is needed")


class Target:
    def __init__(self, text, step):
        fields = text.split(":")
        if len(fields) > 4 or not fields[0]:
            parser.error(f"'{text}' is not NAME[:STEP[:THREADS[:FOLDER]]]")
        self.name = fields[0]
        self.need = fields[1] if len(fields) > 1 and fields[1] not in ("", "none") else None
        try:
            self.threads = int(fields[2]) if len(fields) > 2 and fields[2] else 1
        except ValueError:
            parser.error(f"'{text}': the threads are not a number")
        if self.threads < 1:
            parser.error(f"'{text}': a target takes at least one thread")
        self.folder = fields[3] if len(fields) > 3 and fields[3] else None
        self.step = step
        self.process = None
        self.log = None
        self.started = None
        self.problem = None
        self.done = False

    # a target that asks for more than the budget runs alone
    def share(self):
        return min(self.threads, arguments.cores)


steps = [Target(text, True) for text in arguments.step]
checks = [Target(text, False) for text in arguments.targets]
targets = {}
for target in steps + checks:
    if target.name in targets:
        parser.error(f"{target.name} is listed twice")
    targets[target.name] = target
for target in steps + checks:
    if target.need is not None and (target.need not in targets or not targets[target.need].step):
        parser.error(f"{target.name} needs {target.need}, which is not a step")
    if target.step and target.need is not None and steps.index(targets[target.need]) >= steps.index(target):
        parser.error(f"step {target.name} needs {target.need}, which is not listed before it")

logs = Path(arguments.logs)
logs.mkdir(parents=True, exist_ok=True)

# a signal stops every running target and fails it and every one not started
stopped = None


def stop(number, frame):
    global stopped
    stopped = signal.Signals(number).name
    for target in targets.values():
        if target.process is not None and target.process.poll() is None:
            try:
                os.killpg(target.process.pid, number)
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


def start(target):
    print(f"running {target.name} ({target.share()} of {arguments.cores} threads)")
    target.log = logs / f"{target.name}.log"
    target.started = time.monotonic()

    # Each target runs in its own process group, so that a time-out ends the
    # tools under it too. Inherited descriptors stay open for the make jobserver.
    try:
        with open(target.log, "wb") as log:
            target.process = subprocess.Popen(make + [target.name], stdin=subprocess.DEVNULL, stdout=log,
                                              stderr=subprocess.STDOUT, start_new_session=True, close_fds=False)
    except OSError as error:
        finish(target, f"{make[0]} cannot start: {error}")


def finish(target, problem):
    target.problem = problem
    target.done = True
    if target.started is not None:
        print(f"finished {target.name} after {time.monotonic() - target.started:.0f} s")
    if problem is None or target.process is None:
        return

    print(f"{target.name} failed ({problem}); the last lines of {target.log}:")
    try:
        lines = target.log.read_text(errors="replace").splitlines()[-arguments.tail:]
    except OSError as error:
        lines = [f"unreadable: {error}"]
    for line in lines:
        print(f"    {line}")
    if target.step:
        print(f"step {target.name} failed, so every check that needs it fails")


def judge(target):
    status = target.process.poll()
    if stopped is not None:
        end(target.process, signal.SIGTERM, 30)
        finish(target, f"stopped by {stopped}")
    elif status is None:
        if time.monotonic() - target.started > arguments.timeout:
            end(target.process, signal.SIGTERM, 30)
            finish(target, f"time-out after {arguments.timeout:.0f} s")
    elif status < 0:
        finish(target, f"ended by {signal.Signals(-status).name}")
    elif status != 0:
        finish(target, f"exit {status}")
    else:
        finish(target, None)


# the step whose failure kept a target from running, or None
def blocked(target):
    if target.need is None:
        return None
    need = targets[target.need]
    if not need.done or need.problem is None:
        return None
    return blocked(need) or need.name


# Steps come first, then the checks that need the last step, since the
# longest path runs through the steps and the checks after them. Among the
# checks that need one step the widest go first, because a wide check starts
# only when all its threads are free at once and would otherwise wait behind
# narrow ones. Each target that fits starts at once.
def depth(target):
    return 0 if target.need is None else 1 + depth(targets[target.need])


print(f"checks on at most {arguments.cores} threads at once")
order = steps + sorted(checks, key=lambda target: (-depth(target), -target.share()))
while not all(target.done for target in order):
    running = [target for target in order if target.process is not None and not target.done]
    for target in running:
        judge(target)
    running = [target for target in running if not target.done]

    free = arguments.cores - sum(target.share() for target in running)
    folders = {target.folder for target in running if target.folder is not None}
    for target in order:
        if target.done or target.process is not None:
            continue
        if stopped is not None:
            target.problem, target.done = f"not run, stopped by {stopped}", True
            continue
        failed_step = blocked(target)
        if failed_step is not None:
            target.problem, target.done = f"not run, step {failed_step} failed", True
            if target.step:
                print(f"step {target.name} not run, since step {failed_step} failed")
            continue
        if target.need is not None and not targets[target.need].done:
            continue
        if target.folder in folders or target.share() > free:
            continue
        start(target)
        if not target.done:
            free -= target.share()
            if target.folder is not None:
                folders.add(target.folder)
            running.append(target)

    if running:
        time.sleep(0.5)
    elif not all(target.done for target in order):
        for target in order:
            if not target.done:
                target.problem, target.done = "not run, no thread or folder came free", True

checks_failed = sum(target.problem is not None for target in checks)
steps_failed = any(target.problem is not None for target in steps)
print()
if not checks:
    print("FAIL  no checks listed")
for target in checks:
    print(f"pass  {target.name}" if target.problem is None else f"FAIL  {target.name}: {target.problem}")
print(f"checks: {len(checks) - checks_failed} passed, {checks_failed} failed")
sys.exit(1 if checks_failed or steps_failed or stopped or not checks else 0)
