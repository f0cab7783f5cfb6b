#!/usr/bin/env python3
import argparse
import fnmatch
import operator
import os
import re
import sys

# Holds figure files ("name value" a line) to limits, and fails on a missing
# file, a missing figure or a value that is not a number.
# A rule reads "[FILE_PATTERN:]FIGURE OP LIMIT", for example
# "capture_*:capture_skew_ps <= 80", and applies to every file whose name
# (without folder and extension) matches the pattern.
OPERATORS = {"<=": operator.le, ">=": operator.ge, "<": operator.lt, ">": operator.gt}
rule_syntax = re.compile(r"^(?:(?P<files>[^:\s]+):)?(?P<figure>\w+)\s*(?P<op><=|>=|<|>)\s*(?P<limit>-?[\d.]+)$")


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if len(words) == 2:
                figures[words[0]] = words[1].strip()
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--rule", action="append", required=True)
    # a figure shown beside every rule on a figure of the same first word
    parser.add_argument("--show", action="append", default=[])
    # figures printed for each file and not judged, by name pattern
    parser.add_argument("--note", action="append", default=[])
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    rules = []
    for text in args.rule:
        match = rule_syntax.match(text.strip())
        if not match:
            sys.exit(f"FAIL {args.name}: cannot read rule '{text}'")
        rules.append(match.groupdict())

    failures = 0
    items = 0
    worst = {}
    for path in args.files:
        label = os.path.splitext(os.path.basename(path))[0]
        if not os.path.isfile(path):
            print(f"FAIL {label}: no figures, {path} is missing")
            items += 1
            failures += 1
            continue
        figures = read_figures(path)
        notes = []
        for pattern in args.note:
            found = [name for name in figures if fnmatch.fnmatch(name, pattern)]
            if not found:
                print(f"FAIL {label}: no figure {pattern} in {path}")
                items += 1
                failures += 1
            notes += [f"{name} {figures[name]}" for name in found if f"{name} {figures[name]}" not in notes]
        if notes:
            print(f"     {label}: {', '.join(notes)}")
        for rule in rules:
            if rule["files"] and not fnmatch.fnmatch(label, rule["files"]):
                continue
            items += 1
            figure, op, limit = rule["figure"], rule["op"], float(rule["limit"])
            if figure not in figures:
                print(f"FAIL {label}: {figure} missing from {path}")
                failures += 1
                continue
            try:
                value = float(figures[figure])
            except ValueError:
                print(f"FAIL {label}: {figure} is '{figures[figure]}', not a number")
                failures += 1
                continue
            held = OPERATORS[op](value, limit)
            extra = " ".join(f"({figures[name]})" for name in args.show
                             if name.split("_")[0] == figure.split("_")[0] and name in figures)
            print(f"{'ok  ' if held else 'FAIL'} {label}: {figure} {value:g} {op} {limit:g} {extra}".rstrip())
            failures += 0 if held else 1
            margin = value - limit if op in (">=", ">") else limit - value
            if figure not in worst or margin < worst[figure][0]:
                worst[figure] = (margin, value, label)

    summary = ", ".join(f"{figure} {value:g} ({label})" for figure, (_, value, label) in sorted(worst.items()))
    if items == 0:
        print(f"FAIL {args.name}: no rule applied to any file")
        return 1
    if failures:
        print(f"FAIL {args.name}: {failures} of {items} items; worst {summary}")
        return 1
    print(f"PASS {args.name}: {items} items; worst {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
