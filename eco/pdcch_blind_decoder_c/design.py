"""Writes the C-stepping's design description from the B-stepping's: every source and
testbench file that the C-stepping patches is taken from the patched copies, and the
C-stepping's testbench runs follow the released ones."""
import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("base", help="design description of the B-stepping top")
parser.add_argument("sources", help="folder of the patched copies, relative to the project")
parser.add_argument("runs", help="file of the C-stepping's added plusargs, one run a line")
parser.add_argument("output")
args = parser.parse_args()

design = json.load(open(args.base))


def patched(path):
    copy = os.path.join(args.sources, path)
    return copy if os.path.exists(copy) else path


design["files"] = [patched(path) for path in design["files"]]
design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
runs = [line.strip() for line in open(args.runs) if line.strip() and not line.startswith("#")]
if not runs:
    raise SystemExit(f"{args.runs}: no testbench runs")
design["bench"]["plusargs"] += runs

os.makedirs(os.path.dirname(args.output) or ".", exist_ok=True)
with open(args.output, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
