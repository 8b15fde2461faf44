#!/usr/bin/env python3
# ============================================================================
# spare_map.py : picture of a level with its spares marked
# ============================================================================
"""Picture of a placed level with its spare clusters and revision cells.

Standard cells are drawn light grey, macros and hardened blocks dark grey.
Each spare cluster is marked by a green square at the centre of its cells,
a cluster holding more than a standard one in orange, and the revision
cells in blue. Writes a binary PPM, which ImageMagick turns into PNG, and
prints the counts it drew.

Usage:
    spare_map.py --def 6_final.def --lef A.lef B.lef ... --out map.ppm [--um-per-pixel 0.6]
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from vt_map import PHYSICAL_RE, read_def, read_lef_sizes  # noqa: E402

BACKGROUND = (255, 255, 255)
CELL = (205, 205, 205)
MACRO_FILL = (90, 90, 90)
MACRO_EDGE = (0, 0, 0)
SPARE = (20, 150, 40)
LARGE = (235, 130, 0)
REVISION = (30, 70, 220)

SPARE_RE = re.compile(r"^spare_(\d+)_")
REVISION_RE = re.compile(r"^revision_\d+_(hi|lo)$")
STANDARD_SIZE = 14


def read_names(path):
    """Instance names of the COMPONENTS section, in the order read_def keeps."""
    names = []
    in_comps = False
    pending = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("COMPONENTS"):
                in_comps = True
            elif text.startswith("END COMPONENTS"):
                break
            elif in_comps:
                pending += " " + text
                if text.endswith(";"):
                    names.append(pending.split()[1])
                    pending = ""
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--um-per-pixel", type=float, default=0.6)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    die, comps = read_def(args.def_path)
    names = read_names(args.def_path)
    if len(names) != len(comps):
        sys.exit("spare_map: %d names against %d placed components" % (len(names), len(comps)))

    scale = args.um_per_pixel
    width = int((die[2] - die[0]) / scale) + 1
    height = int((die[3] - die[1]) / scale) + 1
    pixels = [[BACKGROUND] * width for _ in range(height)]

    def fill(x, y, w, h, colour):
        for py in range(max(int((y - die[1]) / scale), 0), min(int((y + h - die[1]) / scale) + 1, height)):
            row = pixels[py]
            for px in range(max(int((x - die[0]) / scale), 0), min(int((x + w - die[0]) / scale) + 1, width)):
                row[px] = colour

    clusters = {}
    revision = []
    macros = []
    for name, (master, x, y, orient) in zip(names, comps):
        if master not in sizes:
            sys.exit("spare_map: no LEF size for %s" % master)
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if PHYSICAL_RE.match(master):
            continue
        if not master.endswith(("_R", "_L", "_SL")):
            macros.append((x, y, w, h))
            continue
        match = SPARE_RE.match(name)
        if match:
            clusters.setdefault(int(match.group(1)), []).append((x + w / 2, y + h / 2))
        elif REVISION_RE.match(name):
            revision.append((x + w / 2, y + h / 2))
        fill(x, y, w, h, CELL)

    for x, y, w, h in macros:
        fill(x, y, w, h, MACRO_FILL)
        fill(x, y, w, scale, MACRO_EDGE)
        fill(x, y + h - scale, w, scale, MACRO_EDGE)
        fill(x, y, scale, h, MACRO_EDGE)
        fill(x + w - scale, y, scale, h, MACRO_EDGE)

    # Markers of about 5 um, drawn over everything
    mark = 5.0
    large = 0
    for cells in clusters.values():
        cx = sum(x for x, _ in cells) / len(cells)
        cy = sum(y for _, y in cells) / len(cells)
        colour = LARGE if len(cells) > STANDARD_SIZE else SPARE
        large += colour == LARGE
        fill(cx - mark / 2, cy - mark / 2, mark, mark, colour)
    if revision:
        xs = [x for x, _ in revision]
        ys = [y for _, y in revision]
        fill(min(xs) - 1, min(ys) - 1, max(xs) - min(xs) + 2, max(ys) - min(ys) + 2, REVISION)

    with open(args.out, "wb") as handle:
        handle.write(b"P6\n%d %d\n255\n" % (width, height))
        for py in range(height - 1, -1, -1):
            handle.write(bytes(value for pixel in pixels[py] for value in pixel))
    print("spare map: %d clusters (%d larger than a standard one), %d revision cells, %d macros"
          % (len(clusters), large, len(revision), len(macros)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
