#!/usr/bin/env python3
"""Unit map of a placed layout"""

import re
import struct
import sys
import zlib

# Colours by unit, first match wins
UNITS = [
    ("spare_g", (255, 255, 255)),
    ("u_passthru/u_stage1", (255, 80, 80)),
    ("u_passthru/u_stage2", (255, 160, 40)),
    ("u_passthru/", (160, 90, 60)),
    ("clk", (190, 190, 190)),
    ("u_tracking/", (80, 200, 255)),
    ("u_demapper/", (60, 120, 255)),
    ("u_ahb_regs/", (200, 120, 255)),
    ("u_core_regs/", (150, 150, 220)),
    ("u_rf_if/", (255, 255, 80)),
    ("u_timing_loop/", (200, 200, 40)),
    ("u_rotator/", (120, 230, 90)),
    ("u_nco/", (60, 160, 60)),
    ("u_capture/", (40, 200, 180)),
    ("u_fft/g_bfu", (255, 110, 200)),
    ("u_fft/u_twiddle/", (180, 60, 140)),
    ("u_fft/", (230, 60, 120)),
    ("u_clock_ctrl/", (190, 190, 190)),
]
OTHER = (130, 130, 130)
MACRO = (70, 70, 70)
TAP = (45, 45, 45)
PIXELS_PER_UM = 4


def read_sizes(lef_files):
    sizes = {}
    for name in lef_files:
        macro = None
        for line in open(name):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def colour(name, master):
    for prefix, rgb in UNITS:
        if name.startswith(prefix):
            return rgb
    if master.startswith("TAPCELL"):
        return TAP
    return OTHER


def main():
    def_file, png_file, lef_files = sys.argv[1], sys.argv[2], sys.argv[3:]
    sizes = read_sizes(lef_files)
    text = open(def_file).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    width = int((die[2] - die[0]) / dbu * PIXELS_PER_UM) + 1
    height = int((die[3] - die[1]) / dbu * PIXELS_PER_UM) + 1
    image = [bytearray(3 * width) for _ in range(height)]

    # Paint each placed component
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    pattern = re.compile(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
    painted = 0
    for match in pattern.finditer(section):
        name, master, x, y, orient = match.groups()
        name = name.replace("\\", "")
        if master not in sizes or re.match(r"(FILLER|DECAP|TAPCELL)", master):
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        rgb = MACRO if h > 1.0 else colour(name, master)
        x1 = int((int(x) - die[0]) / dbu * PIXELS_PER_UM)
        y1 = int((int(y) - die[1]) / dbu * PIXELS_PER_UM)
        x2 = max(x1 + 1, int((int(x) - die[0]) / dbu * PIXELS_PER_UM + w * PIXELS_PER_UM))
        y2 = max(y1 + 1, int((int(y) - die[1]) / dbu * PIXELS_PER_UM + h * PIXELS_PER_UM))
        for row in range(max(0, y1), min(height, y2)):
            line = image[height - 1 - row]
            for column in range(max(0, x1), min(width, x2)):
                line[3 * column:3 * column + 3] = bytes(rgb)
        painted += 1

    # Write the PNG
    raw = b"".join(b"\x00" + bytes(line) for line in image)
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    with open(png_file, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        out.write(chunk(b"IEND", b""))
    print(f"unit map: {painted} cells painted in {png_file}")


if __name__ == "__main__":
    main()
