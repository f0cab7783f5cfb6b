#!/usr/bin/env python3
import argparse
import re
import sys

run_line = re.compile(r"^sram_clock run (\S+(?: \S+)*?) (\w+) (\d+) (\d+) ([01]) (\d+)$")
end_line = re.compile(r"^sram_clock end (\S+(?: \S+)*?) (\w+) (\d+)$")
monitor_suffix = re.compile(r"\.u_\w+_monitor$")


def instance_name(path, prefix):
    # a netlist's escaped names carry a backslash and a closing space
    name = monitor_suffix.sub("", path).replace("\\", "").replace(" ", "")
    if not name.startswith(prefix):
        return None
    return name[len(prefix):]


class Pin:
    def __init__(self):
        self.cycles = None
        self.covered = 0
        self.next_cycle = 0
        self.accesses = 0
        self.edges = 0
        self.edges_without_access = 0
        self.accesses_without_edge = 0
        self.first_stray = None
        self.first_missing = None
        self.faults = []

    def add_run(self, first, length, access, edges):
        if first != self.next_cycle:
            self.faults.append(f"run at cycle {first}, expected {self.next_cycle}")
        self.next_cycle = first + length
        self.covered += length
        self.accesses += length * access
        self.edges += length * edges
        # an access accounts for one edge of its cycle, and no more
        stray = length * max(edges - access, 0)
        missing = length if access and edges == 0 else 0
        self.edges_without_access += stray
        self.accesses_without_edge += missing
        if stray and self.first_stray is None:
            self.first_stray = first
        if missing and self.first_missing is None:
            self.first_missing = first


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--prefix", default="adare_wpc_tb.dut.")
    parser.add_argument("--pins", required=True)
    parser.add_argument("--idle-pins", default="")
    parser.add_argument("--workload", default="workload")
    parser.add_argument("--table")
    args = parser.parse_args()

    expected = args.pins.split()
    idle = args.idle_pins.split()
    tag = f"sram clocks ({args.workload})"
    pins = {}
    bench_pass = False
    bench_fail = False
    faults = []
    try:
        lines = open(args.log, errors="replace").read().splitlines()
    except OSError as error:
        print(f"FAIL {tag}: cannot read {args.log}: {error}")
        return 1

    for line in lines:
        if line.startswith("BENCH PASS"):
            bench_pass = True
        elif line.startswith("BENCH FAIL"):
            bench_fail = True
        if not line.startswith("sram_clock"):
            continue
        match = run_line.match(line) or end_line.match(line)
        if not match:
            faults.append(f"unparsed line: {line}")
            continue
        instance = instance_name(match.group(1), args.prefix)
        if instance is None:
            faults.append(f"monitor outside {args.prefix.rstrip('.')}: {match.group(1)}")
            continue
        key = f"{instance}/{match.group(2)}"
        pin = pins.setdefault(key, Pin())
        if match.re is run_line:
            pin.add_run(int(match.group(3)), int(match.group(4)), int(match.group(5)), int(match.group(6)))
        elif pin.cycles is not None:
            faults.append(f"{key}: two end lines")
        else:
            pin.cycles = int(match.group(3))

    if not expected:
        faults.append("no SRAM pins to judge")
    if bench_fail or not bench_pass:
        faults.append("the bench did not end with BENCH PASS")
    for key in idle:
        if key not in expected:
            faults.append(f"{key}: may idle but is not an expected SRAM pin")
    for key in expected:
        if key not in pins:
            faults.append(f"{key}: no record")
    for key in pins:
        if key not in expected:
            faults.append(f"{key}: not an expected SRAM pin")

    header = ("instance", "pin", "cycles", "accesses", "edges", "edges w/o access", "accesses w/o edge", "duty %")
    rows = []
    for key in expected:
        pin = pins.get(key)
        if pin is None:
            continue
        instance, name = key.rsplit("/", 1)
        if pin.cycles is None:
            faults.append(f"{key}: no end line, the run was cut short")
            continue
        if pin.covered != pin.cycles + 1:
            faults.append(f"{key}: runs cover {pin.covered} cycles of {pin.cycles + 1}")
        faults.extend(f"{key}: {fault}" for fault in pin.faults)
        # a pin that this workload leaves idle must then have no edge either
        if pin.cycles == 0 or (pin.accesses == 0 and key not in idle):
            faults.append(f"{key}: {pin.cycles} cycles and {pin.accesses} accesses, nothing to judge")
        if pin.edges_without_access:
            faults.append(f"{key}: {pin.edges_without_access} edges without access, the first in cycle {pin.first_stray}")
        if pin.accesses_without_edge:
            faults.append(f"{key}: {pin.accesses_without_edge} accesses without edge, the first in cycle {pin.first_missing}")
        duty = 100.0 * pin.edges / pin.cycles if pin.cycles else 0.0
        rows.append((instance, name, pin.cycles, pin.accesses, pin.edges, pin.edges_without_access,
                     pin.accesses_without_edge, f"{duty:.2f}"))

    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    table = []
    for row in [header] + rows:
        cells = [str(cell).ljust(width) if i < 2 else str(cell).rjust(width) for i, (cell, width) in enumerate(zip(row, widths))]
        table.append("  ".join(cells).rstrip())
    print("\n".join(table))
    if args.table:
        with open(args.table, "w") as out:
            out.write("\n".join(table) + "\n")

    if faults:
        for fault in faults:
            print(f"FAIL {tag}: {fault}")
        return 1
    idle_count = sum(1 for row in rows if row[3] == 0)
    idle_note = f", {idle_count} of them idle" if idle_count else ""
    print(f"PASS {tag}: {len(rows)} pins{idle_note}, every clock edge in a cycle with an access and every access with its edge")
    return 0


if __name__ == "__main__":
    sys.exit(main())
