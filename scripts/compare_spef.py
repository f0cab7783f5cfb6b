#!/usr/bin/env python3
"""Compare two extractions of one layout net by net.

usage: compare_spef.py [--stages A.tsv B.tsv] [--limit PS] [--net PATTERN]...
                       [--table OUT.tsv] A.spef B.spef

For every net that both files hold, the total capacitance (ground and
coupling, in fF), the total resistance, the largest driver-to-sink
resistance (ohm) and the largest Elmore delay of the wire alone (ps, pin
loads left out) are listed for A and B. With --stages, the timer's stage
delays (driver cell delay plus wire delay to each sink, written by
stage_delays.tcl on each file) are joined by net, and the nets whose worst
stage differs by more than --limit (2 ps) are listed. Each --net lists
the nets that its glob pattern names, whatever their difference.

A line that the parser does not know, a node of another net, a net whose
capacitances do not add up to its total, a net in one file only, or a
stage table that names an unknown net or leaves out one that the other
names stops the script with exit code 1.
"""
import argparse
import fnmatch
import heapq
import sys

UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "OHM": 1.0, "KOHM": 1e3, "NS": 1.0, "PS": 1e-3}
HEADER = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
          "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"}


class ParseError(Exception):
    pass


class Net:
    def __init__(self, name, total):
        self.name = name
        self.total = total
        self.drivers = []
        self.sinks = []
        self.ground = {}
        self.coupling = {}
        self.resistors = []

    def capacitance(self):
        return sum(self.ground.values()) + sum(self.coupling.values())

    def resistance(self):
        return sum(ohms for _, _, ohms in self.resistors)

    def paths(self):
        """Resistance and Elmore delay from the driver to each sink."""
        if not self.drivers or not self.resistors:
            return {}
        neighbours = {}
        for first, second, ohms in self.resistors:
            neighbours.setdefault(first, []).append((second, ohms))
            neighbours.setdefault(second, []).append((first, ohms))
        root = self.drivers[0]
        if root not in neighbours:
            raise ParseError(f"net {self.name}: driver {root} has no resistor")
        distance = {root: 0.0}
        parent = {root: None}
        order = []
        queue = [(0.0, root)]
        while queue:
            reached, node = heapq.heappop(queue)
            if reached > distance[node] or node in order:
                continue
            order.append(node)
            for other, ohms in neighbours[node]:
                if other not in distance or reached + ohms < distance[other]:
                    distance[other] = reached + ohms
                    parent[other] = (node, ohms)
                    heapq.heappush(queue, (reached + ohms, other))

        # Loops are cut where the shortest-path tree leaves them.
        load = {node: self.ground.get(node, 0.0) + self.coupling.get(node, 0.0) for node in order}
        for node in reversed(order):
            if parent[node] is not None:
                load[parent[node][0]] += load[node]
        elmore = {root: 0.0}
        for node in order[1:]:
            upstream, ohms = parent[node]
            elmore[node] = elmore[upstream] + ohms * load[node] * 1e-3
        found = {}
        for sink in self.sinks:
            if sink not in distance:
                raise ParseError(f"net {self.name}: sink {sink} is not connected to {root}")
            found[sink] = (distance[sink], elmore[sink])
        return found


def clean(name):
    return name.replace("\\", "")


