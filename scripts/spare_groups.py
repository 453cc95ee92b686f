#!/usr/bin/env python3
# ==============================================================================
# spare_groups.py: centres of the spare-cell groups
# ==============================================================================
"""Place the spare-cell groups over a layout's standard cells.

Full groups go to the centres of a k-means clustering of the cells'
positions, with cells assigned by Manhattan distance and a fixed seed, so
that dense logic gets more groups. Fringe groups are then added until every
cell lies within the reach of a group: each goes to the mean position of
the cells beyond the reach that lie within the reach of the farthest one.
"""

import argparse
import sys

import numpy as np


def read_cells(path):
    points = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3:
                raise SystemExit(f"SPARE GROUPS FAILED: {path}:{number}: cannot read '{line.rstrip()}'")
            points.append((float(fields[1]), float(fields[2])))
    if not points:
        raise SystemExit(f"SPARE GROUPS FAILED: {path}: no cells")
    return np.array(points)


def nearest(points, centres):
    distance = np.zeros((len(points), len(centres)))
    for index, centre in enumerate(centres):
        distance[:, index] = np.abs(points - centre).sum(axis=1)
    return distance.min(axis=1), distance.argmin(axis=1)


def full_groups(points, count, seed, iterations):
    generator = np.random.default_rng(seed)
    centres = [points[generator.integers(len(points))]]
    for _ in range(1, count):
        reach, _ = nearest(points, np.array(centres))
        weight = reach ** 2
        centres.append(points[generator.choice(len(points), p=weight / weight.sum())])
    centres = np.array(centres)
    for _ in range(iterations):
        _, owner = nearest(points, centres)
        moved = np.array([points[owner == index].mean(axis=0) if np.any(owner == index) else centres[index]
                          for index in range(count)])
        if np.allclose(moved, centres):
            break
        centres = moved
    return centres


def fringe_groups(points, centres, reach_um):
    fringe = []
    while True:
        reach, _ = nearest(points, np.vstack([centres] + fringe) if fringe else centres)
        if reach.max() <= reach_um:
            return fringe
        farthest = points[reach.argmax()]
        beyond = points[(reach > reach_um) & (np.abs(points - farthest).sum(axis=1) <= reach_um)]
        fringe.append(beyond.mean(axis=0)[None, :])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True, help="name, x and y (um) of each standard cell")
    parser.add_argument("--full", type=int, required=True, help="number of full groups")
    parser.add_argument("--reach", type=float, required=True, help="largest distance to a group, um")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--iterations", type=int, default=50)
    parser.add_argument("--out", required=True, help="group, kind, x and y (um) of each group")
    args = parser.parse_args()

    points = read_cells(args.cells)
    centres = full_groups(points, args.full, args.seed, args.iterations)
    fringe = fringe_groups(points, centres, args.reach)
    everything = np.vstack([centres] + fringe)
    reach, owner = nearest(points, everything)

    with open(args.out, "w") as handle:
        for index, (x, y) in enumerate(everything):
            kind = "full" if index < len(centres) else "fringe"
            handle.write(f"{index:02d} {kind} {x:.3f} {y:.3f} {int(np.sum(owner == index))}\n")
    print(f"Spare groups: {len(centres)} full, {len(fringe)} fringe; every one of {len(points)} cells within "
          f"{reach.max():.1f} um of a group centre (mean {reach.mean():.1f} um)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
