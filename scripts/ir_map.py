#!/usr/bin/env python3
"""Static IR-drop map of one rail, as a PNG picture.

Reads the node voltages that the sign-off command's IR analysis leaves in
build/signoff/NAME/ir/NET.voltage.csv, bins them into square tiles, and
colours each tile by the worst drop in it: dark blue for none, through
green and yellow, to red at the worst drop of the rail. Tiles without a
node stay white. A supply rail's drop is counted down from the supply, a
ground rail's up from zero. Prints the rail's worst drop and the tile size.

usage: ir_map.py VOLTAGE_CSV SUPPLY_VOLTS PICTURE.png [TILES_ACROSS]
"""

import csv
import struct
import sys
import zlib


def read_nodes(path):
    with open(path, newline="") as stream:
        rows = list(csv.reader(stream))
    if not rows:
        sys.exit(f"ir_map: {path} is empty")
    header = [name.strip().lower() for name in rows[0]]

    def column(word):
        for index, name in enumerate(header):
            if name == word or name.split()[:1] == [word] or name.startswith(word + "_"):
                return index
        sys.exit(f"ir_map: no column {word} in {path}: {rows[0]}")

    x_col, y_col, v_col = column("x"), column("y"), column("voltage")
    nodes = []
    for line, row in enumerate(rows[1:], start=2):
        try:
            nodes.append((float(row[x_col]), float(row[y_col]), float(row[v_col])))
        except (ValueError, IndexError):
            sys.exit(f"ir_map: line {line} of {path} cannot be read: {row}")
    if not nodes:
        sys.exit(f"ir_map: {path} has no nodes")
    return nodes


def colour(fraction):
    """Blue, cyan, green, yellow, red for 0 to 1."""
    stops = [(0, 0, 128), (0, 160, 255), (0, 200, 0), (255, 230, 0), (230, 0, 0)]
    fraction = min(max(fraction, 0.0), 1.0) * (len(stops) - 1)
    low = int(fraction)
    if low >= len(stops) - 1:
        return stops[-1]
    part = fraction - low
    return tuple(int(a + (b - a) * part) for a, b in zip(stops[low], stops[low + 1]))


def write_tiles(path, grid, columns, rows, scale, worst):
    """Writes a picture of tiles, each scale pixels wide, coloured by value."""
    width, height = columns * scale, rows * scale
    pixels = bytearray([255] * (width * height * 3))
    for (col, row), value in grid.items():
        if not (0 <= col < columns and 0 <= row < rows):
            continue
        shade = bytes(colour(value / worst if worst > 0 else 0.0))
        for dy in range(scale):
            line = (rows - 1 - row) * scale + dy
            for dx in range(scale):
                offset = (line * width + col * scale + dx) * 3
                pixels[offset:offset + 3] = shade
    write_png(path, width, height, pixels)


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3])
                   for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    path, supply, picture = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    across = int(sys.argv[4]) if len(sys.argv) == 5 else 80
    scale = max(1, 640 // across)
    nodes = read_nodes(path)

    voltages = [v for _, _, v in nodes]
    ground = max(voltages) < supply / 2
    drops = [(x, y, v if ground else supply - v) for x, y, v in nodes]
    worst = max(d for _, _, d in drops)

    xs = [x for x, _, _ in drops]
    ys = [y for _, y, _ in drops]
    x0, x1, y0, y1 = min(xs), max(xs), min(ys), max(ys)
    tile = max((x1 - x0) / across, 1e-9)
    columns = across
    rows = max(1, int((y1 - y0) / tile) + 1)

    grid = {}
    for x, y, d in drops:
        key = (min(int((x - x0) / tile), columns - 1), min(int((y - y0) / tile), rows - 1))
        grid[key] = max(grid.get(key, 0.0), d)

    write_tiles(picture, grid, columns, rows, scale, worst)

    kind = "ground" if ground else "supply"
    print(f"{path}: {kind} rail, {len(nodes)} nodes, worst drop {worst * 1000:.2f} mV "
          f"({100 * worst / supply:.2f}% of {supply} V), tiles of {tile:.2f} um, "
          f"{columns} x {rows} tiles")


if __name__ == "__main__":
    main()
