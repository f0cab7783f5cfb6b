#!/usr/bin/env python3
# Writes a copy of a switch return run's timing-check report and log with one
# more violation, a hold violation on the second flop of the sys_clk reset
# synchronizer 20 ns after the first sys_rst_n that a trial releases, where
# no release can explain it.
import re
import sys

FLOP = r"u_clock_ctrl\.u_sys_reset_sync\.rst_sync_n\S*"
AFTER_RELEASE_PS = 20000
LIMIT_PS = 33
SHORT_PS = 3

report, log, netlist, period_ns, report_out, log_out, summary = sys.argv[1:8]
with open(netlist) as handle:
    match = re.search(r"^\s*(\w+)\s+\\(" + FLOP + r")\s*\(", handle.read(), re.M)
if not match:
    sys.exit(f"no reset synchronizer flop in {netlist}")
cell, name = match.group(1), match.group(2)

with open(log) as handle:
    lines = handle.readlines()
releases = [float(m.group(1)) * 1000 + int(m.group(2)) * float(period_ns) * 1000
            for m in (re.match(r"^trial\s+\d+: .*? sys_rst_n at\s+([\d.]+) ns, .* held\s+(\d+) cycles", line)
                      for line in lines) if m]
if not releases:
    sys.exit(f"no trial with sys_rst_n in {log}")
edge = round(releases[0]) + AFTER_RELEASE_PS

with open(report) as handle:
    text = handle.read()
scope = next((line.split("\t")[1].split(".dut.")[0] + ".dut." for line in text.splitlines()[1:]), None)
if scope is None:
    sys.exit(f"no violations in {report} to take the scope from")
instance = scope + name
new_instance = 0 if f"\t{instance}\t" in text else 1

counted = 0
with open(log_out, "w") as handle:
    for line in lines:
        match = re.search(summary, line)
        if match:
            counted += 1
            violations, instances = int(match.group(1)) + 1, int(match.group(2)) + new_instance
            line = (line[:match.start(1)] + str(violations) + line[match.end(1):match.start(2)] + str(instances)
                    + line[match.end(2):])
        handle.write(line)
if counted != 1:
    sys.exit(f"{counted} summary lines in {log}")

event = edge + LIMIT_PS - SHORT_PS
row = {"t": event, "instance": instance, "cell": cell, "check": "$hold", "t_ref": edge,
       "t_event": event, "limit": LIMIT_PS, "short_by": SHORT_PS}
header = text.split("\n", 1)[0].split("\t")
if set(header) != set(row):
    sys.exit(f"unexpected columns {header} in {report}")
with open(report_out, "w") as handle:
    handle.write(text + "\t".join(str(row[column]) for column in header) + "\n")
print(f"{name} {SHORT_PS} ps short of hold at {edge} ps, in {report_out}")
