#!/usr/bin/env python3
import re
import sys

# Reads the utilization and lane-channel lines of the lane's and the top's
# floorplan checks, which measure them by the plan's definitions (one spine
# in adare_wpc, a channel between each two rows in adare_wpc_sq), and fails
# on a miss, a missing line or a check that did not run to its end. The
# utilization is judged with the spares, as the cells stand, and is shown
# without them too.
ITEMS = {
    "lane": [("lane utilization", r"utilization ([\d.]+)")],
    "top": [("top utilization", r"utilization ([\d.]+)"),
            ("channels between the lane rows", r"(?:spine|channels of) ((?:-?[\d.]+(?: and )?)+) um"),
            ("widest gap between lanes", r"gaps? between lanes (?:is|at most) (-?[\d.]+) um")],
}
WITHOUT_SPARES = re.compile(r"^\s+utilization without spares ([\d.]+), spares ([\d.]+)$")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_utilization.py LANE_LOG TOP_LOG")
    failures = 0
    for level, path in zip(("lane", "top"), sys.argv[1:]):
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError:
            print(f"FAIL {level}: no floorplan check log {path}")
            failures += 1
            continue
        if not any(re.match(r"^\d+ failed$", line) for line in lines):
            print(f"FAIL {level}: the floorplan check did not finish, see {path}")
            failures += 1
        for name, pattern in ITEMS[level]:
            found = [line for line in lines if re.match(r"^(ok  |FAIL) ", line) and re.search(pattern, line)]
            if len(found) != 1:
                print(f"FAIL {name}: {len(found)} lines in {path}")
                failures += 1
                continue
            line = found[0]
            figure = re.search(pattern, line).group(1)
            held = line.startswith("ok")
            print(f"{'ok  ' if held else 'FAIL'} {name} {figure}: {line[5:]}")
            failures += 0 if held else 1
            if name.endswith("utilization"):
                spares = [WITHOUT_SPARES.match(line) for line in lines if WITHOUT_SPARES.match(line)]
                if len(spares) != 1:
                    print(f"FAIL {name} without spares: {len(spares)} lines in {path}")
                    failures += 1
                else:
                    print(f"     {name} without spares {spares[0].group(1)}, spares {spares[0].group(2)}")
    if failures:
        print(f"FAIL utilization and channels: {failures} items")
        return 1
    print("PASS utilization and channels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
