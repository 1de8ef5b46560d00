import argparse
import hashlib
import os
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser(
    description="Find the logic that a patched synthesis adds to a released netlist, as a list of cells to add "
                "and register pins to connect again, with every cut point an existing net of the same function.")
parser.add_argument("--release", required=True,
                    help="the release layout's netlist, whose nets the patch joins; the repair of the layout can give a "
                         "synthesis net's name to another function, so the synthesized netlist does not serve")
parser.add_argument("--patched", required=True, help="the patched RTL's synthesized netlist")
parser.add_argument("--liberty", required=True, action="append", help="the cell libraries, for the cells' functions and pins")
parser.add_argument("--layout-nets", required=True, help="names of the nets of the routed release layout, one a line")
parser.add_argument("--prefix", default="eco_hits", help="name prefix of added gates and nets")
parser.add_argument("--patterns", type=int, default=8192, help="random patterns of the functional signatures")
parser.add_argument("--out", required=True, help="the patch as Tcl lists")
parser.add_argument("--summary", required=True)
parser.add_argument("--synthesis",
                    help="the release's synthesized netlist, on which the patch is written out as a netlist for the "
                         "equivalence proofs")
parser.add_argument("--reference", help="the release synthesis with the patch applied, as Verilog")
arguments = parser.parse_args()
if bool(arguments.synthesis) != bool(arguments.reference):
    parser.error("--synthesis and --reference go together")

MASK = (1 << arguments.patterns) - 1


# cell library: combinational functions and the cells whose outputs start a cone
def read_liberty(path):
    cells = {}
    name = None
    pin = None
    depth = 0
    pin_depth = None
    sequential = set()
    text = open(path).read()
    for line in text.splitlines():
        cell_match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if cell_match and depth == 1:
            name = cell_match.group(1)
            cells[name] = {"inputs": [], "outputs": {}}
        pin_match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if pin_match and name and depth == 2:
            pin = pin_match.group(1)
            pin_depth = depth
        if name and depth == 2 and re.match(r"\s*(ff|latch|statetable)\s*\(", line):
            sequential.add(name)
        if pin and depth == pin_depth + 1:
            direction = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if direction:
                if direction.group(1) == "input":
                    cells[name]["inputs"].append(pin)
                else:
                    cells[name]["outputs"].setdefault(pin, None)
            function = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if function:
                cells[name]["outputs"][pin] = function.group(1)
        depth += line.count("{") - line.count("}")
        if pin and depth <= pin_depth:
            pin = None
        if name and depth <= 1:
            name = None
    for cell in sequential:
        cells[cell]["sequential"] = True
    return cells


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][\w]*|[!*+^()&|01]", text)
    python = []
    previous = None
    for token in tokens:
        operand_start = token == "(" or token == "!" or re.match(r"[A-Za-z_01]", token)
        if previous is not None and operand_start and (previous == ")" or re.match(r"[A-Za-z_01]", previous)):
            python.append("&")
        if token == "!":
            python.append("~")
        elif token in ("*", "&"):
            python.append("&")
        elif token in ("+", "|"):
            python.append("|")
        elif token == "0":
            python.append("0")
        elif token == "1":
            python.append("MASK")
        elif re.match(r"[A-Za-z_]", token):
            python.append(f"v['{token}']")
        else:
            python.append(token)
        previous = token
    expression = "".join(python)
    return eval(f"lambda v, MASK: ({expression}) & MASK")


library = {}
for path in arguments.liberty:
    library.update(read_liberty(path))
functions = {}
for cell, data in library.items():
    if data.get("sequential"):
        continue
    for pin, function in data["outputs"].items():
        if function is not None:
            functions[(cell, pin)] = compile_function(function)


def is_output(master, pin):
    outputs = library.get(master, {}).get("outputs", {})
    return pin in outputs or pin.split("[")[0] in outputs


def is_combinational(master):
    outputs = library.get(master, {}).get("outputs", {})
    return bool(outputs) and all((master, pin) in functions for pin in outputs)


