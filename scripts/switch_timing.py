#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import math
import re
import sys

FIELDS = ["t", "instance", "cell", "check", "t_ref", "t_event", "limit", "short_by"]
DATA_CHECKS = {"$setup", "$hold", "$setuphold", "$recovery", "$removal", "$recrem", "$nochange"}
CLOCK_CHECKS = {"$width", "$period", "$skew", "$timeskew", "$fullskew"}
SDF_KINDS = {"$setup": "SETUP", "$hold": "HOLD", "$recovery": "RECOVERY", "$removal": "REMOVAL", "$width": "WIDTH",
             "$period": "PERIOD"}

switch_line = re.compile(r"^switch\s+(\d+) at ([\d.]+) ns to (ch_clk|sys_clk)\s*,")
bench_pass = re.compile(r"^PASS switch: (\d+) switches")
bench_fail = re.compile(r"FAIL switch:")
sdf_check = re.compile(r"^\((SETUP|HOLD|RECOVERY|REMOVAL|WIDTH|PERIOD)\s+(?:\(COND\s+\S+\s+)?\((?:posedge|negedge)\s+(\w+)")
sdf_value = re.compile(r"\(([-\d.]*):([-\d.]*):([-\d.]*)\)\s*\)*\s*$")
netlist_cell = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
netlist_pin = re.compile(r"\.(\w+)\(([^()]*)\)")
define_line = re.compile(r"^`define\s+\w+\s+\S*?\.\\?(\S+)")

Row = collections.namedtuple("Row", "line t instance cell check t_ref t_event limit short_by")


def fail(message):
    print(f"FAIL switch timing: {message}")
    sys.exit(1)


# The report's header must name the same columns as the simulator's
# settings, and every one that the classes need.
def read_report(path, scope, columns):
    missing = set(FIELDS) - set(columns)
    if missing:
        fail(f"the report's columns lack {sorted(missing)}")
    rows = []
    try:
        handle = open(path)
    except OSError as error:
        fail(f"no report ({error})")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != columns:
            fail(f"{path}:1: unexpected header {header}")
        for number, text in enumerate(handle, start=2):
            fields = text.rstrip("\n").split("\t")
            try:
                if len(fields) != len(columns):
                    raise ValueError(f"{len(fields)} fields")
                named = dict(zip(columns, fields))
                t, instance, cell, check, t_ref, t_event, limit, short_by = (named[name] for name in FIELDS)
                if not instance.startswith(scope):
                    raise ValueError(f"instance outside {scope}")
                if check not in DATA_CHECKS | CLOCK_CHECKS:
                    raise ValueError(f"unknown check {check}")
                if not cell:
                    raise ValueError("no cell")
                rows.append(Row(number, int(t), instance[len(scope):], cell, check, int(t_ref), int(t_event),
                                int(limit), int(short_by)))
            except ValueError as error:
                fail(f"{path}:{number}: cannot read line ({error}): {text.rstrip()}")
    return rows


def read_log(path, summary_line):
    switches = []
    summary = None
    passed = None
    failed = False
    try:
        handle = open(path)
    except OSError as error:
        fail(f"no simulation log ({error})")
    with handle:
        for text in handle:
            match = switch_line.match(text)
            if match:
                if int(match.group(1)) != len(switches):
                    fail(f"{path}: switch {match.group(1)} out of order")
                switches.append((float(match.group(2)) * 1000.0, match.group(3)))
            match = summary_line.match(text)
            if match:
                summary = (int(match.group(1)), int(match.group(2)))
            match = bench_pass.match(text)
            if match:
                passed = int(match.group(1))
            failed = failed or bool(bench_fail.search(text))
    if not switches:
        fail(f"{path}: no switch lines")
    if summary is None:
        fail(f"{path}: no timing-check summary")
    verified = passed == len(switches) and not failed
    return switches, summary, verified


