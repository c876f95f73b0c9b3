#!/usr/bin/env python3
"""Stitch the two-level toy SPEFs, time the result in OpenSTA, and make the stitcher fail on each bad input."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
sys.path.insert(0, os.path.join(REPOSITORY, "tests", "checks"))

import spef_stitch  # noqa: E402

# wire capacitance of each toy net in fF, both levels' pieces added, coupling counted to ground
WIRE = {"d0": 6.0, "m": 17.0, "q": 9.0, "u_slice0/n1": 3.0, "u_slice1/n1": 3.0}

BAD = (
    ("toy_quad.spef", "toy_slice_truncated.spef", "file ends inside net"),
    ("toy_quad.spef", "toy_slice_garbled.spef", "cannot parse '2 *2:1 *5:A'"),
    ("toy_quad.spef", "toy_slice_femtofarad.spef", "*C_UNIT differs"),
    ("toy_quad_unknown_port.spef", "toy_slice.spef", "u_slice1:b on net m has no D_NET with port b"),
    ("toy_quad.spef", "toy_slice_missing.spef", "no SPEF"),
)

SESSION = """
read_liberty {liberty}
read_verilog {slice_netlist}
read_verilog {quad_netlist}
link_design toy_quad
read_spef {spef}
report_parasitic_annotation -report_unannotated
foreach net {{{nets}}} {{
  report_net -digits 3 $net
}}
"""


def buffer_liberty(listing):
    with open(listing) as handle:
        for path in handle.read().split():
            with open(path, errors="replace") as source:
                if "cell (BUFx2_ASAP7_75t_R)" in source.read():
                    return path
    raise AssertionError(f"no Liberty file in {listing} has BUFx2_ASAP7_75t_R")


def good(work, liberty, misses):
    output = os.path.join(work, "toy_flat.spef")
    spef_stitch.stitch(os.path.join(HERE, "toy_quad.spef"), os.path.join(HERE, "toy_slice.spef"), output)
    flat = spef_stitch.Spef(output)
    nets = {net.name: net for net in flat.nets}

    # structure
    expected = {"din", "d0", "m", "q", "dout", "u_slice0/n1", "u_slice1/n1"}
    if set(nets) != expected:
        misses.append(f"stitched nets {sorted(nets)}, expected {sorted(expected)}")
    joined = nets.get("m")
    if joined:
        pins = sorted(flat.resolve(node.rpartition(":")[0], 0) + ":" + node.rpartition(":")[2]
                      for kind, node, rest, number in joined.connections)
        if pins != ["u_slice0/u_out:Y", "u_slice1/u_in:A"]:
            misses.append(f"net m connects {pins}")
        if abs(joined.total - 0.017) > 1e-9:
            misses.append(f"net m totals {joined.total} pF, expected 0.017")
    for net in flat.nets:
        for nodes, value, number in net.capacitors + net.resistors:
            for node in nodes:
                head = node.rpartition(":")[0]
                if head and flat.resolve(head, number) in ("u_slice0", "u_slice1"):
                    misses.append(f"line {number} of {output} still names the slice pin {node}")

    # timing view
    script = os.path.join(work, "toy.tcl")
    with open(script, "w") as handle:
        handle.write(SESSION.format(liberty=liberty, slice_netlist=os.path.join(HERE, "toy_slice.v"),
                                    quad_netlist=os.path.join(HERE, "toy_quad.v"), spef=output, nets=" ".join(WIRE)))
    result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script], capture_output=True, text=True)
    text = result.stdout + result.stderr
    if result.returncode != 0 or "Warning" in text or "Error" in text:
        misses.append(f"sta returned {result.returncode} or warned:\n{text}")
    if "Found 0 unannotated drivers." not in text or "Found 0 partially unannotated drivers." not in text:
        misses.append("sta reports unannotated drivers on the toy")
    for net, wire in WIRE.items():
        found = re.search(rf"^Net {re.escape(net)}\n(?:.*\n)*? Wire capacitance: ([\d.]+)", text, re.MULTILINE)
        if not found or abs(float(found[1]) - wire) > 0.01:
            misses.append(f"net {net} has {found[1] if found else 'no'} fF of wire, expected {wire}")
    return len(flat.nets)


def bad(work, misses):
    for quad, block, reason in BAD:
        command = [sys.executable, os.path.join(REPOSITORY, "tests", "checks", "spef_stitch.py"),
                   os.path.join(HERE, quad), os.path.join(HERE, block), os.path.join(work, "bad.spef")]
        result = subprocess.run(command, capture_output=True, text=True)
        lines = result.stdout.strip().splitlines()
        if result.returncode == 0 or len(lines) != 1 or reason not in lines[0]:
            misses.append(f"{quad} with {block} gave {result.returncode}: {result.stdout.strip()}, expected '{reason}'")
        else:
            print(f"stitch_test: {block if quad == 'toy_quad.spef' else quad}: {lines[0]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty-list", default=os.path.join(REPOSITORY, "build", "kit", "lib", "SS.list"))
    arguments = parser.parse_args()
    misses = []
    with tempfile.TemporaryDirectory(prefix="stitch_test_") as work:
        try:
            count = good(work, buffer_liberty(arguments.liberty_list), misses)
        except (OSError, AssertionError, spef_stitch.Fault) as fault:
            print(f"stitch_test: FAIL: {fault}")
            print(f"CHECK spef-stitch FAIL cannot run: {str(fault).splitlines()[0]}")
            return 1
        bad(work, misses)
    for miss in misses:
        print(f"stitch_test: FAIL: {miss}")
    print(f"CHECK spef-stitch {'FAIL' if misses else 'PASS'} toy {count} nets, {len(BAD)} bad inputs, "
          f"{len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
