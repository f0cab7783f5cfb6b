#!/usr/bin/env python3
"""Fail a flow step on any message of its log that the rules do not accept.

usage: check_log.py RULES [RULES...] LOG

Tagged messages ([INFO GPL-0019], Note: [SEQ-011], Warning: [SDC-002]) pass
when their severity is informational and fail when it is a warning or an
error, unless a rule says otherwise. Untagged warnings and errors fail unless
a rule matches their text. Any other line that speaks of a warning or an
error fails, since it was not understood.
"""
import re
import sys

TAGGED = re.compile(r"^\[(INFO|WARNING|ERROR|CRITICAL) ([A-Z]+-\d+)\]|^(Note|Info|Warning|Error|ERROR): \[([A-Z]+-\d+)\]")
UNTAGGED = re.compile(r"^(Warning|Error|ERROR|WARNING)\b:?")
SUSPECT = re.compile(r"\b(warning|error|fatal|abort(ed)?|segmentation)\b", re.IGNORECASE)
QUIET = {"INFO", "Note", "Info"}


def read_rules(path):
    rules = []
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        verdict, _, rest = line.partition(" ")
        rest = rest.strip()
        if rest.startswith("/"):
            end = rest.find("/ ", 1)
            pattern, reason = rest[1:end], rest[end + 2:].strip()
            matcher = re.compile(pattern) if end > 0 else None
        else:
            pattern, _, reason = rest.partition(" ")
            matcher = re.compile(r"\b" + re.escape(pattern) + r"\b")
        if verdict not in ("allow", "fail") or matcher is None or not reason:
            raise SystemExit(f"{path}:{number}: expected 'allow|fail PATTERN REASON'")
        rules.append((verdict, matcher, reason))
    return rules


def judge(line, rules):
    for verdict, matcher, _ in rules:
        if matcher.search(line):
            return verdict
    return None


def main(argv):
    if len(argv) < 3:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    rules = [rule for path in argv[1:-1] for rule in read_rules(path)]
    log_path = argv[-1]
    refused = []
    messages = 0
    with open(log_path, errors="replace") as log:
        for number, line in enumerate(log, 1):
            line = line.rstrip("\n")
            tagged = TAGGED.search(line)
            if tagged:
                messages += 1
                severity = tagged.group(1) or tagged.group(3)
                verdict = judge(line, rules)
                if verdict == "fail" or (verdict is None and severity not in QUIET):
                    refused.append((number, line))
            elif UNTAGGED.search(line) or SUSPECT.search(line):
                messages += 1
                if judge(line, rules) != "allow":
                    refused.append((number, line))
    for number, line in refused:
        print(f"{log_path}:{number}: {line}")
    print(f"log check: {messages} messages, {len(refused)} refused in {log_path}")
    return 1 if refused else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
