#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import switch_timing

trial_line = re.compile(r"^trial\s+(\d+): select at\s+([\d.]+) ns, (sys_rst_n|FORCE_SYS) at\s+([\d.]+) ns, .*"
                        r" held\s+(\d+) cycles, clear ends at\s+([\d.]+) ns,")
bench_pass = re.compile(r"^PASS switch return: (\d+) trials")
bench_fail = re.compile(r"FAIL switch return:")

Trial = collections.namedtuple("Trial", "select kind request hold clear_end")


def fail(message):
    print(f"FAIL switch return timing: {message}")
    sys.exit(1)


# the readers of the switch runs' classes report their faults under this name
switch_timing.fail = fail


def read_log(path, summary_line):
    trials = []
    summary = None
    passed = None
    failed = False
    try:
        handle = open(path)
    except OSError as error:
        fail(f"no simulation log ({error})")
    with handle:
        for text in handle:
            match = trial_line.match(text)
            if match:
                if int(match.group(1)) != len(trials):
                    fail(f"{path}: trial {match.group(1)} out of order")
                trials.append(Trial(float(match.group(2)) * 1000.0, match.group(3), float(match.group(4)) * 1000.0,
                                    int(match.group(5)), float(match.group(6)) * 1000.0))
            match = summary_line.match(text)
            if match:
                summary = (int(match.group(1)), int(match.group(2)))
            match = bench_pass.match(text)
            if match:
                passed = int(match.group(1))
            failed = failed or bool(bench_fail.search(text))
    if not trials:
        fail(f"{path}: no trial lines")
    if summary is None:
        fail(f"{path}: no timing-check summary")
    verified = passed == len(trials) and not failed
    return trials, summary, verified


# Spans in which eng_clk runs from sys_clk: from the settling time after the
# start-up clear or after a trial's clear gate, to the next select edge.
def sys_clk_windows(trials, clear_ps, gate_clear_ps, settle_ps):
    windows = []
    start = clear_ps + settle_ps
    for trial in trials:
        if start < trial.select:
            windows.append((start, trial.select))
        start = trial.request + gate_clear_ps + settle_ps
    windows.append((start, math.inf))
    return windows


# The clear's edges: at start-up, and in each trial the enable clear, the
# clear gate and the end of the clear.
def clear_windows(trials, clear_ps, enable_clear_ps, gate_clear_ps, opening_ps, closing_ps):
    edges = [clear_ps]
    for trial in trials:
        edges += [trial.request + enable_clear_ps, trial.request + gate_clear_ps, trial.clear_end]
    return [(edge + opening_ps, edge + closing_ps) for edge in edges]


# The release of each sys_rst_n that a trial drives: the bench lets it go
# the given number of cycles after its request edge, between two sys_clk
# edges, and the reset synchronizers take it at any phase.
def release_windows(trials, period_ps):
    return [(trial.request + trial.hold * period_ps, trial.request + (trial.hold + 2) * period_ps)
            for trial in trials if trial.kind == "sys_rst_n"]


