#!/usr/bin/env python3
import argparse
import struct
import sys
import zlib

# Colour stops from empty (dark blue) through half full (green) to full and over (red)
STOPS = [(0.0, (20, 30, 90)), (0.5, (40, 170, 80)), (0.8, (240, 220, 40)), (1.0, (220, 40, 30))]


def colour(value):
    if value >= STOPS[-1][0]:
        return STOPS[-1][1]
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if value <= high:
            t = (value - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return STOPS[0][1]


def read_grid(path):
    with open(path) as handle:
        header = handle.readline().split()
        rows = [[float(value) for value in line.split()] for line in handle if line.strip()]
    if not rows:
        raise ValueError(f"{path}: empty grid")
    return float(header[1]), rows


def write_png(path, rows, scale):
    height = len(rows) * scale
    width = len(rows[0]) * scale
    raw = bytearray()
    # Row 0 of the grid is the south edge, so it is drawn last.
    for row in reversed(rows):
        line = bytearray([0])
        for value in row:
            line.extend(bytes(colour(value)) * scale)
        for _ in range(scale):
            raw.extend(line)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
        handle.write(chunk(b"IEND", b""))


def summary(name, rows, limits):
    values = sorted(value for row in rows for value in row if value > 0)
    if not values:
        return f"{name}: no data"
    top = values[int(0.99 * (len(values) - 1))]
    over = {limit: sum(value > limit for value in values) / len(values) for limit in limits}
    parts = ", ".join(f"{100 * share:.1f}% of bins over {limit:.0%}" for limit, share in over.items())
    return f"{name}: max {values[-1]:.2f}, 99th percentile {top:.2f}, {parts}"


def main():
    parser = argparse.ArgumentParser(description="Draws the density and congestion grids of a stage as PNG maps.")
    parser.add_argument("report_dir")
    arguments = parser.parse_args()

    try:
        _, density = read_grid(f"{arguments.report_dir}/density.grid")
        _, congestion = read_grid(f"{arguments.report_dir}/congestion.grid")
    except (OSError, ValueError, IndexError) as error:
        print(f"maps: {error}", file=sys.stderr)
        return 1

    write_png(f"{arguments.report_dir}/density.png", density, 8)
    write_png(f"{arguments.report_dir}/congestion.png", congestion, 2)
    with open(f"{arguments.report_dir}/maps.txt", "w") as handle:
        for line in (summary("cell density", density, (0.6, 0.8)),
                     summary("routing use", congestion, (0.8, 1.0))):
            print(line)
            handle.write(line + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
