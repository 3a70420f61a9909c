"""Halves a layout picture and stores it with a 216-colour palette, to keep it small."""
import struct
import sys
import zlib

import klayout.lay as lay

source, target = sys.argv[1], sys.argv[2]
picture = lay.PixelBuffer.read_png(source)
width, height = picture.width() // 2, picture.height() // 2


def level(value):
    return min(5, (value * 6) // 256)


rows = bytearray()
for y in range(height):
    rows.append(0)
    for x in range(width):
        red = green = blue = 0
        for dx, dy in ((0, 0), (1, 0), (0, 1), (1, 1)):
            pixel = picture.pixel(2 * x + dx, 2 * y + dy)
            red += (pixel >> 16) & 0xFF
            green += (pixel >> 8) & 0xFF
            blue += pixel & 0xFF
        rows.append(36 * level(red // 4) + 6 * level(green // 4) + level(blue // 4))

palette = bytearray()
for index in range(216):
    for value in (index // 36, (index // 6) % 6, index % 6):
        palette.append(value * 51)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(target, "wb") as output:
    output.write(b"\x89PNG\r\n\x1a\n")
    output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
    output.write(chunk(b"PLTE", bytes(palette)))
    output.write(chunk(b"IDAT", zlib.compress(bytes(rows), 9)))
    output.write(chunk(b"IEND", b""))
