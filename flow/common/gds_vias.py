import argparse
import re
import sys

import klayout.db as db

# cut layers of the kit's stream: Cont, Via1 to Via4, TopVia1, TopVia2
CUT_LAYERS = [(6, 0), (19, 0), (29, 0), (49, 0), (66, 0), (125, 0), (133, 0)]


def def_via_references(path):
    """Counts the vias that the DEF's routing places, by via name."""
    counts = {}
    section = None
    point = re.compile(r"\)\s+([A-Za-z_][\w\-]*)")
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] in ("NETS", "SPECIALNETS"):
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            for name in point.findall(line):
                if name in ("RECT", "MASK", "VIRTUAL"):
                    continue
                counts[name] = counts.get(name, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="holds a streamed GDS's vias to its DEF's")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"FAIL {args.gds} has {len(tops)} top cells")
    top = tops[0]
    cut_layers = [layout.find_layer(layer, datatype) for layer, datatype in CUT_LAYERS]
    cut_layers = [index for index in cut_layers if index is not None]

    # a via cell without a cut is a via whose definition the stream did not find
    placed = {}
    empty = set()
    for inst in top.each_inst():
        name = inst.cell.name
        if not name.startswith("VIA_"):
            continue
        count = inst.size() if inst.is_regular_array() else 1
        placed[name[len("VIA_"):]] = placed.get(name[len("VIA_"):], 0) + count
        if not any(not inst.cell.shapes(index).is_empty() for index in cut_layers):
            empty.add(name)

    wanted = def_via_references(args.def_file)
    failures = []
    for name in sorted(empty):
        failures.append(f"via cell {name} has no cut")
    for name, count in sorted(wanted.items()):
        if placed.get(name, 0) < count:
            failures.append(f"via {name}: {count} in the DEF, {placed.get(name, 0)} in the GDS")
    if not wanted:
        failures.append("the DEF places no via")

    for failure in failures:
        print(f"FAIL {failure}")
    total_def = sum(wanted.values())
    total_gds = sum(placed.values())
    print(f"vias: {total_def} in the DEF, {total_gds} in the GDS, {len(wanted)} kinds")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
