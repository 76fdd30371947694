#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

UTILIZATION_MIN = 0.54
LANE_CHANNEL_MAX = 40.0
SOUTH_BAND_MIN = 20.0
ASPECT_RATIO = 4.0
ASPECT_TOLERANCE = 0.01
PIN_FRONT = 4.0
ALLOWED_MEMORY_ORIENTATIONS = {"N", "FS"}


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            kind = re.search(r"CLASS\s+(\w+)", match.group(2))
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "")
    return sizes


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = []
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components.append({"name": name.replace("\\", ""), "master": master, "x": float(x) / scale, "y": float(y) / scale, "orient": orient})
    pins = []
    for entry in section(text, "PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET.*?\+\s+LAYER\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match and "USE POWER" not in entry and "USE GROUND" not in entry:
            name, layer, x, y = match.groups()
            pins.append({"name": name.replace("\\", ""), "layer": layer, "x": float(x) / scale, "y": float(y) / scale})
    blockages = []
    for match in re.finditer(r"-\s+PLACEMENT\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section(text, "BLOCKAGES")):
        blockages.append(tuple(float(v) / scale for v in match.groups()))
    return die, components, pins, blockages


def box(component, sizes):
    width, height, _ = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-3 and b[0] < a[2] - 1e-3 and a[1] < b[3] - 1e-3 and b[1] < a[3] - 1e-3


def index_of(name, prefix):
    match = re.match(rf"{prefix}(\d+)", name)
    return int(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser(description="Hold a placed top to the specification's floorplan rules.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--config", help="the top's flow configuration, for its routing layers")
    parser.add_argument("--legal", action="store_true", help="the layout is legalized: no cell may lie in a keep-out")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    die, components, pins, blockages = read_def(args.def_file)
    failures = []

    def check(condition, message):
        if not condition:
            failures.append(message)

    width, height = die[2] - die[0], die[3] - die[1]
    check(abs(width / height / ASPECT_RATIO - 1) <= ASPECT_TOLERANCE,
          f"outline {width:.2f} x {height:.2f} um is {width / height:.3f}:1, not a 4:1 strip within {100 * ASPECT_TOLERANCE:.0f}%")

    unknown = sorted({c["master"] for c in components if c["master"] not in sizes})
    check(not unknown, f"no LEF for {', '.join(unknown)}")
    if unknown:
        report(failures)

    lanes = sorted((c for c in components if c["master"] == "rssi_lane"), key=lambda c: index_of(c["name"], "u_lane"))
    memories = [c for c in components if c["master"].startswith("RM_IHPSG13_")]
    blocks = lanes + memories
    # fill and decap cells of a routed layout are not placed logic
    cells = [c for c in components if sizes[c["master"]][2] == "CORE" and not re.match(r"sg13g2_(fill|decap)_", c["master"])]

    # lanes along the south edge
    check(len(lanes) == 4, f"{len(lanes)} lanes placed, 4 expected")
    expected_orient = ["N", "N", "FN", "FN"]
    for position, lane in enumerate(lanes):
        check(index_of(lane["name"], "u_lane") == position, f"{lane['name']} is lane slot {position} from the west")
        if position < len(expected_orient):
            check(lane["orient"] == expected_orient[position], f"{lane['name']} is {lane['orient']}, expected {expected_orient[position]}")
        check(lane["y"] - die[1] >= SOUTH_BAND_MIN - 1e-3, f"{lane['name']} leaves a south band of {lane['y'] - die[1]:.2f} um")
    lane_boxes = [box(lane, sizes) for lane in lanes]
    for left, right in zip(lane_boxes, lane_boxes[1:]):
        check(right[0] - left[2] <= LANE_CHANNEL_MAX, f"lane channel of {right[0] - left[2]:.2f} um")
        check(abs(right[1] - left[1]) < 1e-3, "lanes are not in one row")

    # memories: R0 or MX only, pin edges facing logic
    lane_top = max((b[3] for b in lane_boxes), default=die[1])
    for memory in memories:
        check(memory["orient"] in ALLOWED_MEMORY_ORIENTATIONS, f"{memory['name']} is {memory['orient']}")
        check(box(memory, sizes)[1] >= lane_top - 1e-3, f"{memory['name']} is not in the north band")
    banks = [m for m in memories if re.match(r"u_bank\d+", m["name"])]
    north = [box(m, sizes) for m in banks if m["orient"] == "N"]
    south = [box(m, sizes) for m in banks if m["orient"] == "FS"]
    check(len(north) == 4 and len(south) == 4, f"bank rows hold {len(north)} and {len(south)} banks, 4 and 4 expected")
    if north and south:
        check(min(b[1] for b in north) > max(b[3] for b in south), "the bank rows do not face each other across a channel")
    coef = [m for m in memories if m["name"].startswith("u_coef")]
    check(len(coef) == 1 and coef[0]["orient"] == "N", "the coefficient store must face the lanes (R0)")

    # nothing overlaps, everything inside the die
    for i, first in enumerate(blocks):
        first_box = box(first, sizes)
        check(die[0] <= first_box[0] and die[1] <= first_box[1] and first_box[2] <= die[2] + 1e-3 and first_box[3] <= die[3] + 1e-3,
              f"{first['name']} lies outside the die")
        for second in blocks[i + 1:]:
            check(not overlaps(first_box, box(second, sizes)), f"{first['name']} overlaps {second['name']}")

    # keep-outs in front of memory pins, and no cell in any keep-out
    for memory in memories:
        memory_box = box(memory, sizes)
        front_y = memory_box[1] - PIN_FRONT if memory["orient"] == "N" else memory_box[3]
        front = (memory_box[0] + 1.0, front_y + 0.5, memory_box[2] - 1.0, front_y + PIN_FRONT - 0.5)
        check(any(overlaps(front, b) for b in blockages), f"no keep-out in front of {memory['name']}'s pins")
    # global placement leaves cells over narrow keep-outs, which legalization
    # clears, so cells are held to them only in a legalized layout
    for cell in cells if args.legal else []:
        cell_box = box(cell, sizes)
        for blockage in blockages:
            if overlaps(cell_box, blockage):
                failures.append(f"{cell['name']} lies in a keep-out")
                break

    # utilization: cells and memories over the band north of the lanes, the
    # placeable area outside the lanes, the lane channels and the south band
    band_area = width * (die[3] - lane_top)
    used = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in cells) + sum(
        sizes[m["master"]][0] * sizes[m["master"]][1] for m in memories)
    utilization = used / band_area if band_area > 0 else 1.0
    check(utilization >= UTILIZATION_MIN, f"utilization outside the lanes is {100 * utilization:.1f}%, under {100 * UTILIZATION_MIN:.0f}%")

    # pin sides
    def edge_of(pin):
        if abs(pin["y"] - die[1]) < 2.0:
            return "south"
        if abs(pin["y"] - die[3]) < 2.0:
            return "north"
        if abs(pin["x"] - die[0]) < 2.0:
            return "west"
        if abs(pin["x"] - die[2]) < 2.0:
            return "east"
        return "inside"

    sides = [
        (r"^lane\d+_|^lane_sync$", "south"),
        (r"^ctx_", "north"),
        (r"^clk_core$|^rst_core_n$", "north"),
        (r"^res_|^csr_|^clk_csr$|^rst_csr_n$", "east"),
        (r"^scan_|^test_mode$", "west"),
    ]
    for pin in pins:
        expected = [side for pattern, side in sides if re.search(pattern, pin["name"])]
        check(expected != [], f"port {pin['name']} has no side in the floorplan")
        if expected:
            check(edge_of(pin) == expected[0], f"port {pin['name']} is on the {edge_of(pin)} edge, expected {expected[0]}")
        check(pin["layer"] not in ("TopMetal2",), f"port {pin['name']} is on TopMetal2, which carries supply only")
        lane_index = index_of(pin["name"], "lane")
        if lane_index is not None and lane_index < len(lane_boxes):
            span = lane_boxes[lane_index]
            check(span[0] <= pin["x"] <= span[2], f"port {pin['name']} at x {pin['x']:.1f} is not under u_lane{lane_index}")
        if re.match(r"^ctx_", pin["name"]):
            check(pin["x"] < die[0] + width / 4, f"port {pin['name']} at x {pin['x']:.1f} is not in the west part")
        if re.match(r"^clk_core$|^rst_core_n$", pin["name"]):
            check(abs(pin["x"] - (die[0] + width / 2)) < width / 10, f"port {pin['name']} is not at the north midpoint")

    # routing layers of the flow
    if args.config:
        config = Path(args.config).read_text()
        layers = dict(re.findall(r"^export\s+(MIN_ROUTING_LAYER|MAX_ROUTING_LAYER)\s*\??=\s*(\S+)", config, re.M))
        check(layers.get("MAX_ROUTING_LAYER") == "TopMetal1", f"signals route up to {layers.get('MAX_ROUTING_LAYER')}, TopMetal1 expected")
        check(layers.get("MIN_ROUTING_LAYER") == "Metal2", f"signals route from {layers.get('MIN_ROUTING_LAYER')}, Metal2 expected")

    print(f"outline {width:.2f} x {height:.2f} um, {len(lanes)} lanes, {len(memories)} memories, {len(pins)} ports, "
          f"{len(cells)} cells, utilization outside the lanes {100 * utilization:.1f}%")
    report(failures)


def report(failures):
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
