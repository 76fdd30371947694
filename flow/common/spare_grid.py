#!/usr/bin/env python3
import argparse
import json
import math
import sys


def lattice(pitch, core, phase_x, phase_y):
    row_pitch = pitch * math.sqrt(3) / 2
    points = []
    row = 0
    y = core[1] + phase_y
    while y < core[3]:
        x = core[0] + phase_x + (pitch / 2 if row % 2 else 0)
        while x < core[2]:
            points.append((x, y))
            x += pitch
        y += row_pitch
        row += 1
    return points


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def snap(point, core, blocks, margin):
    # a site inside a block moves to the nearest side of it, twice at most,
    # since a side can fall into a neighbouring block
    for _ in range(3):
        hit = next((box for box in blocks if inside(point, box)), None)
        if hit is None:
            return point
        sides = [(hit[0] - margin, point[1]), (hit[2] + margin, point[1]),
                 (point[0], hit[1] - margin), (point[0], hit[3] + margin)]
        sides = [side for side in sides
                 if core[0] + margin <= side[0] <= core[2] - margin
                 and core[1] + margin <= side[1] <= core[3] - margin]
        if not sides:
            return None
        free = [side for side in sides if not any(inside(side, box) for box in blocks)]
        point = min(free or sides, key=lambda side: math.dist(side, point))
    return None


class Buckets:
    def __init__(self, points, size):
        self.size = size
        self.cells = {}
        for point in points:
            key = (int(point[0] // size), int(point[1] // size))
            self.cells.setdefault(key, []).append(point)

    def nearest(self, point, reach):
        best = math.inf
        span = int(reach // self.size) + 1
        cx, cy = int(point[0] // self.size), int(point[1] // self.size)
        for dx in range(-span, span + 1):
            for dy in range(-span, span + 1):
                for other in self.cells.get((cx + dx, cy + dy), ()):
                    best = min(best, math.dist(point, other))
        return best


def farthest(flops, sites, reach):
    buckets = Buckets(sites, reach / 2)
    worst = 0.0
    for flop in flops:
        distance = buckets.nearest(flop, 2 * reach)
        worst = max(worst, distance)
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("--pitch", type=float, required=True)
    parser.add_argument("--reach", type=float, default=150.0)
    parser.add_argument("--margin", type=float, default=12.0)
    parser.add_argument("--phases", type=int, default=4)
    args = parser.parse_args()

    data = json.load(open(args.input))
    core = data["core"]
    blocks = data["blocks"]
    # global placement can leave cells over a block, and legalisation moves them out
    flops = [tuple(flop) for flop in data["flops"] if not any(inside(flop, box) for box in blocks)]
    if not flops:
        sys.exit("no flip-flops to cover")

    # every phase of the grid is tried, and the one that leaves the nearest
    # farthest flop wins; fewer clusters break a tie
    flop_buckets = Buckets(flops, args.reach)
    best = None
    for i in range(args.phases):
        for j in range(args.phases):
            phase = (args.pitch * i / args.phases, args.pitch * math.sqrt(3) / 2 * j / args.phases)
            sites = []
            for point in lattice(args.pitch, core, *phase):
                site = snap(point, core, blocks, args.margin)
                if site and flop_buckets.nearest(site, args.reach) <= args.reach:
                    sites.append(site)
            worst = farthest(flops, sites, args.reach)
            key = (round(worst, 1), len(sites))
            if best is None or key < best[0]:
                best = (key, sites, phase)

    (worst, count), sites, phase = best
    dense = []
    for anchor in data.get("dense", []):
        site = snap(tuple(anchor), core, blocks, args.margin)
        if site:
            dense.append(site)

    print(f"# pitch {args.pitch} phase {phase[0]:.1f} {phase[1]:.1f} clusters {count} "
          f"dense {len(dense)} farthest flop {worst:.1f}", file=sys.stderr)
    for index, site in enumerate(sites + dense):
        print(index, f"{site[0]:.3f}", f"{site[1]:.3f}", 1 if index >= len(sites) else 0)


if __name__ == "__main__":
    main()
