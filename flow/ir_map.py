#!/usr/bin/env python3
# Tinian-PTW drop maps

import csv
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

SUPPLY = 0.70
MICRONS_PER_PIXEL = 0.5
SCALE_HEIGHT = 28

# Digits and the few letters of the labels, 5 x 7 each
GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100", " ": "00000 00000 00000 00000 00000 00000 00000",
    "m": "00000 00000 11010 10101 10101 10101 10101", "V": "10001 10001 10001 10001 10001 01010 00100",
    "D": "11110 10001 10001 10001 10001 10001 11110", "S": "01111 10000 10000 01110 00001 00001 11110",
}


def colour(fraction):
    # Dark blue through green and yellow to red, so that the top of the scale reads as the limit
    stops = np.array([[20, 30, 110], [30, 120, 200], [40, 170, 90], [240, 220, 40], [220, 40, 30]], float)
    position = np.clip(fraction, 0.0, 1.0) * (len(stops) - 1)
    low = np.minimum(position.astype(int), len(stops) - 2)
    part = (position - low)[..., None]
    return ((1 - part) * stops[low] + part * stops[low + 1]).astype(np.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                           + chunk(b"IEND", b""))


def draw_text(image, text, x, y, size=2, ink=(255, 255, 255)):
    for character in text:
        rows = GLYPHS[character].split()
        for row, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit == "1":
                    image[y + row * size:y + (row + 1) * size, x + column * size:x + (column + 1) * size] = ink
        x += 6 * size


def draw_box(image, box, to_pixel, ink, fill=None):
    height = image.shape[0]
    x0, y0 = to_pixel(box[0], box[1])
    x1, y1 = to_pixel(box[2], box[3])
    left, right = sorted((x0, x1))
    top, bottom = sorted((y1, y0))
    right = max(right, left + 1)
    bottom = max(bottom, top + 1)
    top, bottom = max(top, 0), min(bottom, height)
    if fill is not None:
        image[top:bottom, left:right] = fill
    image[top:bottom, left] = ink
    image[top:bottom, right - 1] = ink
    image[top, left:right] = ink
    image[bottom - 1, left:right] = ink


def main():
    analysis, images = Path(sys.argv[1]), Path(sys.argv[2])
    suffix = sys.argv[3] if len(sys.argv) > 3 else ""
    images.mkdir(parents=True, exist_ok=True)

    # Read the die, the scale, the macros, the added straps and the feed points
    macros, straps, feeds = [], [], {"VDD": [], "VSS": []}
    for line in (analysis / "outlines.txt").read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "die":
            width, height = float(fields[1]), float(fields[2])
        elif fields[0] == "scale":
            limit, aim = float(fields[1]), float(fields[2])
        elif fields[0] == "macro":
            macros.append([float(value) for value in fields[1:5]])
        elif fields[0] == "strap":
            straps.append((fields[1], [float(value) for value in fields[2:6]]))
        elif fields[0] == "feed":
            feeds[fields[1]].append((float(fields[2]), float(fields[3])))

    columns = int(np.ceil(width / MICRONS_PER_PIXEL))
    rows = int(np.ceil(height / MICRONS_PER_PIXEL))

    def to_pixel(x, y):
        return int(x / MICRONS_PER_PIXEL), rows - int(y / MICRONS_PER_PIXEL)

    for net in ("VDD", "VSS"):
        # Take the worst drop of the pins in each pixel, and the macro's own for its outline
        level = SUPPLY if net == "VDD" else 0.0
        drop = np.full((rows, columns), np.nan)
        macro_drop = []
        with open(analysis / f"{net}.voltage.csv") as table:
            reader = csv.reader(table)
            next(reader)
            for instance, _, _, x, y, voltage in reader:
                value = abs(float(voltage) - level) * 1e3
                column = min(int(float(x) / MICRONS_PER_PIXEL), columns - 1)
                row = min(rows - 1 - int(float(y) / MICRONS_PER_PIXEL), rows - 1)
                if np.isnan(drop[row, column]) or value > drop[row, column]:
                    drop[row, column] = value
                if instance.endswith("u_macro"):
                    macro_drop.append((float(x), float(y), value))

        # Fill the pixels between pins from their neighbours, twice
        for _ in range(2):
            empty = np.isnan(drop)
            padded = np.pad(drop, 1, constant_values=np.nan)
            neighbours = np.stack([padded[1 + dy:rows + 1 + dy, 1 + dx:columns + 1 + dx]
                                   for dy in (-1, 0, 1) for dx in (-1, 0, 1)])
            drop[empty] = np.nanmax(np.where(np.isnan(neighbours), -1.0, neighbours), axis=0)[empty]
            drop[drop < 0] = np.nan

        image = np.zeros((rows + SCALE_HEIGHT, columns, 3), np.uint8)
        body = image[:rows]
        known = ~np.isnan(drop)
        body[known] = colour(drop[known] / limit)
        body[~known] = (90, 90, 90)

        # Paint each macro with its worst pin, outlined in black
        for box in macros:
            worst = [value for x, y, value in macro_drop if box[0] <= x <= box[2] and box[1] <= y <= box[3]]
            fill = colour(np.array(max(worst) / limit)) if worst else (90, 90, 90)
            draw_box(body, box, to_pixel, (0, 0, 0), fill)

        # Outline the added straps in white and mark this net's feed points
        for strap_net, box in straps:
            if strap_net == net:
                draw_box(body, box, to_pixel, (255, 255, 255))
        for x, y in feeds[net]:
            column, row = to_pixel(x, y)
            body[max(row - 1, 0):row + 2, max(column - 1, 0):column + 2] = (255, 255, 255)

        # Draw the scale from no drop to the limit, marking the margin, and the labels
        scale = image[rows:]
        strip = colour(np.linspace(0.0, 1.0, columns))
        scale[4:14] = strip
        aim_column = int(aim / limit * (columns - 1))
        scale[2:16, aim_column] = (255, 255, 255)
        draw_text(scale, "0", 2, 16, 1)
        label = f"{limit:.0f} mV"
        draw_text(scale, label, columns - 6 * len(label) - 2, 16, 1)
        draw_text(scale, f"{aim:.2f}", max(aim_column - 14, 0), 16, 1)
        draw_text(scale, f"{net} {np.nanmax(drop):.2f} mV", 40, 16, 1)

        big = np.repeat(np.repeat(image, 2, axis=0), 2, axis=1)
        path = images / f"ir_{net.lower()}{suffix}.png"
        write_png(path, big)
        print(f"ir_map: {path}, worst {np.nanmax(drop):.2f} mV on a scale to {limit:.0f} mV")


if __name__ == "__main__":
    main()
