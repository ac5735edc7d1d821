#!/usr/bin/env python3
import csv
import struct
import sys
import zlib

import numpy as np

bins_file, picture = sys.argv[1], sys.argv[2]
scale = 2.5

with open(bins_file, newline="") as handle:
    rows = list(csv.DictReader(handle))
if not rows:
    sys.exit(f"{bins_file}: no bins")

width = max(float(row["x1"]) for row in rows)
height = max(float(row["y1"]) for row in rows)
image = np.zeros((int(height * scale) + 1, int(width * scale) + 1, 3), dtype=np.uint8)

# blue below half, through green and yellow to red at the threshold and over
stops = [(0.0, (20, 20, 90)), (0.5, (30, 160, 60)), (0.75, (230, 210, 40)), (0.9, (220, 40, 30)), (1.2, (255, 255, 255))]


def colour(value):
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if value <= high:
            share = max(0.0, (value - low) / (high - low))
            return [round(a + share * (b - a)) for a, b in zip(low_colour, high_colour)]
    return list(stops[-1][1])


for row in rows:
    x0, x1 = int(float(row["x0"]) * scale), int(float(row["x1"]) * scale)
    y0, y1 = int(float(row["y0"]) * scale), int(float(row["y1"]) * scale)
    value = max(float(row["M6"]), float(row["M7"]))
    image[y0:y1, x0:x1] = colour(value)
    # slice bins get a grey frame, so the L outlines show
    if row["slice"]:
        image[y0, x0:x1] = (110, 110, 110)
        image[y0:y1, x0] = (110, 110, 110)

# north up
image = image[::-1]

raw = b"".join(b"\x00" + line.tobytes() for line in image)
header = struct.pack(">IIBBBBB", image.shape[1], image.shape[0], 8, 2, 0, 0, 0)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(picture, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
