#!/usr/bin/env python3
"""Points a patched copy's design.json at the copy's own RTL and bench."""
import argparse
import json
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("copy", type=Path, help="folder holding the patched rtl/, tb/ and design.json")
args = parser.parse_args()

path = args.copy / "design.json"
design = json.loads(path.read_text())


def moved(name):
    return str(args.copy / name) if name.split("/")[0] in ("rtl", "tb") else name


design["files"] = [moved(name) for name in design["files"]]
design["inc"] = [moved(name) for name in design["inc"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["bench"]["inc"] = [moved(name) for name in design["bench"]["inc"]]
path.write_text(json.dumps(design, indent=2) + "\n")
