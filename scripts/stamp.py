#!/usr/bin/env python3
"""Rewrite a stamp file only when the hash of a stage's inputs changes.

usage: stamp.py STAMP [FILE ...] [-- SETTING ...]
"""
import hashlib
import pathlib
import sys


def main(argv):
    if len(argv) < 2:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    stamp = pathlib.Path(argv[1])
    words = argv[2:]
    files, settings = words, []
    if "--" in words:
        split = words.index("--")
        files, settings = words[:split], words[split + 1:]

    digest = hashlib.sha256()
    for name in files:
        path = pathlib.Path(name)
        if not path.is_file():
            print(f"stamp: input {name} is missing", file=sys.stderr)
            return 1
        digest.update(name.encode() + b"\0")
        digest.update(hashlib.sha256(path.read_bytes()).digest())
    for setting in settings:
        digest.update(b"setting\0" + setting.encode() + b"\0")
    text = digest.hexdigest() + "\n"

    if stamp.is_file() and stamp.read_text() == text:
        return 0
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"stamp: {stamp} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
