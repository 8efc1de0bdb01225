#!/usr/bin/env python3
# Congestion picture
"""Draw the routing congestion heat map that scripts/congestion_dump.tcl writes.

Each gcell's colour follows its usage of the adjusted capacity: green empty, yellow half, red full, and
magenta over capacity. North is up.
"""

import argparse
import csv
import sys

from klayout import lay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("heatmap")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--scale", type=int, default=2)
    args = parser.parse_args()

    # Read the cells of the map
    cells = []
    with open(args.heatmap) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if not header or header[:4] != ["x0", "y0", "x1", "y1"]:
            sys.exit(f"congestion_picture: {args.heatmap} has no heat map header")
        for row in reader:
            try:
                x0, y0, x1, y1, value = (float(field) for field in row[:5])
            except ValueError:
                sys.exit(f"congestion_picture: unreadable line in {args.heatmap}: {row}")
            cells.append((x0, y0, x1, y1, value))
    if not cells:
        sys.exit(f"congestion_picture: {args.heatmap} holds no gcell")

    # Lay the gcells on a grid
    step = min(x1 - x0 for x0, y0, x1, y1, value in cells)
    width = int(round(max(x1 for x0, y0, x1, y1, value in cells) / step))
    height = int(round(max(y1 for x0, y0, x1, y1, value in cells) / step))
    picture = lay.PixelBuffer(width * args.scale, height * args.scale)
    picture.fill(0xff000000)
    over = 0
    for x0, y0, x1, y1, value in cells:
        share = value / 100.0
        if share > 1.0:
            colour = 0xffff00ff
            over += 1
        else:
            red = int(255 * min(1.0, 2.0 * share))
            green = int(255 * min(1.0, 2.0 * (1.0 - share)))
            colour = 0xff000000 | (red << 16) | (green << 8)
        for column in range(int(round(x0 / step)), int(round(x1 / step))):
            for row in range(int(round(y0 / step)), int(round(y1 / step))):
                for dy in range(args.scale):
                    for dx in range(args.scale):
                        picture.set_pixel(column * args.scale + dx, (height - 1 - row) * args.scale + dy, colour)
    picture.write_png(args.output)
    highest = max(value for x0, y0, x1, y1, value in cells)
    print(f"congestion_picture: {len(cells)} gcells, highest {highest:.1f}% of the adjusted capacity, "
          f"{over} over it; wrote {args.output}")


if __name__ == "__main__":
    main()
