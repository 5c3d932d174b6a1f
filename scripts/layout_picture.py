# draws the text that layout_dump.tcl writes as a small PNG: cell density in
# blue, macros in orange, pins in red, and router markers (drc_markers.py)
# in black
# usage: python3 layout_picture.py DUMP PNG WIDTH_PX
import struct
import sys
import zlib

dump_path, png_path, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
rows = [line.split() for line in open(dump_path)]
die = [int(value) for value in rows[0][1:]]
scale = width / (die[2] - die[0])
height = max(1, int((die[3] - die[1]) * scale))

density = [[0.0] * width for _ in range(height)]
pixel_area = (1 / scale) ** 2
image = [[(255, 255, 255)] * width for _ in range(height)]


def pixels(box):
    x0 = max(0, int((box[0] - die[0]) * scale))
    x1 = min(width - 1, int((box[2] - die[0]) * scale))
    y0 = max(0, int((box[1] - die[1]) * scale))
    y1 = min(height - 1, int((box[3] - die[1]) * scale))
    return x0, x1, y0, y1


for kind, *values in rows[1:]:
    box = [int(value) for value in values]
    if kind == "cell":
        x0, _, y0, _ = pixels(box)
        density[height - 1 - y0][x0] += (box[2] - box[0]) * (box[3] - box[1]) / pixel_area

for y in range(height):
    for x in range(width):
        fill = min(1.0, density[y][x])
        if fill > 0:
            image[y][x] = (int(255 - 200 * fill), int(255 - 150 * fill), 255)

for kind, *values in rows[1:]:
    box = [int(value) for value in values]
    if kind not in ("macro", "pin"):
        continue
    x0, x1, y0, y1 = pixels(box)
    colour = (240, 150, 40) if kind == "macro" else (220, 0, 0)
    for y in range(y0, y1 + 1):
        for x in range(x0, x1 + 1):
            edge = kind == "pin" or x in (x0, x1) or y in (y0, y1)
            image[height - 1 - y][x] = (120, 60, 0) if edge and kind == "macro" else colour

for kind, *values in rows[1:]:
    if kind != "marker":
        continue
    x0, x1, y0, y1 = pixels([int(value) for value in values])
    for y in range(y0, y1 + 1):
        for x in range(x0, x1 + 1):
            image[height - 1 - y][x] = (0, 0, 0)

raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in image)


def chunk(tag, data):
    return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)


with open(png_path, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    png.write(chunk(b"IEND", b""))