def parse(path):
    names = {}
    ports = set()
    nets = {}
    units = {"C": None, "R": None}
    divider = "/"
    delimiter = ":"
    section = "header"
    net = None

    def resolve(token):
        if token.startswith("*"):
            base, colon, rest = token.partition(delimiter)
            if base not in names:
                raise ParseError(f"unknown name {base}")
            return clean(names[base] + colon + rest)
        return clean(token)

    with open(path) as spef:
        for number, raw in enumerate(spef, 1):
            line = raw.strip()
            if not line or line.startswith("//"):
                continue
            fields = line.split()
            keyword = fields[0]
            try:
                if keyword in HEADER:
                    if keyword == "*DIVIDER":
                        divider = fields[1]
                    elif keyword == "*DELIMITER":
                        delimiter = fields[1]
                    elif keyword in ("*C_UNIT", "*R_UNIT"):
                        scale = UNITS.get(fields[2].upper())
                        if scale is None:
                            raise ParseError(f"unit {fields[2]}")
                        units[keyword[1]] = float(fields[1]) * scale
                    continue
                if keyword in ("*NAME_MAP", "*PORTS", "*CONN", "*CAP", "*RES"):
                    if keyword in ("*CONN", "*CAP", "*RES") and net is None:
                        raise ParseError(f"{keyword} outside a net")
                    section = keyword
                    continue
                if keyword == "*D_NET":
                    if net is not None:
                        raise ParseError("*D_NET before the last net's *END")
                    net = Net(resolve(fields[1]), float(fields[2]) * units["C"] * 1e3)
                    if net.name in nets:
                        raise ParseError(f"net {net.name} twice")
                    section = "net"
                    continue
                if keyword == "*END":
                    if net is None:
                        raise ParseError("*END outside a net")
                    if abs(net.capacitance() - net.total) > 1e-3 + 1e-4 * net.total:
                        raise ParseError(f"net {net.name} lists {net.capacitance():.4f} fF against its total of {net.total:.4f} fF")
                    nets[net.name] = net
                    net = None
                    section = "between"
                    continue
                if section == "*NAME_MAP" and len(fields) == 2 and keyword.startswith("*") and keyword[1:].isdigit():
                    names[keyword] = fields[1]
                    continue
                if section == "*PORTS" and len(fields) >= 2 and fields[1] in ("I", "O", "B"):
                    ports.add(clean(keyword))
                    continue
                if section == "*CONN" and keyword in ("*P", "*I") and fields[2] in ("I", "O", "B"):
                    pin = resolve(fields[1])
                    if keyword == "*P" and pin not in ports:
                        raise ParseError(f"{pin} is no port")
                    drives = fields[2] == "O" if keyword == "*I" else fields[2] == "I"
                    (net.drivers if drives else net.sinks).append(pin)
                    continue
                if section in ("*CAP", "*RES") and keyword.isdigit() and len(fields) in (3, 4):
                    nodes = [resolve(field) for field in fields[1:-1]]
                    value = float(fields[-1])
                    own = [node for node in nodes if node.startswith(net.name + delimiter) or node in net.drivers + net.sinks]
                    if not own or section == "*RES" and (len(nodes) != 2 or len(own) != 2):
                        raise ParseError(f"nodes {nodes} are not all of net {net.name}")
                    if section == "*RES":
                        net.resistors.append((nodes[0], nodes[1], value * units["R"]))
                    elif len(nodes) == 1:
                        net.ground[own[0]] = net.ground.get(own[0], 0.0) + value * units["C"] * 1e3
                    else:
                        net.coupling[own[0]] = net.coupling.get(own[0], 0.0) + value * units["C"] * 1e3
                    continue
            except (IndexError, ValueError, TypeError, ParseError) as error:
                raise ParseError(f"{path}:{number}: {error}: {line}") from None
            raise ParseError(f"{path}:{number}: not understood: {line}")
    if net is not None:
        raise ParseError(f"{path}: net {net.name} has no *END")
    if None in units.values():
        raise ParseError(f"{path}: no *C_UNIT or *R_UNIT")
    if divider != "/":
        raise ParseError(f"{path}: divider {divider}, expected /")
    return nets


