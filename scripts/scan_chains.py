#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CHAINS = 16
SYNCHRONIZER = ("u_reset_sync.first_stage", "u_reset_sync.second_stage")
STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\b(.*)$", re.S)


class TraceError(Exception):
    pass


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_cell_ports(model_files):
    directions = {}
    for path in model_files:
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            ports = {}
            for statement in module.group(2).split(";"):
                declaration = PORT_DECLARATION.match(statement)
                if not declaration:
                    continue
                names = re.sub(r"\b(wire|reg|logic)\b|\[[^]]*\]", " ", declaration.group(2))
                for name in re.split(r"[\s,]+", names.strip()):
                    if name:
                        ports[name] = declaration.group(1)
            directions[module.group(1)] = ports
    return directions


class Netlist:
    def __init__(self, path, directions):
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*", "", text)
        header = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;", text, re.S)
        if not header:
            raise TraceError(f"{path}: no module header")
        self.top = header.group(1)
        self.cells = {}
        self.pins = defaultdict(dict)
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = set()
        self.outputs = set()

        body = text[header.end():]
        end = body.rfind("endmodule")
        if end < 0:
            raise TraceError(f"{path}: no endmodule")
        for statement in body[:end].split(";"):
            if not statement.strip():
                continue
            declaration = PORT_DECLARATION.match(statement)
            if declaration:
                self.declare(declaration.group(1), declaration.group(2))
                continue
            if re.match(r"^\s*wire\b", statement):
                continue
            match = STATEMENT.match(statement)
            if not match:
                raise TraceError(f"{path}: cannot read statement: {statement.strip()[:120]}")
            cell, instance, connections = match.group(1), clean(match.group(2)), match.group(3)
            if cell not in directions:
                raise TraceError(f"{path}: {instance} is a {cell}, which no cell model describes")
            self.cells[instance] = cell
            for pin, net in CONNECTION.findall(connections):
                net = clean(net)
                if not net:
                    continue
                direction = directions[cell].get(pin)
                if direction is None:
                    raise TraceError(f"{path}: {instance} ({cell}) has no pin {pin}")
                self.pins[instance][pin] = net
                if direction == "output":
                    if net in self.driver:
                        raise TraceError(f"{path}: net {net} has two drivers")
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def declare(self, direction, names):
        vector = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)$", names, re.S)
        if vector:
            high, low = int(vector.group(1)), int(vector.group(2))
            bits = [f"{name}[{index}]" for name in re.split(r"[\s,]+", vector.group(3).strip()) if name
                    for index in range(min(high, low), max(high, low) + 1)]
        else:
            bits = [name for name in re.split(r"[\s,]+", names.strip()) if name]
        for bit in bits:
            if direction == "input":
                self.inputs.add(bit)
                self.driver[bit] = ("port", bit)
            else:
                self.outputs.add(bit)
                self.loads[bit].append(("port", bit))


def passes(cell):
    if re.match(r"sg13g2_(buf|dlygate\w*)_\d+$", cell):
        return "X", 0
    if re.match(r"sg13g2_inv_\d+$", cell):
        return "Y", 1
    return None


def fan_out(netlist, net, parity):
    reached = []
    stack = [(net, parity)]
    while stack:
        net, parity = stack.pop()
        for instance, pin in netlist.loads.get(net, []):
            if instance == "port":
                if pin.startswith("scan_out["):
                    reached.append(("port", pin, parity))
                continue
            cell = netlist.cells[instance]
            through = passes(cell)
            if through and pin == "A":
                output = netlist.pins[instance].get(through[0])
                if output:
                    stack.append((output, parity ^ through[1]))
            elif pin == "SCD":
                reached.append((instance, pin, parity))
    return reached


def source_of(netlist, net):
    parity = 0
    while True:
        instance, pin = netlist.driver.get(net, (None, None))
        if instance is None:
            raise TraceError(f"net {net} has no driver")
        if instance == "port":
            return "port", pin, parity
        through = passes(netlist.cells[instance])
        if not through:
            return instance, pin, parity
        net = netlist.pins[instance]["A"]
        parity ^= through[1]


def reset_kind(netlist, flop):
    net = netlist.pins[flop].get("RESET_B")
    if net is None:
        raise TraceError(f"{flop} has no reset pin connection")
    instance, pin, parity = source_of(netlist, net)
    cell = netlist.cells.get(instance, "")
    if cell.startswith("sg13g2_tiehi") and parity == 0:
        return 0
    if instance == "u_reset_sync.u_bypass" and parity == 0:
        return 1
    raise TraceError(f"the reset of {flop} comes from {instance} ({cell or 'port'}) pin {pin}, parity {parity}")


