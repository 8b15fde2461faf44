#!/usr/bin/env python3
"""Map of a placed level's standard cells by threshold-voltage flavour.

Reads a DEF's COMPONENTS and the LEF files' MACRO sizes and writes a picture
(binary PPM, which ImageMagick turns into PNG) of the die at --um-per-pixel.
Each pixel takes the colour of the flavour that covers most of it: RVT
light grey, LVT blue, SLVT red. Macros and hardened blocks are drawn as
dark grey boxes with a black edge; physical cells (taps, fill, decap) are
left out. A hardened block given with --block NAME=DEF is filled with its
own cells, placed by each instance's orientation (N, S, FN, FS). The last
lines printed count the cells of each flavour, the blocks' cells included.

Usage:
    vt_map.py --def 6_final.def --lef A.lef B.lef ... --out map.ppm \
        [--block corr_tile=tile/6_final.def] [--um-per-pixel 0.6]
"""

import argparse
import re
import sys

FLAVOURS = [("SL", "SLVT", (215, 40, 40)), ("L", "LVT", (40, 90, 220)), ("R", "RVT", (200, 200, 200))]
CELL_RE = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL_RE = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp)", re.I)
BACKGROUND = (255, 255, 255)
MACRO_FILL = (90, 90, 90)
MACRO_EDGE = (0, 0, 0)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def read_def(path):
    units = 1000.0
    die = None
    comps = []
    in_comps = False
    pending = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [float(v) for v in re.findall(r"-?\d+", text)]
                die = [v / units for v in numbers[:4]]
            elif text.startswith("COMPONENTS"):
                in_comps = True
            elif text.startswith("END COMPONENTS"):
                in_comps = False
            elif in_comps:
                pending += " " + text
                if text.endswith(";"):
                    match = re.search(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                      pending)
                    if match is None:
                        sys.exit("vt_map: unparsed component: %s" % pending.strip()[:120])
                    _, master, _, x, y, orient = match.groups()
                    comps.append((master, float(x) / units, float(y) / units, orient))
                    pending = ""
    if die is None:
        sys.exit("vt_map: no DIEAREA in %s" % path)
    if not comps:
        sys.exit("vt_map: no placed components in %s" % path)
    return die, comps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--um-per-pixel", type=float, default=0.6)
    parser.add_argument("--block", action="append", default=[])
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    die, comps = read_def(args.def_path)
    blocks = {}
    for entry in args.block:
        name, _, path = entry.partition("=")
        block_die, block_comps = read_def(path)
        blocks[name] = [(m, x - block_die[0], y - block_die[1], o) for m, x, y, o in block_comps]
    expanded = []
    for master, x, y, orient in comps:
        expanded.append((master, x, y, orient))
        if master not in blocks:
            continue
        if orient not in ("N", "S", "FN", "FS"):
            sys.exit("vt_map: block %s in orientation %s" % (master, orient))
        bw, bh = sizes[master]
        for cell, cx, cy, corient in blocks[master]:
            if cell not in sizes:
                sys.exit("vt_map: no LEF size for %s" % cell)
            w, h = sizes[cell]
            nx = x + cx if orient in ("N", "FS") else x + bw - cx - w
            ny = y + cy if orient in ("N", "FN") else y + bh - cy - h
            expanded.append((cell, nx, ny, "N"))
    comps = expanded
    scale = args.um_per_pixel
    width = int((die[2] - die[0]) / scale) + 1
    height = int((die[3] - die[1]) / scale) + 1
    # Area of each flavour in each pixel, in um2
    area = {key: [[0.0] * width for _ in range(height)] for key, _, _ in FLAVOURS}
    macros = []
    counts = {key: 0 for key, _, _ in FLAVOURS}
    for master, x, y, orient in comps:
        if master not in sizes:
            sys.exit("vt_map: no LEF size for %s" % master)
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        flavour = CELL_RE.search(master)
        if flavour is None:
            if PHYSICAL_RE.match(master):
                continue
            if master not in blocks:
                macros.append((x, y, w, h))
            continue
        if PHYSICAL_RE.match(master):
            continue
        key = flavour.group(1)
        counts[key] += 1
        grid = area[key]
        x0, x1 = (x - die[0]) / scale, (x + w - die[0]) / scale
        y0, y1 = (y - die[1]) / scale, (y + h - die[1]) / scale
        for px in range(max(int(x0), 0), min(int(x1) + 1, width)):
            cover_x = min(x1, px + 1) - max(x0, px)
            if cover_x <= 0:
                continue
            for py in range(max(int(y0), 0), min(int(y1) + 1, height)):
                cover_y = min(y1, py + 1) - max(y0, py)
                if cover_y > 0:
                    grid[py][px] += cover_x * cover_y
    pixels = [[BACKGROUND] * width for _ in range(height)]
    for py in range(height):
        for px in range(width):
            best, best_area = None, 0.05
            for key, _, colour in FLAVOURS:
                if area[key][py][px] > best_area:
                    best, best_area = colour, area[key][py][px]
            if best is not None:
                pixels[py][px] = best
    for x, y, w, h in macros:
        x0, x1 = int((x - die[0]) / scale), int((x + w - die[0]) / scale)
        y0, y1 = int((y - die[1]) / scale), int((y + h - die[1]) / scale)
        for py in range(max(y0, 0), min(y1 + 1, height)):
            for px in range(max(x0, 0), min(x1 + 1, width)):
                edge = py in (y0, y1) or px in (x0, x1)
                pixels[py][px] = MACRO_EDGE if edge else MACRO_FILL
    with open(args.out, "wb") as handle:
        handle.write(b"P6\n%d %d\n255\n" % (width, height))
        for row in reversed(pixels):
            handle.write(bytes(value for pixel in row for value in pixel))
    total = sum(counts.values())
    for key, name, _ in FLAVOURS:
        print("vt_map %s %d cells %.1f%%" % (name, counts[key], 100.0 * counts[key] / max(total, 1)))
    print("vt_map macros %d, picture %d x %d pixels at %.2f um" % (len(macros), width, height, scale))


if __name__ == "__main__":
    main()
