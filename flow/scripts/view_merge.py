#!/usr/bin/env python3
"""Merges a level's nominal and derated timing models into its view.

  view_merge.py NOMINAL DERATED OUT [setup DATA_EDGE CLOCK_EDGE MODEL]... [delay CLOCK_EDGE MODEL]...

The view takes its delay arcs from NOMINAL and its hold arcs (and other check arcs) from DERATED. With
setup models, derated models written at each point of a grid of edges (in ps) at the data inputs and the
clock inputs, each setup arc becomes a table over the edge at its data pin (constrained_pin_transition)
and at its clock pin (related_pin_transition); without them the setup arcs are DERATED's scalars. With
delay models, nominal models written at each of a row of edges at the clock inputs, each clock-to-output
arc becomes a table over the edge at its clock pin (input_net_transition) and the load on its output;
without them the delay arcs are NOMINAL's, taken at the edges that its session set.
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


# What each view leaves out, by port group, and what its reader adds for it. The figures are the view check's
# on run 053's layout read through views written so (run 055, tests/checks/view_check.py).
NOTES = {
    "rae_slice": [
        "Inputs (wn_*, rel_*, wb_ready, wbk_*, tok_ready, rst_n, scan_in*): each setup arc is a table over the",
        "edge at its pin (0 to 160 ps) and at clk_core (0 to 40 ps), for the reader to look up at the edges that",
        "it delivers. At SS an arc grows by 0.07 to 0.40 ps for each ps of a slower data edge and shrinks by",
        "0.25 to 0.28 ps for each ps of a slower clock edge. Through these views, setup on each slice's worst",
        "path read within 2 ps of flat timing, and at every input at most 2.6 ps optimistic. The hold arcs are",
        "scalars, written for a sharp edge at each pin and a 35 ps edge at clk_core, the slowest that the",
        "quad's clock-pin check allows, which bounds them: they read 4.7 to 39 ps pessimistic.",
        "Outputs (tok_*, wb_*, wn_ready, rel_ready, wbk_ready, scan_out*): each clock-to-output arc is a table",
        "over the edge at clk_core (0 to 40 ps) and the load. It holds the latest path, which reads about 5%",
        "longer than the earliest at SS, so the reader derates this cell's early delays by 0.90",
        "(set_timing_derate -early -cell_delay 0.90). So derated, hold out of each slice read from 2.6 ps",
        "pessimistic to 2.4 ps optimistic against flat timing, and setup out 1.4 to 1.6 ps pessimistic.",
    ],
    "rae_quad": [
        "Inputs (sl*, tkn_*, dl_*, axi_*, scan_in*): each setup arc is a table over the edge at its pin (0 to",
        "160 ps) and at its clock input (0 to 40 ps), as in the slice's view. The hold arcs are scalars, written",
        "for sharp edges at the data and clock inputs: a slower data edge leaves them pessimistic, but a slower",
        "clock edge raises the hold requirement by about as much as it lowers the setup arcs (0.25 ps a ps at",
        "SS), which the reader adds. With sharp edges, setup and hold arcs read within 1.5 ps of the quad's own",
        "analysis.",
        "Outputs: each clock-to-output arc is a table over the edge at its clock input (0 to 40 ps) and the load,",
        "and holds the latest path, so the reader derates this cell's early delays by 0.90",
        "(set_timing_derate -early -cell_delay 0.90). So derated, hold out of the block read 1.5 to 8.2 ps",
        "pessimistic and setup out within 0.5 ps of the quad's own analysis.",
    ],
}
CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)")
SCALAR = re.compile(r"^(\s*)(rise|fall)_constraint\s*\(\s*scalar\s*\)\s*\{\s*$")
SCALAR_VALUE = re.compile(r'^\s*values\s*\(\s*"\s*([^",]+?)\s*"\s*\)\s*;\s*$')
TEMPLATE = "setup_edges"
# a clock-to-output arc's table over the load, as the model writer gives it
LOAD_TABLE = re.compile(r"^(\s*)(cell_rise|cell_fall|rise_transition|fall_transition)\s*\(\s*(\w+)\s*\)\s*\{\s*$")
ONE_INDEX = re.compile(r'^\s*index_1\s*\(\s*"([^"]+)"\s*\)\s*;\s*$')
ONE_ROW = re.compile(r'^\s*values\s*\(\s*"([^"]+)"\s*\)\s*;\s*$')
DELAY_TEMPLATE = "delay_edges"
CLOCK_EDGE_TYPES = ("rising_edge", "falling_edge")
CLOCK_TREE_TYPES = ("min_clock_tree_path", "max_clock_tree_path")


def read_models(arguments):
    """The setup models as {(data edge, clock edge): lines} and the delay models as {clock edge: lines}."""
    setup, delay = {}, {}
    index = 0
    while index < len(arguments):
        kind = arguments[index]
        size = {"setup": 3, "delay": 2}.get(kind)
        if size is None or index + size >= len(arguments):
            sys.exit(f"view_merge.py: models come as 'setup DATA_EDGE CLOCK_EDGE MODEL' or 'delay CLOCK_EDGE MODEL',"
                     f" not {' '.join(arguments[index:index + 4])}")
        *edges, path = arguments[index + 1:index + 1 + size]
        try:
            key = tuple(float(edge) for edge in edges)
        except ValueError:
            sys.exit(f"view_merge.py: edges '{' '.join(edges)}' of {path} are not numbers")
        models = setup if kind == "setup" else delay
        if key in models:
            sys.exit(f"view_merge.py: two {kind} models at edges {' '.join(edges)}")
        models[key] = open(path).read().splitlines(keepends=True)
        index += 1 + size
    data_edges = sorted({key[0] for key in setup})
    clock_edges = sorted({key[1] for key in setup})
    if setup and (len(setup) != len(data_edges) * len(clock_edges) or len(data_edges) < 2 or len(clock_edges) < 2):
        sys.exit(f"view_merge.py: {len(setup)} setup models do not fill a grid of at least two edges each way "
                 f"(data {data_edges}, clock {clock_edges})")
    delay = {key[0]: lines for key, lines in delay.items()}
    if len(delay) == 1:
        sys.exit("view_merge.py: one delay model, expected at least two clock edges")
    return setup, data_edges, clock_edges, delay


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


def delay_tables(group, start, models, load_template):
    """The nominal clock-to-output group with each table over the load made a table over the clock edge and
    the load, from the delay models' lines."""
    edges = sorted(models)
    out = []
    index = 0
    found = 0
    while index < len(group):
        match = LOAD_TABLE.match(group[index])
        if not match:
            if re.match(r"^\s*(index_\d|values)\s*\(", group[index]):
                sys.exit(f"view_merge.py: line {start + index + 1}: a table that is not one of a clock-to-output arc")
            out.append(group[index])
            index += 1
            continue
        indent, name, template_name = match.groups()
        if template_name != load_template:
            sys.exit(f"view_merge.py: line {start + index + 1}: {name} over {template_name}, expected {load_template}")
        loads = ONE_INDEX.match(group[index + 1]) if index + 3 < len(group) else None
        if not loads or not ONE_ROW.match(group[index + 2]) or group[index + 3].strip() != "}":
            sys.exit(f"view_merge.py: line {start + index + 1}: {name} is not one index and one row of values")
        rows = []
        for edge in edges:
            line = models[edge][start + index + 2]
            row = ONE_ROW.match(line)
            if not row or len(row.group(1).split(",")) != len(loads.group(1).split(",")):
                sys.exit(f"view_merge.py: line {start + index + 3} of the delay model at clock edge {edge} is no row "
                         f"of {len(loads.group(1).split(','))} values")
            rows.append('"' + ", ".join(value.strip() for value in row.group(1).split(",")) + '"')
        out.append(f"{indent}{name}({DELAY_TEMPLATE}) {{\n")
        out.append(f'{indent}  index_1("{edges_text(edges)}");\n')
        out.append(f'{indent}  index_2("{loads.group(1).strip()}");\n')
        out.append(f"{indent}  values({', '.join(rows)});\n")
        out.append(f"{indent}}}\n")
        found += 1
        index += 4
    if found != 4:
        sys.exit(f"view_merge.py: clock-to-output group at line {start + 1} has {found} tables, expected 4")
    return out