# Spans in which eng_clk runs from sys_clk, from the bench's select edges.
# Each closes at a select edge to ch_clk, since the sys_clk gate passes no
# pulse after it. The pulse at that edge reaches the flops a little later,
# so a violation that it clocks fails and must be looked at.
def sys_clk_windows(switches, clear_ps, settle_ps):
    for number, (_, target) in enumerate(switches):
        expected = "ch_clk" if number % 2 == 0 else "sys_clk"
        if target != expected:
            fail(f"switch {number} goes to {target}, not {expected}, so the switches do not alternate from ch_clk")
    windows = []
    start = clear_ps + settle_ps
    for edge, target in switches:
        if target == "ch_clk":
            if start < edge:
                windows.append((start, edge))
            start = None
        else:
            start = edge + settle_ps
    if start is not None:
        windows.append((start, math.inf))
    return windows


# data pins whose SDF limit, rounded to the picosecond, lies within 1 ps of the reported limit
def read_sdf_pins(path, instances, corner_value):
    column = {"min": 0, "typ": 1, "max": 2}[corner_value]
    checks = collections.defaultdict(list)
    current = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"no SDF ({error})")
    with handle:
        for text in handle:
            stripped = text.strip()
            if stripped.startswith("(INSTANCE"):
                name = stripped[len("(INSTANCE"):].rstrip(")").strip().replace("\\", "")
                current = name if name in instances else None
                continue
            if current is None:
                continue
            match = sdf_check.match(stripped)
            if not match:
                continue
            value = sdf_value.search(stripped)
            if not value or not value.group(column + 1):
                fail(f"{path}: cannot read the limit of {current}: {stripped}")
            limit = math.floor(float(value.group(column + 1)) + 0.5)
            checks[current].append((match.group(1), match.group(2), limit))
    return checks


# instance -> (cell, {pin: net}, nets driven from the scan_en port through
# buffers and pairs of inverters)
def read_netlists(top_path, block_path, blocks, instances):
    found = {}
    scan_nets = {}
    for level, path in (("top", top_path), ("block", block_path)):
        try:
            handle = open(path)
        except OSError as error:
            fail(f"no netlist ({error})")
        with handle:
            text = handle.read()
        buffers = {}
        for statement in text.split(";"):
            match = netlist_cell.match(statement)
            if not match:
                continue
            cell, name = match.group(1), match.group(2).lstrip("\\")
            pins = {pin: net.strip() for pin, net in netlist_pin.findall(statement)}
            if cell.startswith(("BUF", "HB", "INV")) and "A" in pins and "Y" in pins:
                inverts = 1 if cell.startswith("INV") else 0
                buffers[pins["A"]] = buffers.get(pins["A"], []) + [(pins["Y"], inverts)]
            found[(level, name)] = (cell, pins)
        reached = {("scan_en", 0)}
        pending = [("scan_en", 0)]
        while pending:
            net, parity = pending.pop()
            for load, inverts in buffers.get(net, []):
                item = (load, parity ^ inverts)
                if item not in reached:
                    reached.add(item)
                    pending.append(item)
        scan_nets[level] = {net for net, parity in reached if parity == 0}
    netlist = {}
    for instance in instances:
        head, _, rest = instance.partition(".")
        key = ("block", rest) if head in blocks and rest else ("top", instance)
        if key not in found:
            fail(f"{instance} is not in the netlists")
        netlist[instance] = found[key] + (scan_nets[key[0]],)
    names = {name for _, name in found}
    return netlist, names, found


def read_forced(path):
    names = set()
    try:
        handle = open(path)
    except OSError as error:
        fail(f"no list of forced registers ({error})")
    with handle:
        for text in handle:
            match = define_line.match(text)
            if match:
                names.add(match.group(1))
    if not names:
        fail(f"{path}: no registers")
    return names


