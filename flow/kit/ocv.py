#!/usr/bin/env python3
"""Copies of the kit's Liberty, of a level's SPEF and of a block's view that hold the sign-off's derates.

  ocv.py liberty KIT DEST   the kit's delay tables scaled late and early, into DEST/{late,early}/
  ocv.py spef IN DIR        IN's resistances scaled late and early, into DIR/{late,early}.spef
  ocv.py view IN DIR        a block view's delay arcs scaled as its parent derates them, into DIR/{late,early}/
"""
import os
import re
import sys
from concurrent.futures import ProcessPoolExecutor

CELLS = {"late": 1.05, "early": 0.95}
MACROS = {"late": 1.10, "early": 0.90}
BLOCKS = {"late": 1.05, "early": 0.90}
NETS = CELLS
CORNERS = ("SS", "TT", "FF")
SDCS = ("constraints/rae_slice.sdc", "constraints/rae_quad.sdc")

TABLE = re.compile(r"^\s*(\w+)\s*\(")
NUMBER = re.compile(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?")
QUOTED = re.compile(r'"([^"]*)"')


def check_sdc():
    """The factors here must be the sign-off's, as the SDCs state them."""
    for sdc in SDCS:
        if not os.path.exists(sdc):
            sys.exit(f"ocv.py: no {sdc}")
        text = open(sdc).read()
        wanted = [(r"set_timing_derate -early 0\.95\s*$", "cells and nets early 0.95"),
                  (r"set_timing_derate -late 1\.05\s*$", "cells and nets late 1.05"),
                  (r"set_timing_derate -early -cell_delay 0\.90 ", "macros early 0.90"),
                  (r"set_timing_derate -late -cell_delay 1\.10 ", "macros late 1.10")]
        if sdc.endswith("rae_quad.sdc"):
            wanted.append((r"set_timing_derate -early -cell_delay 0\.90 \[get_lib_cells \*/rae_slice\]", "slice views early 0.90"))
        for pattern, what in wanted:
            if not re.search(pattern, text, re.M):
                sys.exit(f"ocv.py: {sdc} no longer states {what}; bring the factors here to it")


def scale_numbers(text, factor):
    return NUMBER.sub(lambda m: "%.7g" % (float(m.group(0)) * factor), text)


def scale_liberty(args):
    """Scales the values of every cell_rise and cell_fall group; returns the number of tables scaled."""
    source, dest, factor = args
    tables = 0
    depth = 0
    table_depth = None
    in_values = False
    with open(source) as fin, open(dest + ".new", "w") as fout:
        for line in fin:
            if table_depth is None:
                match = TABLE.match(line)
                if match and match.group(1) in ("cell_rise", "cell_fall") and "{" in line:
                    table_depth = depth
                    tables += 1
            elif in_values or re.match(r"^\s*values\s*\(", line):
                in_values = True
                head, sep, tail = line.partition("values")
                if not sep or head.strip():
                    head, tail = "", line
                else:
                    head = head + sep
                line = head + QUOTED.sub(lambda m: '"' + scale_numbers(m.group(1), factor) + '"', tail)
                if ")" in QUOTED.sub("", tail):
                    in_values = False
            depth += line.count("{") - line.count("}")
            if table_depth is not None and depth <= table_depth:
                table_depth = None
                in_values = False
            fout.write(line)
    os.replace(dest + ".new", dest)
    return source, tables


def liberty(kit, dest):
    check_sdc()
    jobs = []
    lists = {}
    for corner in CORNERS:
        sources = open(os.path.join(kit, "lib", corner + ".list")).read().split()
        for side in CELLS:
            os.makedirs(os.path.join(dest, side, corner), exist_ok=True)
            names = []
            for source in sources:
                name = os.path.basename(source)
                factor = CELLS[side] if name.startswith("asap7sc7p5t_") else MACROS[side]
                target = os.path.join(dest, side, corner, name)
                jobs.append((source, target, factor))
                names.append(target)
            lists[(side, corner)] = names
    with ProcessPoolExecutor(max_workers=min(16, os.cpu_count() or 4)) as pool:
        for source, tables in pool.map(scale_liberty, jobs):
            if tables == 0:
                sys.exit(f"ocv.py: no cell_rise or cell_fall table in {source}")
    for (side, corner), names in lists.items():
        with open(os.path.join(dest, side, corner + ".list"), "w") as out:
            out.write("\n".join(names) + "\n")
    print(f"ocv.py: {len(jobs)} Liberty files scaled into {dest}: cells late {CELLS['late']} early {CELLS['early']}, "
          f"macros late {MACROS['late']} early {MACROS['early']}")


def spef(source, dest, factor):
    """Scales the third field of every line in a *RES section."""
    in_res = False
    count = 0
    with open(source) as fin, open(dest + ".new", "w") as fout:
        for line in fin:
            if line.startswith("*"):
                in_res = line.startswith("*RES")
            elif in_res:
                fields = line.split()
                if len(fields) >= 4:
                    fields[3] = "%.6g" % (float(fields[3]) * factor)
                    line = " ".join(fields) + "\n"
                    count += 1
            fout.write(line)
    if count == 0:
        sys.exit(f"ocv.py: no resistance in {source}")
    os.replace(dest + ".new", dest)
    print(f"ocv.py: {count} resistances of {source} scaled by {factor} into {dest}")


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "liberty":
        liberty(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 4 and sys.argv[1] == "spef":
        check_sdc()
        os.makedirs(sys.argv[3], exist_ok=True)
        for side, factor in NETS.items():
            spef(sys.argv[2], os.path.join(sys.argv[3], side + ".spef"), factor)
    elif len(sys.argv) == 4 and sys.argv[1] == "view":
        check_sdc()
        for side, factor in BLOCKS.items():
            os.makedirs(os.path.join(sys.argv[3], side), exist_ok=True)
            target = os.path.join(sys.argv[3], side, os.path.basename(sys.argv[2]))
            source, tables = scale_liberty((sys.argv[2], target, factor))
            if tables == 0:
                sys.exit(f"ocv.py: no cell_rise or cell_fall table in {source}")
            print(f"ocv.py: {tables} delay tables of {source} scaled by {factor} into {target}")
    else:
        sys.exit(__doc__)
