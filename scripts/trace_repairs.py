#!/usr/bin/env python3
"""Join the repair trace of one level into tables.

usage: trace_repairs.py LEVEL_DIR

LEVEL_DIR holds what scripts/trace_repairs.tcl wrote for the level. The
tables go to LEVEL_DIR/tables.txt and one CSV each.
"""
import collections
import csv
import pathlib
import re
import statistics
import sys

STAGES = ["3_global_place", "4_repair", "5_detail_place", "6_cts", "7_global_route", "final"]
KINDS = {
    "rebuffer": "setup repair", "split": "setup repair", "clone": "setup repair",
    "hold": "hold repair",
    "load_slew": "repair_design", "max_length": "repair_design", "max_cap": "repair_design",
    "input": "port buffer", "output": "port buffer",
}
SETUP_KINDS = {"rebuffer", "split", "clone"}
LENGTH_BUCKETS = [(20, "<20"), (50, "20-50"), (100, "50-100"), (200, "100-200"), (None, ">200")]
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


class TraceError(Exception):
    pass


def read_tsv(path):
    if not path.exists():
        raise TraceError(f"missing trace file {path}")
    with path.open() as file:
        rows = list(csv.reader(file, delimiter="\t"))
    if not rows:
        raise TraceError(f"empty trace file {path}")
    header = rows[0]
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(header):
            raise TraceError(f"{path}:{number}: {len(row)} fields, expected {len(header)}")
    return [dict(zip(header, row)) for row in rows[1:]]


def clean(name):
    return name.replace("\\", "")


def command_of(stage, kind):
    if kind.startswith("scan_out"):
        return "scan stitching"
    if kind in ("input", "output"):
        return "buffer_ports"
    if stage == "final":
        return "repair on routes"
    if stage == "3_global_place":
        return "global_placement -timing_driven"
    if kind == "hold":
        return "repair_timing -hold"
    if stage == "4_repair" and kind in ("load_slew", "max_length", "max_cap", "tie"):
        return "repair_design"
    return "repair_timing -setup"


def unit_of(pin, level):
    """Unit of a pin: hierarchical prefix, SRAM, lane instance, port or glue."""
    pin = clean(pin)
    if pin in ("", "-"):
        return "-"
    if "/" not in pin:
        return "port"
    inst = pin.rsplit("/", 1)[0]
    parts = inst.split(".")
    if "u_macro" in parts:
        return ".".join(parts[:parts.index("u_macro")])
    if len(parts) == 1:
        if re.fullmatch(r"u_lane\d+", inst):
            return inst
        if re.fullmatch(r"_\d+_|[a-z_]+\d+(_\d+)?", inst) and not re.search(r"\$|\[", inst):
            return "glue"
        return f"{level} own"
    if parts[0] == "u_capture" and parts[1].startswith("g_bank"):
        return ".".join(parts[:2])
    return parts[0]


def join_units(units):
    units = sorted(set(units) - {"glue", "-"})
    if not units:
        return "glue"
    if len(units) > 2:
        return f"{len(units)} units"
    return "+".join(units)


def fmt(value, digits=1):
    if value is None:
        return "-"
    if isinstance(value, float):
        return f"{value:,.{digits}f}"
    return f"{value:,}" if isinstance(value, int) else str(value)


def table(title, header, rows):
    widths = [len(text) for text in header]
    text_rows = [[fmt(value) for value in row] for row in rows]
    for row in text_rows:
        widths = [max(width, len(text)) for width, text in zip(widths, row)]
    lines = [title, ""]
    rule = "  ".join("=" * width for width in widths)
    lines.append(rule)
    lines.append("  ".join(text.ljust(width) for text, width in zip(header, widths)))
    lines.append(rule)
    for row in text_rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)))
    lines.append(rule)
    return "\n".join(lines) + "\n\n"


