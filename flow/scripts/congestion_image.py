# Global-route congestion picture

import csv
import struct
import sys
import zlib

# Usage colours, from free (dark blue) through half (green) to full (red)
STOPS = [(0.0, (20, 30, 90)), (0.5, (40, 170, 70)), (0.8, (240, 210, 40)), (1.0, (210, 30, 30))]
SCALE = 2


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_colour), (high, high_colour) in zip(STOPS, STOPS[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * weight) for a, b in zip(low_colour, high_colour))
    return STOPS[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    source, target = sys.argv[1], sys.argv[2]

    # Read the cells, one row each, in um and percent
    cells = []
    with open(source) as data:
        for row in csv.DictReader(data):
            cells.append((float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"]),
                          float(row["value (%)"])))
    if not cells:
        sys.exit(f"congestion: no cells in {source}")
    pitch = min(cell[2] - cell[0] for cell in cells)
    columns = round(max(cell[2] for cell in cells) / pitch)
    lines = round(max(cell[3] for cell in cells) / pitch)

    # Paint each routing cell, north up
    width, height = columns * SCALE, lines * SCALE
    pixels = [[0] * (3 * width) for _ in range(height)]
    for x0, y0, x1, y1, value in cells:
        red, green, blue = colour(value / 100.0)
        for line in range(round(y0 / pitch) * SCALE, round(y1 / pitch) * SCALE):
            row = pixels[height - 1 - line]
            for column in range(round(x0 / pitch) * SCALE, round(x1 / pitch) * SCALE):
                row[3 * column:3 * column + 3] = [red, green, blue]
    write_png(target, width, height, pixels)

    values = [cell[4] for cell in cells]
    over = sum(1 for value in values if value > 100.0)
    print(f"congestion: {len(cells)} routing cells of {pitch:.2f} um, usage up to {max(values):.1f}%, "
          f"{over} over 100%, picture {target}")


if __name__ == "__main__":
    main()
