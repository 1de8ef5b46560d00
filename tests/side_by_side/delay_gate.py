#!/usr/bin/env python3
"""Delay the enable of one clock gate instance by whole cycles, or hold it open, in place."""

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"delay_gate: {message}")


def closing(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    fail(f"unbalanced parentheses after offset {start}")


def connection(text, start, end, port):
    match = re.compile(r"\.\s*" + port + r"\s*\(").search(text, start, end)
    if not match:
        fail(f"the instance has no .{port}() connection")
    opening = match.end() - 1
    return opening, closing(text, opening)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("file")
    parser.add_argument("instance", help="instance name of the clock gate, once in the file")
    parser.add_argument("--enable-port", default="enable")
    parser.add_argument("--clock-port", default="clk")
    parser.add_argument("--only", help="change only the copies of a generate loop for which this expression holds")
    parser.add_argument("--plusarg", help="change only in a run given +PLUSARG, so that one build holds several faults")
    parser.add_argument("--occurrence", type=int, help="the instance name is found more than once, take this one (from 1)")
    parser.add_argument("--cycles", type=int, default=1)
    parser.add_argument("--open", action="store_true", help="tie the enable to 1 instead of delaying it")
    args = parser.parse_args()
    if args.cycles < 1:
        fail(f"--cycles {args.cycles} delays nothing")
    if args.open and args.cycles != 1:
        fail("--open takes no --cycles")

    path = Path(args.file)
    text = path.read_text()
    found = list(re.finditer(r"^([ \t]*)\w+\s+(#\s*\(.*?\)\s*)?" + re.escape(args.instance) + r"\s*\(",
                             text, re.MULTILINE | re.DOTALL))
    if args.occurrence is None and len(found) != 1:
        fail(f"{len(found)} instances named {args.instance} in {path}, not one")
    if args.occurrence is not None and not 1 <= args.occurrence <= len(found):
        fail(f"{len(found)} instances named {args.instance} in {path}, no occurrence {args.occurrence}")
    instance = found[0 if args.occurrence is None else args.occurrence - 1]
    indent = instance.group(1)
    ports_end = closing(text, instance.end() - 1)

    clock_open, clock_close = connection(text, instance.end(), ports_end, args.clock_port)
    enable_open, enable_close = connection(text, instance.end(), ports_end, args.enable_port)
    clock = text[clock_open + 1:clock_close].strip()
    enable = text[enable_open + 1:enable_close].strip()
    kind = "open" if args.open else "late"
    conditions = [f"({args.only})"] if args.only else []
    if args.open:
        register = ""
        tap = "1'b1"
    elif args.cycles == 1:
        late = f"{args.instance}_late_enable"
        register = (f"{indent}reg {late};\n\n"
                    f"{indent}always @(posedge {clock})\n"
                    f"{indent}    {late} <= {enable};\n\n")
        tap = late
    else:
        late = f"{args.instance}_late_enable"
        register = (f"{indent}reg [{args.cycles - 1}:0] {late};\n\n"
                    f"{indent}always @(posedge {clock})\n"
                    f"{indent}    {late} <= {{{late}[{args.cycles - 2}:0], {enable}}};\n\n")
        tap = f"{late}[{args.cycles - 1}]"
    if args.plusarg:
        switch = f"{args.instance}_{kind}_fault"
        conditions.append(switch)
        register += (f"{indent}reg {switch};\n\n"
                     f"{indent}initial {switch} = $test$plusargs(\"{args.plusarg}\");\n\n")
    delayed = f"({' && '.join(conditions)}) ? {tap} : ({enable})" if conditions else tap
    text = (text[:instance.start()] + register + text[instance.start():enable_open + 1] + delayed +
            text[enable_close:])
    path.write_text(text)
    if args.open:
        print(f"delay_gate: {args.instance} in {path} now takes .{args.enable_port}({delayed}), open in place of {enable}")
    else:
        after = "one cycle" if args.cycles == 1 else f"{args.cycles} cycles"
        print(f"delay_gate: {args.instance} in {path} now takes .{args.enable_port}({delayed}), "
              f"{after} after {enable}")


if __name__ == "__main__":
    main()