def write_csv(path, header, rows):
    with path.open("w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(header)
        for row in rows:
            writer.writerow(["" if value is None else value for value in row])


def slack_value(text):
    return None if text in ("-", "") else float(text)


NAMED_GROUPS = [
    (r"u_regs\.", "D", "u_regs (D)"),
    (r"u_eng_target\.", "D", "u_eng_target (D)"),
    (r"u_capture\.stage_", "D", "u_capture.stage_* (D)"),
    (r"u_broadcast\.lane_", "D", "u_broadcast.lane_* (D)"),
    (r"u_broadcast\.lane_", "SI", "u_broadcast.lane_* (SI)"),
    (r"u_capture\.g_bank", "SI", "u_capture.g_bank (SI)"),
    (r"u_capture\.in_", "D", "u_capture.in_* (D)"),
    (r"u_results\.", "SI", "u_results (SI)"),
]


def hold_group(sink, end, level):
    """Group of a hold path's end: a group of Hold repair 01, or unit and pin."""
    end = clean(end if end not in ("", "-") else sink)
    inst, _, pin = end.rpartition("/")
    if not inst:
        return "output port", True
    if "u_macro" in inst:
        if pin.startswith("wd"):
            return "SRAM write data", True
        if pin.startswith("wa"):
            return "SRAM write address", True
        return "SRAM write mask and enable", True
    if re.fullmatch(r"u_lane\d+", inst):
        return "lane input pins", True
    if level == "adare_wpc":
        for pattern, pin_kind, name in NAMED_GROUPS:
            if re.match(pattern, inst) and pin == pin_kind:
                return name, True
    return f"{unit_of(end, level)} ({pin})", False


def main(argv):
    if len(argv) != 2:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    folder = pathlib.Path(argv[1])
    level = folder.name
    cells = read_tsv(folder / "cells.tsv")
    chains = {row["chain"]: row for row in read_tsv(folder / "chains.tsv")}
    after = {row["chain"]: row for row in read_tsv(folder / "after.tsv")}
    chain_nets = read_tsv(folder / "chain_nets.tsv")
    hold_sinks = {clean(row["sink"]): row for row in read_tsv(folder / "hold_sinks.tsv")}
    before = {}
    for stage in ("4_repair", "6_cts", "7_global_route", "final"):
        for row in read_tsv(folder / f"before_{stage}.tsv"):
            before[(stage, row["chain"], row["check"])] = row

    # routed length by layer of every net
    wires = {}
    with (folder / "wire_length.csv").open() as file:
        lines = [line.split() for line in file if line.strip()]
    header = lines[0]
    for number, words in enumerate(lines[1:], 2):
        if len(words) != len(header):
            raise TraceError(f"wire_length.csv:{number}: {len(words)} fields, expected {len(header)}")
        record = dict(zip(header, words))
        wires[record["net"]] = {layer: float(record[f"{layer}_wl"]) for layer in LAYERS}

    chain_length = collections.defaultdict(float)
    chain_layers = collections.defaultdict(lambda: collections.Counter())
    chain_hpwl_only = collections.defaultdict(bool)
    for row in chain_nets:
        net = row["net"]
        if row["routed"] == "1":
            if net not in wires:
                raise TraceError(f"routed net {net} missing from wire_length.csv")
            chain_layers[row["chain"]].update(wires[net])
            chain_length[row["chain"]] += sum(wires[net].values())
        else:
            chain_length[row["chain"]] += float(row["hpwl"])
            chain_hpwl_only[row["chain"]] = True

    # one joined row per cell
    joined = []
    for cell in cells:
        kind = cell["kind"]
        stage = cell["stage"]
        chain = cell["chain"]
        is_hold = kind == "hold"
        record = after.get(chain, {})
        path_side = "hold" if is_hold else "setup"
        source = unit_of(chain, level)
        if source == "glue":
            source = unit_of(record.get(f"{path_side}_start", "-"), level)
        sinks = [sink for sink in cell["sinks"].split(" ") if sink]
        sink_unit = join_units(unit_of(sink, level) for sink in sinks)
        if sink_unit == "glue":
            sink_unit = unit_of(record.get(f"{path_side}_end", "-"), level)
        layers = chain_layers.get(chain, collections.Counter())
        routed = sum(layers.values())
        shares = {layer: (layers[layer] / routed if routed else 0.0) for layer in LAYERS}
        check = "min" if is_hold else "max"
        if stage == "3_global_place":
            before_slack, before_note = None, "no placement before global placement"
        elif stage == "5_detail_place" or stage == "2_scan":
            before_slack, before_note = None, "stage repairs nothing"
        else:
            entry = before.get((stage, chain, check))
            if entry is None:
                before_slack, before_note = None, "chain not timed before"
            else:
                before_slack = slack_value(entry["slack"])
                before_note = entry["note"] if entry["note"] != "-" else ""
        joined.append({
            "cell": clean(cell["cell"]), "master": cell["master"], "area": float(cell["area"]),
            "hold_master": cell["hold_master"] == "1", "kind": kind, "group": KINDS.get(kind, f"other ({kind})"),
            "stage": stage, "command": command_of(stage, kind), "chain": clean(chain),
            "source_unit": source, "sink_unit": sink_unit, "sinks": sinks,
            "length": chain_length.get(chain), "hpwl_only": chain_hpwl_only.get(chain, False),
            "shares": shares,
            "slack_before": before_slack, "before_note": before_note,
            "slack_after": slack_value(record.get(f"{path_side}_slack", "-")),
        })

    out = []
    out.append(f"Repair trace of {level}, generated by scripts/trace_repairs.py from {folder}\n\n")

    # stage and kind
    by_stage = collections.defaultdict(lambda: [0, 0.0, 0])
    for row in joined:
        entry = by_stage[(row["stage"], row["command"], row["kind"])]
        entry[0] += 1
        entry[1] += row["area"]
        entry[2] += row["hold_master"]
    rows = []
    for (stage, command, kind), (count, area, hb) in sorted(
            by_stage.items(), key=lambda item: (STAGES.index(item[0][0]), item[0][1], item[0][2])):
        rows.append([stage, command, kind, KINDS.get(kind, "other"), count, round(area, 2), hb])
    totals = collections.defaultdict(lambda: [0, 0.0, 0])
    for row in joined:
        entry = totals[row["kind"]]
        entry[0] += 1
        entry[1] += row["area"]
        entry[2] += row["hold_master"]
    for kind, (count, area, hb) in sorted(totals.items()):
        rows.append(["all", "", kind, KINDS.get(kind, "other"), count, round(area, 2), hb])
    header = ["stage", "command", "prefix", "kind", "cells", "area um2", "HB cells"]
    out.append(table("Repair cells by stage and kind", header, rows))
    write_csv(folder / "by_stage_kind.csv", header, rows)

    # unit pairs
    pairs = collections.defaultdict(lambda: collections.Counter())
    for row in joined:
        pairs[(row["source_unit"], row["sink_unit"])][row["group"]] += 1
    groups = sorted({row["group"] for row in joined})
    rows = []
    for (source, sink), counter in sorted(pairs.items(), key=lambda item: -sum(item[1].values())):
        rows.append([source, sink, sum(counter.values())] + [counter[group] for group in groups])
    header = ["source unit", "sink unit", "cells"] + groups
    out.append(table("Repair cells by source and sink unit (first 40)", header, rows[:40]))
    write_csv(folder / "by_units.csv", header, rows)

    # length buckets and layers
    def bucket_of(length):
        for limit, name in LENGTH_BUCKETS:
            if limit is None or length < limit:
                return name
        return LENGTH_BUCKETS[-1][1]

    buckets = collections.defaultdict(list)
    for row in joined:
        if row["length"] is not None:
            buckets[bucket_of(row["length"])].append(row)
    rows = []
    for _, name in LENGTH_BUCKETS:
        members = buckets.get(name, [])
        if not members:
            rows.append([name, 0, 0, 0, 0, "-"] + [None] * 6)
            continue
        layer_sum = collections.Counter()
        for row in members:
            for layer, share in row["shares"].items():
                layer_sum[layer] += share
        mean = {layer: layer_sum[layer] / len(members) for layer in LAYERS}
        dominant = "+".join(layer for layer, _ in sorted(mean.items(), key=lambda item: -item[1])[:2])
        count = collections.Counter(row["group"] for row in members)
        rows.append([name, len(members), count["setup repair"], count["hold repair"],
                     len(members) - count["setup repair"] - count["hold repair"], dominant]
                    + [round(100 * mean[layer], 1) for layer in ["M2", "M3", "M4", "M5", "M6", "M7"]])
    header = ["net length um", "cells", "setup", "hold", "other", "dominant layers",
              "M2 %", "M3 %", "M4 %", "M5 %", "M6 %", "M7 %"]
    out.append(table("Repair cells by length of their chain's nets, with the mean share of "
                     "routed length by layer", header, rows))
    write_csv(folder / "by_length.csv", header, rows)

    # setup cells: slack after routing, and before repair by stage
    setup_cells = [row for row in joined if row["kind"] in SETUP_KINDS]
    rows = []
    for stage in STAGES + ["all"]:
        members = [row for row in setup_cells if stage in ("all", row["stage"])]
        if not members:
            continue
        slacks = [row["slack_after"] for row in members if row["slack_after"] is not None]
        befores = [row["slack_before"] for row in members if row["slack_before"] is not None]
        rows.append([stage, len(members),
                     sum(1 for value in slacks if value > 40), sum(1 for value in slacks if value > 20),
                     sum(1 for value in slacks if 10 <= value <= 20), sum(1 for value in slacks if value < 10),
                     len(members) - len(slacks),
                     round(statistics.median(slacks), 1) if slacks else None,
                     round(min(befores), 1) if befores else None,
                     round(statistics.median(befores), 1) if befores else None,
                     len(members) - len(befores)])
    header = ["stage", "setup cells", "after > 40 ps", "after > 20 ps", "10-20 ps", "after < 10 ps",
              "no path", "median after", "worst before", "median before", "no before"]
    out.append(table("Setup repair cells by worst setup slack through their chain's driver (ps)",
                     header, rows))
    write_csv(folder / "setup_slack.csv", header, rows)

    # every kind: slack before repair and after routing through the driver
    rows = []
    for stage in STAGES:
        for kind in sorted({row["kind"] for row in joined if row["stage"] == stage}):
            members = [row for row in joined if row["stage"] == stage and row["kind"] == kind]
            befores = [row["slack_before"] for row in members if row["slack_before"] is not None]
            afters = [row["slack_after"] for row in members if row["slack_after"] is not None]
            rows.append([stage, kind, "hold" if kind == "hold" else "setup", len(members), len(befores),
                         round(min(befores), 1) if befores else None,
                         round(statistics.median(befores), 1) if befores else None,
                         sum(1 for value in befores if value < 0),
                         round(min(afters), 1) if afters else None,
                         round(statistics.median(afters), 1) if afters else None])
    header = ["stage", "prefix", "check", "cells", "with before", "worst before", "median before",
              "negative before", "worst after", "median after"]
    out.append(table("Slack through each cell's chain driver before repair and after routing (ps)", header, rows))
    write_csv(folder / "slack_by_kind.csv", header, rows)

    notes = collections.Counter((row["stage"], row["before_note"]) for row in joined if row["before_note"])
    rows = [[stage, note, count] for (stage, note), count in sorted(notes.items())]
    header = ["stage", "slack before repair not read", "cells"]
    out.append(table("Cells without a slack before repair", header, rows))
    write_csv(folder / "before_missing.csv", header, rows)

    # hold cells by endpoint group
    # A pin that is itself the end of its worst hold path takes its group
    # directly, as in Hold repair 01. Every other pin is "others", split by
    # the end that its worst hold path reaches through logic and by the
    # launch and capture branches of that path.
    hold_cells = [row for row in joined if row["kind"] == "hold"]
    group_share = collections.defaultdict(float)
    group_sinks = collections.defaultdict(set)
    group_named = {}
    for row in hold_cells:
        if not row["sinks"]:
            group_share[("others", "no sink")] += 1
            continue
        share = 1.0 / len(row["sinks"])
        for sink in row["sinks"]:
            pin = clean(sink)
            entry = hold_sinks.get(pin)
            if entry is None:
                raise TraceError(f"pin {sink} fed by {row['cell']} has no hold path row")
            end = clean(entry["end"])
            branches = f"{entry['start_branch']} to {entry['end_branch']}"
            if end == "-":
                key = ("others", "no hold path")
            elif end == pin:
                group, named = hold_group(pin, end, level)
                key = (group, "") if named else ("others", f"{group}, {branches}")
            else:
                group, named = hold_group(pin, end, level)
                key = ("others", f"logic to {group}, {branches}")
            group_share[key] += share
            group_sinks[key].add(pin)
    order = [name for _, _, name in NAMED_GROUPS] + ["SRAM write data", "SRAM write address",
                                                      "SRAM write mask and enable", "lane input pins", "output port"]

    def group_row(key, share):
        differences = []
        slacks = []
        branches = collections.Counter()
        for sink in group_sinks.get(key, ()):
            entry = hold_sinks[sink]
            if entry["launch_arrival"] not in ("-", "") and entry["capture_arrival"] not in ("-", ""):
                differences.append(float(entry["capture_arrival"]) - float(entry["launch_arrival"]))
            if entry["hold_slack"] != "-":
                slacks.append(float(entry["hold_slack"]))
            branches[f"{entry['start_branch']} to {entry['end_branch']}"] += 1
        return [key[1] if key[0] == "others" else key[0], round(share, 1), len(group_sinks.get(key, ())),
                branches.most_common(1)[0][0] if branches else "-",
                round(statistics.median(differences), 1) if differences else None,
                round(min(differences), 1) if differences else None,
                round(max(differences), 1) if differences else None,
                round(min(slacks), 1) if slacks else None]

    named_keys = sorted((key for key in group_share if key[0] != "others"),
                        key=lambda key: order.index(key[0]) if key[0] in order else len(order))
    other_keys = sorted((key for key in group_share if key[0] == "others"), key=lambda key: -group_share[key])
    named_rows = [group_row(key, group_share[key]) for key in named_keys]
    other_rows = [group_row(key, group_share[key]) for key in other_keys]
    other_total = sum(group_share[key] for key in other_keys)
    header = ["endpoint group", "hold cells", "pins", "main launch to capture branch",
              "capture - launch ps (median)", "min", "max", "worst hold ps"]
    total_row = ["total", round(sum(group_share.values()), 1)] + [None] * 6
    out.append(table(f"Hold cells by endpoint group, FF ({len(hold_cells)} cells; a cell that feeds "
                     f"several pins counts as a share of each; first 40 of {len(other_rows)} others)", header,
                     named_rows + [["others, in all", round(other_total, 1)] + [None] * 6]
                     + [["  " + row[0]] + row[1:] for row in other_rows[:40]] + [total_row]))
    write_csv(folder / "hold_groups.csv", ["table"] + header,
              [["named"] + row for row in named_rows] + [["others"] + row for row in other_rows])

    # every cell
    header = ["cell", "master", "area", "hold_master", "kind", "group", "stage", "command", "chain",
              "source_unit", "sink_unit", "length_um", "length_from_hpwl"] \
        + [f"{layer}_share" for layer in ["M2", "M3", "M4", "M5", "M6", "M7"]] \
        + ["slack_before", "before_note", "slack_after"]
    rows = []
    for row in joined:
        rows.append([row["cell"], row["master"], row["area"], int(row["hold_master"]), row["kind"], row["group"],
                     row["stage"], row["command"], row["chain"], row["source_unit"], row["sink_unit"],
                     None if row["length"] is None else round(row["length"], 3), int(row["hpwl_only"])]
                    + [round(row["shares"][layer], 3) for layer in ["M2", "M3", "M4", "M5", "M6", "M7"]]
                    + [row["slack_before"], row["before_note"], row["slack_after"]])
    write_csv(folder / "cells.csv", header, rows)

    (folder / "tables.txt").write_text("".join(out))
    print(f"{level}: {len(joined)} repair cells, {len(chains)} chains, tables in {folder / 'tables.txt'}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv))
    except TraceError as error:
        print(f"trace: {error}", file=sys.stderr)
        sys.exit(1)
