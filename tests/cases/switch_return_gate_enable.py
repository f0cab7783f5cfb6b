#!/usr/bin/env python3
# Writes a copy of a switch return run's timing-check report and log with one
# more violation, a setup violation on ENA of the mux's ch_clk clock gate
# 150 ps after the first trial's enable clear, as a returning ch_clk edge
# that meets the clear would show.
import re
import sys

GATE = "u_clock_ctrl.u_eng_mux.u_gate_ch.u_icg"
ENABLE_CLEAR_EDGE = 24
AFTER_CLEAR_PS = 150
LIMIT_PS = 43
SHORT_PS = 33

report, log, netlist, period_ns, report_out, log_out, summary = sys.argv[1:8]
with open(netlist) as handle:
    match = re.search(r"^\s*(ICG\w+)\s+\\" + re.escape(GATE) + r"\s*\(", handle.read(), re.M)
if not match:
    sys.exit(f"no clock gate {GATE} in {netlist}")
cell = match.group(1)

with open(log) as handle:
    lines = handle.readlines()
requests = [float(m.group(1)) for m in (re.match(r"^trial\s+\d+: .*? (?:sys_rst_n|FORCE_SYS) at\s+([\d.]+) ns", line)
                                         for line in lines) if m]
if not requests:
    sys.exit(f"no trials in {log}")
edge = round(requests[0] * 1000 + ENABLE_CLEAR_EDGE * float(period_ns) * 1000) + AFTER_CLEAR_PS

with open(report) as handle:
    text = handle.read()
scope = next((line.split("\t")[1].split(".dut.")[0] + ".dut." for line in text.splitlines()[1:]), None)
if scope is None:
    sys.exit(f"no violations in {report} to take the scope from")
instance = scope + GATE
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

enable_fall = edge - LIMIT_PS + SHORT_PS
row = {"t": enable_fall, "instance": instance, "cell": cell, "check": "$setup", "t_ref": edge,
       "t_event": enable_fall, "limit": LIMIT_PS, "short_by": SHORT_PS}
header = text.split("\n", 1)[0].split("\t")
if set(header) != set(row):
    sys.exit(f"unexpected columns {header} in {report}")
with open(report_out, "w") as handle:
    handle.write(text + "\t".join(str(row[name]) for name in header) + "\n")
print(f"ENA of {GATE} {SHORT_PS} ps short of setup at {edge} ps, in {report_out}")
