#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import defaultdict

ORIENTATIONS = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK"}
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            kind = re.search(r"CLASS\s+(\w+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "")
    return sizes


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS)\s+\d+\s*;(.*?)^END\s+\1", text, re.S | re.M):
        found[match.group(1)] = match.group(2)
    return found


def statements(body):
    return [part.strip() for part in re.split(r";\s*\n", body) if part.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(\S+)\s+(\S+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\S+)\s+(\S+)", text, re.M):
        x, y, count, _, step, _ = match.groups()
        rows.append((float(x) / units, float(y) / units, (float(x) + int(count) * float(step)) / units))
    parts = sections(text)

    components = {}
    for item in statements(parts.get("COMPONENTS", "")):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", item, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components[unescape(name)] = (master, float(x) / units, float(y) / units, orient)
        else:
            name, master = item.split()[1:3]
            components[unescape(name)] = (master, None, None, None)

    pins = {}
    for item in statements(parts.get("PINS", "")):
        name = unescape(item.split()[1])
        use = re.search(r"\+\s+USE\s+(\w+)", item)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", item)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)", item)
        net = re.search(r"\+\s+NET\s+(\S+)", item)
        pins[name] = {
            "use": use.group(1) if use else "SIGNAL",
            "layers": layers,
            "at": (float(place.group(1)) / units, float(place.group(2)) / units) if place else None,
            "net": unescape(net.group(1)) if net else None,
        }

    nets = {}
    for item in statements(parts.get("NETS", "")):
        name = unescape(item.split()[1])
        nets[name] = [(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0])]
        nets[name + "\0layers"] = re.findall(r"(?:ROUTED|NEW)\s+(\S+)", item)

    special_layers = set()
    for item in statements(parts.get("SPECIALNETS", "")):
        special_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", item))

    return die, rows, components, pins, nets, special_layers


def trace_chain(start_net, net_loads, pin_net, components, port_net_of_out):
    chain = []
    net = start_net
    visited = set()
    while True:
        if net == port_net_of_out:
            return chain, True
        frontier = [net]
        found = None
        while frontier and found is None:
            current = frontier.pop()
            if current in visited:
                continue
            visited.add(current)
            if current == port_net_of_out:
                return chain, True
            for component, pin in net_loads.get(current, []):
                if component == "PIN":
                    continue
                master = components[component][0]
                if pin == "SCD" and master.startswith("sg13g2_sdf"):
                    found = component
                    break
                if re.match(r"sg13g2_(buf|inv|dlygate)", master) and pin == "A":
                    for out_pin in ("X", "Y"):
                        if (component, out_pin) in pin_net:
                            frontier.append(pin_net[(component, out_pin)])
        if found is None:
            return chain, False
        chain.append(found)
        if (found, "Q") not in pin_net:
            return chain, False
        net = pin_net[(found, "Q")]


