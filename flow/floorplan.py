#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
MARGIN_X = 3.84
MARGIN_Y = 3.78

SCAN_TWINS = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}


def liberty_areas(paths):
    areas = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{\s*area\s*:\s*([\d.]+)', text):
            areas.setdefault(match.group(1), float(match.group(2)))
    return areas


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"MACRO\s+(\S+)(.*?)END\s+\1", text, re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def instances(netlist):
    # structural Verilog: "master instance (" at the start of a statement
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
    skip = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
    for master, name in pattern.findall(Path(netlist).read_text()):
        if master not in skip:
            yield master, name.lstrip("\\")


def main():
    parser = argparse.ArgumentParser(description="Sizes a partition from its synthesized cell area at a fixed height.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    parser.add_argument("--keepout", type=float, required=True, help="keep-out around each macro in um")
    parser.add_argument("--min-column", type=float, required=True, help="least logic column beside the macros in um")
    parser.add_argument("--die-width", type=float, default=None,
                        help="die width in um, frozen at RTL freeze; the utilization must then stay within --max-utilization")
    parser.add_argument("--max-utilization", type=float, default=None)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    areas = liberty_areas(args.liberty)
    sizes = lef_sizes(args.lef)

    cell_area = 0.0
    scan_area = 0.0
    macro_area = 0.0
    counts = {"cells": 0, "flops": 0, "macros": 0}
    unknown = set()
    for master, name in instances(args.netlist):
        if master in sizes:
            width, height = sizes[master]
            macro_area += width * height
            counts["macros"] += 1
        elif master in areas:
            cell_area += areas[master]
            counts["cells"] += 1
            twin = SCAN_TWINS.get(master)
            # the first stage of a synchronizer stays off the chains
            if twin and ".meta" not in name:
                scan_area += areas[twin] - areas[master]
                counts["flops"] += 1
        else:
            unknown.add(master)
    if unknown:
        sys.exit(f"floorplan.py: no area for {', '.join(sorted(unknown))}")
    if counts["cells"] == 0:
        sys.exit(f"floorplan.py: no cells found in {args.netlist}")

    rows = math.floor((args.height - 2 * MARGIN_Y) / ROW_HEIGHT)
    core_height = rows * ROW_HEIGHT
    core_area = (cell_area + scan_area + macro_area) / args.utilization
    sites = math.ceil(core_area / core_height / SITE_WIDTH)
    if args.die_width is not None:
        # the frozen outline; the cells must still fit it at the utilization bound
        sites = round((args.die_width - 2 * MARGIN_X) / SITE_WIDTH)
        if abs(sites * SITE_WIDTH + 2 * MARGIN_X - args.die_width) > 0.005:
            sys.exit(f"floorplan.py: a die width of {args.die_width} um is not a whole number of sites")
        used = (cell_area + scan_area + macro_area) / (sites * SITE_WIDTH * core_height)
        if args.max_utilization is None or used > args.max_utilization:
            sys.exit(f"floorplan.py: the frozen width gives {100 * used:.1f}% utilization, over the bound")
        print(f"frozen width     {args.die_width:.2f} um, {100 * used:.1f}% utilization")
    core_width = sites * SITE_WIDTH
    die_width = core_width + 2 * MARGIN_X
    least = max(width for width, _ in sizes.values()) + args.keepout + args.min_column + 2 * MARGIN_X
    if die_width < least:
        sys.exit(f"floorplan.py: {die_width:.2f} um leaves less than a {args.min_column} um column beside the macros")
    die_height = core_height + 2 * MARGIN_Y

    print(f"standard cells   {counts['cells']:8d}  {cell_area:12.1f} um2")
    print(f"scan flops       {counts['flops']:8d}  {scan_area:12.1f} um2 added by the swap")
    print(f"macros           {counts['macros']:8d}  {macro_area:12.1f} um2")
    print(f"utilization      {args.utilization:8.2f}")
    print(f"core             {core_width:.2f} x {core_height:.2f} um ({rows} rows, {sites} sites)")
    print(f"die              {die_width:.2f} x {die_height:.2f} um")

    Path(args.output).write_text(
        f"export DIE_AREA = 0 0 {die_width:.2f} {die_height:.2f}\n"
        f"export CORE_AREA = {MARGIN_X:.2f} {MARGIN_Y:.2f} {MARGIN_X + core_width:.2f} {MARGIN_Y + core_height:.2f}\n"
    )


if __name__ == "__main__":
    main()