def read_stages(path, nets):
    """Worst stage delay of each net (ps), from stage_delays.tcl's table."""
    worst = {}
    with open(path) as table:
        head = table.readline().split("\t")
        if [field.strip() for field in head] != ["net", "driver", "sink", "cell_ps", "wire_ps"]:
            raise ParseError(f"{path}: unexpected header {head}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise ParseError(f"{path}:{number}: not understood: {line.strip()}")
            name = clean(fields[0])
            if name not in nets:
                raise ParseError(f"{path}:{number}: net {name} is in no SPEF")
            stage = float(fields[3]) + float(fields[4])
            if stage > worst.get(name, (-1.0,))[0]:
                worst[name] = (stage, float(fields[3]), float(fields[4]), clean(fields[2]))
    return worst


def figures(net):
    paths = net.paths()
    resistance = max((ohms for ohms, _ in paths.values()), default=0.0)
    elmore = max((delay for _, delay in paths.values()), default=0.0)
    return net.capacitance(), net.resistance(), resistance, elmore


def main():
    parser = argparse.ArgumentParser(description=__doc__.strip().splitlines()[0])
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--stages", nargs=2, metavar=("A_TSV", "B_TSV"))
    parser.add_argument("--limit", type=float, default=2.0)
    parser.add_argument("--net", action="append", default=[])
    parser.add_argument("--table")
    args = parser.parse_args()

    try:
        first = parse(args.first)
        second = parse(args.second)
        if set(first) != set(second):
            only = sorted(set(first) ^ set(second))
            raise ParseError(f"{len(only)} nets in one file only, such as {only[:5]}")
        stages = [read_stages(path, first) for path in args.stages] if args.stages else None
        if stages and set(stages[0]) != set(stages[1]):
            only = sorted(set(stages[0]) ^ set(stages[1]))
            raise ParseError(f"{len(only)} nets in one stage table only, such as {only[:5]}")
        rows = []
        for name in sorted(first):
            a, b = figures(first[name]), figures(second[name])
            row = [name, *a, *b]
            if stages:
                timed = name in stages[0]
                row += [stages[0][name][0] if timed else 0.0, stages[1][name][0] if timed else 0.0]
            rows.append(row)
    except (OSError, ParseError) as error:
        print(f"compare_spef: {error}", file=sys.stderr)
        return 1

    columns = ["net", "cap_a_ff", "res_a_ohm", "path_res_a_ohm", "elmore_a_ps",
               "cap_b_ff", "res_b_ohm", "path_res_b_ohm", "elmore_b_ps"]
    if stages:
        columns += ["stage_a_ps", "stage_b_ps"]
    if args.table:
        with open(args.table, "w") as out:
            out.write("\t".join(columns) + "\n")
            for row in rows:
                out.write("\t".join([row[0]] + [f"{value:.4f}" for value in row[1:]]) + "\n")

    cap_a = sum(row[1] for row in rows)
    cap_b = sum(row[5] for row in rows)
    print(f"nets {len(rows)}, capacitance {cap_a:.1f} fF in A and {cap_b:.1f} fF in B ({100 * (cap_b / cap_a - 1):+.2f}%)")
    res_a = sum(row[2] for row in rows)
    res_b = sum(row[6] for row in rows)
    print(f"resistance {res_a / 1e3:.1f} kohm in A and {res_b / 1e3:.1f} kohm in B ({100 * (res_b / res_a - 1):+.2f}%)")

    line = "{:<44} {:>8} {:>8} {:>9} {:>9} {:>8} {:>8}"
    header = line.format("net", "C A fF", "C B fF", "R A ohm", "R B ohm", "El A ps", "El B ps")
    if stages:
        header += f" {'st A ps':>8} {'st B ps':>8} {'diff':>6}"
    named = [row for row in rows if any(fnmatch.fnmatchcase(row[0], pattern) for pattern in args.net)]
    if named:
        print("\nnamed nets")
        print(header)
        for row in named:
            text = line.format(row[0][:44], f"{row[1]:.2f}", f"{row[5]:.2f}", f"{row[3]:.1f}", f"{row[7]:.1f}",
                               f"{row[4]:.2f}", f"{row[8]:.2f}")
            if stages:
                text += f" {row[9]:8.2f} {row[10]:8.2f} {row[10] - row[9]:+6.2f}"
            print(text)
    if stages:
        apart = [row for row in rows if abs(row[10] - row[9]) > args.limit]
        apart.sort(key=lambda row: -abs(row[10] - row[9]))
        print(f"\nnets whose worst stage differs by more than {args.limit:g} ps: {len(apart)}")
        if apart:
            print(header)
        for row in apart:
            print(line.format(row[0][:44], f"{row[1]:.2f}", f"{row[5]:.2f}", f"{row[3]:.1f}", f"{row[7]:.1f}",
                              f"{row[4]:.2f}", f"{row[8]:.2f}") + f" {row[9]:8.2f} {row[10]:8.2f} {row[10] - row[9]:+6.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
