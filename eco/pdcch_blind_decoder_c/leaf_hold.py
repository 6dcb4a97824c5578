"""Judges the copy-clock leaf's hold before routing: in each mode the placed database's
worst hold at the leaf may lose at most the given amount against the start database, both
timed with parasitics estimated from placement. The estimate reads the routed clock trees
well below sign-off, so its absolute figures are not judged. Every mode must have both
lines."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--loss-ps", type=float, required=True)
args = parser.parse_args()

line_format = re.compile(r"leaf hold: mode (\S+) database (\S+) leaf (\S+) registers (\d+) "
                         r"worst (-?[\d.]+) ps design (-?[\d.]+) ps$")
worst = {}
for line in open(args.report):
    match = line_format.match(line.strip())
    if not match:
        sys.exit(f"leaf hold: unparsed line: {line.strip()}")
    mode, database = match.group(1), match.group(2)
    worst[mode, database] = float(match.group(5))

status = 0
for mode in ("func", "scan_shift"):
    start = worst.get((mode, "eco_start.odb"))
    placed = worst.get((mode, "5_1_eco_place.odb"))
    if start is None or placed is None:
        print(f"FAIL {mode}: no figure for the start or the placed database")
        status = 1
        continue
    verdict = "PASS" if placed >= start - args.loss_ps else "FAIL"
    status |= verdict == "FAIL"
    print(f"{verdict} {mode}: leaf hold {start:.1f} ps at the start, {placed:.1f} ps placed, estimated")
sys.exit(status)
