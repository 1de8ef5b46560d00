import argparse
import json
from pathlib import Path

parser = argparse.ArgumentParser(
    description="Write a copy of a design description whose files lie in a folder under the project's root.")
parser.add_argument("design")
parser.add_argument("--folder", required=True, help="the copy's folder, relative to the project's root")
parser.add_argument("--plusarg", action="append", default=[], help="added to every bench run")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

design = json.loads(Path(arguments.design).read_text())
folder = arguments.folder.rstrip("/")


def moved(path):
    return f"{folder}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design.get("inc", [])]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench.get("inc", [])]
bench["data"] = [moved(path) for path in bench.get("data", [])]
bench["plusargs"] = [" ".join([run] + arguments.plusarg) for run in bench["plusargs"]]
design["model"] = moved(design["model"])
Path(arguments.out).write_text(json.dumps(design, indent=2) + "\n")