def main():
    parser = argparse.ArgumentParser(description="Holds a placed partition to its floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--tolerance", type=float, default=0.04)
    parser.add_argument("--keepout", type=float, required=True)
    parser.add_argument("--south", action="append", default=[], help="pin patterns on the south edge; all others north")
    parser.add_argument("--macro", action="append", default=[], help="MASTER:CORNER:ORIENTATION")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--max-layer", required=True)
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--max-fanout", type=int, default=8)
    parser.add_argument("--spare-flops", default="spare_c*_flop_*", help="name pattern of the spare flops, kept off the chains")
    args = parser.parse_args()

    failures = []
    sizes = read_lef(args.lef)
    die, rows, components, pins, nets, special_layers = read_def(args.def_file)
    if not components or not rows:
        sys.exit(f"check_floorplan.py: no components or rows in {args.def_file}")
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + 3.78)

    # utilization: cells and macros over the core
    cell_area = 0.0
    macro_boxes = {}
    for name, (master, x, y, orient) in components.items():
        if master not in sizes:
            failures.append(f"no LEF size for {master}")
            continue
        width, height, kind = sizes[master]
        if x is None:
            failures.append(f"{name} is not placed")
            continue
        if kind == "BLOCK":
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macro_boxes[name] = (master, orient, (x, y, x + width, y + height))
        cell_area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = cell_area / core_area
    print(f"utilization {utilization:.3f} of a {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um core (target {args.utilization:.2f})")
    if not args.utilization <= utilization <= args.utilization + args.tolerance:
        failures.append(f"utilization {utilization:.3f} is outside {args.utilization} to {args.utilization + args.tolerance:.2f}")

    # macros: orientation and corner, keep-outs free of cells
    for spec in args.macro:
        master, corner, orientation = spec.split(":")
        placed = [(name, box) for name, box in macro_boxes.items() if box[0] == master]
        if len(placed) != 1:
            failures.append(f"{len(placed)} instances of {master}, expected one")
            continue
        name, (_, orient, box) = placed[0]
        if orient != ORIENTATIONS[orientation]:
            failures.append(f"{name} is placed {orient}, expected {ORIENTATIONS[orientation]} ({orientation})")
        vertical, horizontal = corner.split("-")
        near_x = box[0] - core[0] if horizontal == "west" else core[2] - box[2]
        near_y = box[1] - core[1] if vertical == "south" else core[3] - box[3]
        if near_x > args.keepout or near_y > args.keepout:
            failures.append(f"{name} is not at the {corner} corner of the core")
        print(f"macro {name} {master} {orient} at {box[0]:.2f} {box[1]:.2f}")
    for name, (master, orient, box) in macro_boxes.items():
        if orient not in ("N", "FS"):
            failures.append(f"{name} is placed {orient}; memories are only R0 or MX")
    intruders = 0
    for name, (master, x, y, orient) in components.items():
        if name in macro_boxes or master not in sizes or x is None:
            continue
        width, height, _ = sizes[master]
        for _, _, box in macro_boxes.values():
            if x < box[2] + args.keepout and x + width > box[0] - args.keepout and y < box[3] + args.keepout and y + height > box[1] - args.keepout:
                intruders += 1
    print(f"cells inside the {args.keepout} um keep-outs: {intruders}")
    if intruders:
        failures.append(f"{intruders} cells lie inside the memories' keep-outs")

    # pin sides and layers
    sides = defaultdict(int)
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            if set(pin["layers"]) != {args.supply_layer}:
                failures.append(f"supply pin {name} is on {sorted(set(pin['layers']))}, not {args.supply_layer}")
            continue
        if pin["at"] is None:
            failures.append(f"pin {name} is not placed")
            continue
        x, y = pin["at"]
        side = "south" if abs(y - die[1]) < 1.0 else "north" if abs(y - die[3]) < 1.0 else "west" if abs(x - die[0]) < 1.0 else "east"
        wanted = "south" if any(fnmatch.fnmatch(name, pattern) for pattern in args.south) else "north"
        sides[side] += 1
        if side != wanted:
            failures.append(f"pin {name} is on the {side} edge, expected {wanted}")
        for layer in pin["layers"]:
            if LAYERS.index(layer) > LAYERS.index(args.max_layer):
                failures.append(f"pin {name} is on {layer}, above {args.max_layer}")
    print("signal pins by edge: " + ", ".join(f"{side} {count}" for side, count in sorted(sides.items())))

    # routing layers: signals up to the top signal layer, supplies up to the supply layer
    for layer in special_layers:
        if LAYERS.index(layer) > LAYERS.index(args.supply_layer):
            failures.append(f"supply wires on {layer}, above {args.supply_layer}")
    signal_layers = set()
    for key, value in nets.items():
        if key.endswith("\0layers"):
            signal_layers.update(value)
    for layer in signal_layers:
        if LAYERS.index(layer) > LAYERS.index(args.max_layer):
            failures.append(f"signal wires on {layer}, above {args.max_layer}")
    print(f"supply layers {sorted(special_layers, key=LAYERS.index)}, signal layers {sorted(signal_layers, key=LAYERS.index) or 'none routed yet'}")

    # scan chains from scan_in[k] to scan_out[k]
    net_loads = {}
    pin_net = {}
    for net, members in nets.items():
        if net.endswith("\0layers"):
            continue
        net_loads[net] = members
        for component, pin in members:
            pin_net[(component, pin)] = net
    scan_flops = {name for name, value in components.items() if value[0].startswith("sg13g2_sdf")}
    spare_flops = {name for name in scan_flops if fnmatch.fnmatchcase(name, args.spare_flops)}
    scan_flops -= spare_flops
    on_chains = defaultdict(int)
    lengths = []
    for index in range(args.chains):
        scan_in = pins.get(f"scan_in[{index}]", {}).get("net")
        scan_out = pins.get(f"scan_out[{index}]", {}).get("net")
        if scan_in is None or scan_out is None:
            failures.append(f"chain {index} has no scan_in or scan_out port net")
            continue
        chain, closed = trace_chain(scan_in, net_loads, pin_net, components, scan_out)
        if not closed:
            failures.append(f"chain {index} breaks after {len(chain)} flops")
        for flop in chain:
            on_chains[flop] += 1
            if ".meta" in flop:
                failures.append(f"chain {index} holds the synchronizer first stage {flop}")
        lengths.append(len(chain))
    extra = [name for name in pins if re.fullmatch(r"scan_in\[(\d+)\]", name) and int(name[8:-1]) >= args.chains]
    if extra:
        failures.append(f"{len(extra)} scan inputs beyond the {args.chains} chains")
    missing = scan_flops - set(on_chains)
    doubled = [name for name, count in on_chains.items() if count > 1]
    stitched = sorted(spare_flops & set(on_chains))
    if missing:
        failures.append(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    if stitched:
        failures.append(f"{len(stitched)} spare flops are on a chain, such as {stitched[0]}")
    if doubled:
        failures.append(f"{len(doubled)} flops are on two chains")
    if lengths and max(lengths) - min(lengths) > 1:
        failures.append(f"chains are unbalanced: {lengths}")
    print(f"scan chains {len(lengths)}: lengths {lengths}, {len(scan_flops)} scan flops, "
          f"{len(spare_flops) - len(stitched)} spare flops outside the chains")

    # scan enable through its buffer tree, no net over the fanout limit
    pending = [pins.get("scan_en", {}).get("net")]
    tree_nets = 0
    enables = 0
    widest = 0
    while pending:
        net = pending.pop()
        loads = [(component, pin) for component, pin in net_loads.get(net, []) if component != "PIN" and pin not in OUTPUTS]
        tree_nets += 1
        widest = max(widest, len(loads))
        for component, pin in loads:
            if re.match(r"sg13g2_buf", components[component][0]) and pin == "A":
                pending.append(pin_net[(component, "X")])
            elif pin in ("SCE", "SE"):
                enables += 1
    print(f"scan_en tree: {tree_nets} nets, widest {widest} loads, {enables} scan enables reached")
    if widest > args.max_fanout:
        failures.append(f"a net of the scan_en tree drives {widest} pins, over {args.max_fanout}")
    if enables < len(scan_flops):
        failures.append(f"scan_en reaches {enables} of {len(scan_flops)} scan flops")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(f"check_floorplan.py: {len(failures)} failures")
    print("floorplan and scan checks passed")


if __name__ == "__main__":
    main()
