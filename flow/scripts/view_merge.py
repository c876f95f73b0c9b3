#!/usr/bin/env python3
"""Merges a level's nominal and derated timing models into its view.

  view_merge.py NOMINAL DERATED OUT [DATA_EDGE CLOCK_EDGE SETUP_MODEL]...

The view takes its delay arcs from NOMINAL and its hold arcs (and other check arcs) from DERATED. With
SETUP_MODELS, derated models written at each point of a grid of edges (in ps) at the data inputs and the
clock inputs, each setup arc becomes a table over the edge at its data pin (constrained_pin_transition)
and at its clock pin (related_pin_transition); without them the setup arcs are DERATED's scalars.
"""
import math
import re
import sys

CHECKS = re.compile(r"^(setup|hold|recovery|removal|skew|non_seq_setup|non_seq_hold|nochange)_")
NUMBER = re.compile(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?")
VALUES = re.compile(r"^\s*values\s*\(")
TIMING = re.compile(r"^\s*timing\s*\(\s*\)\s*\{\s*$")
TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+)\s*;")


def skeleton(line):
    return NUMBER.sub("#", line) if VALUES.match(line) else line


# The two sessions can round a pin's capacitance differently in its last digit (17.8454 against 17.8453),
# so numbers outside the values tables may differ by a part in 10^4.
def same(nominal, derated):
    if skeleton(nominal) == skeleton(derated):
        return True
    if NUMBER.sub("#", nominal) != NUMBER.sub("#", derated):
        return False
    pairs = zip(NUMBER.findall(nominal), NUMBER.findall(derated))
    return all(math.isclose(float(a), float(b), rel_tol=1e-4, abs_tol=1e-9) for a, b in pairs)


# What each view leaves out, by port group, and what its reader adds for it. The inputs' figures are the view
# check's on run 050's layout read through views written so (run 052, tests/checks/view_check.py), the
# outputs' are from run 030's layout.
NOTES = {
    "rae_slice": [
        "Inputs (wn_*, rel_*, wb_ready, wbk_*, tok_ready, rst_n, scan_in*): each setup arc is a table over the",
        "edge at its pin (0 to 160 ps) and at clk_core (0 to 40 ps), for the reader to look up at the edges that",
        "it delivers. At SS an arc grows by 0.07 to 0.40 ps for each ps of a slower data edge and shrinks by",
        "0.25 to 0.28 ps for each ps of a slower clock edge. Through these views, setup on each slice's worst",
        "path read within 2 ps of flat timing, and at every input at most 2.6 ps optimistic. The hold arcs are",
        "scalars, written for a sharp edge at each pin and a 35 ps edge at clk_core, the slowest that the",
        "quad's clock-pin check allows, which bounds them: they read 4.7 to 45 ps pessimistic.",
        "Outputs (tok_*, wb_*, wn_ready, rel_ready, wbk_ready, scan_out*): each clock-to-output arc holds the",
        "latest path, so hold out of the block reads up to 23 ps optimistic at SS and 12 ps at FF; the reader",
        "derates this cell's early delays by 0.90 (set_timing_derate -early -cell_delay 0.90). Setup out",
        "reads up to 7 ps pessimistic.",
    ],
    "rae_quad": [
        "Inputs (sl*, tkn_*, dl_*, axi_*, scan_in*): each setup arc is a table over the edge at its pin (0 to",
        "160 ps) and at its clock input (0 to 40 ps), as in the slice's view. The hold arcs are scalars, written",
        "for sharp edges at the data and clock inputs: a slower data edge leaves them pessimistic, but a slower",
        "clock edge raises the hold requirement by about as much as it lowers the setup arcs (0.25 ps a ps at",
        "SS), which the reader adds. With sharp edges, setup and hold arcs read within 1 ps of the quad's own",
        "analysis.",
        "Outputs: setup within 2 ps; each clock-to-output arc holds the latest path, so hold out of the block",
        "reads up to 17 ps optimistic (tkn_*, 3 ps at the other groups); the reader derates this cell's early",
        "delays by 0.90 (set_timing_derate -early -cell_delay 0.90).",
    ],
}
CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)")
SCALAR = re.compile(r"^(\s*)(rise|fall)_constraint\s*\(\s*scalar\s*\)\s*\{\s*$")
SCALAR_VALUE = re.compile(r'^\s*values\s*\(\s*"\s*([^",]+?)\s*"\s*\)\s*;\s*$')
TEMPLATE = "setup_edges"


def grid_of(arguments):
    """The setup models as {(data edge, clock edge): lines}, with the sorted edges of each axis."""
    if len(arguments) % 3:
        sys.exit("view_merge.py: setup models come as DATA_EDGE CLOCK_EDGE MODEL triples")
    models = {}
    for data_edge, clock_edge, path in zip(arguments[0::3], arguments[1::3], arguments[2::3]):
        try:
            key = (float(data_edge), float(clock_edge))
        except ValueError:
            sys.exit(f"view_merge.py: edges '{data_edge} {clock_edge}' of {path} are not numbers")
        if key in models:
            sys.exit(f"view_merge.py: two setup models at data edge {data_edge} and clock edge {clock_edge}")
        models[key] = open(path).read().splitlines(keepends=True)
    data_edges = sorted({key[0] for key in models})
    clock_edges = sorted({key[1] for key in models})
    if models and (len(models) != len(data_edges) * len(clock_edges) or len(data_edges) < 2 or len(clock_edges) < 2):
        sys.exit(f"view_merge.py: {len(models)} setup models do not fill a grid of at least two edges each way "
                 f"(data {data_edges}, clock {clock_edges})")
    return models, data_edges, clock_edges


