#!/usr/bin/env python3

import argparse
import json
import math
import re
from pathlib import Path

UTILIZATION = 0.54
ASPECT_RATIO = 4.0
LANE_COUNT = 4
LANE_CHANNEL = 36.0
SIDE_MARGIN = 10.0
SOUTH_BAND_MIN = 20.0
RECEIVE_CHANNEL = 30.0
CROSSBAR_CHANNEL_MIN = 120.0
CHANNEL_UNITS = ("u_xbar.", "u_gate.u_decide.", "u_bank")
PLACE_DENSITY = 0.50
MEMORY_GAP = 10.0
COEF_GAP = 40.0
PIN_KEEPOUT = 4.0
SPLIT_GROWTH = 1.15
RECEIVE_REGION_WIDTH = 300.0
RECEIVE_REGION_HEIGHT = 60.0
RECEIVE_CHANNEL_DENSITY = 35
FEED_REGION_WIDTH = 480.0
FEED_REGION_HEIGHT = 18.9
FEED_REGION_INSET = 3.78
PIN_LAYER_VERTICAL = "Metal2"
PIN_LAYER_HORIZONTAL = "Metal3"

BANK_MASTER = "RM_IHPSG13_1P_512x64_c2_bm_bist"
COEF_MASTER = "RM_IHPSG13_1P_512x32_c2_bm_bist"
CONTEXT_MASTER = "RM_IHPSG13_1P_64x64_c2_bm_bist"
LANE_MASTER = "rssi_lane"
BANK_COUNT = 8


def snap_up(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 3)


def snap_down(value, grid):
    return round(math.floor(value / grid + 1e-9) * grid, 3)


def read_lef(path, macros, sites):
    text = Path(path).read_text()
    for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
        if size:
            sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
        name, body = match.groups()
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        kind = re.search(r"CLASS (\w+)", body)
        pins = {}
        for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, re.S | re.M):
            use = re.search(r"USE (\w+)", pin.group(2))
            rects = [tuple(map(float, r)) for r in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))]
            pins[pin.group(1)] = {"use": use.group(1) if use else "SIGNAL", "rects": rects}
        macros[name] = {
            "width": float(size.group(1)),
            "height": float(size.group(2)),
            "class": kind.group(1) if kind else "",
            "pins": pins,
        }


def signal_pins(macro):
    return {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}


def pin_centre(pin):
    xs = [(r[0] + r[2]) / 2 for r in pin["rects"]]
    ys = [(r[1] + r[3]) / 2 for r in pin["rects"]]
    return sum(xs) / len(xs), sum(ys) / len(ys)


def pin_edge(macro, pins):
    """Edge of the macro that holds all the given pins."""
    rects = [r for pin in pins.values() for r in pin["rects"]]
    tolerance = 1.0
    if max(r[3] for r in rects) <= tolerance:
        return "south"
    if min(r[1] for r in rects) >= macro["height"] - tolerance:
        return "north"
    if max(r[2] for r in rects) <= tolerance:
        return "west"
    if min(r[0] for r in rects) >= macro["width"] - tolerance:
        return "east"
    return "several"


def orientation_facing(macro, direction):
    """R0 or MX so that the memory's signal pins face north or south."""
    edge = pin_edge(macro, signal_pins(macro))
    if edge not in ("north", "south"):
        raise SystemExit(f"memory pins lie on the {edge} edge; only R0 and MX are allowed")
    return "R0" if edge == direction else "MX"


def read_netlist(path):
    """Instance masters of the top module, counted through the hierarchy."""
    text = Path(path).read_text()
    keywords = {"input", "output", "inout", "wire", "reg", "assign", "module", "endmodule", "supply0", "supply1", "tri"}
    modules = {}
    order = []
    for match in re.finditer(r"^\s*module\s+(\S+?)\s*[(;](.*?)^\s*endmodule", text, re.S | re.M):
        name, body = match.groups()
        order.append(name)
        masters = {}
        for statement in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.S | re.M):
            master = statement.group(1)
            if master not in keywords:
                masters[master] = masters.get(master, 0) + 1
        modules[name] = masters
    return modules, order


