#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns",
           "workload_energy_nj"]
TOTAL_ITEM = re.compile(r"^([\d.]+) mW on the run (.+), mode (\S+), corner (\S+)$")


class RunError(Exception):
    pass


def read_run(path, workload=None):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except FileNotFoundError:
        raise RunError(f"{path}: no file")
    except json.JSONDecodeError as error:
        raise RunError(f"{path}: not a report ({error})")
    power = report.get("checks", {}).get("power")
    if not isinstance(power, dict):
        raise RunError(f"{path}: the run has no power check")
    if power.get("status") != "pass":
        raise RunError(f"{path}: the power check ended in {power.get('status')}")
    totals = [item for item in power.get("items", []) if item.get("name") == "total"]
    if len(totals) != 1:
        raise RunError(f"{path}: {len(totals)} total items in the power check, where one is expected")
    match = TOTAL_ITEM.match(totals[0].get("text", ""))
    if not match:
        raise RunError(f"{path}: cannot read the power check's total '{totals[0].get('text')}'")
    run, mode, corner = match.group(2), match.group(3), match.group(4)
    if workload is not None and run != workload:
        raise RunError(f"{path}: the power run is '{run}', not '{workload}'")

    figures = {}
    for name in FIGURES:
        value = report.get("figures", {}).get(name)
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            raise RunError(f"{path}: no figure {name}")
        figures[name] = float(value)
    # the figure rounds the same total that the item prints
    if abs(figures["power_mw"] - float(match.group(1))) > 0.01:
        raise RunError(f"{path}: power_mw {figures['power_mw']:.4f} differs from the item's {match.group(1)} mW")
    # cells other than macros, which sign-off splits by kind
    figures["cells_power_mw"] = figures["power_mw"] - figures["macro_power_mw"]
    items = [item for item in power.get("items", []) if item.get("name") != "total"]
    return {"run": run, "mode": mode, "corner": corner, "figures": figures, "items": items,
            "notes": power.get("notes", [])}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--workload", required=True)
    parser.add_argument("--reference", required=True)
    args = parser.parse_args()

    try:
        run = read_run(args.report, args.workload)
        reference = read_run(args.reference)
    except RunError as error:
        print(f"FAIL power run: {error}")
        return 1

    print(f"power run '{run['run']}', mode {run['mode']}, corner {run['corner']}")
    for item in run["items"]:
        print(f"  {item.get('status')} {item.get('name')}: {item.get('text')}")
    for note in run["notes"]:
        print(f"  note: {note}")
    print(f"  reference run '{reference['run']}', mode {reference['mode']}, corner {reference['corner']}")
    print(f"  {'figure':<24} {'this run':>10}  {'reference':>10}  {'change':>10}")
    for name in FIGURES + ["cells_power_mw"]:
        value, before = run["figures"][name], reference["figures"][name]
        print(f"  {name:<24} {value:10.4f}  {before:10.4f}  {value - before:+10.4f}")
    print(f"PASS power run: {run['figures']['power_mw']:.4f} mW on '{run['run']}'")
    return 0


if __name__ == "__main__":
    sys.exit(main())