def window_of(row, trials, settle_ps):
    if row.t < trials[0].select:
        return "start-up"
    for trial in reversed(trials):
        if row.t >= trial.request:
            return "forced" if row.t < trial.clear_end + settle_ps else "on sys_clk"
        if row.t >= trial.select:
            return "to ch_clk"
    return "on sys_clk"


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
    parser.add_argument("--sync", required=True)
    parser.add_argument("--static", default="")
    parser.add_argument("--cleared", required=True)
    parser.add_argument("--reset-sync", required=True)
    parser.add_argument("--columns", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--scope", default="adare_switch_return_tb.dut.")
    parser.add_argument("--power-up-ns", type=float, required=True)
    parser.add_argument("--scan-enable-ns", type=float, required=True)
    parser.add_argument("--scan-enable-spread-ns", type=float, required=True)
    parser.add_argument("--mux-clear-ns", type=float, required=True)
    parser.add_argument("--clear-window-ns", type=float, nargs=2, metavar=("OPEN", "CLOSE"), required=True)
    parser.add_argument("--sys-period-ns", type=float, required=True)
    parser.add_argument("--enable-clear-edge", type=int, required=True)
    parser.add_argument("--gate-clear-edge", type=int, required=True)
    parser.add_argument("--sys-settle-ns", type=float, required=True)
    parser.add_argument("--flat", nargs="+", required=True)
    args = parser.parse_args()

    rows = switch_timing.read_report(args.report, args.scope, args.columns.split())
    trials, (reported, reported_instances), verified = read_log(args.log, re.compile(args.summary))
    instances = {row.instance for row in rows}
    if reported != len(rows) or reported_instances != len(instances):
        fail(f"the log counts {reported} violations on {reported_instances} instances, "
             f"the report lists {len(rows)} on {len(instances)}")
    power_up = args.power_up_ns * 1000.0
    scan_step = args.scan_enable_ns * 1000.0
    scan_settled = scan_step + args.scan_enable_spread_ns * 1000.0
    clear = args.mux_clear_ns * 1000.0
    settle = args.sys_settle_ns * 1000.0
    if not power_up < clear < clear + settle < scan_step < scan_settled < trials[0].select:
        fail("power-up, the mux's clear with its settling time, the scan-enable step and first trial are out of order")
    period = args.sys_period_ns * 1000.0
    enable_clear = args.enable_clear_edge * period
    gate_clear = args.gate_clear_edge * period
    for number, trial in enumerate(trials):
        if not trial.select < trial.request < trial.request + gate_clear <= trial.clear_end:
            fail(f"trial {number}: select edge, request, clear gate and end of the clear are out of order")

    # The source is known only where the bench saw every trial end on
    # sys_clk, so a log without the bench's PASS line opens no window.
    sys_windows = sys_clk_windows(trials, clear, gate_clear, settle) if verified else []
    cleared_windows = clear_windows(trials, clear, enable_clear, gate_clear, args.clear_window_ns[0] * 1000.0,
                                    args.clear_window_ns[1] * 1000.0)

    releases = release_windows(trials, period)

    static_met = switch_timing.read_flat(args.flat)

    sync_patterns = args.sync.split()
    static_patterns = args.static.split()
    cleared_patterns = args.cleared.split()
    reset_patterns = args.reset_sync.split()
    blocks = set(args.blocks.split())
    sdf_pins = switch_timing.read_sdf_pins(args.sdf, instances, args.sdf_value)
    netlist, all_names, found = switch_timing.read_netlists(args.netlist, args.block_netlist, blocks, instances)

    # every pattern must name an instance of the netlists, and every flop of
    # a cleared end must have an asynchronous clear
    for pattern in sync_patterns + static_patterns + cleared_patterns + reset_patterns:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in all_names):
            fail(f"pattern {pattern} matches no instance")
    for pattern in cleared_patterns:
        for (level, name), (cell, pins) in found.items():
            if level == "top" and fnmatch.fnmatchcase(name, pattern) and "CLK" in pins and "RESETN" not in pins:
                fail(f"cleared end {name} is a flop without a RESETN pin")

    classes = collections.Counter()
    forbidden = collections.Counter()
    examples = {}
    for row in rows:
        window = window_of(row, trials, settle)
        group = switch_timing.group_of(row.instance, sync_patterns)
        cell, pins, scan_nets = netlist[row.instance]
        if cell != row.cell:
            fail(f"line {row.line}: {row.instance} is {cell} in the netlist, not {row.cell}")

        kind = switch_timing.SDF_KINDS.get(row.check)
        candidates = {pin for check, pin, limit in sdf_pins.get(row.instance, [])
                      if check == kind and abs(limit - row.limit) <= 1}
        scan_enable = "SE" if "SE" in pins else None
        if static_met:
            candidates.discard("SI")
        in_step = scan_step <= row.t_event < scan_settled
        if not in_step and row.t_event >= power_up:
            candidates.discard(scan_enable)
        pin = "|".join(sorted(candidates)) or "?"

        held_by_scan = pins.get(scan_enable) in scan_nets
        selected_out = {"D"} if row.cell.startswith("SDF") else {"ENA"} if row.cell.startswith("ICG") else set()
        times = (row.t, row.t_ref, row.t_event)

        if row.check in switch_timing.CLOCK_CHECKS:
            verdict = "clock pulse"
        elif row.t_ref < power_up:
            verdict = "power-up"
        elif group.startswith("synchronizer"):
            verdict = "synchronizer"
        elif in_step and scan_enable in candidates:
            verdict = "scan_en step"
        elif row.t_event >= scan_settled and held_by_scan and candidates and candidates <= selected_out:
            verdict = "deselected"
        # The capture's first samples of its input flops cross from ch_clk
        # while eng_clk runs from sys_clk, and the capture ignores them then.
        elif any(fnmatch.fnmatchcase(row.instance, pattern) for pattern in static_patterns) \
                and candidates and candidates <= {"D"} \
                and any(start <= min(times) and max(times) < end for start, end in sys_windows):
            verdict = "static crossing"
        # The clear forces the mux's ch_clk-side flops at any phase of a
        # returning ch_clk, and lets them go at any phase of a running one.
        # Each such flop then holds or takes a 0, so a check that meets the
        # clear's edge times nothing that the flop passes on.
        elif any(fnmatch.fnmatchcase(row.instance, pattern) for pattern in cleared_patterns) \
                and row.check in switch_timing.DATA_CHECKS \
                and any(start <= min(times) and max(times) < end for start, end in cleared_windows):
            verdict = "under clear"
        # Both flops of a reset synchronizer take the release of sys_rst_n
        # on their asynchronous clears, and the second's D is still 0 then,
        # so a check that meets the release changes neither's output.
        elif any(fnmatch.fnmatchcase(row.instance, pattern) for pattern in reset_patterns) \
                and any(start <= min(times) and max(times) < end for start, end in releases):
            verdict = "reset release"
        else:
            verdict = "forbidden"

        key = (window, row.check, pin, group, verdict)
        classes[key] += 1
        examples.setdefault(key, row)
        if verdict in ("forbidden", "clock pulse"):
            forbidden[key] += 1

    windows = ["start-up", "to ch_clk", "forced", "on sys_clk"]
    print(f"switch return timing at {args.corner}: {len(rows)} violations on {len(instances)} instances, "
          f"{len(trials)} trials")
    print(f"{'window':<10} {'check':<7} {'pin':<7} {'verdict':<15} {'count':>5}  group, first line")
    for key in sorted(classes, key=lambda key: (windows.index(key[0]), key[3], key[1], key[2], key[4])):
        row = examples[key]
        print(f"{key[0]:<10} {key[1]:<7} {key[2]:<7} {key[4]:<15} {classes[key]:>5}  {key[3]}, line {row.line} "
              f"at {row.t} ps")
    verdicts = collections.Counter()
    for key, count in classes.items():
        verdicts[(key[0], key[4])] += count
    for window in windows:
        counts = ", ".join(f"{verdict} {count}" for (where, verdict), count in sorted(verdicts.items()) if where == window)
        print(f"{window}: {counts or 'none'}")
    print(f"mux's clear: {len(cleared_patterns)} cleared ends, {len(cleared_windows)} clear edges, checks allowed from "
          f"{args.clear_window_ns[0]:g} to {args.clear_window_ns[1]:g} ns after each")
    print(f"sys_rst_n releases: {len(releases)}, reset synchronizer checks allowed within 2 cycles of each")

    if not verified:
        print(f"FAIL switch return timing: the log does not show the bench passing its {len(trials)} trials, "
              f"so no eng_clk source is known")
    if forbidden:
        print(f"FAIL switch return timing: {sum(forbidden.values())} violations in {len(forbidden)} classes are not "
              f"allowed at {args.corner}")
    if forbidden or not verified:
        sys.exit(1)
    print(f"PASS switch return timing: {len(rows)} violations at {args.corner}, every one allowed")


if __name__ == "__main__":
    main()