def register_names(path):
    """Instance names of the flops of the flat netlist, unescaped."""
    text = Path(path).read_text()
    names = re.findall(r"^\s*sg13g2_\w*df\w*\s+\\?(\S+)\s*\(", text, re.M)
    return [name.replace("\\", "") for name in names]


def flatten(modules, top, counts=None, factor=1):
    counts = {} if counts is None else counts
    for master, number in modules[top].items():
        if master in modules:
            flatten(modules, master, counts, factor * number)
        else:
            counts[master] = counts.get(master, 0) + factor * number
    return counts


def cell_area(counts, macros):
    """Standard-cell area of the top, with scan flops in place of plain flops."""
    area = 0.0
    scan_growth = 0.0
    flops = 0
    unknown = []
    for master, number in counts.items():
        macro = macros.get(master)
        if macro is None:
            unknown.append(master)
            continue
        if macro["class"] != "CORE":
            continue
        area += number * macro["width"] * macro["height"]
        twin = re.sub(r"^sg13g2_df", "sg13g2_sdf", master)
        if twin != master and twin in macros:
            flops += number
            scan_growth += number * (macros[twin]["width"] - macro["width"]) * macro["height"]
    if unknown:
        raise SystemExit(f"no LEF for {', '.join(sorted(unknown))}")
    return area, scan_growth, flops


