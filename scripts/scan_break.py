#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def statement_span(text, instance):
    match = re.search(r"\s\\" + re.escape(instance) + r" \s*\(", text)
    if not match:
        match = re.search(r"\s" + re.escape(instance) + r"\s*\(", text)
    if not match:
        raise SystemExit(f"instance {instance} is not in the netlist")
    return match.start(), text.index(";", match.end())


def reconnect(text, instance, pin, net):
    start, end = statement_span(text, instance)
    statement, count = re.subn(r"\." + pin + r"\([^()]*\)", lambda _: f".{pin}({net})", text[start:end])
    if count != 1:
        raise SystemExit(f"{instance} has {count} pins {pin}")
    return text[:start] + statement + text[end:]


def main():
    parser = argparse.ArgumentParser(
        description="copies a netlist with one scan input moved one flop up its chain, "
                    "or with the test enable of one clock gate tied low")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--listing", help="chain_flops.txt of the netlist's trace, to move a scan input")
    parser.add_argument("--chain", type=int, default=7)
    parser.add_argument("--position", type=int, default=100)
    parser.add_argument("--gate", help="clock gate whose test enable is tied low")
    arguments = parser.parse_args()
    text = Path(arguments.netlist).read_text()

    if arguments.gate:
        text = reconnect(text, arguments.gate, "SCE", "1'b0")
        message = f"the test enable of {arguments.gate} is tied low"
    elif arguments.listing:
        flops = {}
        for line in Path(arguments.listing).read_text().splitlines():
            chain, position, name = line.split()[:3]
            flops[int(chain), int(position)] = name
        if (arguments.chain, arguments.position) not in flops or arguments.position < 2:
            raise SystemExit(f"chain {arguments.chain} has no flop {arguments.position} with two ahead of it")
        moved = flops[arguments.chain, arguments.position]
        skipped = flops[arguments.chain, arguments.position - 1]

        # the moved flop takes the scan data of the flop ahead of it, so that
        # one is left out of the chain and its predecessor feeds two scan inputs
        start, end = statement_span(text, skipped)
        source = re.search(r"\.SCD\(([^()]*)\)", text[start:end]).group(1)
        text = reconnect(text, moved, "SCD", source)
        message = (f"{moved} (chain {arguments.chain}, flop {arguments.position}) now takes its scan data "
                   f"from {source.strip()}, which also feeds {skipped}")
    else:
        raise SystemExit("give --listing or --gate")

    Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.output).write_text(text)
    print(message)
    return 0


if __name__ == "__main__":
    sys.exit(main())