def load_template_of(lines):
    """The name and load index of the library's one template, over total_output_net_capacitance."""
    found = []
    for number, line in enumerate(lines):
        match = re.match(r"^\s*lu_table_template\s*\(\s*(\w+)\s*\)", line)
        if not match:
            continue
        body = "".join(lines[number + 1:number + 4])
        variable = re.search(r"variable_1\s*:\s*(\w+)\s*;", body)
        index = re.search(r'index_1\s*\(\s*"([^"]+)"\s*\)', body)
        if not variable or not index or "variable_2" in body.split("}")[0]:
            sys.exit(f"view_merge.py: line {number + 1}: template {match.group(1)} is not one over one variable")
        found.append((match.group(1), variable.group(1), index.group(1).strip()))
    if len(found) != 1 or found[0][1] != "total_output_net_capacitance":
        sys.exit(f"view_merge.py: expected one template over total_output_net_capacitance, found {found}")
    return found[0][0], found[0][2]


def setup_template(data_edges, clock_edges):
    return [f"  lu_table_template({TEMPLATE}) {{\n", "    variable_1 : constrained_pin_transition;\n",
            "    variable_2 : related_pin_transition;\n", f'    index_1("{edges_text(data_edges)}");\n',
            f'    index_2("{edges_text(clock_edges)}");\n', "  }\n"]