def edges_text(edges):
    return ", ".join(f"{edge:.4f}" for edge in edges)


def setup_tables(group, start, models, data_edges, clock_edges):
    """The derated setup group with each scalar constraint made a table from the setup models' lines."""
    out = []
    index = 0
    found = 0
    while index < len(group):
        match = SCALAR.match(group[index])
        if not match:
            out.append(group[index])
            index += 1
            continue
        if index + 2 >= len(group) or not SCALAR_VALUE.match(group[index + 1]) or group[index + 2].strip() != "}":
            sys.exit(f"view_merge.py: line {start + index + 1}: a scalar constraint without one value")
        rows = []
        for data_edge in data_edges:
            row = []
            for clock_edge in clock_edges:
                value = SCALAR_VALUE.match(models[(data_edge, clock_edge)][start + index + 1])
                if not value:
                    sys.exit(f"view_merge.py: line {start + index + 2} of the setup model at data edge {data_edge} "
                             f"and clock edge {clock_edge} is no scalar value")
                row.append(value.group(1))
            rows.append('"' + ", ".join(row) + '"')
        indent = match.group(1)
        out.append(f"{indent}{match.group(2)}_constraint({TEMPLATE}) {{\n")
        out.append(f'{indent}  index_1("{edges_text(data_edges)}");\n')
        out.append(f'{indent}  index_2("{edges_text(clock_edges)}");\n')
        out.append(f"{indent}  values({', '.join(rows)});\n")
        out.append(f"{indent}}}\n")
        found += 1
        index += 3
    if found != 2:
        sys.exit(f"view_merge.py: setup group at line {start + 1} has {found} scalar constraints, expected 2")
    return out


def template(data_edges, clock_edges):
    return [f"  lu_table_template({TEMPLATE}) {{\n", "    variable_1 : constrained_pin_transition;\n",
            "    variable_2 : related_pin_transition;\n", f'    index_1("{edges_text(data_edges)}");\n',
            f'    index_2("{edges_text(clock_edges)}");\n', "  }\n"]


def header(lines):
    cells = [m.group(1) for m in map(CELL.match, lines) if m]
    if len(cells) != 1 or cells[0] not in NOTES:
        sys.exit(f"view_merge.py: expected one cell of {sorted(NOTES)}, found {cells}")
    text = ["/*", " * Generated by flow/scripts/view_merge.py from models of write_timing_model. The check arcs",
            " * carry the block's on-chip variation (5% on cells and nets, 10% on the typical-only macros); the",
            " * delay arcs are nominal, for the reader's own derate."]
    text += [" * " + line for line in NOTES[cells[0]]]
    return [line + "\n" for line in text + [" */"]]


def merge(nominal_path, derated_path, out_path, setup_arguments=()):
    nominal = open(nominal_path).read().splitlines(keepends=True)
    derated = open(derated_path).read().splitlines(keepends=True)
    models, data_edges, clock_edges = grid_of(list(setup_arguments))
    if len(nominal) != len(derated):
        sys.exit(f"view_merge.py: {nominal_path} has {len(nominal)} lines, {derated_path} {len(derated)}")
    for key, lines in models.items():
        if len(lines) != len(derated):
            sys.exit(f"view_merge.py: the setup model at edges {key} has {len(lines)} lines, {derated_path} {len(derated)}")
        for number, (a, b) in enumerate(zip(derated, lines)):
            if not same(a, b):
                sys.exit(f"view_merge.py: line {number + 1} of the setup model at edges {key} differs beyond its values:"
                         f"\n  {a.rstrip()}\n  {b.rstrip()}")
    out = []
    counts = {"check": 0, "delay": 0, "setup tables": 0}
    index = 0
    while index < len(nominal):
        a, b = nominal[index], derated[index]
        if not same(a, b):
            sys.exit(f"view_merge.py: line {index + 1} differs beyond its values:\n  {a.rstrip()}\n  {b.rstrip()}")
        if models and CELL.match(a):
            out.extend(template(data_edges, clock_edges))
        if not TIMING.match(a):
            out.append(a)
            index += 1
            continue
        # one timing group, to its closing brace
        depth = 0
        end = index
        while True:
            if not same(nominal[end], derated[end]):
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
        if models and types[0].startswith("setup_"):
            out.extend(setup_tables(derated[index:end], index, models, data_edges, clock_edges))
            counts["setup tables"] += 1
        else:
            out.extend((derated if kind == "check" else nominal)[index:end])
        index = end
    if counts["check"] == 0 or counts["delay"] == 0:
        sys.exit(f"view_merge.py: {counts['check']} check and {counts['delay']} delay groups, expected both")
    if models and counts["setup tables"] == 0:
        sys.exit("view_merge.py: setup models given, but the view has no setup arc")
    with open(out_path + ".new", "w") as f:
        f.writelines(header(out) + out)
    import os
    os.replace(out_path + ".new", out_path)
    tables = f", {counts['setup tables']} setup arcs as tables over {len(data_edges)} data and {len(clock_edges)} clock edges" \
        if models else ""
    print(f"view_merge.py: {out_path}: {counts['check']} check arcs derated{tables}, {counts['delay']} delay arcs nominal")


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    merge(sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:])
