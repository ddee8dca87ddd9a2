import argparse
import struct
import zlib

UNIT_COLOURS = {
    "u_window": (230, 159, 0),
    "u_fft": (86, 180, 233),
    "u_line": (0, 158, 115),
    "u_fit": (213, 94, 0),
    "u_rotacc": (204, 121, 167),
    "u_host": (240, 228, 66),
}
OTHER_COLOUR = (150, 150, 150)
MACRO_COLOUR = (60, 60, 60)
PIN_COLOUR = (200, 0, 0)
BACKGROUND = (255, 255, 255)
CORE_COLOUR = (235, 235, 235)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", header))
        file.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        file.write(chunk(b"IEND", b""))


def unit_of(name):
    top = name.lstrip("\\").replace(".", "/").split("/")[0]
    return top


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("boxes")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=900)
    arguments = parser.parse_args()

    records = [line.split() for line in open(arguments.boxes)]
    die = [float(value) for value in records[0][1:5]]
    scale = arguments.width / (die[2] - die[0])
    width = arguments.width
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(box, colour):
        x0 = max(0, int((box[0] - die[0]) * scale))
        x1 = min(width, max(x0 + 1, int((box[2] - die[0]) * scale)))
        y0 = max(0, int((die[3] - box[3]) * scale))
        y1 = min(height, max(y0 + 1, int((die[3] - box[1]) * scale)))
        for y in range(y0, y1):
            start = (y * width + x0) * 3
            pixels[start:(y * width + x1) * 3] = bytes(colour) * (x1 - x0)

    # DRAWING ORDER
    fill([float(value) for value in records[1][1:5]], CORE_COLOUR)
    for record in records[2:]:
        if record[0] == "cell":
            fill([float(value) for value in record[2:6]], UNIT_COLOURS.get(unit_of(record[1]), OTHER_COLOUR))
    for record in records[2:]:
        if record[0] == "macro":
            fill([float(value) for value in record[2:6]], MACRO_COLOUR)
        elif record[0] == "pin":
            box = [float(value) for value in record[2:6]]
            centre_x = (box[0] + box[2]) / 2
            centre_y = (box[1] + box[3]) / 2
            fill([centre_x - 4 / scale, centre_y - 4 / scale, centre_x + 4 / scale, centre_y + 4 / scale], PIN_COLOUR)

    write_png(arguments.png, width, height, pixels)


if __name__ == "__main__":
    main()
