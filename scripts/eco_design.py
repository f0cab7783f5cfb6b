#!/usr/bin/env python3
"""Print the design description that an ECO's rtl.toml names.

usage: eco_design.py eco/NAME/rtl.toml

The file holds exactly two keys, design (a design description in the
repository) and reason, a written reason for the change. Anything else,
or a design description that does not exist, fails with nothing printed.
"""
import pathlib
import sys
import tomllib


def main(argv):
    if len(argv) != 2:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    path = pathlib.Path(argv[1])
    try:
        settings = tomllib.loads(path.read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL eco: {path}: {error}", file=sys.stderr)
        return 1
    keys = set(settings)
    if keys != {"design", "reason"}:
        print(f"FAIL eco: {path} must hold design and reason alone, not {sorted(keys)}", file=sys.stderr)
        return 1
    design, reason = settings["design"], settings["reason"]
    if not isinstance(reason, str) or not reason.strip():
        print(f"FAIL eco: {path} gives no reason", file=sys.stderr)
        return 1
    if not isinstance(design, str) or not pathlib.Path(design).is_file():
        print(f"FAIL eco: {path} names {design!r}, which is no design description here", file=sys.stderr)
        return 1
    print(design)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
