#!/usr/bin/env python3
"""Copy a DEF with the routes of the named nets only, for a picture of an ECO's wiring.

usage: def_routes_of.py IN.def NETS.txt OUT.def
"""
import pathlib
import re
import sys


def main(argv):
    if len(argv) != 4:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    keep = {line.strip() for line in pathlib.Path(argv[2]).read_text().splitlines() if line.strip()}
    lines = pathlib.Path(argv[1]).read_text().splitlines(keepends=True)
    out = []
    in_nets = False
    name = None
    routing = False
    found = set()
    for line in lines:
        stripped = line.strip()
        if re.match(r"^NETS \d+ ;", stripped):
            in_nets = True
        elif stripped == "END NETS":
            in_nets = False
        if in_nets and stripped.startswith("- "):
            name = stripped.split()[1]
            routing = False
            found.add(name)
        if in_nets and name is not None and name not in keep:
            if re.match(r"^\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", stripped):
                routing = True
            elif routing and not stripped.startswith("NEW"):
                routing = False
            if routing:
                if stripped.endswith(";"):
                    out.append("      ;\n")
                    routing = False
                continue
        out.append(line)
    missing = sorted(keep - found)
    if missing:
        print(f"def_routes_of: no net {missing[0]} in {argv[1]}", file=sys.stderr)
        return 1
    pathlib.Path(argv[3]).write_text("".join(out))
    print(f"def_routes_of: routes of {len(keep)} nets kept")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
