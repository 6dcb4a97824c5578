#!/usr/bin/env python3

import argparse
import gzip
import re
import sys

FLAVOUR = re.compile(r"^(.*_ASAP7_75t_)(L|R|SL)$")
COMPONENT = re.compile(
    r"^-\s+(\S+)\s+(\S+)(?:\s+\+\s+SOURCE\s+\S+)?"
    r"(?:\s+\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?"
)

# taps, fill and decap are laid by rule, and macros never move
SKIPPED = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_components(path):
    opener = gzip.open if path.endswith(".gz") else open
    cells = {}
    with opener(path, "rt") as file:
        text = file.read()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS section")
    declared = int(section.group(1))
    statements = [s.strip() for s in section.group(2).split(";") if s.strip()]
    if len(statements) != declared:
        raise ValueError(f"{path}: {declared} components declared, {len(statements)} read")
    for statement in statements:
        line = " ".join(statement.split())
        match = COMPONENT.match(line)
        if not match or match.group(3) is None:
            raise ValueError(f"{path}: unread component: {line[:120]}")
        name, master, _, x, y, orient = match.groups()
        if SKIPPED.match(master):
            continue
        if not FLAVOUR.match(master):
            continue
        cells[name] = (master, int(x), int(y), orient)
    return cells


def classify(base, final):
    classes = {"added": set(), "removed": set(), "resized": set(), "vt_swapped": set(), "moved": set()}
    for name, (master, x, y, orient) in final.items():
        if name not in base:
            classes["added"].add(name)
            continue
        old_master, old_x, old_y, old_orient = base[name]
        if master != old_master:
            old = FLAVOUR.match(old_master)
            new = FLAVOUR.match(master)
            if old.group(1) == new.group(1):
                classes["vt_swapped"].add(name)
            else:
                classes["resized"].add(name)
        if (x, y, orient) != (old_x, old_y, old_orient):
            classes["moved"].add(name)
    classes["removed"] = set(base) - set(final)
    return classes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="routed DEF of the base revision")
    parser.add_argument("final", help="routed DEF after the ECO rounds")
    parser.add_argument("--limit-pct", type=float, default=6.0)
    parser.add_argument("--name", default="")
    args = parser.parse_args()

    try:
        base = read_components(args.base)
        final = read_components(args.final)
    except (OSError, ValueError) as error:
        print(f"disturbance: {error}", file=sys.stderr)
        return 2
    if not base:
        print("disturbance: no standard cells in the base", file=sys.stderr)
        return 2

    classes = classify(base, final)
    disturbed = set().union(*classes.values())
    share = 100.0 * len(disturbed) / len(base)
    label = f"{args.name}: " if args.name else ""
    print(f"{label}base cells {len(base)} (taps, fill, decap and macros aside), final {len(final)}")
    for kind, names in classes.items():
        print(f"  {kind:<11} {len(names):6d}  {100.0 * len(names) / len(base):5.2f}%")
    verdict = "within" if share <= args.limit_pct else "OVER"
    print(f"{label}disturbed {len(disturbed)} of {len(base)} cells, {share:.2f}% ({verdict} {args.limit_pct:g}%)")
    return 0 if share <= args.limit_pct else 1


if __name__ == "__main__":
    sys.exit(main())
