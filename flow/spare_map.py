#!/usr/bin/env python3
# Spare group map

import gzip
import re
import struct
import sys
import zlib
from pathlib import Path

BIN = 10.0
SCALE = 3
MACROS = ("fakeram_256x128", "fakeram7_128x64", "fakeram7_64x256")


def fail(text):
    print(f"spare_map: {text}")
    sys.exit(1)


def read_sizes(platform):
    sizes = {}
    lefs = list((platform / "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [platform / "lef" / f"{macro}.lef" for macro in MACROS]
    for lef in lefs:
        master = None
        for line in lef.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
                master = None
    if not sizes:
        fail("no cell sizes in the platform's LEF files")
    return sizes


def read_def(path, sizes):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as channel:
        text = channel.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    cells = []
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    pattern = re.compile(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
    for match in pattern.finditer(section):
        name, master, x, y, orientation = match.groups()
        if master not in sizes:
            fail(f"no size for {master}")
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells.append((name.replace("\\", ""), master, float(x) / units, float(y) / units, width, height))
    region = re.search(r"REGIONS \d+ ;\s*- \S+ \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    fence = [float(value) / units for value in region.groups()] if region else None
    if not cells:
        fail(f"no placed cells in {path}")
    return die, cells, fence


def density_colour(share):
    # Blue through green and yellow to red, as the layout viewer's density map
    stops = [(0.0, (40, 40, 120)), (0.3, (30, 130, 160)), (0.5, (60, 170, 80)), (0.7, (200, 190, 50)),
             (1.0, (190, 50, 40))]
    share = min(max(share, 0.0), 1.0)
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if share <= high:
            weight = (share - low) / (high - low)
            return tuple(int(a + (b - a) * weight) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                     + chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 5:
        fail("usage: spare_map.py DEF PLATFORM PNG TABLE")
    def_path, platform, png, table = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3]), Path(sys.argv[4])
    sizes = read_sizes(platform)
    die, cells, fence = read_def(def_path, sizes)
    width = int(die[2] * SCALE) + 1
    height = int(die[3] * SCALE) + 1

    # Sum the cell area of each bin, taps and fill left out
    columns = int(die[2] / BIN) + 1
    lines = int(die[3] / BIN) + 1
    area = [[0.0] * columns for _ in range(lines)]
    macros = []
    groups = {}
    ties = []
    for name, master, x, y, cell_width, cell_height in cells:
        if master in MACROS:
            macros.append((x, y, cell_width, cell_height))
            continue
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        area[min(int(y / BIN), lines - 1)][min(int(x / BIN), columns - 1)] += cell_width * cell_height
        found = re.match(r"spare_(\d+)_", name)
        if found:
            groups.setdefault(int(found.group(1)), []).append((x, y, cell_width, cell_height, master))
        elif name.startswith("u_tap.u_id_cells"):
            ties.append((x, y, cell_width, cell_height))
    if not groups:
        fail("no spare cells in the layout")
    if len(ties) != 62:
        fail(f"{len(ties)} identification-code tie cells, expected 62")

    # Paint the bins, the macros, the fence, the ties and the groups
    pixels = [[0] * (3 * width) for _ in range(height)]

    def paint(x0, y0, x1, y1, colour):
        for row in range(max(0, int(y0 * SCALE)), min(height, int(y1 * SCALE) + 1)):
            line = pixels[height - 1 - row]
            for column in range(max(0, int(x0 * SCALE)), min(width, int(x1 * SCALE) + 1)):
                line[3 * column:3 * column + 3] = colour

    def outline(x0, y0, x1, y1, colour, thickness=1.0):
        paint(x0, y0, x1, y0 + thickness, colour)
        paint(x0, y1 - thickness, x1, y1, colour)
        paint(x0, y0, x0 + thickness, y1, colour)
        paint(x1 - thickness, y0, x1, y1, colour)

    for line in range(lines):
        for column in range(columns):
            share = area[line][column] / (BIN * BIN)
            paint(column * BIN, line * BIN, (column + 1) * BIN, (line + 1) * BIN, density_colour(share))
    for x, y, cell_width, cell_height in macros:
        paint(x, y, x + cell_width, y + cell_height, (110, 30, 60))
    if fence:
        outline(*fence, (230, 230, 230), 0.7)
    rows = []
    for group in sorted(groups):
        members = groups[group]
        x0 = min(member[0] for member in members)
        y0 = min(member[1] for member in members)
        x1 = max(member[0] + member[2] for member in members)
        y1 = max(member[1] + member[3] for member in members)
        outline(x0 - 2.0, y0 - 2.0, x1 + 2.0, y1 + 2.0, (255, 255, 255), 1.0)
        paint(x0, y0, x1, y1, (0, 0, 0))
        flops = sum(1 for member in members if member[4].startswith("SDFH"))
        kind = "fence" if fence and fence[0] <= x0 and x1 <= fence[2] and fence[1] <= y0 and y1 <= fence[3] else \
            "north band" if y1 > die[3] - 2.16 - 20.0 else "grid"
        rows.append((group, x0, y0, len(members), flops, kind))
    tie_box = (min(t[0] for t in ties), min(t[1] for t in ties), max(t[0] + t[2] for t in ties),
               max(t[1] + t[3] for t in ties))
    outline(tie_box[0] - 2.0, tie_box[1] - 2.0, tie_box[2] + 2.0, tie_box[3] + 2.0, (255, 60, 255), 1.0)
    write_png(png, width, height, pixels)

    # Write the table of groups
    text = [f".. Generated by flow/spare_map.py from {def_path.name} (make spare-map), not edited by hand", "",
            ".. list-table:: Spare groups (x and y of the group's south-west corner, in um)", "   :header-rows: 1",
            "", "   * - group", "     - x", "     - y", "     - cells", "     - flops", "     - area"]
    for group, x, y, count, flops, kind in rows:
        text += [f"   * - {group}", f"     - {x:.1f}", f"     - {y:.1f}", f"     - {count}", f"     - {flops}",
                 f"     - {kind}"]
    table.write_text("\n".join(text) + "\n")
    print(f"spare_map: {len(groups)} groups, {sum(r[3] for r in rows)} cells, ties at x {tie_box[0]:.2f} to "
          f"{tie_box[2]:.2f}, y {tie_box[1]:.2f} to {tie_box[3]:.2f}, picture {png}, table {table}")


if __name__ == "__main__":
    main()
