#!/usr/bin/env python3
import argparse
import bisect
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "tools"))
import route_log
from check_top_congestion import region_of, regions
from clock_wire import parse as routed_lengths

TRUNK_CELL = re.compile(r"clk_core_(trunk_\S+|tap_buffer_\d+)$")
TRUNK_OUTPUTS = ("X", "Y")


def fail(message):
    sys.exit(f"route passes: {message}")


def read_log(path):
    passes = []
    starts = []
    iterations = {}
    iteration = None
    full_route = False
    incremental = 0
    guides_after = None
    given_up = set()
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if route_log.FIRST_ROUTES.search(line):
            starts.append(0)
            iterations = {}
            iteration = None
            full_route = True
        elif match := route_log.EXTRA_ITERATION.search(line):
            iteration = int(match.group(1))
            starts[-1] = iteration
        elif match := route_log.ITERATION_OVERFLOW.search(line):
            if iteration is not None:
                iterations[iteration] = int(match.group(1))
        elif match := route_log.RULE_DISABLED.search(line):
            given_up.add(match.group(1))
        elif route_log.OVERFLOW_CODE.search(line):
            match = route_log.OVERFLOW_TRACKS.search(line)
            if not match:
                fail(f"{path}:{number}: unparsed overflow line: {line}")
            incremental += not full_route
            name = "global route" if full_route else f"incremental route {incremental}"
            passes.append(dict(name=name, total=int(match.group(1)), report=None, layers={},
                               iterations=iterations if full_route else {}))
            full_route = False
            iteration = None
        elif match := route_log.LAYER_ROW.match(line):
            if not passes:
                fail(f"{path}:{number}: congestion table ahead of any route's overflow line")
            passes[-1]["layers"][match.group(1)] = int(match.group(2))
        elif match := route_log.WROTE.match(line):
            name = Path(match.group(1)).name
            if name == "route.guide":
                guides_after = len(passes)
                continue
            if not re.fullmatch(r"congestion\S*\.rpt", name):
                continue
            if not passes:
                fail(f"{path}:{number}: {name} written ahead of any route's overflow line")
            final = passes[-1]
            step = re.fullmatch(r"congestion-(\d+)\.rpt", name)
            if step:
                index = int(step.group(1))
                if index not in final["iterations"]:
                    fail(f"{path}:{number}: {name} names extra iteration {index}, which the log does not show")
                passes.insert(len(passes) - 1, dict(name=f"{final['name']}, iteration {index}", report=name,
                                                     total=final["iterations"][index], layers={}))
                continue
            for earlier in passes:
                if earlier["report"] == name:
                    earlier["report"] = None
                    earlier["replaced_by"] = final
            final["report"] = name
    if not any(step["report"] for step in passes):
        fail(f"{path}: no global route overflow line with a congestion report")
    for step in passes:
        if "Total" in step["layers"] and step["layers"].pop("Total") != step["total"]:
            fail(f"{path}: the congestion table of {step['name']} disagrees with its overflow line")
    return passes, starts, guides_after, given_up


def read_report(path, plan, trunk):
    if not path.exists():
        fail(f"missing report {path}")
    text = path.read_text()
    chunks = text.split(route_log.ENTRY_START)
    if chunks[0].strip():
        fail(f"{path}:1: unparsed line: {chunks[0].splitlines()[0]}")
    line = 1 + chunks[0].count("\n")
    by_region = Counter()
    on_trunk = 0
    for chunk in chunks[1:]:
        match = route_log.ENTRY_BODY.fullmatch(chunk)
        if not match:
            fail(f"{path}:{line}: unparsed entry: {route_log.ENTRY_START}{chunk.splitlines()[0]}")
        excess = int(match.group(3))
        x0, y0, x1, y1 = map(float, match.group(4, 5, 6, 7))
        by_region[region_of((x0 + x1) / 2, (y0 + y1) / 2, *plan)] += excess
        sources = {net.replace("\\", "") for net in route_log.entry_nets(match.group(2))}
        if sources & trunk:
            on_trunk += excess
        line += chunk.count("\n")
    return by_region, on_trunk


def routing_layers(path):
    layers = {}
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1\b", Path(path).read_text(), re.M | re.S):
        if not re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            continue
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", body, re.M)
        pitch = re.search(r"^\s*PITCH\s+([\d.]+)", body, re.M)
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        if not (direction and pitch and width):
            fail(f"{path}: no direction, pitch or width for layer {name}")
        layers[name] = (direction.group(1), float(pitch.group(1)), float(width.group(1)))
    if not layers:
        fail(f"{path}: no routing layers")
    return layers


