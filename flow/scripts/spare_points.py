#!/usr/bin/env python3
"""Places the spare cell groups' centres so that every part of every row lies
within reach (x plus y) of one, with as few groups as a greedy cover finds.

Input: a file of rows, one "x0 x1 y height" line each, in um. The rows are cut
into bins of --bin um; a bin that a row touches must be covered, and is covered
by a centre when the distance between the bins' centres plus one bin (the
farthest a point of the bin lies from its centre, x plus y) is within --reach.
Diamonds of one radius tile the plane on a staggered grid (points one radius
apart in y and two in x, every other line shifted by one). For each shift of
that grid, in steps of two bins, the grid points whose diamond holds a row bin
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
    parser.add_argument("--bin", type=float, default=10.0)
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

    def cover(shift_i, shift_j):
        open_bins = need.copy()
        centres = []
        for line in range(-1, ny // radius + 2):
            for column in range(-1, nx // (2 * radius) + 2):
                pj = shift_j + line * radius
                pi = shift_i + 2 * column * radius + (line % 2) * radius
                distance = np.abs(need_j - pj) + np.abs(need_i - pi)
                if distance.min() > radius:
                    continue
                nearest = np.argmin(distance)
                j, i = need_j[nearest], need_i[nearest]
                centres.append((j, i))
                open_bins &= (np.abs(jj - j) + np.abs(ii - i)) > radius
        while open_bins.any():
            counts = cover_counts(open_bins)
            counts[~need] = -1
            j, i = np.unravel_index(np.argmax(counts), counts.shape)
            if counts[j, i] <= 0:
                sys.exit("spare_points: open bins that no row bin covers")
            centres.append((j, i))
            open_bins &= (np.abs(jj - j) + np.abs(ii - i)) > radius
            if len(centres) > 1000:
                sys.exit("spare_points: no cover within 1000 centres")
        return centres

    best = None
    for shift_j in range(0, radius, 2):
        for shift_i in range(0, 2 * radius, 2):
            centres = cover(shift_i, shift_j)
            if best is None or len(centres) < len(best):
                best = centres
    centres = [(x_min + (i + 0.5) * size, y_min + (j + 0.5) * size) for j, i in best]

    for x, y in centres:
        print(f"{x:.2f} {y:.2f}")


if __name__ == "__main__":
    main()
