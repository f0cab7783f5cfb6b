#!/usr/bin/env python3
# Writes a copy of a switch run's timing-check report in which the first
# setup violation on u_capture.toggle_previous is moved, with its clock and
# data times, to the middle of the run's first span on ch_clk. The bench
# holds scan_en high by then, which deselects D, so the flop's scan enable is
# also tied low in a copy of the top's netlist.
import re
import sys

FLOP = ".dut.u_capture.toggle_previous"

report, log, netlist, report_out, netlist_out = sys.argv[1:6]

with open(log) as handle:
    switches = [(float(m.group(1)) * 1000.0, m.group(2)) for m in
                (re.match(r"^switch\s+\d+ at ([\d.]+) ns to (ch_clk|sys_clk)", line) for line in handle) if m]
if len(switches) < 2 or switches[0][1] != "ch_clk" or switches[1][1] != "sys_clk":
    sys.exit(f"no switch to ch_clk and back in {log}")
middle = round((switches[0][0] + switches[1][0]) / 2)

with open(report) as handle:
    lines = handle.readlines()
header = lines[0].rstrip("\n").split("\t")
column = {name: header.index(name) for name in ("t", "instance", "check", "t_ref", "t_event")}
for number, line in enumerate(lines[1:], start=1):
    fields = line.rstrip("\n").split("\t")
    if FLOP in fields[column["instance"]] and fields[column["check"]] == "$setup":
        break
else:
    sys.exit(f"no setup violation on {FLOP} in {report}")
shift = middle - int(fields[column["t_ref"]])
for name in ("t", "t_ref", "t_event"):
    fields[column[name]] = str(int(fields[column[name]]) + shift)
lines[number] = "\t".join(fields) + "\n"
with open(report_out, "w") as handle:
    handle.writelines(lines)

with open(netlist) as handle:
    text = handle.read()
flop = re.search(r"^\s*SDFH\w+\s+\\u_capture\.toggle_previous\S*\s*\((.*?)\);", text, re.S | re.M)
if not flop:
    sys.exit(f"no scan flop u_capture.toggle_previous in {netlist}")
tied, count = re.subn(r"\.SE\([^)]*\)", ".SE(1'b0)", flop.group(1))
if count != 1:
    sys.exit("u_capture.toggle_previous has no single SE pin")
with open(netlist_out, "w") as handle:
    handle.write(text[:flop.start(1)] + tied + text[flop.end(1):])

print(f"line {number + 1} moved by {shift} ps to a clock edge at {middle} ps, between the select edges at "
      f"{switches[0][0]:.0f} and {switches[1][0]:.0f} ps, in {report_out}; its scan enable tied low in {netlist_out}")
