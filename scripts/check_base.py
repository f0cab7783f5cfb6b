#!/usr/bin/env python3
"""Hold the base's committed sources and built layouts to their SHA-256 lists.

usage: check_base.py --sources LIST --layouts LIST --build DIR [--root DIR] [--complete FOLDER ...]

Each list has sha256sum's lines. Source paths are taken from --root (the
repository by default) and layout paths from --build. Every file in a
--complete folder must be listed, so that a file added to base/rtl fails.
"""
import argparse
import hashlib
import pathlib
import re
import sys

LINE = re.compile(r"^([0-9a-f]{64})  (\S+)$")


def read_list(path):
    entries = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = LINE.match(line)
        if not match:
            raise SystemExit(f"FAIL base: {path}:{number} is no sha256sum line: {line!r}")
        entries.append((match.group(1), match.group(2)))
    if not entries:
        raise SystemExit(f"FAIL base: {path} lists no file")
    return entries


def judge(entries, root, what):
    failed = 0
    for expected, name in entries:
        path = root / name
        if not path.is_file():
            print(f"FAIL base: {what} {name} is missing")
            failed += 1
            continue
        actual = hashlib.sha256(path.read_bytes()).hexdigest()
        if actual != expected:
            print(f"FAIL base: {what} {name} has SHA-256 {actual}, the list gives {expected}")
            failed += 1
        else:
            print(f"ok {what} {name} {actual}")
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sources", required=True)
    parser.add_argument("--layouts", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--root", default=".")
    parser.add_argument("--complete", nargs="*", default=[])
    args = parser.parse_args()
    root = pathlib.Path(args.root)
    build = pathlib.Path(args.build)

    sources = read_list(args.sources)
    layouts = read_list(args.layouts)
    failed = judge(sources, root, "source")
    failed += judge(layouts, build, "layout")

    listed = {name for _, name in sources}
    for folder in args.complete:
        if not (root / folder).is_dir():
            print(f"FAIL base: folder {folder} is missing")
            failed += 1
            continue
        for path in sorted((root / folder).iterdir()):
            name = f"{folder}/{path.name}"
            if path.is_file() and name not in listed:
                print(f"FAIL base: {name} is not in {args.sources}")
                failed += 1

    checked = len(sources) + len(layouts)
    if failed:
        print(f"FAIL base: {failed} of {checked} files differ from release 1.2")
        return 1
    print(f"PASS base: {len(sources)} sources and {len(layouts)} layouts as in release 1.2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
