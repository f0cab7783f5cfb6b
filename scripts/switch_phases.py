#!/usr/bin/env python3
"""Tabulate the shortest eng_clk phases of switch runs, one CORNER:PERIOD:LOG
argument each. A log without both phase lines fails the table."""
import re
import sys

phase_line = re.compile(r"^lane (clock pins|leaf flops): (\d+) watched, shortest high ([\d.]+) ps at \S+, "
                        r"shortest low ([\d.]+) ps at ")
verdict_line = re.compile(r"(PASS|FAIL) switch:")

missing = []
print(f"{'corner':<7} {'ch_clk':>7} {'pin high':>9} {'pin low':>8} {'leaf high':>10} {'leaf low':>9} "
      f"{'shortest':>9}  verdict")
for argument in sys.argv[1:]:
    corner, period, path = argument.split(":", 2)
    phases = {}
    verdict = None
    try:
        with open(path) as handle:
            for text in handle:
                match = phase_line.match(text)
                if match:
                    phases[match.group(1)] = (float(match.group(3)), float(match.group(4)))
                match = verdict_line.search(text)
                if match and not text.startswith("switch "):
                    verdict = match.group(1)
    except OSError as error:
        missing.append(f"{path} ({error.strerror})")
        continue
    if len(phases) != 2 or verdict is None:
        missing.append(path)
        continue
    pins, leaves = phases["clock pins"], phases["leaf flops"]
    shortest = min(pins + leaves)
    print(f"{corner:<7} {period + ' ps':>7} {pins[0]:>9.1f} {pins[1]:>8.1f} {leaves[0]:>10.1f} {leaves[1]:>9.1f} "
          f"{shortest:>9.1f}  {verdict}")
if missing:
    print(f"FAIL switch phases: no phases or verdict in {', '.join(missing)}")
    sys.exit(1)
