#!/usr/bin/env python3
"""Copy the RTL of design.json, from the checkout or from a commit, with renamed modules."""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"copy_rtl: {message}")


def git_show(commit, path):
    result = subprocess.run(["git", "show", f"{commit}:{path}"], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"cannot read {path} at commit {commit}: {result.stderr.strip()}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--commit", help="read design.json and the RTL from this commit instead of the checkout")
    parser.add_argument("--prefix", help="put this prefix before every module name")
    parser.add_argument("--top-name", help="rename only the top module to this name")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.commit:
        result = subprocess.run(["git", "rev-parse", "--verify", "--quiet", f"{args.commit}^{{commit}}"],
                                capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"commit {args.commit} cannot be read in this repository")
        source = result.stdout.strip()
        read = lambda path: git_show(args.commit, path)
    else:
        source = "the checkout"
        read = lambda path: Path(path).read_text()

    try:
        design = json.loads(read(args.design))
        top = design["top"]
        files = design["files"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"{args.design} from {source} gives no top and file list: {error}")

    texts = {}
    for path in files:
        try:
            texts[path] = read(path)
        except OSError as error:
            fail(f"cannot read {path}: {error}")

    modules = []
    for text in texts.values():
        modules += re.findall(r"^\s*module\s+(\w+)", text, re.MULTILINE)
    if top not in modules:
        fail(f"no module {top} in the files of {source}")
    if len(set(modules)) != len(modules):
        fail(f"a module is defined twice in the files of {source}")

    if args.prefix:
        names = {module: args.prefix + module for module in modules}
    elif args.top_name:
        names = {top: args.top_name}
    else:
        names = {}

    out = Path(args.out)
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    pattern = re.compile(r"\b(" + "|".join(map(re.escape, names)) + r")\b") if names else None
    listing = []
    for path, text in texts.items():
        if pattern:
            text = pattern.sub(lambda match: names[match.group(1)], text)
        target = out / Path(path).name
        if target.exists():
            fail(f"two files named {target.name}")
        target.write_text(text)
        listing.append(str(target.resolve()))
    (out / "files.f").write_text("\n".join(listing) + "\n")

    print(f"copy_rtl: {len(texts)} files of {source} in {out}, {len(names)} of {len(modules)} modules renamed")


if __name__ == "__main__":
    main()