def read_def(path):
    text = []
    trunk = {}
    header = None
    in_nets = False
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if not in_nets:
                text.append(line)
                in_nets = re.match(r"NETS \d+", line) is not None
                continue
            if header is not None and stripped.startswith(("- ", "+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD", "END NETS")):
                name = header.split()[1].replace("\\", "")
                pins = re.findall(r"\( (\S+) (\S+) \)", header)
                if name.startswith("clk_core_trunk_") or any(TRUNK_CELL.match(inst) and pin in TRUNK_OUTPUTS for inst, pin in pins):
                    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", header)
                    trunk[name] = rule.group(1) if rule else None
                header = None
            if stripped.startswith("END NETS"):
                break
            if stripped.startswith("- "):
                header = stripped
            elif header is not None:
                header += " " + stripped
    head = "".join(text)
    if not in_nets:
        fail(f"{path}: no NETS section")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", head, re.M)
    if not units:
        fail(f"{path}: no UNITS DISTANCE line")
    grid = defaultdict(set)
    for axis, origin, count, step in re.findall(r"^GCELLGRID ([XY]) (-?\d+) DO (\d+) STEP (\d+)", head, re.M):
        grid[axis].update(int(origin) + index * int(step) for index in range(int(count)))
    rules = defaultdict(dict)
    section = re.search(r"^NONDEFAULTRULES.*?^END NONDEFAULTRULES", head, re.M | re.S)
    for rule, body in re.findall(r"-\s+(\S+)(.*?);", section.group(0) if section else "", re.S):
        for layer, width, spacing in re.findall(r"\+ LAYER (\S+) WIDTH (\d+) SPACING (\d+)", body):
            rules[rule][layer] = (int(width), int(spacing))
    return int(units.group(1)), {axis: sorted(lines) for axis, lines in grid.items()}, rules, trunk


def read_guides(path, trunk):
    guides = defaultdict(list)
    net = None
    inside = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if fields == ["("] and net and not inside:
                inside = True
            elif fields == [")"] and inside:
                inside = False
                net = None
            elif len(fields) == 1 and not inside:
                net = fields[0].replace("\\", "")
                if net.startswith("clk_core_trunk_") and net not in trunk:
                    fail(f"{path}:{number}: trunk net {net} is not in the DEF, which may be of another build")
            elif len(fields) == 5 and inside and all(field.lstrip("-").isdigit() for field in fields[:4]):
                if net in trunk:
                    guides[net].append((*map(int, fields[:4]), fields[4]))
            else:
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
    missing = sorted(set(trunk) - set(guides))
    if missing:
        fail(f"{path}: {len(missing)} trunk nets without guides, such as {missing[0]}")
    return guides


# gcell edges that a guide box crosses along its layer, as (layer, boundary, row)
def crossed_edges(box, layer, direction, grid):
    x0, y0, x1, y1 = box
    along, across = ("X", "Y") if direction == "HORIZONTAL" else ("Y", "X")
    low, high = (x0, x1) if along == "X" else (y0, y1)
    side_low, side_high = (y0, y1) if along == "X" else (x0, x1)
    lines = grid[along]
    boundaries = lines[bisect.bisect_right(lines, low):bisect.bisect_left(lines, high)]
    rows = grid[across]
    starts = rows[max(0, bisect.bisect_right(rows, side_low) - 1):bisect.bisect_left(rows, side_high)]
    return {(layer, boundary, start) for boundary in boundaries for start in starts}


def edge_point(key, direction, grid):
    layer, boundary, start = key
    rows = grid["Y" if direction == "HORIZONTAL" else "X"]
    index = bisect.bisect_right(rows, start)
    middle = (start + rows[index]) / 2 if index < len(rows) else start
    return (boundary, middle) if direction == "HORIZONTAL" else (middle, boundary)


