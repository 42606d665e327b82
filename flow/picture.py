# -----------------------------------------------------------------------------
# picture.py
# Layout picture as a small PNG, from the shape dump
# -----------------------------------------------------------------------------

import struct
import sys
import zlib

WIDTH = 960
BACKGROUND = (250, 250, 250)
CORE = (228, 228, 228)
MACRO = (70, 110, 170)
PIN = (200, 40, 40)


def write_png(path, width, height, rows):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main(shapes_path, png_path):
    die = core = None
    macros, cells, pins = [], [], []
    with open(shapes_path) as handle:
        for line in handle:
            fields = line.split()
            values = [float(value) for value in fields[1:]]
            if fields[0] == "die":
                die = values
            elif fields[0] == "core":
                core = values
            elif fields[0] == "macro":
                macros.append(values)
            elif fields[0] == "cell":
                cells.append(values)
            elif fields[0] == "pin":
                pins.append(values)
    if die is None or core is None:
        sys.exit("picture.py: no die or core in " + shapes_path)

    # ---- Scale ----
    scale = WIDTH / (die[2] - die[0])
    height = max(1, int(round((die[3] - die[1]) * scale)))

    def pixel(x, y):
        return int((x - die[0]) * scale), height - 1 - int((y - die[1]) * scale)

    image = [[BACKGROUND] * WIDTH for _ in range(height)]

    def fill(box, colour):
        x0, y1 = pixel(box[0], box[1])
        x1, y0 = pixel(box[2], box[3])
        for row in range(max(0, y0), min(height, y1 + 1)):
            for column in range(max(0, x0), min(WIDTH, x1 + 1)):
                image[row][column] = colour

    fill(core, CORE)

    # ---- Cell density ----
    # Each pixel is shaded by the cell area that falls on it, darker where denser.
    density = [[0.0] * WIDTH for _ in range(height)]
    pixel_area = 1.0 / (scale * scale)
    for x, y, area in cells:
        column, row = pixel(x, y)
        if 0 <= row < height and 0 <= column < WIDTH:
            density[row][column] += area / pixel_area
    for row in range(height):
        for column in range(WIDTH):
            level = min(1.0, density[row][column])
            if level > 0.0:
                shade = int(200 - 150 * level)
                image[row][column] = (shade, int(shade * 0.9 + 20), shade)

    for box in macros:
        fill(box, MACRO)
    for x, y in pins:
        column, row = pixel(x, y)
        fill((x - 2 / scale, y - 2 / scale, x + 2 / scale, y + 2 / scale), PIN)

    write_png(png_path, WIDTH, height, [[channel for colour in row for channel in colour] for row in image])


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: picture.py SHAPES PNG")
    main(sys.argv[1], sys.argv[2])
