import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def cannot_run(reason):
    sys.exit(f"CHECK base_layers FAIL cannot run: {reason}")


def metal_layers(layer_properties):
    """GDS layer numbers of M1 and up and of the vias between them, by their names in the .lyp."""
    numbers = set()
    try:
        entries = list(ElementTree.parse(layer_properties).iter("properties"))
    except (OSError, ElementTree.ParseError) as error:
        cannot_run(f"cannot read {layer_properties}: {error}")
    for entry in entries:
        name = entry.findtext("name") or ""
        match = re.fullmatch(r"\s*(\d+)\s*/\s*\d+\s+([MV])(\d+)\s+\S.*", name)
        if match and int(match.group(3)) >= 1:
            numbers.add(int(match.group(1)))
    return numbers


def read_top(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        cannot_run(f"cannot read {path}: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            cannot_run(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            cannot_run(f"{path} has {len(tops)} top cells, name one with --top")
        top = tops[0]
    return layout, top


def flat_shapes(layout, top, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region(), []
    region = db.Region(top.begin_shapes_rec(index))
    texts = sorted((text.string, text.x, text.y) for text in db.Texts(top.begin_shapes_rec(index)).each())
    return region, texts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="GDS of the base release")
    parser.add_argument("--eco", required=True, help="GDS after the change")
    parser.add_argument("--lyp", required=True, help="the kit's layer properties, which name the metal layers")
    parser.add_argument("--top", default="")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    metals = metal_layers(args.lyp)
    if not {19, 20}.issubset(metals):
        cannot_run(f"{args.lyp} names no M1 or M2, metal layers read: {sorted(metals)}")

    base_layout, base_top = read_top(args.base, args.top)
    eco_layout, eco_top = read_top(args.eco, args.top or base_top.name)
    if abs(base_layout.dbu - eco_layout.dbu) > 1e-12:
        cannot_run(f"database units differ, {base_layout.dbu} and {eco_layout.dbu}")

    layers = set()
    for layout in (base_layout, eco_layout):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer not in metals:
                layers.add((info.layer, info.datatype))
    if not layers:
        cannot_run("no base layer in either GDS")

    print(f"{'layer':>8} {'base shapes':>12} {'eco shapes':>12} {'xor shapes':>12} {'base texts':>11} {'eco texts':>10}  verdict")
    failed = []
    shapes = 0
    for layer, datatype in sorted(layers):
        base_region, base_texts = flat_shapes(base_layout, base_top, layer, datatype)
        eco_region, eco_texts = flat_shapes(eco_layout, eco_top, layer, datatype)
        base_region.threads = args.threads
        difference = base_region ^ eco_region
        # a cell stacked on an equal one leaves the XOR empty, so the counts must agree as well
        same = difference.is_empty() and base_region.count() == eco_region.count() and base_texts == eco_texts
        shapes += base_region.count()
        print(f"{layer:>4}/{datatype:<3} {base_region.count():>12} {eco_region.count():>12} {difference.count():>12} "
              f"{len(base_texts):>11} {len(eco_texts):>10}  {'same' if same else 'DIFFERENT'}")
        if not same:
            failed.append(f"{layer}/{datatype}")
            box = difference.bbox()
            if not difference.is_empty():
                print(f"         differences within {box.to_dtype(base_layout.dbu)} um")
            if base_texts != eco_texts:
                print("         labels differ")

    if shapes == 0:
        cannot_run("the base layers of the base GDS hold no shape")
    if failed:
        sys.exit(f"CHECK base_layers FAIL {len(failed)} of {len(layers)} base layers differ: {' '.join(failed)}")
    print(f"CHECK base_layers PASS {len(layers)} base layers of {base_top.name} equal, {shapes} shapes")


if __name__ == "__main__":
    main()
