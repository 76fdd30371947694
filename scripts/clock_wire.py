#!/usr/bin/env python3
"""Routed wire of a set of nets, by layer, from a DEF.

The nets are named one a line in a file (the clock report writes the nets of
the clk_core tree). Each routed path of a net is summed as the Manhattan length
between its consecutive points on the path's layer; vias and patches add no
length. A net of the list that the DEF lacks, or one without routing, fails
the run, so that an unrouted or renamed tree is never read as short.
"""
import argparse
import re
import sys


def unescape(name):
    return name.replace("\\", "")


def parse(def_path, wanted):
    units = None
    lengths = {}
    routed = set()
    found = set()
    in_nets = False
    current = None
    buffer = []

    def finish(text):
        nonlocal units
        head = text.split(None, 2)
        if len(head) < 2:
            return
        name = unescape(head[1])
        if name not in wanted:
            return
        found.add(name)
        for kind in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            text = text.replace("+ " + kind, " NEW")
        paths = text.split(" NEW ")[1:]
        for path in paths:
            tokens = path.replace("(", " ( ").replace(")", " ) ").split()
            if not tokens:
                continue
            layer = tokens[0]
            points = []
            skip = False
            i = 1
            while i < len(tokens):
                token = tokens[i]
                if token == "(":
                    values = []
                    i += 1
                    while tokens[i] != ")":
                        values.append(tokens[i])
                        i += 1
                    if skip:
                        skip = False
                    elif values[0] != "*" or points:
                        x = points[-1][0] if values[0] == "*" else int(values[0])
                        y = points[-1][1] if values[1] == "*" else int(values[1])
                        points.append((x, y))
                elif token in ("RECT", "VIRTUAL"):
                    # a patch's box is relative to the last point, and a
                    # virtual point joins no metal
                    skip = True
                elif token in ("+", ";"):
                    break
                i += 1
            length = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:]))
            lengths[layer] = lengths.get(layer, 0) + length
            routed.add(name)

    with open(def_path) as stream:
        for line in stream:
            if units is None:
                match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if match:
                    units = int(match.group(1))
            if not in_nets:
                if re.match(r"^NETS\s+\d+", line):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                buffer = [stripped]
            elif buffer:
                buffer.append(stripped)
            if buffer and stripped.endswith(";"):
                finish(" ".join(buffer))
                buffer = []
    if units is None:
        sys.exit(f"{def_path}: no UNITS DISTANCE line")
    if not in_nets:
        sys.exit(f"{def_path}: no NETS section")
    return units, lengths, found, routed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    args = parser.parse_args()
    wanted = {unescape(line.strip()) for line in open(args.nets) if line.strip()}
    if not wanted:
        sys.exit(f"{args.nets}: no nets")
    units, lengths, found, routed = parse(args.def_path, wanted)
    missing = sorted(wanted - found)
    if missing:
        sys.exit(f"clock wire: {len(missing)} nets not in {args.def_path}, such as {missing[0]}")
    unrouted = sorted(wanted - routed)
    if unrouted:
        sys.exit(f"clock wire: {len(unrouted)} nets without routing, such as {unrouted[0]}")
    total = sum(lengths.values()) / units / 1000
    by_layer = ", ".join(f"{layer} {lengths[layer] / units / 1000:.1f}" for layer in sorted(lengths))
    print(f"clock wire: {len(wanted)} nets, {total:.1f} mm; by layer (mm) {by_layer}")


if __name__ == "__main__":
    main()
