import argparse
import re
import sys

parser = argparse.ArgumentParser(
    description="Copy a flat structural netlist with an inverter at one pin of one cell, for a check that must "
                "find the difference.")
parser.add_argument("netlist")
parser.add_argument("copy")
parser.add_argument("--cell", required=True, help="instance name, without the escape of the netlist")
side = parser.add_mutually_exclusive_group(required=True)
side.add_argument("--input", help="an input pin, which gets the inverse of its net")
side.add_argument("--output", help="an output pin, whose net gets the inverse of the pin")
parser.add_argument("--inverter", default="sg13g2_inv_1")
arguments = parser.parse_args()

with open(arguments.netlist) as source:
    text = source.read()

instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
matches = [match for match in instance.finditer(text) if match.group(2).lstrip("\\") == arguments.cell]
if len(matches) != 1:
    sys.exit(f"{arguments.netlist}: {len(matches)} cells named {arguments.cell}")
match = matches[0]

pin = arguments.input or arguments.output
connection = re.compile(r"(\." + re.escape(pin) + r"\s*\(\s*)(\\\S+\s|[^(){}\s]+)(\s*\))")
pins = list(connection.finditer(match.group(3)))
if len(pins) != 1:
    sys.exit(f"{arguments.netlist}: {arguments.cell} has {len(pins)} connections of {pin}")
net = pins[0].group(2)

# the pin moves to a new net, and the inverter joins it to the old one
spoiled = "spoiled_" + re.sub(r"\W", "_", net.strip().lstrip("\\"))
if re.search(r"\b" + spoiled + r"\b", text):
    sys.exit(f"{arguments.netlist}: the net {spoiled} is already there")
start = match.start(3) + pins[0].start(2)
end = match.start(3) + pins[0].end(2)
text = text[:start] + spoiled + text[end:]
source, target = (net, spoiled) if arguments.input else (spoiled, net)
inverter = f"  {arguments.inverter} spoiled_inverter (\n    .A({source}),\n    .Y({target})\n  );\n"
declaration = f"  wire {spoiled};\n"
first = match.start()
while text[first] == "\n":
    first += 1
text = text[:first] + declaration + text[first:]
end_of_module = text.rindex("endmodule")
text = text[:end_of_module] + inverter + text[end_of_module:]

with open(arguments.copy, "w") as copy:
    copy.write(text)
print(f"{arguments.cell}/{pin} inverted: {source.strip()} to {target.strip()}")
