#!/usr/bin/env python3
# ============================================================================
# patch_adds_only.py : a unified diff that only adds lines
# ============================================================================
"""Fail unless every hunk of each patch keeps all the lines it touches."""

import argparse
import re
import sys

HUNK = re.compile(r"^@@ -(\d+)(?:,(\d+))? \+(\d+)(?:,(\d+))? @@")


def check(path):
    """Return (files, added lines, findings) of one patch."""
    findings = []
    files = 0
    added = 0
    old_left = new_left = 0
    with open(path, encoding="utf-8") as stream:
        lines = stream.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        if old_left or new_left:
            if line.startswith("+"):
                new_left -= 1
                added += 1
            elif line.startswith("-"):
                old_left -= 1
                findings.append(f"{where}: removes '{line[1:].strip()}'")
            elif line.startswith(" ") or line == "":
                old_left -= 1
                new_left -= 1
            elif line.startswith("\\"):
                continue
            else:
                findings.append(f"{where}: line not understood inside a hunk")
            if old_left < 0 or new_left < 0:
                findings.append(f"{where}: hunk longer than its header says")
                old_left = new_left = 0
            continue
        match = HUNK.match(line)
        if match:
            old_left = int(match.group(2) or 1)
            new_left = int(match.group(4) or 1)
        elif line.startswith("--- ") or line.startswith("diff "):
            continue
        elif line.startswith("+++ "):
            files += 1
        elif line.startswith("\\"):
            continue
        elif line.startswith(("-", "+", " ")):
            findings.append(f"{where}: change outside a hunk")
        # anything else is the patch's own heading text
    if old_left or new_left:
        findings.append(f"{path}: last hunk shorter than its header says")
    if files == 0 or added == 0:
        findings.append(f"{path}: no file or no added line")
    return files, added, findings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patches", nargs="+")
    arguments = parser.parse_args()
    failed = False
    for path in arguments.patches:
        try:
            files, added, findings = check(path)
        except OSError as error:
            print(f"FAIL {path}: {error}")
            failed = True
            continue
        for finding in findings:
            print(f"FAIL {finding}")
        if findings:
            failed = True
        else:
            print(f"PASS {path}: {files} files, {added} lines added, none removed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