def trace(netlist):
    scan_flops = {name for name, cell in netlist.cells.items() if "SCD" in netlist.pins[name]}
    if not scan_flops:
        raise TraceError("the netlist has no scan flip-flop")
    chains = []
    placed = {}
    for chain in range(CHAINS):
        port = f"scan_in[{chain}]"
        if port not in netlist.inputs:
            raise TraceError(f"the netlist has no input {port}")
        flops = []
        net, parity = port, 0
        while True:
            reached = fan_out(netlist, net, parity)
            if not reached:
                where = flops[-1]["name"] if flops else port
                raise TraceError(f"chain {chain} cannot be traced past {where}: its output reaches no scan input")
            if len(reached) > 1:
                where = flops[-1]["name"] if flops else port
                names = ", ".join(f"{instance} {pin}" for instance, pin, _ in reached)
                raise TraceError(f"chain {chain} forks after {where} into {names}")
            instance, pin, parity = reached[0]
            if instance == "port":
                if pin != f"scan_out[{chain}]":
                    raise TraceError(f"chain {chain} ends on {pin}")
                break
            if instance in placed:
                raise TraceError(f"{instance} is on chain {placed[instance]} and on chain {chain}")
            placed[instance] = chain
            flops.append({"name": instance, "parity": parity, "reset": reset_kind(netlist, instance),
                          "scan_data": netlist.pins[instance][pin]})
            net = netlist.pins[instance].get("Q")
            if net is None:
                raise TraceError(f"{instance} has no connected output Q")
        chains.append({"flops": flops, "parity": parity})

    missing = sorted(scan_flops - set(placed))
    if missing:
        raise TraceError(f"{len(missing)} scan flip-flops are on no chain, {missing[0]} first")
    return chains


def check_synchronizer(netlist, chains):
    on_chain = {flop["name"] for chain in chains for flop in chain["flops"]}
    for stage in SYNCHRONIZER:
        found = [name for name in netlist.cells if name == stage or name.startswith(stage + "$")]
        if len(found) != 1:
            raise TraceError(f"the netlist has {len(found)} flip-flops named {stage}")
        flop = found[0]
        if flop in on_chain or "SCD" in netlist.pins[flop]:
            raise TraceError(f"{flop} is a scan flip-flop")
        reached = fan_out(netlist, netlist.pins[flop]["Q"], 0)
        if reached:
            instance, pin, _ = reached[0]
            raise TraceError(f"{flop} drives {instance} {pin}, so it would start or end a chain")


def check_scan_enable(netlist):
    count = 0
    for name in netlist.cells:
        net = netlist.pins[name].get("SCE")
        if net is None or "SCD" not in netlist.pins[name]:
            continue
        instance, pin, parity = source_of(netlist, net)
        if (instance, pin, parity) != ("port", "scan_en", 0):
            raise TraceError(f"the scan enable of {name} comes from {instance} {pin}, parity {parity}")
        count += 1
    return count


def write_outputs(chains, folder):
    folder.mkdir(parents=True, exist_ok=True)
    data = []
    listing = []
    report = []
    for index, chain in enumerate(chains):
        flops = chain["flops"]
        # in chain order, so that bit j of the vector that the bench reads is
        # the flop that comes out after j shift edges
        mask = "".join(str(flop["reset"]) for flop in flops)
        data.append(f"{index} {len(flops)} {chain['parity']} {mask}")
        for position, flop in enumerate(flops):
            listing.append(f"{index} {position} {flop['name']} {flop['scan_data']} {flop['reset']} {flop['parity']}")
        report.append(f"chain {index}: {len(flops)} flops, {sum(flop['reset'] for flop in flops)} with reset, "
                      f"output parity {chain['parity']}, {flops[0]['name']} to {flops[-1]['name']}")
    (folder / "chains.dat").write_text("\n".join(data) + "\n")
    (folder / "chain_flops.txt").write_text("\n".join(listing) + "\n")
    return report


def main():
    parser = argparse.ArgumentParser(description="traces the scan chains of a routed netlist")
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True, help="Verilog models of every cell")
    parser.add_argument("--out", required=True, help="folder for chains.dat and chain_flops.txt")
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist, read_cell_ports(arguments.models))
        chains = trace(netlist)
        check_synchronizer(netlist, chains)
        enables = check_scan_enable(netlist)
    except (TraceError, OSError) as error:
        print(f"SCAN TRACE FAIL: {error}")
        return 1

    report = write_outputs(chains, Path(arguments.out))
    print("\n".join(report))
    total = sum(len(chain["flops"]) for chain in chains)
    print(f"{len(chains)} chains, {total} scan flip-flops, every one on exactly one chain "
          f"with its scan enable from scan_en ({enables})")
    print(f"{', '.join(SYNCHRONIZER)} are outside the chains")
    print("SCAN TRACE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
