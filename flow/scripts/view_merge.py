#!/usr/bin/env python3
"""Merges a level's two timing models into the view that its parent reads.

  view_merge.py NOMINAL DERATED OUT

Both models are written by write_timing_model in one session (flow/scripts/views.tcl, handoff.tcl): NOMINAL
from the kit's libraries and the extracted parasitics, DERATED from the libraries and parasitics that carry
the sign-off's on-chip variation (flow/kit/ocv.py), late ones as -max and early ones as -min. The view takes
its check arcs (setup, hold, recovery, removal and the like) from DERATED, so that they hold the level's own
variation, and every other arc (clock to output, clock tree paths) from NOMINAL, because the parent derates
those itself as it does any cell's delays.

The two models must have one skeleton: the same lines in the same order, apart from the numbers in their
values() tables. Anything else fails the merge.
"""
import re
import sys

CHECKS = re.compile(r"^(setup|hold|recovery|removal|skew|non_seq_setup|non_seq_hold|nochange)_")
NUMBER = re.compile(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?")
VALUES = re.compile(r"^\s*values\s*\(")
TIMING = re.compile(r"^\s*timing\s*\(\s*\)\s*\{\s*$")
TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+)\s*;")


def skeleton(line):
    return NUMBER.sub("#", line) if VALUES.match(line) else line


def merge(nominal_path, derated_path, out_path):
    nominal = open(nominal_path).read().splitlines(keepends=True)
    derated = open(derated_path).read().splitlines(keepends=True)
    if len(nominal) != len(derated):
        sys.exit(f"view_merge.py: {nominal_path} has {len(nominal)} lines, {derated_path} {len(derated)}")
    out = []
    counts = {"check": 0, "delay": 0}
    index = 0
    while index < len(nominal):
        a, b = nominal[index], derated[index]
        if skeleton(a) != skeleton(b):
            sys.exit(f"view_merge.py: line {index + 1} differs beyond its values:\n  {a.rstrip()}\n  {b.rstrip()}")
        if not TIMING.match(a):
            if a != b:
                sys.exit(f"view_merge.py: line {index + 1} outside any timing group differs:\n  {a.rstrip()}\n  {b.rstrip()}")
            out.append(a)
            index += 1
            continue
        # one timing group, to its closing brace
        depth = 0
        end = index
        while True:
            if skeleton(nominal[end]) != skeleton(derated[end]):
                sys.exit(f"view_merge.py: line {end + 1} differs beyond its values:\n  {nominal[end].rstrip()}\n  "
                         f"{derated[end].rstrip()}")
            depth += nominal[end].count("{") - nominal[end].count("}")
            end += 1
            if depth <= 0 or end >= len(nominal):
                break
        if depth != 0:
            sys.exit(f"view_merge.py: timing group at line {index + 1} is not closed")
        types = [m.group(1) for m in map(TYPE.match, nominal[index:end]) if m]
        if len(types) != 1:
            sys.exit(f"view_merge.py: timing group at line {index + 1} has {len(types)} timing types")
        kind = "check" if CHECKS.match(types[0]) else "delay"
        counts[kind] += 1
        out.extend((derated if kind == "check" else nominal)[index:end])
        index = end
    if counts["check"] == 0 or counts["delay"] == 0:
        sys.exit(f"view_merge.py: {counts['check']} check and {counts['delay']} delay groups, expected both")
    with open(out_path + ".new", "w") as f:
        f.writelines(out)
    import os
    os.replace(out_path + ".new", out_path)
    print(f"view_merge.py: {out_path}: {counts['check']} check arcs derated, {counts['delay']} delay arcs nominal")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    merge(*sys.argv[1:])
