#!/usr/bin/env python3
"""Run one top-bench program and judge its output as sign-off judges a bench
run: exit code 0, a BENCH PASS line, and no BENCH FAIL, mismatch, failure
or line that starts as the simulator's errors do (--error-prefix). With
--companion, the period companion's PASS line is wanted as well."""
import argparse
import subprocess
import sys

FAILING = ("BENCH FAIL", "MISMATCH", "FAIL")

parser = argparse.ArgumentParser()
parser.add_argument("--time-limit-s", type=int, required=True)
parser.add_argument("--companion", action="store_true")
parser.add_argument("--error-prefix", action="append", default=[])
parser.add_argument("command", nargs=argparse.REMAINDER)
args = parser.parse_args()
command = args.command[1:] if args.command[:1] == ["--"] else args.command
if not command:
    sys.exit("usage: bench_verdict.py --time-limit-s N [--companion] [--error-prefix TEXT] -- PROGRAM PLUSARGS")

try:
    run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                         errors="replace", timeout=args.time_limit_s)
    output, code = run.stdout, run.returncode
except subprocess.TimeoutExpired as expired:
    output = expired.stdout or ""
    if isinstance(output, bytes):
        output = output.decode(errors="replace")
    code = None
except OSError as error:
    print(f"FAIL bench: cannot run {command[0]} ({error})")
    sys.exit(1)

sys.stdout.write(output)
lines = output.splitlines()
failing = [line for line in lines if line.startswith(FAILING + tuple(args.error_prefix))]
reasons = []
if code is None:
    reasons.append(f"no end within {args.time_limit_s} s")
elif code != 0:
    reasons.append(f"exit code {code}")
if "BENCH PASS" not in lines:
    reasons.append("no BENCH PASS line")
if failing:
    reasons.append(f"{len(failing)} failing lines, the first: {failing[0]}")
if args.companion and not any(line.startswith("PASS grade clock") for line in lines):
    reasons.append("no PASS line of the period companion")
if reasons:
    print(f"FAIL bench: {'; '.join(reasons)}")
    sys.exit(1)
print(f"PASS bench: {' '.join(command[1:])}")
