#!/usr/bin/env python3
"""Write MANIFEST.txt of a hand-off folder: every file's size and SHA-256,
and the commit that the folder was built from.

usage: manifest.py FOLDER EXPECTED ... [--note LINE ...]

EXPECTED names each file that the folder must hold, relative to it. A missing
or empty one fails the run, and no manifest is written. Each --note LINE is
written below the commit, as the base and the layers of an ECO release.
"""
import hashlib
import pathlib
import subprocess
import sys

MANIFEST = "MANIFEST.txt"


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"FAIL manifest: git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main(argv):
    notes = []
    while "--note" in argv:
        index = argv.index("--note")
        if index + 1 >= len(argv) or not argv[index + 1].strip():
            print("FAIL manifest: --note without a line", file=sys.stderr)
            return 2
        notes.append(argv[index + 1])
        del argv[index:index + 2]
    if len(argv) < 3:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    folder = pathlib.Path(argv[1])
    manifest = folder / MANIFEST
    manifest.unlink(missing_ok=True)

    faults = []
    for name in argv[2:]:
        path = folder / name
        if not path.is_file():
            faults.append(f"missing {name}")
        elif path.stat().st_size == 0:
            faults.append(f"empty {name}")
    if faults:
        for fault in faults:
            print(f"FAIL manifest: {fault}")
        return 1

    commit = git("rev-parse", "HEAD").strip()
    # Files that differ from the commit or lie outside it are listed, since
    # the folder was then not built from the commit alone.
    changed = []
    for line in git("status", "--porcelain").splitlines():
        state = "not in the commit" if line.startswith("??") else "changed since the commit"
        changed.append(f"{state}: {line[3:]}")

    files = sorted(path for path in folder.rglob("*") if path.is_file() and path != manifest)
    lines = [f"commit {commit}", *notes, *changed, ""]
    total = 0
    for path in files:
        size = path.stat().st_size
        total += size
        lines.append(f"{size:>12}  {sha256(path)}  {path.relative_to(folder).as_posix()}")
    manifest.write_text("\n".join(lines) + "\n")

    print(f"manifest: {len(files)} files, {total} bytes, commit {commit[:12]}"
          + (f", {len(changed)} files differ from it" if changed else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
