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


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def place_footprint(point, size, core, blocks, margin):
    # the footprint is centred on the site, or else set beside the block that
    # it hits, on the nearest side with room for it; a site with no room is
    # dropped
    width, height = size
    box = [point[0] - width / 2, point[1] - height / 2, point[0] + width / 2, point[1] + height / 2]
    for _ in range(4):
        inside_core = (core[0] + margin <= box[0] and box[2] <= core[2] - margin
                       and core[1] + margin <= box[1] and box[3] <= core[3] - margin)
        hit = next((block for block in blocks if overlaps(box, block)), None)
        if hit is None and inside_core:
            return box
        if hit is None:
            hit = [core[2], core[3], core[0], core[1]]
        moves = [(hit[0] - margin - box[2], 0), (hit[2] + margin - box[0], 0),
                 (0, hit[1] - margin - box[3]), (0, hit[3] + margin - box[1])]
        candidates = []
        for dx, dy in moves:
            moved = [box[0] + dx, box[1] + dy, box[2] + dx, box[3] + dy]
            if (core[0] + margin <= moved[0] and moved[2] <= core[2] - margin
                    and core[1] + margin <= moved[1] and moved[3] <= core[3] - margin):
                candidates.append((abs(dx) + abs(dy), moved))
        if not candidates:
            return None
        free = [candidate for candidate in candidates if not any(overlaps(candidate[1], block) for block in blocks)]
        box = min(free or candidates)[1]
    return None


def project(point, blocks):
    for _ in range(3):
        hit = next((block for block in blocks if inside(point, block)), None)
        if hit is None:
            return point
        sides = [(hit[0], point[1]), (hit[2], point[1]), (point[0], hit[1]), (point[0], hit[3])]
        point = min(sides, key=lambda side: math.dist(side, point))
    return point


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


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
    parser.add_argument("--cover", type=float, default=125.0)
    parser.add_argument("--size", type=float, nargs=2, required=True)
    parser.add_argument("--dense-size", type=float, nargs=2, required=True)
    args = parser.parse_args()

    data = json.load(open(args.input))
    core = data["core"]
    blocks = data["blocks"]
    # global placement can leave cells over a block, and legalisation moves
    # them out to its nearest side
    flops = [project(tuple(flop), blocks) for flop in data["flops"]]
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
                box = place_footprint(point, args.size, core, blocks, args.margin)
                if box is None or flop_buckets.nearest(centre(box), args.reach) > args.reach:
                    continue
                # sites that two grid points were moved onto are kept once
                if any(math.dist(centre(box), centre(other)) < args.pitch / 2 for other in sites):
                    continue
                sites.append(box)
            worst = farthest(flops, [centre(box) for box in sites], args.reach)
            key = (round(worst, 1), len(sites))
            if best is None or key < best[0]:
                best = (key, sites, phase)

    (worst, count), sites, phase = best

    # the grid leaves gaps beside the blocks: a cluster is added at the
    # farthest flip-flop until every flip-flop is within the cover distance
    added = 0
    skipped = set()
    while True:
        buckets = Buckets([centre(box) for box in sites], args.reach / 2)
        distance, flop = max(((buckets.nearest(flop, 2 * args.reach), flop)
                              for flop in flops if flop not in skipped), default=(0.0, None))
        if flop is None or distance <= args.cover:
            break
        box = place_footprint(flop, args.size, core, blocks, args.margin)
        if box is None or math.dist(centre(box), flop) > args.cover:
            skipped.add(flop)
            continue
        sites.append(box)
        added += 1
    worst = farthest(flops, [centre(box) for box in sites], args.reach)
    dense = []
    for anchor in data.get("dense", []):
        box = place_footprint(tuple(anchor), args.dense_size, core, blocks + sites, args.margin)
        if box:
            dense.append(box)

    print(f"# pitch {args.pitch} phase {phase[0]:.1f} {phase[1]:.1f} clusters {count} added {added} "
          f"dense {len(dense)} farthest flop {worst:.1f}", file=sys.stderr)
    for index, box in enumerate(sites + dense):
        print(index, f"{box[0]:.3f}", f"{box[1]:.3f}", 1 if index >= len(sites) else 0, f"{box[2] - box[0]:.3f}")


if __name__ == "__main__":
    main()
