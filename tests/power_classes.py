#!/usr/bin/env python3

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
BLOCK_NOTE = re.compile(r"^each (\S+) counts with the ([0-9.]+) mW of its own run$")

class PowerError(Exception):
    pass


def read_configuration(path, project, seen=()):
    if path in seen:
        raise PowerError(f"{path}: included twice")
    try:
        configuration = tomllib.loads(path.read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise PowerError(f"{path}: {error}")
    includes = configuration.get("include", [])
    if isinstance(includes, str):
        includes = [includes]
    budgets = dict(configuration.get("power", {}).get("macro_mw", {}))
    macros = list(configuration.get("macro", []))
    variables = dict(configuration.get("vars", {}))
    for include in includes:
        included = read_configuration(project / include, project, seen + (path,))
        budgets.update(included["budgets"])
        macros += included["macros"]
        variables.update(included["variables"])
    return {"budgets": budgets, "macros": macros, "variables": variables}


def read_report(path):
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise PowerError(f"{path}: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise PowerError(f"{path}: no figures")
    for figure in FIGURES:
        if not isinstance(figures.get(figure), (int, float)):
            raise PowerError(f"{path}: no figure {figure}")
    notes = report.get("checks", {}).get("power", {}).get("notes")
    if not isinstance(notes, list) or not report.get("name"):
        raise PowerError(f"{path}: no name or no notes of the power check")
    return report


def read_instances(path):
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise PowerError(f"{path}: {error}")
    if not lines or lines[0].split("\t") != COLUMNS:
        raise PowerError(f"{path}: header is not {' '.join(COLUMNS)}")
    if len(lines) < 2:
        raise PowerError(f"{path}: no instances")

    standard = [0.0, 0.0]
    macros = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != len(COLUMNS):
                raise ValueError
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            raise PowerError(f"{path}:{number}: unread line: {line[:100]}")
        if STANDARD_CELL.search(fields[1]):
            standard[0] += total * 1000
            standard[1] += leakage * 1000
        else:
            entry = macros.setdefault(fields[1], [0, 0.0, 0.0])
            entry[0] += 1
            entry[1] += total * 1000
            entry[2] += leakage * 1000
    return standard, macros


def classes(folder, project):
    report = read_report(folder / "report.json")
    figures = report["figures"]
    name = report["name"]
    configuration = read_configuration(project / "signoff" / f"{name}.toml", project)
    standard, macros = read_instances(folder / "power" / "instances.tsv")
    hardened = {macro["name"]: macro for macro in configuration["macros"] if "gds" in macro}
    notes = {}
    for note in report["checks"]["power"]["notes"]:
        match = BLOCK_NOTE.match(note)
        if match:
            notes[match.group(1)] = float(match.group(2))

    # memories by Liberty and budget, hardened blocks by their own run
    liberty = liberty_leakage = budget = blocks = 0.0
    budget_parts = []
    block_parts = []
    for cell, (count, total, leakage) in sorted(macros.items()):
        if cell in hardened:
            if total != 0.0:
                raise PowerError(f"{folder}: {cell} has {total:.3f} mW of its own in instances.tsv")
            if cell not in notes:
                raise PowerError(f"{folder}: the power check does not say what {cell} counts with")
            blocks += count * notes[cell]
            block_parts.append(f"{count} x {cell} at {notes[cell]:.3f}")
            continue
        liberty += total
        liberty_leakage += leakage
        if cell in configuration["budgets"]:
            budget += count * configuration["budgets"][cell]
            budget_parts.append(f"{count} x {cell} at {configuration['budgets'][cell]:g}")

    cell_classes = figures["clock_power_mw"] + figures["sequential_power_mw"] + figures["combinational_power_mw"]

    rows = [
        ("clock network", figures["clock_power_mw"], ""),
        ("sequential", figures["sequential_power_mw"], ""),
        ("combinational", figures["combinational_power_mw"], ""),
        ("leakage, standard cells", standard[1], "within the three above"),
        ("macro Liberty power", liberty, ", ".join(f"{macros[cell][0]} x {cell}" for cell in sorted(macros)
                                                   if cell not in hardened)),
        ("macro budget", budget, ", ".join(budget_parts) + " mW" if budget_parts else "none"),
        ("partitions", blocks if block_parts else None, ", ".join(block_parts) + " mW"),
        ("total", figures["power_mw"], "power_mw"),
        ("standard cells", cell_classes, f"{100 * cell_classes / figures['power_mw']:.1f}% of the total"),
    ]
    lines = [f"{name} ({folder})"]
    for label, value, remark in rows:
        if value is None:
            lines.append(f"  {label:<24} {'n/a':>8}")
        else:
            lines.append(f"  {label:<24} {value:8.3f} mW   {remark}".rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+", type=Path, help="sign-off folders, build/signoff/NAME")
    parser.add_argument("--project", type=Path, default=Path("."), help="checkout that holds signoff/")
    args = parser.parse_args()

    output = [f"# power by class, written by tests/power_classes.py from {' '.join(map(str, args.folders))}"]
    try:
        for folder in args.folders:
            output += classes(folder, args.project)
    except PowerError as error:
        print(f"power_classes: {error}", file=sys.stderr)
        return 1
    print("\n".join(output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
