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

    # Greedy cover, kind by kind: each island goes where it reaches the most
    # row points that no island of its kind reaches yet.
    placed = []
    free = np.ones(len(origins), dtype=bool)
    for kind in plan["kinds"]:
        uncovered = np.ones(len(points), dtype=bool)
        while uncovered.any():
            gain = (covers & uncovered).sum(axis=1)
            gain[~free] = -1
            best = int(np.argmax(gain))
            if gain[best] <= 0:
                raise SystemExit(f"spare_cover: kind {kind} cannot reach every row point")
            x0, y0 = origins[best]
            placed.append((kind, int(x0), int(y0)))
            uncovered &= ~covers[best]
            box = (x0, y0, x0 + width, y0 + height)
            for index in np.flatnonzero(free):
                ox, oy = origins[index]
                if overlaps(box, (ox, oy, ox + width, oy + height), gap):
                    free[index] = False

    with open(args.out, "w") as stream:
        for kind, x0, y0 in placed:
            stream.write(f"{kind} {x0} {y0}\n")
    print(f"spare_cover: {len(placed)} islands reach {len(points)} row points within "
          f"{plan['reach_um']:g} um less a margin of {plan['margin_um']:g} um")


if __name__ == "__main__":
    main()
