#!/usr/bin/env python3
"""The quad's placed cells by region and the worst point of each supply net's static drop, for the plan and the
integration notes. Reads a survey of the routed quad (tests/checks/survey.tcl) and sign-off's voltage maps."""

import argparse
import csv
import os
import subprocess
import sys

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def survey(database, work):
    os.makedirs(work, exist_ok=True)
    path = os.path.join(work, "rae_quad.survey")
    result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", "tests/checks/survey.tcl"],
                            env=dict(os.environ, DATABASE=database, SURVEY=path),
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=900)
    if result.returncode or not os.path.exists(path):
        sys.exit(f"regions: openroad could not survey {database}\n{result.stdout[-2000:]}")
    cells, blocks, blockages = [], {}, []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "inst":
                name, master, kind, status = fields[1:5]
                box = tuple(float(value) for value in fields[5:9])
                if kind == "BLOCK":
                    blocks[name] = (master, box)
                elif kind.startswith("CORE") and not master.startswith(PHYSICAL):
                    cells.append((name, master, box))
            elif fields[0] == "blockage" and fields[1] == "hard":
                blockages.append(tuple(float(value) for value in fields[2:6]))
    return cells, blocks, blockages


def regions_of(blocks, blockages, die_height):
    slices = {name: box for name, (master, box) in blocks.items() if master == "rae_slice"}
    if sorted(slices) != ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]:
        sys.exit(f"regions: expected four slices, found {sorted(slices)}")
    notches = [box for box in blockages if box[2] > slices["u_slice2"][2] - 1]
    if len(notches) != 1:
        sys.exit(f"regions: expected one notch blockage, found {notches}")
    notch = notches[0]
    return [
        ("elbow", (slices["u_slice3"][2], notch[1], notch[0], die_height)),
        ("channel between the rows", (0.0, slices["u_slice0"][3], notch[2], slices["u_slice3"][1])),
        ("AXI4-Lite channel", (slices["u_slice0"][2], 0.0, slices["u_slice1"][0], slices["u_slice0"][3])),
    ]


def region_at(regions, x, y):
    for name, (x0, y0, x1, y1) in regions:
        if x0 <= x < x1 and y0 <= y < y1:
            return name
    return "outer margins"


def worst_point(path, net):
    if not os.path.exists(path):
        sys.exit(f"regions: no voltage map {path}")
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        sys.exit(f"regions: empty voltage map {path}")
    pick = min if net == "VDD" else max
    row = pick(rows, key=lambda entry: float(entry["Voltage"]))
    return row["Instance"], float(row["X location"]), float(row["Y location"]), float(row["Voltage"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build")
    parser.add_argument("--work", default="build/checks/regions")
    arguments = parser.parse_args()

    database = os.path.join(arguments.build, "rae_quad", "final.odb")
    cells, blocks, blockages = survey(database, arguments.work)
    die_height = max(box[3] for master, box in blocks.values())
    with open(os.path.join(arguments.work, "rae_quad.survey")) as handle:
        for line in handle:
            if line.startswith("die "):
                die_height = float(line.split()[4])
    regions = regions_of(blocks, blockages, die_height)

    counts = {}
    for name, master, (x0, y0, x1, y1) in cells:
        region = region_at(regions, (x0 + x1) / 2, (y0 + y1) / 2)
        number, area = counts.get(region, (0, 0.0))
        counts[region] = (number + 1, area + (x1 - x0) * (y1 - y0))
    print(f"placed cells {len(cells)}, {sum(area for number, area in counts.values()):.1f} um2")
    for region in [name for name, box in regions] + ["outer margins"]:
        number, area = counts.get(region, (0, 0.0))
        print(f"{region}: {number} cells, {area:.1f} um2")

    elbow = dict(regions)["elbow"]
    files = sum((box[2] - box[0]) * (box[3] - box[1]) for master, box in blocks.values() if master.startswith("fakeregfile"))
    elbow_area = (elbow[2] - elbow[0]) * (elbow[3] - elbow[1])
    print(f"elbow: {elbow_area:.1f} um2, cells and register files fill {100 * (counts['elbow'][1] + files) / elbow_area:.1f}%")

    for net in ("VDD", "VSS"):
        path = os.path.join(arguments.build, "signoff", "rae_quad", "ir", f"{net}.voltage.csv")
        instance, x, y, voltage = worst_point(path, net)
        print(f"worst {net}: {instance} at {x:.3f} {y:.3f} um, {voltage:.6f} V, in the {region_at(regions, x, y)}")


if __name__ == "__main__":
    main()
