#!/usr/bin/env python3
import argparse
import re
import sys

# The kit models its RVT cells alone, and each of its files repeats the shared
# primitives. Every module is written here once for each flavour, and each
# primitive once.
SUFFIXES = ("R", "L", "SL")

block = re.compile(r"^(primitive|module)\s+(\w+).*?^end\1\b", re.S | re.M)
flop_output = re.compile(r"^(\s*)buf \((QN?),", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("sources", nargs="+")
    # A zero-delay netlist run races wherever a clock reaches a flop through
    # more gates than its data does. A small clock-to-output delay on every
    # flop, with path delays off, makes each flop sample before any output
    # moves.
    parser.add_argument("--flop-delay-ps", type=int, default=0)
    args = parser.parse_args()

    primitives = {}
    modules = {}
    for path in args.sources:
        with open(path) as handle:
            text = handle.read()
        for match in block.finditer(text):
            kind, name = match.group(1), match.group(2)
            target = primitives if kind == "primitive" else modules
            target.setdefault(name, match.group(0))
    if not modules:
        sys.exit("no cell modules found")

    delayed = 0
    with open(args.output, "w") as out:
        out.write("`timescale 1ns/1ps\n\n")
        for text in primitives.values():
            out.write(text + "\n\n")
        for name, text in modules.items():
            if args.flop_delay_ps and "altos_dff" in text:
                text = flop_output.sub(rf"\1buf #({args.flop_delay_ps / 1000.0}) (\2,", text)
                delayed += 1
            base = re.sub(r"_ASAP7_75t_R$", "", name)
            names = [name] if base == name else [f"{base}_ASAP7_75t_{suffix}" for suffix in SUFFIXES]
            for renamed in names:
                cell = re.sub(r"\b" + name + r"\b", renamed, text, count=1)
                out.write("`celldefine\n" + cell + "\n`endcelldefine\n\n")
    print(f"{len(modules)} cells in {len(SUFFIXES)} flavours, {len(primitives)} primitives, "
          f"{delayed} flops with a {args.flop_delay_ps} ps output delay")


if __name__ == "__main__":
    main()
