#!/usr/bin/env python3
"""Place spare-cell groups so that every logic cell lies within a radius of one.

usage: spare_groups.py CELLS RADIUS GROUPS [grid] [--blocks BLOCKS]

CELLS has one line per logic cell, "x y region" in microns. GROUPS gets one
line per group, "name x y region cells", where cells counts the logic cells
that the group covers first. Groups are chosen region by region, each time
at the 1 um grid point that covers most of the cells still uncovered. With
"grid", a region takes the coarsest even grid over its cells whose centres
reach every cell instead, which suits a level filled evenly with logic.
BLOCKS lists the boxes of macros and blocks, "x0 y0 x1 y1" a line, where no
group may stand, since its cells would be legalized far from the point.
"""
import math
import sys


def read_cells(path):
    cells = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 3:
                raise SystemExit(f"spare_groups: {path}:{number}: expected 'x y region', got {line.strip()!r}")
            try:
                x, y = float(words[0]), float(words[1])
            except ValueError:
                raise SystemExit(f"spare_groups: {path}:{number}: bad coordinates {line.strip()!r}")
            cells.setdefault(words[2], []).append((x, y))
    return cells


def read_blocks(path):
    blocks = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            try:
                x0, y0, x1, y1 = (float(word) for word in words)
            except ValueError:
                raise SystemExit(f"spare_groups: {path}:{number}: expected 'x0 y0 x1 y1', got {line.strip()!r}")
            blocks.append((x0, y0, x1, y1))
    return blocks


def blocked(x, y, blocks):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in blocks)


def cover(points, radius, blocks=()):
    # cells are binned on a 1 um grid, and candidates are the occupied bins
    bins = {}
    for x, y in points:
        key = (math.floor(x), math.floor(y))
        bins.setdefault(key, []).append((x, y))
    reach = int(math.ceil(radius)) + 1

    def covered(key):
        cx, cy = key[0] + 0.5, key[1] + 0.5
        count = 0
        for dx in range(-reach, reach + 1):
            for dy in range(-reach, reach + 1):
                near = bins.get((key[0] + dx, key[1] + dy))
                if near:
                    count += sum(1 for x, y in near if math.hypot(x - cx, y - cy) <= radius)
        return count

    xs = [key[0] for key in bins]
    ys = [key[1] for key in bins]
    candidates = [(x, y) for x in range(min(xs), max(xs) + 1) for y in range(min(ys), max(ys) + 1)
                  if not blocked(x + 0.5, y + 0.5, blocks)]
    counts = {key: covered(key) for key in candidates}
    centres = []
    while bins:
        key = min(counts, key=lambda k: (-counts[k], k))
        count = counts[key]
        if count == 0:
            raise SystemExit("spare_groups: no candidate covers the remaining cells")
        centre = (key[0] + 0.5, key[1] + 0.5)
        for dx in range(-reach, reach + 1):
            for dy in range(-reach, reach + 1):
                near = (key[0] + dx, key[1] + dy)
                if near not in bins:
                    continue
                left = [(x, y) for x, y in bins[near] if math.hypot(x - centre[0], y - centre[1]) > radius]
                if left:
                    bins[near] = left
                else:
                    del bins[near]
        for dx in range(-2 * reach, 2 * reach + 1):
            for dy in range(-2 * reach, 2 * reach + 1):
                near = (key[0] + dx, key[1] + dy)
                if near in counts:
                    counts[near] = covered(near)
        centres.append((centre, count))

    # a group whose cells all lie within reach of the others goes
    for centre, count in sorted(centres, key=lambda item: item[1]):
        others = [c for c, _ in centres if c != centre]
        if all(any(math.hypot(x - cx, y - cy) <= radius for cx, cy in others) for x, y in points):
            centres = [(c, n) for c, n in centres if c != centre]
    return centres


def grid(points, radius):
    x0 = min(x for x, _ in points)
    x1 = max(x for x, _ in points)
    y0 = min(y for _, y in points)
    y1 = max(y for _, y in points)
    best = None
    for columns in range(1, 40):
        for rows in range(1, 40):
            width = (x1 - x0) / columns
            height = (y1 - y0) / rows
            if math.hypot(width / 2, height / 2) > radius:
                continue
            if best is None or columns * rows < best[0] * best[1]:
                best = (columns, rows)
    columns, rows = best
    width = (x1 - x0) / columns
    height = (y1 - y0) / rows
    counts = {}
    for x, y in points:
        column = min(int((x - x0) / width), columns - 1) if width else 0
        row = min(int((y - y0) / height), rows - 1) if height else 0
        counts[(column, row)] = counts.get((column, row), 0) + 1
    return [((x0 + (column + 0.5) * width, y0 + (row + 0.5) * height), count)
            for (column, row), count in sorted(counts.items())]


def main(argv):
    blocks = []
    if "--blocks" in argv:
        at = argv.index("--blocks")
        if at + 1 >= len(argv):
            print(__doc__.strip(), file=sys.stderr)
            return 2
        blocks = read_blocks(argv[at + 1])
        argv = argv[:at] + argv[at + 2:]
    if len(argv) not in (4, 5) or (len(argv) == 5 and argv[4] != "grid"):
        print(__doc__.strip(), file=sys.stderr)
        return 2
    cells = read_cells(argv[1])
    radius = float(argv[2])
    if not cells:
        raise SystemExit(f"spare_groups: {argv[1]} lists no cells")
    with open(argv[3], "w") as out:
        for region in sorted(cells):
            if len(argv) == 5:
                centres = grid(cells[region], radius)
            else:
                centres = cover(cells[region], radius, blocks)
            centres.sort(key=lambda item: (item[0][0], item[0][1]))
            for index, ((x, y), count) in enumerate(centres):
                out.write(f"{region}{index} {x:.3f} {y:.3f} {region} {count}\n")
            print(f"spare groups: {region} {len(centres)} groups for {len(cells[region])} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