def delay_template(clock_edges, loads):
    return [f"  lu_table_template({DELAY_TEMPLATE}) {{\n", "    variable_1 : input_net_transition;\n",
            "    variable_2 : total_output_net_capacitance;\n", f'    index_1("{edges_text(clock_edges)}");\n',
            f'    index_2("{loads}");\n', "  }\n"]


def header(lines):
    cells = [m.group(1) for m in map(CELL.match, lines) if m]
    if len(cells) != 1 or cells[0] not in NOTES:
        sys.exit(f"view_merge.py: expected one cell of {sorted(NOTES)}, found {cells}")
    text = ["/*", " * Generated by flow/scripts/view_merge.py from models of write_timing_model. The check arcs",
            " * carry the block's on-chip variation (5% on cells and nets, 10% on the typical-only macros); the",
            " * delay arcs are nominal, for the reader's own derate."]
    text += [" * " + line for line in NOTES[cells[0]]]
    return [line + "\n" for line in text + [" */"]]


def merge(nominal_path, derated_path, out_path, model_arguments=()):
    nominal = open(nominal_path).read().splitlines(keepends=True)
    derated = open(derated_path).read().splitlines(keepends=True)
    models, data_edges, clock_edges, delay_models = read_models(list(model_arguments))
    if len(nominal) != len(derated):
        sys.exit(f"view_merge.py: {nominal_path} has {len(nominal)} lines, {derated_path} {len(derated)}")
    for name, base, group in (("setup", derated, models), ("delay", nominal, delay_models)):
        for key, lines in group.items():
            if len(lines) != len(base):
                sys.exit(f"view_merge.py: the {name} model at edges {key} has {len(lines)} lines, expected {len(base)}")
            for number, (a, b) in enumerate(zip(base, lines)):
                if not same(a, b):
                    sys.exit(f"view_merge.py: line {number + 1} of the {name} model at edges {key} differs beyond its "
                             f"values:\n  {a.rstrip()}\n  {b.rstrip()}")
    load_template = load_template_of(nominal)
    out = []
    counts = {"check": 0, "delay": 0, "setup tables": 0, "delay tables": 0}
    index = 0
    while index < len(nominal):
        a, b = nominal[index], derated[index]
        if not same(a, b):
            sys.exit(f"view_merge.py: line {index + 1} differs beyond its values:\n  {a.rstrip()}\n  {b.rstrip()}")
        if CELL.match(a):
            if models:
                out.extend(setup_template(data_edges, clock_edges))
            if delay_models:
                out.extend(delay_template(sorted(delay_models), load_template[1]))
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
        elif delay_models and kind == "delay" and types[0] not in CLOCK_TREE_TYPES:
            if types[0] not in CLOCK_EDGE_TYPES:
                sys.exit(f"view_merge.py: timing group at line {index + 1} is {types[0]}, which the delay models, "
                         f"written over clock edges only, do not tabulate")
            out.extend(delay_tables(nominal[index:end], index, delay_models, load_template[0]))
            counts["delay tables"] += 1
        else:
            out.extend((derated if kind == "check" else nominal)[index:end])
        index = end
    if counts["check"] == 0 or counts["delay"] == 0:
        sys.exit(f"view_merge.py: {counts['check']} check and {counts['delay']} delay groups, expected both")
    if models and counts["setup tables"] == 0:
        sys.exit("view_merge.py: setup models given, but the view has no setup arc")
    if delay_models and counts["delay tables"] == 0:
        sys.exit("view_merge.py: delay models given, but the view has no clock-to-output arc")
    with open(out_path + ".new", "w") as f:
        f.writelines(header(out) + out)
    import os
    os.replace(out_path + ".new", out_path)
    setup_text = f", {counts['setup tables']} setup arcs as tables over {len(data_edges)} data and {len(clock_edges)} " \
        f"clock edges" if models else ""
    delay_text = f", {counts['delay tables']} clock-to-output arcs as tables over {len(delay_models)} clock edges" \
        if delay_models else ""
    print(f"view_merge.py: {out_path}: {counts['check']} check arcs derated{setup_text}, {counts['delay']} delay arcs "
          f"nominal{delay_text}")


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    merge(sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:])
