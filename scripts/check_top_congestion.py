#!/usr/bin/env python3
import argparse
import json
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "tools"))
import route_log


def regions(plan):
    """Horizontal bands of the strip, south to north, from the floorplan report."""
    width, height = plan["outline_um"]
    lane_top = plan["lanes"][0]["y"] + plan["lane_outline_um"][1]
    south_row = min(bank["y"] for bank in plan["banks"])
    north_row = max(bank["y"] for bank in plan["banks"])
    bank_width, bank_height = plan["bank_outline_um"]
    bands = [
        ("south band", 0.0, plan["lanes"][0]["y"]),
        ("lanes", plan["lanes"][0]["y"], lane_top),
        ("receive channel", lane_top, south_row),
        ("south bank row", south_row, south_row + bank_height),
        ("crossbar channel", south_row + bank_height, north_row),
        ("north bank row", north_row, height),
    ]
    row_left = min(bank["x"] for bank in plan["banks"])
    row_right = max(bank["x"] for bank in plan["banks"]) + bank_width
    return bands, row_left, row_right


def region_of(x, y, bands, row_left, row_right):
    for name, low, high in bands:
        if low <= y < high:
            if name in ("south bank row", "north bank row", "crossbar channel"):
                if x < row_left:
                    return f"{name}, west end"
                if x >= row_right:
                    return f"{name}, east end"
            return name
    return "outside"


def unit(net):
    net = net.replace("\\", "")
    return net.split(".")[0] if "." in net else "(unnamed)"


def main():
    parser = argparse.ArgumentParser(description="Global-route overflow of the top by floorplan region and by unit.")
    parser.add_argument("--report", required=True, help="congestion report of the global router")
    parser.add_argument("--log", required=True, help="global route log, for the final overflow")
    parser.add_argument("--floorplan", required=True, help="floorplan.json from flow/floorplan_top.py")
    parser.add_argument("--max-overflow", type=int, default=0, help="tracks over the reserves allowed")
    parser.add_argument("--max-short-edges", type=int, default=0, help="gcell edges short of tracks allowed")
    parser.add_argument("--max-full-pct", type=float, default=0.0, help="share of the die above capacity allowed")
    args = parser.parse_args()

    plan = json.loads(Path(args.floorplan).read_text())
    bands, row_left, row_right = regions(plan)

    log = Path(args.log).read_text()
    totals = route_log.TOTAL_ROW.findall(log)
    if not totals:
        sys.exit(f"check_top_congestion: no final congestion table in {args.log}")
    overflow = int(totals[-1][5])
    tightest = route_log.TIGHTEST.findall(log)
    # the final state, not the last of the router's iterations, which may
    # still have edges without a free track that its last pass clears
    final = route_log.OVERFLOW.findall(log)
    full = route_log.FULL_SHARE.findall(log)
    if not final or not full:
        sys.exit(f"check_top_congestion: no final overflow line or share above capacity in {args.log}")
    if route_log.NO_SHORT_EDGES.search(final[-1]):
        short_edges = 0
    else:
        short = route_log.SHORT_EDGES.search(final[-1])
        if not short:
            sys.exit(f"check_top_congestion: unparsed final overflow line: {final[-1]}")
        short_edges = int(short.group(1))
    full_pct = float(full[-1])

    # the routes after the repairs: their overflow line replaces the first route's table
    repaired = route_log.OVERFLOW_TRACKS.search(final[-1])
    if repaired:
        overflow = int(repaired.group(1))
    elif route_log.OVERFLOW_EXCEEDS.search(final[-1]):
        sys.exit(f"check_top_congestion: unparsed final overflow line: {final[-1]}")

    cells = defaultdict(lambda: [0, 0, Counter()])
    if overflow and not Path(args.report).exists():
        sys.exit(f"check_top_congestion: {overflow} tracks of overflow and no report {args.report}")
    text = Path(args.report).read_text() if Path(args.report).exists() else ""
    entries = list(route_log.ENTRY.finditer(text))
    if len(entries) != text.count(route_log.ENTRY_START):
        sys.exit(f"check_top_congestion: {text.count(route_log.ENTRY_START) - len(entries)} unparsed entries in {args.report}")
    for entry in entries:
        direction, sources, capacity, usage, excess = entry.group(1), entry.group(2), *map(int, entry.group(3, 4, 5))
        x = (float(entry.group(6)) + float(entry.group(8))) / 2
        y = (float(entry.group(7)) + float(entry.group(9))) / 2
        name = region_of(x, y, bands, row_left, row_right)
        cells[name][0] += 1
        cells[name][1] += excess
        cells[name][2].update(unit(net) for net in route_log.entry_nets(sources))

    print(f"overflow: {overflow} tracks (limit {args.max_overflow}), {short_edges} edges short of tracks "
          f"(limit {args.max_short_edges}), {full_pct}% of the die above capacity (limit {args.max_full_pct}%)")
    for line in tightest:
        print(f"tightest: {line}")
    print(f"{'region':32s} {'gcells':>7s} {'tracks':>7s}  units on the overflowing edges")
    for name, (count, excess, units) in sorted(cells.items(), key=lambda item: -item[1][1]):
        top = ", ".join(f"{u} {n}" for u, n in units.most_common(4))
        print(f"{name:32s} {count:7d} {excess:7d}  {top}")
    failures = []
    if overflow > args.max_overflow:
        failures.append(f"{overflow} tracks of overflow, limit {args.max_overflow}")
    if short_edges > args.max_short_edges:
        failures.append(f"{short_edges} edges short of tracks, limit {args.max_short_edges}")
    if full_pct > args.max_full_pct:
        failures.append(f"{full_pct}% of the die above capacity, limit {args.max_full_pct}%")
    if failures:
        sys.exit("check_top_congestion: " + "; ".join(failures))


if __name__ == "__main__":
    main()