# worst setup and hold slack of each flat timing run at the corner
def read_flat(paths):
    met = True
    for path in paths:
        figures = {}
        try:
            with open(path) as handle:
                for text in handle:
                    words = text.split(None, 1)
                    if len(words) == 2:
                        figures[words[0]] = words[1].strip()
        except OSError as error:
            fail(f"no flat timing ({error})")
        for name in ("setup_slack_ps", "hold_slack_ps"):
            try:
                slack = float(figures[name])
            except (KeyError, ValueError):
                fail(f"{path}: no {name}")
            print(f"flat timing {path.rsplit('/', 1)[-1]}: {name} {slack:g}")
            met = met and slack >= 0
    return met


# The ends of one clear must be flops whose RESETN pins share one net, or
# the reason of their class does not hold. That net is not traced back to
# the mux's clear.
def check_cleared(patterns, found):
    nets = set()
    for pattern in patterns:
        flops = [pins for (level, name), (cell, pins) in found.items()
                 if level == "top" and "CLK" in pins and fnmatch.fnmatchcase(name, pattern)]
        if not flops:
            fail(f"cleared-end pattern {pattern} matches no flop")
        for pins in flops:
            if "RESETN" not in pins:
                fail(f"a flop of cleared-end pattern {pattern} has no RESETN pin")
            nets.add(pins["RESETN"])
    if len(nets) > 1:
        fail(f"the cleared ends' RESETN pins are on {len(nets)} nets, not on one clear net")


def window_of(row, switches, window_ps):
    if row.t < switches[0][0]:
        return "start-up"
    for start, _ in switches:
        if start <= row.t < start + window_ps:
            return "switch"
    return "elsewhere"


