#!/usr/bin/env python3
"""Global-route overflow map, as a PNG picture.

Reads a congestion report of OpenROAD's global router (global_route
-congestion_report_file) and colours square tiles of the die by the
overflow that the report's cells hold: white for none, then blue through
red up to the worst tile. Prints the total overflow read and the tile size.

usage: congestion_map.py REPORT WIDTH_UM HEIGHT_UM PICTURE.png [TILE_UM]
"""

import re
import sys

from ir_map import write_tiles

CELL = re.compile(r"overflow:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")


def main():
    if len(sys.argv) not in (5, 6):
        sys.exit(__doc__)
    report, width_um, height_um, picture = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4]
    tile = float(sys.argv[5]) if len(sys.argv) == 6 else 5.0
    with open(report) as stream:
        text = stream.read()
    cells = CELL.findall(text)
    if text.count("violation type") != len(cells):
        sys.exit(f"congestion_map: read {len(cells)} of {text.count('violation type')} cells in {report}")

    columns, rows = int(width_um / tile) + 1, int(height_um / tile) + 1
    grid = {}
    total = 0
    for overflow, x0, y0, x1, y1 in cells:
        key = (int((float(x0) + float(x1)) / 2 / tile), int((float(y0) + float(y1)) / 2 / tile))
        grid[key] = grid.get(key, 0) + int(overflow)
        total += int(overflow)
    worst = max(grid.values()) if grid else 0

    write_tiles(picture, grid, columns, rows, 3, worst)
    print(f"{report}: {len(cells)} cells, overflow {total}, worst tile {worst}, tiles of {tile} um")


if __name__ == "__main__":
    main()
