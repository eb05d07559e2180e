#!/usr/bin/env python3
"""Places the spare cell groups' centres so that every part of every row lies
within reach (x plus y) of one, with as few groups as a greedy cover finds.

Input: a file of rows, one "x0 x1 y height" line each, in um. The rows are cut
into bins of --bin um; a bin that a row touches must be covered, and is covered
by a centre when the distance between the bins' centres plus one bin (the
farthest a point of the bin lies from its centre, x plus y) is within --reach.
Diamonds of one radius tile the plane on a staggered grid (points one radius
apart in y and two in x, every other line shifted by one). For each shift of
that grid, in steps of --shift, the grid points whose diamond holds a row bin
are moved to the nearest row bin, and any bins then left open are covered
greedily, a centre at a time on the row bin that covers the most open bins.
The shift that needs the fewest centres wins (the first one on a tie). Prints
one "x y" line a centre, in um.
"""

import argparse
import sys

import numpy as np


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("rows")
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--bin", type=float, default=5.0)
    parser.add_argument("--shift", type=float, default=20.0, help="step of the grid's shifts, um")
    args = parser.parse_args()

    rows = []
    for line in open(args.rows):
        words = line.split()
        if words:
            if len(words) != 4:
                sys.exit(f"spare_points: cannot read the row line '{line.strip()}'")
            rows.append(tuple(float(word) for word in words))
    if not rows:
        sys.exit("spare_points: no rows")

    size = args.bin
    x_min = min(row[0] for row in rows)
    y_min = min(row[2] for row in rows)
    x_max = max(row[1] for row in rows)
    y_max = max(row[2] + row[3] for row in rows)
    nx = int(np.ceil((x_max - x_min) / size))
    ny = int(np.ceil((y_max - y_min) / size))
    need = np.zeros((ny, nx), dtype=bool)
    for x0, x1, y, height in rows:
        i0 = int((x0 - x_min) // size)
        i1 = int(np.ceil((x1 - x_min) / size))
        j0 = int((y - y_min) // size)
        j1 = int(np.ceil((y + height - y_min) / size))
        need[j0:j1, i0:i1] = True

    radius = int((args.reach - size) // size)
    if radius < 1:
        sys.exit("spare_points: the reach is under two bins")
    offsets = np.arange(-radius, radius + 1)
    kernel = (np.abs(offsets)[:, None] + np.abs(offsets)[None, :] <= radius).astype(float)

    # counts of open bins round every bin, by a convolution over a padded plane
    shape = (ny + 2 * radius + 1, nx + 2 * radius + 1)
    kernel_spectrum = np.fft.rfft2(kernel, shape)
    jj, ii = np.ogrid[0:ny, 0:nx]
    need_j, need_i = np.nonzero(need)

    def cover_counts(open_bins):
        full = np.fft.irfft2(np.fft.rfft2(open_bins.astype(float), shape) * kernel_spectrum, shape)
        return np.rint(full[radius:radius + ny, radius:radius + nx]).astype(int)

    # the diamond as a window mask, and a way to clear it round a centre
    def window(j, i):
        j0, j1 = max(0, j - radius), min(ny, j + radius + 1)
        i0, i1 = max(0, i - radius), min(nx, i + radius + 1)
        mask = kernel[j0 - j + radius:j1 - j + radius, i0 - i + radius:i1 - i + radius].astype(bool)
        return (slice(j0, j1), slice(i0, i1)), mask

    def cover(shift_i, shift_j, bound):
        open_bins = need.copy()
        centres = []
        for line in range(-1, ny // radius + 2):
            for column in range(-1, nx // (2 * radius) + 2):
                pj = shift_j + line * radius
                pi = shift_i + 2 * column * radius + (line % 2) * radius
                # the row bin nearest the grid point, within its diamond
                j0, i0 = max(0, pj - radius), max(0, pi - radius)
                inside = need[j0:max(0, pj + radius + 1), i0:max(0, pi + radius + 1)]
                found_j, found_i = np.nonzero(inside)
                if len(found_j) == 0:
                    continue
                found_j = found_j + j0
                found_i = found_i + i0
                distance = np.abs(found_j - pj) + np.abs(found_i - pi)
                nearest = np.argmin(distance)
                if distance[nearest] > radius:
                    continue
                j, i = int(found_j[nearest]), int(found_i[nearest])
                centres.append((j, i))
                area, mask = window(j, i)
                open_bins[area] &= ~mask
        while open_bins.any():
            if len(centres) >= bound:
                return None
            counts = cover_counts(open_bins)
            counts[~need] = -1
            j, i = np.unravel_index(np.argmax(counts), counts.shape)
            if counts[j, i] <= 0:
                sys.exit("spare_points: open bins that no row bin covers")
            centres.append((int(j), int(i)))
            area, mask = window(j, i)
            open_bins[area] &= ~mask
        return centres

    best = None
    step = max(1, int(round(args.shift / size)))
    for shift_j in range(0, radius, step):
        for shift_i in range(0, 2 * radius, step):
            centres = cover(shift_i, shift_j, len(best) if best else 1000)
            if centres is not None and (best is None or len(centres) < len(best)):
                best = centres
    if best is None:
        sys.exit("spare_points: no cover within 1000 centres")
    centres = [(x_min + (i + 0.5) * size, y_min + (j + 0.5) * size) for j, i in best]

    for x, y in centres:
        print(f"{x:.2f} {y:.2f}")


if __name__ == "__main__":
    main()