# flat netlist: instances with named connections
def read_netlist(path):
    text = open(path).read()
    instances = {}
    ports = {"input": set(), "output": set()}
    for match in re.finditer(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
        width = match.group(2)
        for name in match.group(3).split(","):
            name = name.strip()
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[match.group(1)].add(f"{name}[{bit}]")
            else:
                ports[match.group(1)].add(name)
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire"):
            continue
        name = layout_name(name)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^(){}]*?)\s*\)", body):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = layout_name(bit)
                continue
            if net:
                pins[pin] = layout_name(net)
        instances[name] = (master, pins)
    return instances, ports


def layout_name(name):
    # escaped names keep their brackets as characters in the layout
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def digest(text):
    return int.from_bytes(hashlib.shake_256(text.encode()).digest(arguments.patterns // 8), "little")


class Design:
    def __init__(self, path):
        self.instances, self.ports = read_netlist(path)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.signature = {}
        self.level = {}

    def source(self, net):
        # a cone starts at a port, a register, a clock gate or a memory
        if net in self.ports["input"]:
            return ("port", net)
        if net not in self.driver:
            return ("undriven", net)
        name, pin = self.driver[net]
        master = self.instances[name][0]
        if (master, pin) in functions:
            return None
        return ("cell", name, pin)

    def sign(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signature:
                stack.pop()
                continue
            origin = self.source(current)
            if origin is not None:
                self.signature[current] = 0 if origin[0] == "undriven" else digest("/".join(origin))
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.instances[name]
            missing = [pins[p] for p in library[master]["inputs"] if pins.get(p) not in self.signature]
            if missing:
                stack.extend(missing)
                continue
            values = {p: self.signature[pins[p]] for p in library[master]["inputs"]}
            self.signature[current] = functions[(master, pin)](values, MASK)
            # buffers of the layout's repair and trees add no logic depth
            depth = max([self.level.get(pins[p], 0) for p in library[master]["inputs"]] + [0])
            buffer = master.startswith("sg13g2_buf_") or master.startswith("sg13g2_dlygate")
            self.level[current] = depth if buffer else depth + 1
            stack.pop()
        return self.signature[net]


release = Design(arguments.release)
patched = Design(arguments.patched)
layout_nets = set(line.strip() for line in open(arguments.layout_nets) if line.strip())

# release nets by function, only those that the layout still has
# A function that is rarely 0 or 1 over the patterns is not matched, since two
# different ones could share a signature. Candidates go shallowest first.
def distinct(signature):
    ones = bin(signature).count("1")
    return 8 <= ones <= arguments.patterns - 8


by_signature = defaultdict(list)
for net in list(release.driver) + sorted(release.ports["input"]):
    if net not in layout_nets:
        continue
    signature = release.sign(net)
    if not distinct(signature):
        continue
    by_signature[signature].append(net)
for nets in by_signature.values():
    nets.sort(key=lambda net: release.level.get(net, 0))


# a release net is a cut point only if it is no deeper than the logic it stands for
def equal_net(net, signature):
    candidates = [candidate for candidate in by_signature.get(signature, [])
                  if release.level.get(candidate, 0) <= patched.level.get(net, 0) + 1]
    return candidates[:8]


def is_clock_pin(master, pin):
    return pin in ("CLK", "A_CLK", "B_CLK")


# registers, clock gates and memories whose inputs changed, and the new ones
changed = []
added = []
for name, (master, pins) in sorted(patched.instances.items()):
    if is_combinational(master):
        continue
    if name not in release.instances:
        added.append(name)
        continue
    old_master, old_pins = release.instances[name]
    if set(pins) - set(old_pins):
        sys.exit(f"ECO DIFFERENCE FAIL: {name} is {old_master} in the release and {master} when patched")
    for pin, net in sorted(pins.items()):
        if is_output(master, pin) or is_clock_pin(master, pin):
            continue
        if old_pins.get(pin) is None or patched.sign(net) != release.sign(old_pins[pin]):
            changed.append((name, pin))

for name in release.instances:
    master = release.instances[name][0]
    if not library.get(master, {}).get("outputs"):
        continue
    if not is_combinational(master) and name not in patched.instances:
        sys.exit(f"ECO DIFFERENCE FAIL: {name} of the release is gone from the patched netlist")

for port in sorted(patched.ports["output"]):
    if port not in release.ports["output"]:
        sys.exit(f"ECO DIFFERENCE FAIL: output {port} is new")
for port in sorted(patched.ports["input"] ^ release.ports["input"]):
    sys.exit(f"ECO DIFFERENCE FAIL: input {port} differs")

# cones of the changed and added pins, cut at release nets of the same function
new_cells = []
net_names = {}
copied = {}
counter = {"cell": 0, "net": 0}
reused = set()
inverted = {}


def reference(net):
    origin = patched.source(net)
    if origin is not None:
        if origin[0] == "port":
            return ("old", [net])
        if origin[0] == "undriven":
            sys.exit(f"ECO DIFFERENCE FAIL: {net} has no driver in the patched netlist")
        name, pin = origin[1], origin[2]
        if name in added:
            return ("new", new_net(net))
        release_pins = release.instances[name][1]
        if release_pins.get(pin) is None:
            sys.exit(f"ECO DIFFERENCE FAIL: {name}/{pin} is unconnected in the release")
        return ("old", [release_pins[pin]])
    signature = patched.sign(net)
    if distinct(signature) and equal_net(net, signature):
        reused.add(net)
        return ("old", equal_net(net, signature))

    # synthesis buffers are left to the repair of the layout, and every tied
    # pin gets a tie cell of its own
    name, pin = patched.driver[net]
    master, pins = patched.instances[name]
    if master in ("sg13g2_tiehi", "sg13g2_tielo"):
        counter["cell"] += 1
        counter["net"] += 1
        tied = f"{arguments.prefix}_net{counter['net']}"
        new_cells.append((f"{arguments.prefix}_{counter['cell']}", master, "gate", {pin: ("new", tied)}))
        return ("new", tied)
    if master.startswith("sg13g2_buf_"):
        return reference(pins["A"])

    if distinct(signature) and equal_net(net, MASK ^ signature):
        return ("new", inverter(net, ("old", equal_net(net, MASK ^ signature))))
    return ("new", copy_driver(net))


def inverter(net, source):
    if net not in inverted:
        counter["cell"] += 1
        counter["net"] += 1
        inverted[net] = f"{arguments.prefix}_net{counter['net']}"
        new_cells.append((f"{arguments.prefix}_{counter['cell']}", "sg13g2_inv_1", "gate",
                          {"A": source, "Y": ("new", inverted[net])}))
    return inverted[net]


def new_net(net):
    if net not in net_names:
        origin = patched.source(net)
        if origin is not None and origin[0] == "cell":
            net_names[net] = net
        else:
            counter["net"] += 1
            net_names[net] = f"{arguments.prefix}_net{counter['net']}"
    return net_names[net]


def copy_driver(net):
    name, pin = patched.driver[net]
    if name in copied:
        return new_net(net)
    master, pins = patched.instances[name]
    counter["cell"] += 1
    copied[name] = f"{arguments.prefix}_{counter['cell']}"
    connections = {}
    for input_pin in library[master]["inputs"]:
        connections[input_pin] = reference(pins[input_pin])
    for output_pin in library[master]["outputs"]:
        if output_pin in pins:
            connections[output_pin] = ("new", new_net(pins[output_pin]))
    new_cells.append((copied[name], master, "gate", connections))
    return new_net(net)


def clock_reference(name, pin, net):
    if net in patched.ports["input"]:
        return ("port", [net])
    driver, driver_pin = patched.driver.get(net, (None, None))
    if driver is None or driver not in release.instances:
        sys.exit(f"ECO DIFFERENCE FAIL: clock of {name}/{pin} comes from {driver}, not a release cell")
    return ("clock", [driver, driver_pin])


for name in added:
    master, pins = patched.instances[name]
    connections = {}
    for pin, net in sorted(pins.items()):
        if is_output(master, pin):
            connections[pin] = ("new", new_net(net))
        elif is_clock_pin(master, pin):
            connections[pin] = clock_reference(name, pin, net)
        else:
            connections[pin] = reference(net)
    new_cells.append((name, master, "register", connections))

def matched(net):
    signature = patched.sign(net)
    return distinct(signature) and bool(equal_net(net, signature) or equal_net(net, MASK ^ signature))


def cone(net):
    nets = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in nets:
            continue
        nets.add(current)
        if patched.source(current) is not None or matched(current):
            continue
        name, pin = patched.driver[current]
        master, pins = patched.instances[name]
        stack.extend(pins[input_pin] for input_pin in library[master]["inputs"])
    return nets


def copy_cost(net):
    gates = set()
    for current in cone(net):
        if patched.source(current) is None and not matched(current):
            name = patched.driver[current][0]
            if name not in copied:
                gates.add(name)
    return len(gates)


def popcount(value):
    return bin(value).count("1")


# A changed pin whose new function differs from the old one only where some
# net selects it is patched with a multiplexer in front of the pin, which keeps
# the release cone in use: pin = select ? new : old.
def select_options(name, pin, net):
    old_net = release.instances[name][1][pin]
    difference = release.sign(old_net) ^ patched.sign(net)
    depth = patched.level.get(net, 0)
    options = {}
    for signature, nets in by_signature.items():
        nets = [candidate for candidate in nets if release.level.get(candidate, 0) < depth]
        if not nets:
            continue
        for polarity, select in ((1, signature), (0, MASK ^ signature)):
            if difference & ~select & MASK == 0:
                options[(signature, polarity)] = (nets[:8], select)
    return options


# The pins of one field share their selection, so the select that covers the
# change on the most pins is taken, the narrowest of those first. A select that
# covered one pin's change only on the patterns would break the function, which
# the equivalence proof of the layout would show.
select_counts = defaultdict(int)
pin_options = {}
for name, pin in changed:
    options = select_options(name, pin, patched.instances[name][1][pin])
    pin_options[(name, pin)] = options
    for key in options:
        select_counts[key] += 1


def multiplexer_patch(name, pin, net):
    options = pin_options[(name, pin)]
    if not options:
        return None
    key = max(options, key=lambda item: (select_counts[item], -popcount(options[item][1])))
    nets, select = options[key]
    polarity = key[1]
    select_net = ("old", nets)
    old_net = release.instances[name][1][pin]
    new_function = patched.sign(net)
    best = None
    for data in sorted(cone(net)):
        for inverted_data in (False, True):
            data_function = MASK ^ patched.sign(data) if inverted_data else patched.sign(data)
            if (data_function ^ new_function) & select:
                continue
            cost = copy_cost(data) + inverted_data
            if best is None or cost < best[0]:
                best = (cost, data, inverted_data)
    cost, data, inverted_data = best
    select_reference = select_net
    data_reference = reference(data)
    if inverted_data:
        data_reference = ("new", inverter(data, data_reference))
    old_reference = ("old", [old_net])
    counter["cell"] += 1
    counter["net"] += 1
    output = f"{arguments.prefix}_net{counter['net']}"
    cell = f"{arguments.prefix}_{counter['cell']}"
    connections = {"S": select_reference, "X": ("new", output),
                   "A1": data_reference if polarity else old_reference,
                   "A0": old_reference if polarity else data_reference}
    new_cells.append((cell, "sg13g2_mux2_1", "gate", connections))
    return ("new", output)


rewired = []
patched_pins = 0
for name, pin in changed:
    net = patched.instances[name][1][pin]
    patch = multiplexer_patch(name, pin, net)
    if patch is None:
        patch = reference(net)
    else:
        patched_pins += 1
    rewired.append((name, pin, patch))


def tcl_word(text):
    if re.search(r"[\s{}\"]", text) or text.endswith("\\"):
        sys.exit(f"ECO DIFFERENCE FAIL: name {text!r} cannot be written as a Tcl word")
    return "{" + text + "}"


def tcl_reference(ref):
    kind, value = ref
    if isinstance(value, list):
        return "{" + kind + " {" + " ".join(tcl_word(item) for item in value) + "}}"
    return "{" + kind + " " + tcl_word(value) + "}"


with open(arguments.out, "w") as out:
    out.write("# generated by scripts/eco_difference.py\n")
    out.write("set eco_cells {\n")
    for name, master, role, connections in new_cells:
        pins = " ".join(f"{pin} {tcl_reference(ref)}" for pin, ref in sorted(connections.items()))
        out.write(f"    {{{tcl_word(name)} {master} {role} {{{pins}}}}}\n")
    out.write("}\n")
    out.write("set eco_rewired {\n")
    for name, pin, ref in rewired:
        out.write(f"    {{{tcl_word(name)} {pin} {tcl_reference(ref)}}}\n")
    out.write("}\n")

gates = sum(1 for cell in new_cells if cell[2] == "gate")
with open(arguments.summary, "w") as summary:
    summary.write(f"release cells {len(release.instances)}, patched cells {len(patched.instances)}\n")
    summary.write(f"registers added {len(added)}, register pins changed {len(changed)}\n")
    summary.write(f"gates copied {gates}, release nets reused as cut points {len(reused)}, "
                  f"pins patched by a multiplexer {patched_pins}\n")
    for name in added:
        summary.write(f"added {name}\n")
    for name, pin in changed:
        summary.write(f"changed {name}/{pin}\n")
print(open(arguments.summary).read().split("\n")[0:3])


# The patch on the release synthesis: the netlist before placement and repair.
# Each old reference goes to the synthesis net of the same name where that net
# has the same function, else to the shallowest net with it, and each clock
# reference to the synthesis net of the same cell pin.
def reference_fail(message):
    sys.exit(f"ECO REFERENCE FAIL: {message}")


def verilog_name(name, ports):
    if re.fullmatch(r"[A-Za-z_]\w*", name):
        return name
    bit = re.fullmatch(r"([A-Za-z_]\w*)\[\d+\]", name)
    if bit:
        if bit.group(1) not in ports:
            reference_fail(f"{name} is a bit of a bus that is not a port")
        return name
    text = "\\" + name.replace("\\[", "[").replace("\\]", "]") + " "
    if re.search(r"\s", text[:-1]) or layout_name(text.strip()) != name:
        reference_fail(f"name {name!r} cannot be written as a Verilog identifier")
    return text


def write_reference():
    synthesis = Design(arguments.synthesis)
    text = open(arguments.synthesis).read()
    if len(re.findall(r"^\s*module\b", text, re.M)) != 1 or len(re.findall(r"^\s*endmodule\b", text, re.M)) != 1:
        reference_fail(f"{arguments.synthesis} does not hold exactly one module")
    port_names = {re.sub(r"\[\d+\]$", "", port) for kind in synthesis.ports.values() for port in kind}
    known_nets = set(synthesis.driver) | set(synthesis.loads) | synthesis.ports["input"] | synthesis.ports["output"]

    functions_by_signature = defaultdict(list)
    for net in list(synthesis.driver) + sorted(synthesis.ports["input"]):
        functions_by_signature[synthesis.sign(net)].append(net)
    for nets in functions_by_signature.values():
        nets.sort(key=lambda net: synthesis.level.get(net, 0))

    joined = {"name": 0, "function": 0}

    def old_net(nets, use):
        signature = release.sign(nets[0])
        if any(release.sign(net) != signature for net in nets):
            reference_fail(f"{use}: the release nets {nets} differ in function")
        for net in nets:
            if (net in synthesis.driver or net in synthesis.ports["input"]) and synthesis.sign(net) == signature:
                joined["name"] += 1
                return net
        candidates = functions_by_signature.get(signature, [])
        if candidates and distinct(signature):
            joined["function"] += 1
            return candidates[0]

        # The layout's repair made some complements that the synthesis lacks, and
        # the patch may join one. Its inverter, and any buffer before it, is taken
        # over from the layout with its name and master.
        for net in nets:
            name, pin = release.driver.get(net, (None, None))
            if name is None or not re.fullmatch(r"sg13g2_(inv|buf)_\d+", release.instances[name][0]):
                continue
            if name not in repair_cells:
                master, pins = release.instances[name]
                if name in synthesis.instances or net in known_nets:
                    reference_fail(f"{use}: the layout's {name} or its net {net} clashes with the release synthesis")
                repair_cells[name] = (master, pin, old_net([pins["A"]], f"{use} through {name}"), net)
                new_nets.add(net)
            return repair_cells[name][3]
        reference_fail(f"{use}: no net of the release synthesis has the function of {nets[0]}")

    new_nets = set()
    repair_cells = {}

    def net_of(ref, use):
        kind, value = ref
        if kind == "new":
            if value in known_nets:
                reference_fail(f"{use}: the new net {value} is already a net of the release synthesis")
            new_nets.add(value)
            return value
        if kind == "old":
            return old_net(value, use)
        if kind == "port":
            if value[0] not in synthesis.ports["input"]:
                reference_fail(f"{use}: {value[0]} is not an input of the release synthesis")
            return value[0]
        if kind == "clock":
            cell, pin = value
            if cell not in synthesis.instances or synthesis.instances[cell][1].get(pin) is None:
                reference_fail(f"{use}: the clock pin {cell}/{pin} is not in the release synthesis")
            return synthesis.instances[cell][1][pin]
        reference_fail(f"{use}: unknown reference {kind}")

    cells = []
    for name, master, role, connections in new_cells:
        if name in synthesis.instances:
            reference_fail(f"the added cell {name} is already a cell of the release synthesis")
        if master not in library:
            reference_fail(f"the added cell {name} is a {master}, which no library has")
        pins = [(pin, net_of(ref, f"{name}/{pin}")) for pin, ref in sorted(connections.items())]
        cells.append((name, master, pins))

    rewiring = defaultdict(list)
    for name, pin, ref in rewired:
        if name not in synthesis.instances or synthesis.instances[name][1].get(pin) is None:
            reference_fail(f"the register pin {name}/{pin} is not connected in the release synthesis")
        rewiring[name].append((pin, net_of(ref, f"{name}/{pin}")))

    # register pins connected again
    pieces = []
    position = 0
    found = set()
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in instance.finditer(text):
        name = layout_name(match.group(2))
        if name not in rewiring:
            continue
        body = match.group(3)
        for pin, net in rewiring[name]:
            connection = re.compile(r"(\." + pin + r"\s*\(\s*)(\\\S+\s|[^(){}]*?)(\s*\))")
            body, count = connection.subn(lambda item: item.group(1) + verilog_name(net, port_names) + item.group(3), body)
            if count != 1:
                reference_fail(f"{name}/{pin} is connected {count} times in the release synthesis")
        pieces.append(text[position:match.start(3)])
        pieces.append(body)
        position = match.end(3)
        found.add(name)
    pieces.append(text[position:])
    text = "".join(pieces)
    if found != set(rewiring):
        reference_fail(f"register instances not found in the text: {sorted(set(rewiring) - found)}")

    # new nets before the first instance, new cells at the end
    first = next(match for match in instance.finditer(text) if match.group(1) not in ("module", "input", "output", "wire"))
    declarations = "".join(f"  wire {verilog_name(net, port_names)};\n" for net in sorted(new_nets))
    instances = []
    for name, (master, pin, source, net) in sorted(repair_cells.items()):
        cells.insert(0, (name, master, [("A", source), (pin, net)]))
    for name, master, pins in cells:
        lines = ",\n".join(f"    .{pin}({verilog_name(net, port_names)})" for pin, net in pins)
        instances.append(f"  {master} {verilog_name(name, port_names)} (\n{lines}\n  );\n")
    end = text.rindex("endmodule")
    sources = [os.path.relpath(path) for path in (arguments.synthesis, arguments.release, arguments.patched)]
    header = (f"// generated by scripts/eco_difference.py from the release synthesis {sources[0]}, the release "
              f"layout's netlist {sources[1]} and the patched synthesis {sources[2]}\n")
    text = header + text[:first.start()] + declarations + text[first.start():end] + "".join(instances) + text[end:]
    with open(arguments.reference, "w") as out:
        out.write(text)
    print(f"reference: {len(cells)} cells added, {sum(len(pins) for pins in rewiring.values())} register pins "
          f"connected again, {joined['name']} old references joined by name and {joined['function']} by function, "
          f"{len(repair_cells)} cells of the layout's repair taken over ({' '.join(sorted(repair_cells))})")


if arguments.reference:
    write_reference()