def main():
    parser = argparse.ArgumentParser(description="Top outline, lane slots, channels and memory rows, from the netlist and the LEF views.")
    parser.add_argument("--netlist", required=True, help="synthesized top netlist")
    parser.add_argument("--top", default="rssi_mapper")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell, memory and lane LEF files")
    parser.add_argument("--out", required=True, help="folder for floorplan.mk, floorplan.tcl and floorplan.json")
    args = parser.parse_args()

    macros = {}
    sites = {}
    for path in args.lef:
        read_lef(path, macros, sites)
    site_width, row_height = sites["CoreSite"]

    modules, order = read_netlist(args.netlist)
    top = args.top if args.top in modules else order[-1]
    counts = flatten(modules, top)
    expected = {LANE_MASTER: LANE_COUNT, BANK_MASTER: BANK_COUNT, COEF_MASTER: 1, CONTEXT_MASTER: 1}
    for master, number in expected.items():
        if counts.get(master, 0) != number:
            raise SystemExit(f"{master}: {counts.get(master, 0)} instances in the netlist, the floorplan has {number} slots")

    lane = macros[LANE_MASTER]
    bank = macros[BANK_MASTER]
    coef = macros[COEF_MASTER]
    context = macros[CONTEXT_MASTER]

    # lane pin columns
    lane_pins = signal_pins(lane)
    input_pins = {n: p for n, p in lane_pins.items() if n.startswith("in_")}
    north_pins = {n: p for n, p in lane_pins.items() if not n.startswith("in_")}
    if pin_edge(lane, input_pins) != "south" or pin_edge(lane, north_pins) != "north":
        raise SystemExit("lane abstract: in_* must lie on the south edge and every other pin on the north edge")
    update_pins = {n: p for n, p in lane_pins.items() if n.startswith("upd_")}
    coef_pins = {n: p for n, p in lane_pins.items() if n.startswith("coef_")}
    update_column = sum(pin_centre(p)[0] for p in update_pins.values()) / len(update_pins)
    coef_column = sum(pin_centre(p)[0] for p in coef_pins.values()) / len(coef_pins)

    # outline width from the lanes
    width = snap_up(2 * SIDE_MARGIN + LANE_COUNT * lane["width"] + (LANE_COUNT - 1) * LANE_CHANNEL, site_width)
    south_band = snap_up(SOUTH_BAND_MIN, row_height)
    lane_top = south_band + lane["height"]

    # the specification's 4:1 strip at the lanes' width, on whole rows
    logic_area, scan_growth, flops = cell_area(counts, macros)
    placed_area = (logic_area + scan_growth) * SPLIT_GROWTH
    memory_area = BANK_COUNT * bank["width"] * bank["height"] + coef["width"] * coef["height"] + context["width"] * context["height"]
    height = round(round(width / ASPECT_RATIO / row_height) * row_height, 3)
    core_top = round(height - row_height, 3)
    north_band = height - lane_top
    # the outline is frozen, so a smaller netlist only lowers the utilization, which is reported
    band_use = (placed_area + memory_area) / (width * north_band)
    if band_use < UTILIZATION:
        print(f"the strip's north band of {north_band:.1f} um is used at {100 * band_use:.1f}%, "
              f"under the specification's {100 * UTILIZATION:.0f}%")

    # crossbar channel contents: rows for the cells of the crossbar, the banks'
    # registers and the gate's decision tables at the placement density, their
    # share of the logic taken by their share of the registers, spread over the
    # strip's width. The memories block Metal1 to Metal4 only, so the lanes'
    # broadcast words cross the bank rows on Metal5 and need no channel tracks.
    registers = register_names(args.netlist)
    channel_registers = sum(1 for name in registers if name.startswith(CHANNEL_UNITS))
    row_width = 4 * bank["width"] + coef["width"] + 2 * MEMORY_GAP + 2 * COEF_GAP
    channel_cell_area = placed_area * channel_registers / len(registers)
    channel_by_contents = max(CROSSBAR_CHANNEL_MIN, channel_cell_area / PLACE_DENSITY / (width - 2 * SIDE_MARGIN))

    # memory rows, columns aligned so that banks face their partner
    receive_top = lane_top + RECEIVE_CHANNEL
    south_row_y = snap_up(receive_top, 0.42)
    north_row_y = snap_down(core_top - bank["height"], 0.42)
    crossbar_channel = north_row_y - (south_row_y + bank["height"])
    if crossbar_channel < channel_by_contents:
        raise SystemExit(f"crossbar channel of {crossbar_channel:.1f} um holds less than its contents, {channel_by_contents:.1f} um")
    # the update pins of lanes 1 and 2 lie under the coefficient store, so the
    # gaps beside it are wider and kept free of cells as their routes' way
    # up to the crossbar channel
    row_x = snap_down((width - row_width) / 2, site_width)
    column_x = []
    x = row_x
    for column in range(4):
        column_x.append(x)
        if column == 1:
            coef_x = snap_up(x + bank["width"] + COEF_GAP, site_width)
            x = snap_up(coef_x + coef["width"] + COEF_GAP, site_width)
        else:
            x = snap_up(x + bank["width"] + MEMORY_GAP, site_width)
    north_facing_down = orientation_facing(bank, "south")
    south_facing_up = orientation_facing(bank, "north")
    coef_facing_down = orientation_facing(coef, "south")
    context_facing_down = orientation_facing(context, "south")

    # bank 2k north and 2k + 1 south in column k: at every pair slot the lanes
    # write one bank of each column, alternating rows from slot to slot
    banks = []
    for index in range(BANK_COUNT):
        column, south = divmod(index, 2)
        banks.append({
            "index": index,
            "x": column_x[column],
            "y": south_row_y if south else north_row_y,
            "orient": south_facing_up if south else north_facing_down,
        })
    coef_slot = {"x": coef_x, "y": south_row_y, "orient": coef_facing_down}
    context_slot = {"x": snap_up(SIDE_MARGIN, site_width), "y": snap_down(core_top - context["height"], 0.42), "orient": context_facing_down}

    lanes = []
    x = snap_up(SIDE_MARGIN, site_width)
    for index in range(LANE_COUNT):
        mirrored = index >= LANE_COUNT // 2
        lanes.append({
            "index": index,
            "x": x,
            "y": south_band,
            "orient": "MY" if mirrored else "R0",
            "update_column": x + (lane["width"] - update_column if mirrored else update_column),
            "coef_column": x + (lane["width"] - coef_column if mirrored else coef_column),
        })
        x = snap_up(x + lane["width"] + LANE_CHANNEL, site_width)
    channels = [round(lanes[i + 1]["x"] - lanes[i]["x"] - lane["width"], 3) for i in range(LANE_COUNT - 1)]

    # distances, pin row to pin row, along the channels
    def bank_pin_span(slot):
        edge_y = slot["y"] if slot["orient"] == north_facing_down else slot["y"] + bank["height"]
        pins = [pin_centre(p)[0] for p in signal_pins(bank).values()]
        return slot["x"] + min(pins), slot["x"] + max(pins), edge_y

    def lane_to_bank(lane_slot, slot):
        left, right, edge_y = bank_pin_span(slot)
        column = lane_slot["update_column"]
        farthest = max(abs(column - left), abs(column - right))
        return farthest + abs(edge_y - lane_top)

    coef_pin_x = [pin_centre(p)[0] for p in signal_pins(coef).values()]
    coef_centre = coef_slot["x"] + (min(coef_pin_x) + max(coef_pin_x)) / 2
    distances = {
        "farthest_lane_to_bank_um": {f"lane{l['index']}": round(max(lane_to_bank(l, b) for b in banks), 1) for l in lanes},
        "coef_to_lane_um": {f"lane{l['index']}": round(abs(coef_centre - l["coef_column"]) + abs(coef_slot["y"] - lane_top), 1) for l in lanes},
    }

    # keep-outs: gaps between memories side by side and a strip in front of pins
    blockages = []
    for row_y in (south_row_y, north_row_y):
        row = sorted([b["x"] for b in banks if b["y"] == row_y] + ([coef_x] if row_y == south_row_y else []))
        for left in row:
            right_edge = left + (coef["width"] if left == coef_x and row_y == south_row_y else bank["width"])
            following = [x for x in row if x > left]
            if following and following[0] - right_edge <= COEF_GAP + site_width:
                blockages.append((right_edge, row_y, following[0], row_y + bank["height"]))
    for slot in banks:
        pin_y = slot["y"] - PIN_KEEPOUT if slot["orient"] == north_facing_down else slot["y"] + bank["height"]
        blockages.append((slot["x"], pin_y, slot["x"] + bank["width"], pin_y + PIN_KEEPOUT))
    blockages.append((coef_slot["x"], coef_slot["y"] - PIN_KEEPOUT, coef_slot["x"] + coef["width"], coef_slot["y"]))

    # the lane channels carry supply straps and routes only; cells that spill
    # into them from the receive channel choke the channel's routes
    for left, right in zip(lanes, lanes[1:]):
        blockages.append((left["x"] + lane["width"], south_band, right["x"], lane_top))

    # the strips beside the outer lanes are too narrow for a supply strap
    blockages.append((0.0, south_band, lanes[0]["x"], lane_top))
    blockages.append((lanes[-1]["x"] + lane["width"], south_band, width, lane_top))
    blockages.append((context_slot["x"], context_slot["y"] - PIN_KEEPOUT, context_slot["x"] + context["width"], context_slot["y"]))

    # placement regions: each lane's E1 receive registers sit at the south edge
    # of the crossbar channel above its update pins, since their outputs fan out
    # to all eight banks' transit registers and would otherwise cross the south
    # bank row once a bank
    # lanes 1 and 2 have their update pins closer than a region's width, so
    # neighbouring regions meet halfway between the columns and never overlap
    regions = []
    receive_y = south_row_y + bank["height"] + PIN_KEEPOUT
    columns = [slot["update_column"] for slot in lanes]
    for index, slot in enumerate(lanes):
        left = snap_down(slot["update_column"] - RECEIVE_REGION_WIDTH / 2, site_width)
        right = snap_up(left + RECEIVE_REGION_WIDTH, site_width)
        ordered = sorted(columns)
        position = ordered.index(columns[index])
        if position > 0:
            left = max(left, snap_up((ordered[position - 1] + columns[index]) / 2, site_width))
        if position < len(ordered) - 1:
            right = min(right, snap_down((ordered[position + 1] + columns[index]) / 2, site_width))
        regions.append((f"receive_lane{slot['index']}",
                        (left, receive_y, right, receive_y + RECEIVE_REGION_HEIGHT),
                        rf"^u_xbar\.g_lane\\?\[{slot['index']}\\?\]\.u_lane\."))

    # each lane's coefficient broadcast second stage and its enable register sit
    # in the receive channel right above the lane's coefficient pins, so that
    # every lane sees the same short route from its last stage; the route from
    # the first stage at the store to the second has a whole cycle. The
    # registers that take the lane's status outputs where they arrive sit there
    # too, and their routes on to the sequencer, the gate and the registers
    # have a whole cycle as well.
    feed_y = lane_top + FEED_REGION_INSET
    for slot in lanes:
        left = snap_down(slot["coef_column"] - FEED_REGION_WIDTH / 2, site_width)
        right = snap_up(left + FEED_REGION_WIDTH, site_width)
        lane_index = slot["index"]
        bits = "|".join(str(32 * lane_index + bit) for bit in range(32))
        regions.append((f"coef_lane{lane_index}",
                        (left, feed_y, right, feed_y + FEED_REGION_HEIGHT),
                        rf"^u_coef\.coef_data\\?\[({bits})\\?\]\$_|^u_coef\.coef_step\\?\[{lane_index}\\?\]\$_"
                        rf"|^u_csr\.lane_active\\?\[{lane_index}\\?\]\$_"
                        rf"|^u_coef\.ready_q\\?\[{lane_index}\\?\]\$_|^u_coef\.sync_q\\?\[({2 * lane_index}|{2 * lane_index + 1})\\?\]\$_"
                        rf"|^u_gate\.u_time\.overrun_q\\?\[{lane_index}\\?\]\$_|^u_csr\.overrun_seen\\?\[{lane_index}\\?\]\$_"))

    # the receive channel under the banks of the south row takes only what the
    # lanes need; logic that spills into it from the crossbar channel has to
    # cross the row again to reach its bank. The coefficient store's pins face
    # the lanes, so the channel under it stays open for its logic.
    # The coefficient regions above the lanes stay open too, since the
    # legalizer could not place a region's cells inside a partial blockage.
    open_spans = [(coef_x - COEF_GAP, coef_x + coef["width"] + COEF_GAP)]
    open_spans += [(box[0], box[2]) for name, box, _ in regions if name.startswith("coef_lane")]
    open_spans.sort()
    partial_blockages = []
    left = row_x
    for start, end in open_spans + [(row_x + row_width, row_x + row_width)]:
        if start > left:
            partial_blockages.append(((left, lane_top, min(start, row_x + row_width), south_row_y), RECEIVE_CHANNEL_DENSITY))
        left = max(left, end)

    # pin segments: ctx between the context store and the first north bank,
    # clock and reset over the gap above the coefficient store
    pin_segments = {
        "north_context": (context_slot["x"] + context["width"] + MEMORY_GAP, column_x[0] - MEMORY_GAP),
        "north_clock": (column_x[1] + bank["width"] + MEMORY_GAP, column_x[2] - MEMORY_GAP),
        "east": (receive_top, core_top - row_height),
        "west": (receive_top, context_slot["y"] - MEMORY_GAP),
    }

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    # rows stop one row short of the south and north edges, so that the
    # outer rails stay inside the die and ports have room to the first cells
    (out / "floorplan.mk").write_text(
        f"export DIE_AREA = 0 0 {width} {height}\n"
        f"export CORE_AREA = 0 {row_height} {width} {core_top}\n"
    )

    lines = []
    lines.append("# lanes in lane order, the east pair mirrored")
    for slot in lanes:
        lines.append(f"place_macro -macro_name [macro_by_index {LANE_MASTER} {{^u_lane(\\d+)$}} {slot['index']}] "
                     f"-location {{{slot['x']} {slot['y']}}} -orientation {slot['orient']} -exact")
    lines.append("")
    lines.append("# banks, 2k north and 2k + 1 south in column k")
    for slot in banks:
        lines.append(f"place_macro -macro_name [macro_by_index {BANK_MASTER} {{^u_bank(\\d+)[./]}} {slot['index']}] "
                     f"-location {{{slot['x']} {slot['y']}}} -orientation {slot['orient']} -exact")
    lines.append("")
    lines.append("# coefficient store facing the lanes, context store at the north-west corner")
    lines.append(f"place_macro -macro_name [macro_by_index {COEF_MASTER} {{^u_coef[./]}}] "
                 f"-location {{{coef_slot['x']} {coef_slot['y']}}} -orientation {coef_slot['orient']} -exact")
    lines.append(f"place_macro -macro_name [macro_by_index {CONTEXT_MASTER} {{^u_ctx[./]}}] "
                 f"-location {{{context_slot['x']} {context_slot['y']}}} -orientation {context_slot['orient']} -exact")
    lines.append("")
    lines.append("# memory gaps and pin fronts")
    for box in blockages:
        lines.append("add_keepout " + " ".join(f"{v:.3f}" for v in box))
    lines.append("")
    lines.append("# receive channel density")
    for box, density in partial_blockages:
        lines.append("add_partial_keepout " + " ".join(f"{v:.3f}" for v in box) + f" {density}")
    lines.append("")
    lines.append("# placement regions")
    for name, box, pattern in regions:
        lines.append(f"add_region {name} {{{' '.join(f'{v:.3f}' for v in box)}}} {{{pattern}}}")
    (out / "floorplan.tcl").write_text("\n".join(lines) + "\n")

    pins = []
    pins.append("# lane inputs under their lane pins")
    pins.append(f"place_lane_pins {{^lane\\d+_|^lane_sync$}} {LANE_MASTER} {PIN_LAYER_VERTICAL}")
    pins.append("")
    pins.append("# context link, clock and reset on the north edge")
    pins.append(f"place_pin_row top {PIN_LAYER_VERTICAL} {pin_segments['north_context'][0]:.3f} {pin_segments['north_context'][1]:.3f} {{^ctx_}}")
    pins.append(f"place_pin_row top {PIN_LAYER_VERTICAL} {pin_segments['north_clock'][0]:.3f} {pin_segments['north_clock'][1]:.3f} {{^clk_core$|^rst_core_n$}}")
    pins.append("")
    pins.append("# results and register port east, test west")
    pins.append(f"place_pin_row right {PIN_LAYER_HORIZONTAL} {pin_segments['east'][0]:.3f} {pin_segments['east'][1]:.3f} {{^res_|^csr_|^clk_csr$|^rst_csr_n$}}")
    pins.append(f"place_pin_row left {PIN_LAYER_HORIZONTAL} {pin_segments['west'][0]:.3f} {pin_segments['west'][1]:.3f} {{^scan_|^test_mode$}}")
    (out / "pins.tcl").write_text("\n".join(pins) + "\n")

    report = {
        "outline_um": [width, height],
        "aspect_ratio": round(width / height, 2),
        "lane_outline_um": [lane["width"], lane["height"]],
        "bank_outline_um": [bank["width"], bank["height"]],
        "south_band_um": south_band,
        "lane_channels_um": channels,
        "receive_channel_um": round(south_row_y - lane_top, 3),
        "crossbar_channel_um": round(crossbar_channel, 3),
        "north_band_um": round(height - lane_top, 3),
        "crossbar_channel_by_contents_um": round(channel_by_contents, 1),
        "crossbar_channel_registers": channel_registers,
        "top_cell_area_um2": round(logic_area, 1),
        "scan_growth_um2": round(scan_growth, 1),
        "flops": flops,
        "placed_cell_area_um2": round(placed_area, 1),
        "memory_area_um2": round(memory_area, 1),
        "utilization_outside_lanes_pct": round(100 * (placed_area + memory_area) / (width * (height - lane_top)), 1),
        "lanes": lanes,
        "banks": banks,
        "coef": coef_slot,
        "context": context_slot,
        "memory_pin_edge_in_R0": {m: pin_edge(macros[m], signal_pins(macros[m])) for m in (BANK_MASTER, COEF_MASTER, CONTEXT_MASTER)},
        "pin_segments_um": pin_segments,
        "regions": {name: [round(v, 3) for v in box] for name, box, _ in regions},
        "distances": distances,
    }
    (out / "floorplan.json").write_text(json.dumps(report, indent=2) + "\n")
    for key in ("outline_um", "aspect_ratio", "lane_channels_um", "receive_channel_um", "crossbar_channel_um", "north_band_um",
                "crossbar_channel_by_contents_um", "crossbar_channel_registers", "utilization_outside_lanes_pct", "distances"):
        print(f"{key}: {report[key]}")


if __name__ == "__main__":
    main()
