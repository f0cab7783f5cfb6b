#!/usr/bin/env python3
# Writes a copy of a switch run's timing-check report and log with one more
# violation, a high pulse 5 ps short of the width limit at a lane flop's
# clock pin, 2 ns after the eleventh select edge.
import re
import sys

INSTANCE = "adare_switch_tb.dut.u_lane0.res_data_q[13]$_DFF_P_"
CELL = "SDFHx1_ASAP7_75t_L"
LIMIT_PS = 40
SHORT_PS = 5

report, log, report_out, log_out, summary = sys.argv[1:6]
with open(log) as handle:
    lines = handle.readlines()
starts = [float(m.group(1)) for m in (re.match(r"^switch\s+\d+ at ([\d.]+) ns", line) for line in lines) if m]
if len(starts) < 11:
    sys.exit(f"fewer than 11 switches in {log}")
rise = round(starts[10] * 1000) + 2000
fall = rise + LIMIT_PS - SHORT_PS

with open(report) as handle:
    text = handle.read()
new_instance = 0 if f"\t{INSTANCE}\t" in text else 1

# the log's counts of violations and instances, one more of each as needed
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

row = {"t": fall, "instance": INSTANCE, "cell": CELL, "check": "$width", "t_ref": rise, "t_event": fall,
       "limit": LIMIT_PS, "short_by": SHORT_PS}
header = text.split("\n", 1)[0].split("\t")
if set(header) != set(row):
    sys.exit(f"unexpected columns {header} in {report}")
with open(report_out, "w") as handle:
    handle.write(text + "\t".join(str(row[name]) for name in header) + "\n")
print(f"a {LIMIT_PS - SHORT_PS} ps high pulse at {INSTANCE} CLK, {rise} ps, in {report_out}")