def group_of(instance, sync_patterns):
    if any(fnmatch.fnmatchcase(instance, pattern) for pattern in sync_patterns):
        return "synchronizer " + re.sub(r"\[\d+\]", "[]", instance.split("$")[0])
    parts = instance.split(".")
    if parts[0].startswith("clockgate$"):
        return "top clock gates"
    if len(parts) > 1 and parts[1].startswith("clockgate$"):
        return parts[0] + " clock gates"
    return parts[0] + ("." + parts[1].split("$")[0] if len(parts) > 2 else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--sdf-value", choices=["min", "typ", "max"], default="max")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block-netlist", required=True)
    parser.add_argument("--blocks", required=True)
    parser.add_argument("--forced", required=True)
    parser.add_argument("--sync", required=True)
    parser.add_argument("--columns", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--scope", default="adare_switch_tb.dut.")
    parser.add_argument("--window-ns", type=float, required=True)
    parser.add_argument("--power-up-ns", type=float, required=True)
    parser.add_argument("--static", default="")
    parser.add_argument("--mux-clear-ns", type=float, required=True)
    parser.add_argument("--sys-settle-ns", type=float, required=True)
    parser.add_argument("--cleared", nargs=2, action="append", default=[], metavar=("CLEAR_NS", "PATTERNS"))
    parser.add_argument("--clear-window-ns", type=float, nargs=2, metavar=("OPEN", "CLOSE"), required=True)
    parser.add_argument("--scan-enable-ns", type=float, required=True)
    parser.add_argument("--scan-enable-spread-ns", type=float, required=True)
    parser.add_argument("--flat", nargs="+", required=True)
    args = parser.parse_args()

    rows = read_report(args.report, args.scope, args.columns.split())
    switches, (reported, reported_instances), verified = read_log(args.log, re.compile(args.summary))
    instances = {row.instance for row in rows}
    if reported != len(rows) or reported_instances != len(instances):
        fail(f"the log counts {reported} violations on {reported_instances} instances, "
             f"the report lists {len(rows)} on {len(instances)}")
    power_up = args.power_up_ns * 1000.0
    scan_step = args.scan_enable_ns * 1000.0
    scan_settled = scan_step + args.scan_enable_spread_ns * 1000.0
    if not power_up < scan_step < scan_settled < switches[0][0]:
        fail("power-up, scan-enable step and first switch are out of order")
    clear = args.mux_clear_ns * 1000.0
    settle = args.sys_settle_ns * 1000.0
    if not power_up < clear < clear + settle < switches[0][0]:
        fail("power-up, the mux's clear with its settling time and first switch are out of order")
    # The select edges tell the source only where the bench saw every switch
    # reach its new clock, so a log without the bench's PASS line opens no
    # window.
    sys_windows = sys_clk_windows(switches, clear, settle) if verified else []
    # each clear of the mux's ch_clk side, with its ends and its window
    clears = []
    for clear_ns, patterns in args.cleared:
        start = float(clear_ns) * 1000.0
        window = (start + args.clear_window_ns[0] * 1000.0, start + args.clear_window_ns[1] * 1000.0)
        if not power_up < window[0] < window[1] < switches[0][0]:
            fail(f"the clear window at {clear_ns} ns does not lie between power-up and the first switch")
        clears.append((window, patterns.split()))

    static_met = read_flat(args.flat)

    sync_patterns = args.sync.split()
    forced = read_forced(args.forced)
    blocks = set(args.blocks.split())
    sdf_pins = read_sdf_pins(args.sdf, instances, args.sdf_value)
    netlist, all_names, found = read_netlists(args.netlist, args.block_netlist, blocks, instances)

    static_patterns = args.static.split()
    for _, patterns in clears:
        check_cleared(patterns, found)
    cleared_patterns = [pattern for _, patterns in clears for pattern in patterns]

    # every synchronizer and static-crossing pattern must name a flop of the
    # netlists
    for pattern in sync_patterns + static_patterns:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in all_names):
            fail(f"synchronizer pattern {pattern} matches no instance")

    classes = collections.Counter()
    forbidden = collections.Counter()
    examples = {}
    off_window = []
    off_clear = []
    for row in rows:
        window = window_of(row, switches, args.window_ns * 1000.0)
        group = group_of(row.instance, sync_patterns)
        cell, pins, scan_nets = netlist[row.instance]
        if cell != row.cell:
            fail(f"line {row.line}: {row.instance} is {cell} in the netlist, not {row.cell}")

        kind = SDF_KINDS.get(row.check)
        # The simulator rounds a limit to the picosecond in its own way, up
        # to 1 ps away from the SDF's value rounded to the nearest.
        candidates = {pin for check, pin, limit in sdf_pins.get(row.instance, [])
                      if check == kind and abs(limit - row.limit) <= 1}
        scan_enable = "SE" if "SE" in pins else None
        # Each chain keeps to one clock tree, so SI is a timed path, and the
        # flat timing of the corner meets setup and hold on every SI pin.
        if static_met:
            candidates.discard("SI")
        # scan_en moves only at time zero and at the bench's step
        in_step = scan_step <= row.t_event < scan_settled
        if not in_step and row.t_event >= power_up:
            candidates.discard(scan_enable)
        pin = "|".join(sorted(candidates)) or "?"

        held_by_scan = pins.get(scan_enable) in scan_nets and row.instance not in forced
        selected_out = {"D"} if row.cell.startswith("SDF") else {"ENA"} if row.cell.startswith("ICG") else set()

        if row.check in CLOCK_CHECKS:
            verdict = "clock pulse"
        elif row.t_ref < power_up:
            verdict = "power-up"
        elif group.startswith("synchronizer"):
            verdict = "synchronizer"
        elif in_step and scan_enable in candidates:
            verdict = "scan_en step"
        elif row.t_event >= scan_settled and held_by_scan and candidates and candidates <= selected_out:
            verdict = "deselected"
        # The bench forces D of its select and force registers, so a check on
        # that pin times the bench's stimulus, not the design's paths.
        elif row.instance in forced and candidates and candidates <= {"D"}:
            verdict = "bench force"
        # The capture's first samples of its input flops cross from ch_clk
        # while eng_clk runs from sys_clk. The capture ignores them then,
        # since it can only be armed once the mux is on ch_clk.
        elif any(fnmatch.fnmatchcase(row.instance, pattern) for pattern in static_patterns) \
                and candidates and candidates <= {"D"}:
            times = (row.t, row.t_ref, row.t_event)
            if any(start <= min(times) and max(times) < end for start, end in sys_windows):
                verdict = "static crossing"
            else:
                verdict = "forbidden"
                off_window.append(row)
        # The mux's clear forces these flops and the ones that drive their D
        # at once, so D may change at a clock edge while the flop is held.
        elif any(fnmatch.fnmatchcase(row.instance, pattern) for pattern in cleared_patterns) \
                and row.check in ("$setup", "$hold", "$setuphold") and candidates and candidates <= {"D"}:
            times = (row.t, row.t_ref, row.t_event)
            if window == "start-up" and any(
                    any(fnmatch.fnmatchcase(row.instance, pattern) for pattern in patterns)
                    and start <= min(times) and max(times) < end for (start, end), patterns in clears):
                verdict = "under clear"
            else:
                verdict = "forbidden"
                off_clear.append(row)
        else:
            verdict = "forbidden"

        key = (window, row.check, pin, group, verdict)
        classes[key] += 1
        examples.setdefault(key, row)
        if verdict in ("forbidden", "clock pulse"):
            forbidden[key] += 1

    windows = ["start-up", "switch", "elsewhere"]
    print(f"switch timing at {args.corner}: {len(rows)} violations on {len(instances)} instances, "
          f"{len(switches)} switches, window {args.window_ns:g} ns from each select edge")
    print(f"{'window':<10} {'check':<7} {'pin':<7} {'verdict':<13} {'count':>5}  group, first line")
    for key in sorted(classes, key=lambda key: (windows.index(key[0]), key[3], key[1], key[2], key[4])):
        row = examples[key]
        print(f"{key[0]:<10} {key[1]:<7} {key[2]:<7} {key[4]:<13} {classes[key]:>5}  {key[3]}, line {row.line} "
              f"at {row.t} ps")
    verdicts = collections.Counter()
    for key, count in classes.items():
        verdicts[(key[0], key[4])] += count
    for window in windows:
        counts = ", ".join(f"{verdict} {count}" for (where, verdict), count in sorted(verdicts.items()) if where == window)
        print(f"{window}: {counts or 'none'}")

    if sys_windows:
        print(f"eng_clk from sys_clk: {len(sys_windows)} windows, the first from {sys_windows[0][0] / 1000:.3f} to "
              f"{sys_windows[0][1] / 1000:.3f} ns, settling {args.sys_settle_ns:g} ns")
    for (start, end), patterns in clears:
        print(f"mux's clear: {len(patterns)} cleared ends, D allowed from {start / 1000:.3f} to {end / 1000:.3f} ns")
    if not verified:
        print(f"FAIL switch timing: the log does not show the bench passing its {len(switches)} switches, "
              f"so no eng_clk source is known")
    if off_window:
        first = off_window[0]
        print(f"FAIL switch timing: {len(off_window)} violations on static-crossing ends outside the sys_clk windows "
              f"at {args.corner}, the first {first.instance} {first.check} at {first.t} ps, line {first.line}")
    if off_clear:
        first = off_clear[0]
        print(f"FAIL switch timing: {len(off_clear)} violations on cleared ends outside the mux's clear window "
              f"at {args.corner}, the first {first.instance} {first.check} at {first.t} ps, line {first.line}")
    if forbidden:
        print(f"FAIL switch timing: {sum(forbidden.values())} violations in {len(forbidden)} classes are not allowed "
              f"at {args.corner}")
    if forbidden or not verified:
        sys.exit(1)
    print(f"PASS switch timing: {len(rows)} violations at {args.corner}, every one allowed")


if __name__ == "__main__":
    main()
