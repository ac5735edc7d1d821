"""Shrinks a PNG layout picture by an integer factor: python3 scripts/shrink_png.py IN OUT FACTOR"""
import struct
import sys
import zlib

import numpy


def read_png(path):
    data = open(path, "rb").read()
    position = 8
    chunks = []
    width = height = color_type = None
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            width, height, depth, color_type, _, _, interlace = struct.unpack(">IIBBBBB", body)
            if depth != 8 or interlace != 0 or color_type not in (2, 6):
                raise SystemExit(f"{path}: only 8-bit non-interlaced RGB or RGBA is read")
        elif kind == b"IDAT":
            chunks.append(body)
        position += 12 + length
    channels = 3 if color_type == 2 else 4
    raw = zlib.decompress(b"".join(chunks))
    stride = width * channels
    image = numpy.zeros((height, stride), dtype=numpy.int32)
    previous = numpy.zeros(stride, dtype=numpy.int32)
    for row in range(height):
        start = row * (stride + 1)
        kind = raw[start]
        line = numpy.frombuffer(raw[start + 1:start + 1 + stride], dtype=numpy.uint8).astype(numpy.int32)
        out = numpy.zeros(stride, dtype=numpy.int32)
        for index in range(stride):
            left = out[index - channels] if index >= channels else 0
            up = previous[index]
            corner = previous[index - channels] if index >= channels else 0
            if kind == 0:
                value = line[index]
            elif kind == 1:
                value = line[index] + left
            elif kind == 2:
                value = line[index] + up
            elif kind == 3:
                value = line[index] + (left + up) // 2
            else:
                estimate = left + up - corner
                distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                value = line[index] + (left, up, corner)[distances.index(min(distances))]
            out[index] = value & 0xFF
        image[row] = out
        previous = out
    return image.reshape(height, width, channels)[:, :, :3]


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


source, target, factor = sys.argv[1], sys.argv[2], int(sys.argv[3])
image = read_png(source)
height = image.shape[0] // factor * factor
width = image.shape[1] // factor * factor
image = image[:height, :width].reshape(height // factor, factor, width // factor, factor, 3).mean(axis=(1, 3))
write_png(target, image)
