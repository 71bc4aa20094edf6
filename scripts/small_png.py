#!/usr/bin/env python3
"""Write a PPM picture as a PNG with a small palette, to keep it small in the repository."""

import argparse
import os
import struct
import sys
import zlib

import numpy


def read_ppm(path):
    with open(path, "rb") as ppm:
        data = ppm.read()
    fields = []
    position = 0
    while len(fields) < 4:
        while data[position:position + 1].isspace():
            position += 1
        if data[position:position + 1] == b"#":
            position = data.index(b"\n", position) + 1
            continue
        end = position
        while not data[end:end + 1].isspace():
            end += 1
        fields.append(data[position:end])
        position = end
    position += 1
    if fields[0] != b"P6" or int(fields[3]) != 255:
        raise ValueError(f"{path} is not an 8-bit binary PPM")
    width, height = int(fields[1]), int(fields[2])
    pixels = numpy.frombuffer(data, dtype=numpy.uint8, count=width * height * 3, offset=position)
    return pixels.reshape(height, width, 3)


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)


def write_png(path, indices, palette):
    height, width = indices.shape
    rows = numpy.hstack([numpy.zeros((height, 1), dtype=numpy.uint8), indices])
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        png.write(chunk(b"PLTE", palette.astype(numpy.uint8).tobytes()))
        png.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ppm")
    parser.add_argument("png")
    parser.add_argument("--max-bytes", type=int, required=True)
    arguments = parser.parse_args()

    pixels = read_ppm(arguments.ppm)
    flat = pixels.reshape(-1, 3)

    # each channel rounded to one of six levels, which keeps the hues of the highlighted units
    steps = numpy.rint(flat / 51.0).astype(numpy.int32)
    codes = steps[:, 0] * 36 + steps[:, 1] * 6 + steps[:, 2]
    used, indices = numpy.unique(codes, return_inverse=True)
    palette = numpy.stack([used // 36, used // 6 % 6, used % 6], axis=1) * 51
    indices = indices.astype(numpy.uint8)
    write_png(arguments.png, indices.reshape(pixels.shape[:2]), palette)

    size = len(open(arguments.png, "rb").read())
    print(f"{arguments.png}: {pixels.shape[1]} x {pixels.shape[0]}, {len(palette)} colours, {size} bytes")
    if size > arguments.max_bytes:
        print(f"small_png: {arguments.png} is over {arguments.max_bytes} bytes, so it is removed")
        os.remove(arguments.png)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
