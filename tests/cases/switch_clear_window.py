#!/usr/bin/env python3
# Writes a copy of a switch run's timing-check report and log in which a
# hold violation on D of the mux's ch_enable falls 20 ns after the mux's
# clear. A report with such a violation within 1 ns of the clear has the
# first one moved by 20 ns. A report without one gets a new row at the
# times that adare_wpc_sq showed at SS (clock edge 210 ps and D 216 ps after
# the clear) plus 20 ns, with the hold limit that the SDF gives.
import math
import re
import sys

FLOP = "u_clock_ctrl.u_eng_mux.ch_enable"
SHIFT_PS = 20000
CLOCK_AFTER_CLEAR_PS = 210
DATA_AFTER_CLEAR_PS = 216

report, log, sdf, netlist, clear_ns, report_out, log_out, summary = sys.argv[1:9]
clear = round(float(clear_ns) * 1000)

with open(report) as handle:
    lines = handle.readlines()
header = lines[0].rstrip("\n").split("\t")
column = {name: header.index(name) for name in ("t", "instance", "cell", "check", "t_ref", "t_event", "limit",
                                                "short_by")}
scope = None
for number, line in enumerate(lines[1:], start=1):
    fields = line.rstrip("\n").split("\t")
    scope = scope or fields[column["instance"]].split(".dut.")[0] + ".dut."
    if f".dut.{FLOP}$" in fields[column["instance"]] and fields[column["check"]] == "$hold" \
            and clear <= int(fields[column["t_ref"]]) < clear + 1000:
        for name in ("t", "t_ref", "t_event"):
            fields[column[name]] = str(int(fields[column[name]]) + SHIFT_PS)
        lines[number] = "\t".join(fields) + "\n"
        with open(report_out, "w") as handle:
            handle.writelines(lines)
        with open(log) as source, open(log_out, "w") as handle:
            handle.write(source.read())
        print(f"line {number + 1} moved by {SHIFT_PS} ps to a clock edge at {fields[column['t_ref']]} ps, "
              f"in {report_out}")
        sys.exit(0)
if scope is None:
    sys.exit(f"no rows in {report}")

with open(netlist) as handle:
    found = re.search(r"^\s*(\w+)\s+\\(" + re.escape(FLOP) + r"\$\S*)\s*\(\s*\.CLK", handle.read(), re.M)
if not found:
    sys.exit(f"no flop {FLOP} in {netlist}")
cell, instance = found.groups()

# the late hold limit on D's falling edge, rounded as the classifier rounds it
sdf_name = "(INSTANCE " + instance.replace(".", "\\.").replace("$", "\\$") + ")"
limit = None
with open(sdf) as handle:
    inside = False
    for text in handle:
        stripped = text.strip()
        if stripped.startswith("(INSTANCE"):
            if inside:
                break
            inside = stripped == sdf_name
        elif inside and stripped.startswith("(HOLD (negedge D) (posedge CLK)"):
            limit = math.floor(float(re.search(r":([-\d.]+)\)\)\s*$", stripped).group(1)) + 0.5)
            break
if limit is None:
    sys.exit(f"no hold limit on D of {instance} in {sdf}")

t_ref = clear + CLOCK_AFTER_CLEAR_PS + SHIFT_PS
t_event = clear + DATA_AFTER_CLEAR_PS + SHIFT_PS
row = {"t": t_event, "instance": scope + instance, "cell": cell, "check": "$hold", "t_ref": t_ref,
       "t_event": t_event, "limit": limit, "short_by": limit - (t_event - t_ref)}
new_instance = 0 if any(f"\t{scope + instance}\t" in line for line in lines) else 1

counted = 0
with open(log) as source, open(log_out, "w") as handle:
    for line in source:
        match = re.search(summary, line)
        if match:
            counted += 1
            violations, instances = int(match.group(1)) + 1, int(match.group(2)) + new_instance
            line = (line[:match.start(1)] + str(violations) + line[match.end(1):match.start(2)] + str(instances)
                    + line[match.end(2):])
        handle.write(line)
if counted != 1:
    sys.exit(f"{counted} summary lines in {log}")
with open(report_out, "w") as handle:
    handle.writelines(lines)
    handle.write("\t".join(str(row[name]) for name in header) + "\n")
print(f"a hold violation on {instance} D, limit {limit} ps, clock edge at {t_ref} ps, in {report_out}")
