"""Places the islands of spare cells on a globally placed layout.

The layout stage writes the rows, the places that no island may take, and the centre of every
logic cell. Islands are first placed for coverage: the fewest islands, up to a ceiling, whose
largest Manhattan distance to any logic cell is within the reach, found by farthest-point
seeding and then moving each island to the place that best serves its own cells. Each region
then gets at least one island for every so many of its logic cells, the new island going where
the region's cells lie farthest from any island. Each island finally takes the free place near
its point that the fewest logic cells cover, so that the legalizer moves little.
"""

import argparse
import math
import sys

import numpy as np


def fail(message):
    print(f"SPARE PLAN FAILED: {message}")
    sys.exit(1)


def read_table(path, columns):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != columns:
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
            rows.append(fields)
    return rows


def manhattan(points, centre):
    return np.abs(points[:, 0] - centre[0]) + np.abs(points[:, 1] - centre[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rows", required=True, help="row segments: y x_min x_max height, in database units")
    parser.add_argument("--blocked", required=True,
                        help="boxes no island may overlap: x0 y0 x1 y1, and 1 where no logic cell stays either")
    parser.add_argument("--cells", required=True, help="logic cell centres: x y")
    parser.add_argument("--regions", required=True, help="regions: name x0 y0 x1 y1, in microns")
    parser.add_argument("--dbu", type=int, required=True)
    parser.add_argument("--site", type=int, required=True, help="site width, database units")
    parser.add_argument("--width", type=float, required=True, help="island width, microns")
    parser.add_argument("--island-rows", type=int, default=2)
    parser.add_argument("--reach", type=float, required=True, help="aim for the largest distance, microns")
    parser.add_argument("--min-islands", type=int, default=8)
    parser.add_argument("--max-islands", type=int, required=True)
    parser.add_argument("--cells-per-island", type=int, required=True)
    parser.add_argument("--step", type=float, default=9.6, help="step of the candidate places, microns")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    dbu = arguments.dbu

    rows = [tuple(int(value) for value in fields) for fields in read_table(arguments.rows, 4)]
    blocked = [tuple(int(value) for value in fields) for fields in read_table(arguments.blocked, 5)]
    cells = np.array([[float(value) / dbu for value in fields] for fields in read_table(arguments.cells, 2)])
    regions = [(fields[0], *[float(value) for value in fields[1:]]) for fields in read_table(arguments.regions, 5)]
    if len(cells) == 0:
        fail("no logic cells")
    if not rows:
        fail("no rows")

    # candidate places: the lower left corners of islands that lie on island_rows rows stacked
    # without a break, on the site grid, clear of every blocked box
    width = round(arguments.width * dbu / arguments.site) * arguments.site
    segments = {}
    for y, x_min, x_max, height in rows:
        segments.setdefault(y, []).append((x_min, x_max, height))
    step = max(1, round(arguments.step * dbu / arguments.site)) * arguments.site
    places = []
    for y in sorted(segments):
        for x_min, x_max, height in segments[y]:
            top = y + height * arguments.island_rows
            for x in range(x_min, x_max - width + 1, step):
                covered = True
                level = y
                for _ in range(arguments.island_rows):
                    if not any(a <= x and x + width <= b for a, b, _ in segments.get(level, ())):
                        covered = False
                        break
                    level += height
                if not covered:
                    continue
                if any(x < x1 and x + width > x0 and y < y1 and top > y0 for x0, y0, x1, y1, _ in blocked):
                    continue
                places.append((x, y, top))
    if not places:
        fail("no place is free for an island")
    corners = np.array([(x, y) for x, y, _ in places], dtype=float) / dbu
    tops = np.array([top for _, _, top in places], dtype=float) / dbu
    centres = np.column_stack([corners[:, 0] + width / dbu / 2, (corners[:, 1] + tops) / 2])

    # Cells that global placement left over a macro or a blocked box are moved out by legalization
    # and are not counted where they lie now.
    inside = np.zeros(len(cells), dtype=bool)
    for x0, y0, x1, y1, whole in blocked:
        if not whole:
            continue
        inside |= ((cells[:, 0] > x0 / dbu) & (cells[:, 0] < x1 / dbu) & (cells[:, 1] > y0 / dbu) & (cells[:, 1] < y1 / dbu))
    print(f"spare plan: {len(cells)} logic cells, {int(inside.sum())} of them over a macro or a blocked box")
    cells = cells[~inside]

    # logic cells in bins of 4 um, weighted by their count
    keys, counts = np.unique(np.floor(cells / 4.0).astype(int), axis=0, return_counts=True)
    points = keys * 4.0 + 2.0

    def nearest_place(point, pool=None):
        pool = np.arange(len(centres)) if pool is None else pool
        return pool[np.argmin(manhattan(centres[pool], point))]

    def cover(count):
        chosen = [nearest_place(np.average(points, axis=0, weights=counts))]
        distance = manhattan(points, centres[chosen[0]])
        while len(chosen) < count:
            chosen.append(nearest_place(points[np.argmax(distance)]))
            distance = np.minimum(distance, manhattan(points, centres[chosen[-1]]))
        for _ in range(40):
            table = np.stack([manhattan(points, centres[index]) for index in chosen])
            owner = np.argmin(table, axis=0)
            moved = 0
            for slot, index in enumerate(chosen):
                own = points[owner == slot]
                if len(own) == 0:
                    continue
                near = np.where(manhattan(centres, centres[index]) < arguments.reach)[0]
                worst = np.array([manhattan(own, centres[other]).max() for other in near])
                best = near[np.argmin(worst)]
                if worst.min() < manhattan(own, centres[index]).max() - 1e-6:
                    chosen[slot] = best
                    moved += 1
            if not moved:
                break
        table = np.stack([manhattan(points, centres[index]) for index in chosen])
        return chosen, float(table.min(axis=0).max())

    # the fewest islands that reach every cell, by bisection on the count
    low, high = arguments.min_islands, arguments.max_islands
    best = cover(high)
    if best[1] <= arguments.reach:
        while low < high:
            middle = (low + high) // 2
            trial = cover(middle)
            if trial[1] <= arguments.reach:
                high = middle
                best = trial
            else:
                low = middle + 1
    chosen, reach = best
    print(f"spare plan: {len(chosen)} islands for coverage, largest distance {reach:.1f} um "
          f"(aim {arguments.reach:.0f} um, at most {arguments.max_islands} islands)")

    def region_of(point):
        for name, x0, y0, x1, y1 in regions:
            if x0 <= point[0] <= x1 and y0 <= point[1] <= y1:
                return name
        return ""

    cell_regions = np.array([region_of(point) for point in points])
    place_regions = np.array([region_of(point) for point in centres])
    added = []
    for name, *_ in regions:
        inside = cell_regions == name
        weight = int(counts[inside].sum())
        wanted = math.ceil(weight / arguments.cells_per_island)
        pool = np.where(place_regions == name)[0]
        if weight and len(pool) == 0:
            fail(f"region {name} holds {weight} logic cells and no free place for an island")
        while sum(place_regions[index] == name for index in chosen) < wanted:
            distance = np.min(np.stack([manhattan(points[inside], centres[index]) for index in chosen]), axis=0)
            index = nearest_place(points[inside][np.argmax(distance)], pool)
            if index in chosen:
                break
            chosen.append(index)
            added.append(name)
        islands = sum(place_regions[index] == name for index in chosen)
        print(f"spare plan: region {name}: {weight} logic cells, {islands} islands (at least {wanted})")
    if added:
        print(f"spare plan: {len(added)} islands added by region: {' '.join(added)}")

    # each island moves, within 10 um, to the place with the fewest logic cells under it
    final = []
    taken = []
    for index in chosen:
        near = np.where(manhattan(centres, centres[index]) <= 10.0)[0]
        scores = []
        for other in near:
            x, y = corners[other]
            under = ((cells[:, 0] >= x) & (cells[:, 0] <= x + width / dbu) &
                     (cells[:, 1] >= y) & (cells[:, 1] <= tops[other])).sum()
            clash = any(abs(x - tx) * dbu < width + 10 * dbu and abs(y - ty) * dbu < (tops[other] - y) * dbu + 10 * dbu
                        for tx, ty in taken)
            scores.append((clash, under, manhattan(centres[other:other + 1], centres[index])[0], other))
        clash, _, _, pick = min(scores)
        if clash:
            fail(f"islands overlap near ({corners[index][0]:.1f}, {corners[index][1]:.1f}) um")
        final.append(pick)
        taken.append(tuple(corners[pick]))

    table = np.stack([manhattan(points, centres[index]) for index in final])
    print(f"spare plan: {len(final)} islands, largest distance from a logic cell to an island centre "
          f"{table.min(axis=0).max():.1f} um")
    order = sorted(final, key=lambda index: (round(corners[index][1], 3), corners[index][0]))
    with open(arguments.out, "w") as handle:
        for number, index in enumerate(order):
            x, y = places[index][:2]
            handle.write(f"{number} {region_of(centres[index]) or 'other'} {x} {y}\n")


if __name__ == "__main__":
    main()
