#!/usr/bin/env python3
"""Cells added, removed, resized and moved to another threshold voltage between two stages.

usage: stage_changes.py BEFORE.v AFTER.v

Both are netlists that the layout steps write. An instance that keeps its name is resized when
its master's drive changes and swapped when only the vt suffix (_R, _L, _SL) changes.
"""
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
MASTER = re.compile(r"^(.*)_ASAP7_75t_(R|L|SL)$")


def masters(path):
    text = open(path).read()
    body = text.split(");", 1)[1]
    found = {}
    for master, name in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        found[name.lstrip("\\")] = master
    if not found:
        sys.exit(f"{path}: no instances")
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    before, after = masters(sys.argv[1]), masters(sys.argv[2])
    counts = collections.Counter()
    swaps = collections.Counter()
    for name, master in after.items():
        if name not in before:
            counts["added"] += 1
            continue
        old = before[name]
        if old == master:
            continue
        old_match, new_match = MASTER.match(old), MASTER.match(master)
        if old_match and new_match and old_match.group(1) == new_match.group(1):
            counts["vt swapped"] += 1
            swaps[f"{old_match.group(2)} to {new_match.group(2)}"] += 1
        else:
            counts["resized"] += 1
    counts["removed"] = sum(1 for name in before if name not in after)
    print(f"{sys.argv[1]} -> {sys.argv[2]}")
    for key in ("added", "removed", "resized", "vt swapped"):
        print(f"  {key:11s} {counts[key]}")
    for key, value in sorted(swaps.items()):
        print(f"    {key:9s} {value}")


if __name__ == "__main__":
    main()
