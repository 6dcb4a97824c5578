"""Writes the C-stepping's design description from the B-stepping's: every source and
testbench file that the C-stepping patches is taken from the patched copies. The runs stay
the released twelve, the most that a bench may have, and the patched testbench adds the
search number's cases to them."""
import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("base", help="design description of the B-stepping top")
parser.add_argument("sources", help="folder of the patched copies, relative to the project")
parser.add_argument("output")
args = parser.parse_args()

design = json.load(open(args.base))


def patched(path):
    copy = os.path.join(args.sources, path)
    return copy if os.path.exists(copy) else path


design["files"] = [patched(path) for path in design["files"]]
design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]

os.makedirs(os.path.dirname(args.output) or ".", exist_ok=True)
with open(args.output, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
