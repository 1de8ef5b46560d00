import argparse
import re
import sys

parser = argparse.ArgumentParser(
    description="Copy a flat structural netlist with one output port turned into an inner wire.")
parser.add_argument("netlist")
parser.add_argument("port")
parser.add_argument("copy")
arguments = parser.parse_args()

with open(arguments.netlist) as source:
    text = source.read()

# port list of the first module
header = re.match(r"(.*?\bmodule\s+\S+\s*\()(.*?)(\);)", text, re.S)
if not header:
    sys.exit(f"{arguments.netlist}: no module header")
ports = [port.strip() for port in header.group(2).split(",")]
if arguments.port not in ports:
    sys.exit(f"{arguments.netlist}: no port {arguments.port} in the module header")
ports.remove(arguments.port)
text = header.group(1) + ",\n    ".join(ports) + header.group(3) + text[header.end():]

# its declaration becomes a wire, so that its drivers stay
declaration = re.compile(r"^(\s*)output(\s+(?:\[[^]]+\]\s*)?)" + re.escape(arguments.port) + r"\s*;", re.M)
text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{arguments.port};", text, count=1)
if count != 1:
    sys.exit(f"{arguments.netlist}: no output declaration of {arguments.port}")

with open(arguments.copy, "w") as copy:
    copy.write(text)
