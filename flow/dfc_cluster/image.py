import struct
import sys
import zlib

boxes_file, image_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
boxes = [line.split() for line in open(boxes_file)]
die = [int(value) for value in boxes[0][1:]]
scale = width / (die[2] - die[0])
height = int((die[3] - die[1]) * scale)
pixels = [[(255, 255, 255)] * width for _ in range(height)]
colors = {
    "tile": (200, 210, 235), "strap": (225, 225, 225), "tap": (190, 190, 190), "logic": (90, 150, 90),
    "buffer": (230, 150, 40), "flop": (180, 40, 40), "pin": (0, 0, 0),
}


def fill(box, color, outline=False):
    x0, y0, x1, y1 = [int(value) for value in box]
    left = max(0, int((x0 - die[0]) * scale))
    right = min(width - 1, max(left, int((x1 - die[0]) * scale)))
    bottom = max(0, int((y0 - die[1]) * scale))
    top = min(height - 1, max(bottom, int((y1 - die[1]) * scale)))
    for y in range(bottom, top + 1):
        row = pixels[height - 1 - y]
        for x in range(left, right + 1):
            if not outline or y in (bottom, top) or x in (left, right):
                row[x] = color


# tiles first, cells and pins on top
for kind in colors:
    for box in boxes[1:]:
        if box[0] == kind:
            fill(box[1:], colors[kind])
    if kind == "tile":
        for box in boxes[1:]:
            if box[0] == "tile":
                fill(box[1:], (40, 60, 140), True)


# plain PNG writer, so that no imaging package is needed
def chunk(tag, data):
    return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xffffffff)


raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)
header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
with open(image_file, "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