def main():
    parser = argparse.ArgumentParser(description="Overflow of each global route pass of the top by floorplan region, "
                                                 "and the clock trunk's own tracks by region and layer.")
    parser.add_argument("--reports", required=True, help="folder of the router's congestion reports")
    parser.add_argument("--log", required=True, help="global route log")
    parser.add_argument("--floorplan", required=True, help="floorplan.json from flow/floorplan_top.py")
    parser.add_argument("--guides", required=True, help="route guides of the global route")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--lef", required=True, help="technology LEF, for the layers' direction, pitch and width")
    args = parser.parse_args()

    plan = regions(json.loads(Path(args.floorplan).read_text()))
    bands = plan[0]
    order = []
    for name, _, _ in bands:
        if name in ("south bank row", "north bank row", "crossbar channel"):
            order += [f"{name}, west end", name, f"{name}, east end"]
        else:
            order.append(name)
    order.append("outside")

    log = Path(args.log)
    passes, starts, guides_after, given_up = read_log(log)
    layers = routing_layers(args.lef)
    units, grid, rules, trunk = read_def(args.def_path)

    # overflow of each pass
    print(f"global route passes in {log}")
    print(f"{'pass':>4s}  {'route':28s} {'report':34s} {'overflow':>8s}")
    for number, step in enumerate(passes, 1):
        report = step["report"] or "(none written)"
        if "replaced_by" in step:
            report = f"(written again by pass {passes.index(step['replaced_by']) + 1})"
        print(f"{number:4d}  {step['name']:28s} {report:34s} {step['total']:8d}")
    if len(starts) > 1:
        earlier = ", ".join(str(count) for count in starts[:-1])
        print(f"the global route started {len(starts)} times; the earlier starts stopped after extra iteration {earlier}, "
              f"and the iterations above are those of the last")
    if guides_after is not None:
        print(f"the guides were written after pass {guides_after}")

    trunk_names = set(trunk)
    columns = []
    for step in passes:
        if step["report"] is None:
            columns.append(None)
            continue
        by_region, on_trunk = read_report(Path(args.reports) / step["report"], plan, trunk_names)
        if sum(by_region.values()) != step["total"]:
            fail(f"{step['report']} holds {sum(by_region.values())} tracks of overflow, the log prints {step['total']} "
                 f"for {step['name']}")
        columns.append((by_region, on_trunk))

    print()
    print("overflow by region (tracks), from each pass's report")
    print(f"{'region':28s}" + "".join(f"{number:>7d}" for number in range(1, len(passes) + 1)))
    rows = [(name, lambda column, name=name: column[0][name]) for name in order]
    rows.append(("total", lambda column: sum(column[0].values())))
    if trunk:
        rows.append(("on gcells with trunk nets", lambda column: column[1]))
    for name, value in rows:
        if name == "outside" and not any(column and column[0]["outside"] for column in columns):
            continue
        print(f"{name:28s}" + "".join(f"{value(column):7d}" if column else f"{'-':>7s}" for column in columns))
    for number, step in enumerate(passes, 1):
        if step["layers"]:
            by_layer = ", ".join(f"{layer} {count}" for layer, count in step["layers"].items())
            print(f"pass {number} by layer, as the log prints it: {by_layer}, total {step['total']}")

    # the trunk's own tracks
    print()
    guides = read_guides(args.guides, trunk)
    if not trunk:
        print(f"clk_core trunk: 0 nets in {args.def_path} and {args.guides} (none named clk_core_trunk_* or driven "
              f"by the trunk's buffers), so the trunk takes no tracks in this build")
        return
    if not grid.get("X") or not grid.get("Y"):
        fail(f"{args.def_path}: no GCELLGRID lines")
    undefined = sorted({rule for rule in trunk.values() if rule and rule not in rules})
    if undefined:
        fail(f"{args.def_path}: trunk rule {undefined[0]} is not among the DEF's non-default rules")

    # tracks of a rule's wire per gcell edge, counted as OpenROAD's router
    # counts them: half the rule's width, its spacing and half a default
    # wire, over the track pitch
    def rule_tracks(rule, layer):
        if layer not in rules[rule]:
            return 1
        width, spacing = rules[rule][layer]
        _, pitch, default = layers[layer]
        return max(1, -(-(width // 2 + spacing + round(default * units) // 2) // round(pitch * units)))

    def tracks(net, layer):
        return 1 if trunk[net] is None or net in given_up else rule_tracks(trunk[net], layer)

    usage = defaultdict(Counter)
    for net, boxes in guides.items():
        edges = set()
        for *box, layer in boxes:
            if layer not in layers:
                fail(f"{args.guides}: layer {layer} of net {net} is not a routing layer of {args.lef}")
            edges |= crossed_edges(box, layer, layers[layer][0], grid)
        for key in edges:
            x, y = edge_point(key, layers[key[0]][0], grid)
            usage[region_of(x / units, y / units, *plan)][key[0]] += tracks(net, key[0])
    used = [layer for layer in layers if any(usage[name][layer] for name in usage)]

    named = sum(name.startswith("clk_core_trunk_") for name in trunk)
    print(f"clk_core trunk: {len(trunk)} nets in {args.def_path}, {named} named clk_core_trunk_* and "
          f"{len(trunk) - named} driven by tap buffers")
    for rule in sorted({rule for rule in trunk.values() if rule}):
        nets = sum(value == rule for value in trunk.values())
        per_layer = ", ".join(f"{layer} {rule_tracks(rule, layer)}" for layer in used)
        print(f"rule {rule} on {nets} nets, tracks per gcell edge: {per_layer}")
    print(f"on the default rule, one track per gcell edge: {sum(rule is None for rule in trunk.values())} nets")
    lost = sorted(given_up & trunk_names)
    print(f"trunk nets that gave up their rule in the global route: {', '.join(lost) if lost else 'none'}")
    print(f"trunk tracks by region and layer, from {args.guides}")
    print(f"{'region':28s}" + "".join(f"{layer:>10s}" for layer in used) + f"{'total':>10s}")
    for name in order + ["total"]:
        counts = usage[name] if name != "total" else sum(usage.values(), Counter())
        if name != "total" and not any(counts.values()):
            continue
        print(f"{name:28s}" + "".join(f"{counts[layer]:10d}" for layer in used) + f"{sum(counts.values()):10d}")

    _, lengths, _, routed = routed_lengths(args.def_path, trunk_names)
    unrouted = sorted(trunk_names - routed)
    if unrouted:
        fail(f"{args.def_path}: {len(unrouted)} trunk nets without routing, such as {unrouted[0]}")
    wire = ", ".join(f"{layer} {lengths[layer] / units / 1000:.2f}" for layer in layers if lengths.get(layer))
    print(f"trunk routed wire by layer (mm), from {args.def_path}: {wire}, total {sum(lengths.values()) / units / 1000:.2f}")


if __name__ == "__main__":
    main()
