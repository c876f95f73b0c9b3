#!/usr/bin/env python3
"""Replays the TRACE lines of a testbench run through the reference model."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from rae_reference import Mismatch, QuadTraceModel, SliceTraceModel  # noqa: E402

LINE = re.compile(r"^TRACE (\d+(?:\.\d+)?) (core|axi|dl) (\d+) (\w+)((?: \w+=[0-9a-fA-F]+)*)$")
HEX_FIELDS = {"flit"}
FIELDS = {
    "reset": {"n"},
    "cfg": {"quad"},
    "wn": {"line", "sectors", "stream"},
    "rel": {"stream", "epoch"},
    "wb": {"line", "sectors", "stream", "id"},
    "wbk": {"id"},
    "tok": {"stream", "epoch", "wait"},
    "tin": {"quad", "stream", "epoch"},
    "tout": {"quad", "stream", "epoch", "wait"},
    "acq": {"stream", "epoch", "id"},
    "gnt": {"id", "timeout", "wait"},
    "aw": {"addr"},
    "w": {"data", "strb"},
    "b": {"resp"},
    "ar": {"addr"},
    "r": {"data", "resp"},
    "dltx": {"flit"},
    "dlrx": {"flit"},
}
WIDTHS = {"n": 1, "quad": 4, "line": 13, "sectors": 4, "stream": 4, "epoch": 16, "id": 8, "wait": 32, "slice": 2,
          "timeout": 1, "addr": 8, "data": 32, "strb": 4, "resp": 2, "flit": 64}
QUAD_ONLY = {"cfg", "tin", "tout", "acq", "gnt", "aw", "w", "b", "ar", "r", "dltx", "dlrx"}


def parse(path):
    records = []
    with open(path, errors="replace") as handle:
        for number, text in enumerate(handle, 1):
            text = text.rstrip("\n")
            if not text.startswith("TRACE"):
                continue
            match = LINE.match(text)
            if not match:
                raise Mismatch(f"line {number}: unparsed trace line: {text}")
            group = match[4]
            if group not in FIELDS:
                raise Mismatch(f"line {number}: unknown port group {group}")
            fields = {}
            for pair in match[5].split():
                name, value = pair.split("=")
                fields[name] = int(value, 16 if name in HEX_FIELDS else 10)
                if name not in WIDTHS or fields[name] >> WIDTHS[name]:
                    raise Mismatch(f"line {number}: field {pair} out of range")
            expected = FIELDS[group] | ({"slice"} if "slice" in fields else set())
            if set(fields) != expected:
                raise Mismatch(f"line {number}: fields {sorted(fields)} for {group}, expected {sorted(expected)}")
            records.append((number, float(match[1]), match[2], int(match[3]), group, fields))
    return records


def replay(records, level):
    if level == "auto":
        quad = any(group in QUAD_ONLY or "slice" in fields for _, _, _, _, group, fields in records)
        level = "rae_quad" if quad else "rae_slice"
    model = QuadTraceModel() if level == "rae_quad" else SliceTraceModel()

    # one call per clock edge, with every line of that edge
    index = 0
    while index < len(records):
        number, time, clock, edge = records[index][:4]
        group_end = index
        while group_end < len(records) and records[group_end][2:4] == (clock, edge):
            group_end += 1
        try:
            model.edge(clock, edge, time, [(record[4], record[5]) for record in records[index:group_end]])
        except Mismatch as error:
            raise Mismatch(f"line {number} ({clock} edge {edge}, {time:.3f} ns): {error}")
        index = group_end
    return level, model.finish()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("trace", help="testbench output holding TRACE lines")
    parser.add_argument("--level", choices=("auto", "rae_slice", "rae_quad"), default="auto")
    arguments = parser.parse_args()

    try:
        if not os.path.isfile(arguments.trace):
            raise Mismatch(f"no trace file {arguments.trace}")
        records = parse(arguments.trace)
        if not records:
            raise Mismatch("the trace holds no TRACE line")
        level, summary = replay(records, arguments.level)
    except Mismatch as error:
        print(f"REFERENCE FAIL {arguments.trace}: {error}")
        return 1
    print(f"REFERENCE PASS {arguments.trace}: {level}, {len(records)} trace lines, {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
