#!/usr/bin/env python3
"""Hand-off timing model: write_timing_model's output with the input checks and insertion delays measured."""

import argparse
import re
import sys
from pathlib import Path

# Agreement between write_timing_model's own checks and the nominal measurement, which shows that both
# count a check the same way before the derated figure replaces it (ps).
AGREEMENT = 0.5

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;\s*$')
VALUES = re.compile(r'^(\s*values\(")([^"]*)("\);\s*)$')


def read_figures(path):
    figures = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 6:
            sys.exit(f"{path}:{number}: not a figure line: {line}")
        label, port, clock, kind, edge, value = fields
        figures[(label, port, clock, kind, edge)] = float(value)
    return figures


def arcs(lines):
    """Yields (line index, key) for every scalar value of a setup, hold or clock tree arc."""
    stack = []
    pin = related = kind = None
    for index, line in enumerate(lines):
        group = GROUP.match(line)
        if group:
            name, argument = group.groups()
            stack.append(name)
            if name == "pin":
                pin = argument
            elif name == "timing":
                related = kind = None
            continue
        if line.strip() == "}":
            if not stack:
                sys.exit(f"line {index + 1}: unbalanced brace")
            stack.pop()
            continue
        attribute = ATTRIBUTE.match(line)
        if attribute and stack and stack[-1] == "timing":
            name, value = attribute.groups()
            if name == "related_pin":
                related = value
            elif name == "timing_type":
                kind = value
            continue
        values = VALUES.match(line)
        if not values or len(stack) < 2 or stack[-2] != "timing":
            continue
        table = stack[-1]
        if kind in ("setup_rising", "hold_rising"):
            edge = {"rise_constraint": "rise", "fall_constraint": "fall"}.get(table)
            if edge is None or "," in values.group(2):
                sys.exit(f"line {index + 1}: {pin} {kind} has a {table} table that is not a scalar constraint")
            yield index, ("check", pin, related, kind.split("_")[0], edge)
        elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
            edge = {"cell_rise": "rise", "cell_fall": "fall"}.get(table)
            if edge is None:
                sys.exit(f"line {index + 1}: {pin} {kind} has a {table} table")
            yield index, ("insertion", pin, pin, kind.split("_")[0], edge)
        elif kind and re.match(r"(setup|hold|recovery|removal|skew|nochange)_", kind):
            sys.exit(f"line {index + 1}: {pin} has a {kind} arc, which the measurement does not give")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("nominal", help="write_timing_model's Liberty")
    parser.add_argument("figures", help="scripts/port_timing.tcl's figures of the same database and corner")
    parser.add_argument("output")
    parser.add_argument("--derate", required=True, help="the derate that the figures carry, for the comment")
    args = parser.parse_args()

    lines = Path(args.nominal).read_text().splitlines(keepends=True)
    figures = read_figures(args.figures)
    measured = {key[1:] for key in figures if key[0] == "nominal" and key[3] in ("setup", "hold")}

    errors = []
    checks = set()
    moved = []
    for index, key in arcs(lines):
        prefix, value_text, suffix = VALUES.match(lines[index]).groups()
        written = float(value_text)
        if key[0] == "check":
            port_key = key[1:]
            checks.add(port_key)
            nominal = figures.get(("nominal",) + port_key)
            if nominal is None:
                errors.append(f"{' '.join(port_key)}: in the model, not measured")
                continue
            if abs(nominal - written) > AGREEMENT:
                errors.append(f"{' '.join(port_key)}: model {written:.3f} ps, nominal measurement {nominal:.3f} ps")
            value = figures[("derated",) + port_key]
        else:
            value = figures.get(key)
            if value is None:
                errors.append(f"{' '.join(key[1:])}: insertion delay not measured")
                continue
            if abs(value - written) > AGREEMENT:
                moved.append(f"{key[1]} {key[3]} {key[4]}: {written:.3f} to {value:.3f} ps")
        lines[index] = f"{prefix}{value:.5f}{suffix}"
    for port_key in sorted(measured - checks):
        errors.append(f"{' '.join(port_key)}: measured, not in the model")
    if errors:
        for error in errors[:20]:
            print(f"error: {error}")
        sys.exit(f"{len(errors)} errors, {args.output} not written")

    comment = (f"input checks carry the on-chip variation (derate {args.derate}); clock-to-output and "
               f"insertion delays are nominal, insertion through the partitions' own trees")
    text = "".join(lines)
    text, count = re.subn(r'^(\s*comment\s*:\s*)"[^"]*";', lambda match: f'{match.group(1)}"{comment}";', text,
                          count=1, flags=re.M)
    if count != 1:
        sys.exit(f"{args.nominal} has no library comment")
    Path(args.output).write_text(text)
    for line in moved:
        print(f"insertion {line}")
    print(f"{args.output}: {len(checks)} input checks with the derated figures")


if __name__ == "__main__":
    main()
