#!/usr/bin/env python3
# ===========================================================================
# spare_cover.py: spare islands chosen for their reach
# ===========================================================================

import argparse
import json

import numpy as np


def sample_rows(rows, step, row_stride):
    points = []
    for index, (x0, y0, x1, y1) in enumerate(sorted(rows, key=lambda row: (row[1], row[0]))):
        if index % row_stride:
            continue
        y = (y0 + y1) / 2
        count = int((x1 - x0) // step) + 1
        points.extend((x0 + k * step, y) for k in range(count))
        points.append((x1, y))
    return np.array(points, dtype=float)


def row_bands(rows):
    """Rows of one x extent joined where they abut in y"""
    by_extent = {}
    for x0, y0, x1, y1 in rows:
        by_extent.setdefault((x0, x1), []).append((y0, y1))
    bands = []
    for (x0, x1), spans in by_extent.items():
        spans.sort()
        low, high = spans[0]
        for y0, y1 in spans[1:]:
            if y0 <= high + 1:
                high = max(high, y1)
            else:
                bands.append((x0, low, x1, high))
                low, high = y0, y1
        bands.append((x0, low, x1, high))
    return sorted(bands, key=lambda box: -(box[2] - box[0]) * (box[3] - box[1]))


def greedy(covers):
    uncovered = np.ones(covers.shape[1], dtype=bool)
    chosen = []
    while uncovered.any():
        best = int(np.argmax((covers & uncovered).sum(axis=1)))
        chosen.append(best)
        uncovered &= ~covers[best]
    return chosen


def sweep(covers, points, centres, bands, band_of):
    uncovered = np.ones(covers.shape[1], dtype=bool)
    chosen = []
    for index, (x0, y0, x1, y1) in enumerate(bands):
        axis = 0 if x1 - x0 >= y1 - y0 else 1
        depth = y1 - y0 if axis == 0 else x1 - x0
        while True:
            left = np.flatnonzero(uncovered & (band_of == index))
            if not len(left):
                break
            lead = points[left, axis].min()
            front = left[points[left, axis] <= lead + depth]
            candidates = np.flatnonzero(covers[:, front].all(axis=1))
            if not len(candidates):
                first = front[np.argmin(points[front, 1 - axis])]
                candidates = np.flatnonzero(covers[:, first])
            best = candidates[np.argmax(centres[candidates, axis])]
            chosen.append(best)
            uncovered &= ~covers[best]
    if uncovered.any():
        chosen += greedy(covers[:, uncovered])
    return chosen


def prune(chosen, covers):
    """Drops islands whose points the others reach, smallest first"""
    chosen = list(chosen)
    for island in sorted(chosen, key=lambda index: covers[index].sum()):
        others = [index for index in chosen if index != island]
        if others and covers[others].any(axis=0).all():
            chosen = others
    return chosen


def overlaps(box, other, gap):
    return (box[0] - gap < other[2] and other[0] - gap < box[2]
            and box[1] < other[3] and other[1] < box[3])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("plan", help="JSON from spares.tcl: rows, candidates, island size, reach")
    parser.add_argument("out", help="one island a line: kind x0 y0, in database units")
    args = parser.parse_args()

    plan = json.load(open(args.plan))
    dbu = plan["dbu"]
    width, height = plan["island_width"], plan["island_height"]
    gap = plan["gap"]
    reach = plan["reach_um"] * dbu
    margin = plan["margin_um"] * dbu

    points = sample_rows(plan["rows"], plan["sample_um"] * dbu, plan["row_stride"])
    origins = np.array(plan["candidates"], dtype=float)
    centres = origins + [width / 2, height / 2]

    # A cell of the island lies at most half its width from the centre, so
    # the centre must come within the reach less that margin.
    distance = (np.abs(centres[:, None, 0] - points[None, :, 0])
                + np.abs(centres[:, None, 1] - points[None, :, 1]))
    covers = distance <= reach - margin

    unreachable = ~covers.any(axis=0)
    if unreachable.any():
        x, y = points[np.argmax(unreachable)] / dbu
        raise SystemExit(f"spare_cover: no island site reaches the row point at {x:.1f} {y:.1f} um")

    # Each kind is covered twice, and the cover with fewer islands is kept:
    # greedy, where each island reaches the most points not yet reached, and
    # a sweep along each band of rows, where each island reaches the band's
    # leading points and stands as far along as it can. Greedy suits the
    # branch's rows between the SRAMs, and the sweep the top's long strips,
    # where greedy leaves gaps of less than an island's reach.
    bands = row_bands(plan["rows"])
    band_of = np.full(len(points), -1)
    for index, (x0, y0, x1, y1) in enumerate(bands):
        inside = (points[:, 0] >= x0) & (points[:, 0] <= x1) & (points[:, 1] >= y0) & (points[:, 1] <= y1)
        band_of[inside & (band_of < 0)] = index

    placed = []
    free = np.ones(len(origins), dtype=bool)
    for kind in plan["kinds"]:
        usable = covers & free[:, None]
        if not usable.any(axis=0).all():
            raise SystemExit(f"spare_cover: kind {kind} cannot reach every row point")
        options = [prune(greedy(usable), usable), prune(sweep(usable, points, centres, bands, band_of), usable)]
        chosen = min(options, key=len)
        for best in chosen:
            x0, y0 = origins[best]
            placed.append((kind, int(x0), int(y0)))
            box = (x0, y0, x0 + width, y0 + height)
            for index in np.flatnonzero(free):
                ox, oy = origins[index]
                if overlaps(box, (ox, oy, ox + width, oy + height), gap):
                    free[index] = False
        print(f"spare_cover: kind {kind}, {len(options[0])} islands by greedy and "
              f"{len(options[1])} by sweep, {len(chosen)} kept")

    with open(args.out, "w") as stream:
        for kind, x0, y0 in placed:
            stream.write(f"{kind} {x0} {y0}\n")
    print(f"spare_cover: {len(placed)} islands reach {len(points)} row points within "
          f"{plan['reach_um']:g} um less a margin of {plan['margin_um']:g} um")


if __name__ == "__main__":
    main()
