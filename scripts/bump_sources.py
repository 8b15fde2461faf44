#!/usr/bin/env python3
"""Supply feed points of an assumed bump array, for the sign-off IR analysis.

The chip feeds the macro's M9 straps through flip-chip bumps. The assumed
array (doc/integration.rst, section Power) has one pitch on both axes for
each rail, VDD bumps at (P/2 + iP, P/2 + jP) from the die's lower-left
corner and VSS bumps at (iP, jP) + (P, P), half a pitch off the VDD bumps
both ways. A bump's square pad covers the straps of its net whose body
overlaps the pad, and each such strap gets one feed point under the pad's
centre. Bumps whose centre lies inside the die count; one centred on an
edge does not.

The whole array may shift against the die (--shift-x, --shift-y, in um).
With no shift the points are those of the sign-off configuration; the
script writes a copy of that configuration whose [power] table holds the
points of the shifted array, so that the sign-off command's own IR check can
be run on each alignment.

Usage:
    bump_sources.py --def 6_final.def --config signoff/corr_top.toml \
        --shift-x 25 --shift-y 0 --name corr_top_ir_x --out FILE.toml
    bump_sources.py --def 6_final.def --config signoff/corr_top.toml --compare
        (exit 1 unless the configuration's points equal the unshifted array's)
    bump_sources.py --def 6_final.def --config signoff/corr_top.toml --update
        (writes the unshifted array's points into the configuration's [power]
        table, after the grid's straps have moved)
"""

import argparse
import math
import re
import sys


def read_straps(def_path, layer):
    """Centre lines of the vertical straps on LAYER, by net, in um."""
    straps = {}
    die = None
    units = 1000.0
    net = None
    in_special = False
    with open(def_path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [float(v) for v in re.findall(r"-?\d+", text)]
                die = [v / units for v in numbers[:4]]
            elif text.startswith("SPECIALNETS"):
                in_special = True
            elif text.startswith("END SPECIALNETS"):
                in_special = False
            elif in_special and text.startswith("- "):
                net = text.split()[1]
            elif in_special and net is not None:
                match = re.search(r"\b%s (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) "
                                  r"\( (-?\d+|\*) (-?\d+|\*) \)" % re.escape(layer), text)
                if match is None:
                    continue
                width = float(match.group(1)) / units
                x0 = float(match.group(2)) / units
                x1 = x0 if match.group(4) == "*" else float(match.group(4)) / units
                if x0 != x1:
                    sys.exit("bump_sources: a %s strap of %s is not vertical: %s"
                             % (layer, net, text))
                straps.setdefault(net, set()).add((round(x0, 3), width))
    if die is None:
        sys.exit("bump_sources: no DIEAREA in %s" % def_path)
    for name in ("VDD", "VSS"):
        if not straps.get(name):
            sys.exit("bump_sources: no %s straps of %s in %s" % (layer, name, def_path))
    return die, {name: sorted(values) for name, values in straps.items()}


def bump_centres(die, pitch, first, shift_x, shift_y):
    """Centres of one rail's bumps on the die: first + shift + (i, j) * pitch."""
    x_lo, y_lo, x_hi, y_hi = die
    eps = 1e-6
    centres = []
    start_x = first + shift_x - pitch * math.ceil((first + shift_x - x_lo) / pitch)
    start_y = first + shift_y - pitch * math.ceil((first + shift_y - y_lo) / pitch)
    x = start_x
    while x < x_hi - eps:
        if x > x_lo + eps:
            y = start_y
            while y < y_hi - eps:
                if y > y_lo + eps:
                    centres.append((round(x, 3), round(y, 3)))
                y += pitch
        x += pitch
    return centres


def feed_points(die, straps, layer, pitch, pad, shift_x, shift_y):
    """Feed points of both rails: [layer, x, y] under each bump's pad."""
    points = {}
    firsts = {"VDD": pitch / 2.0, "VSS": pitch}
    for net, first in firsts.items():
        rail = []
        for bx, by in bump_centres(die, pitch, first, shift_x, shift_y):
            for xc, width in straps[net]:
                if abs(xc - bx) < pad / 2.0 + width / 2.0:
                    rail.append([layer, round(xc, 3), round(by, 3)])
        if not rail:
            sys.exit("bump_sources: no %s bump covers a strap" % net)
        points[net] = rail
    return points


def format_power(points, comment):
    lines = ["[power]"] if not comment else comment + ["[power]"]
    for net in ("VDD", "VSS"):
        lines.append("sources.%s = [" % net)
        row = []
        for layer, x, y in points[net]:
            row.append('["%s", %s, %s]' % (layer, format_um(x), format_um(y)))
            if len(row) == 4:
                lines.append("    " + ", ".join(row) + ",")
                row = []
        if row:
            lines.append("    " + ", ".join(row) + ",")
        lines.append("]")
    return "\n".join(lines) + "\n"


def format_um(value):
    text = ("%.3f" % value).rstrip("0").rstrip(".")
    return text if "." in text else text


def read_config_points(config_text):
    points = {}
    for net in ("VDD", "VSS"):
        match = re.search(r"sources\.%s\s*=\s*\[(.*?)\n\]" % net, config_text, re.S)
        if match is None:
            sys.exit("bump_sources: the configuration has no sources.%s" % net)
        found = re.findall(r'\["(\w+)",\s*(-?[\d.]+),\s*(-?[\d.]+)\]', match.group(1))
        points[net] = sorted((layer, round(float(x), 3), round(float(y), 3))
                             for layer, x, y in found)
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--pad", type=float, default=16.0)
    parser.add_argument("--shift-x", type=float, default=0.0)
    parser.add_argument("--shift-y", type=float, default=0.0)
    parser.add_argument("--name")
    parser.add_argument("--out")
    parser.add_argument("--compare", action="store_true")
    parser.add_argument("--update", action="store_true")
    args = parser.parse_args()

    die, straps = read_straps(args.def_path, args.layer)
    points = feed_points(die, straps, args.layer, args.pitch, args.pad,
                         args.shift_x, args.shift_y)
    with open(args.config) as handle:
        config_text = handle.read()

    if args.compare:
        committed = read_config_points(config_text)
        ok = True
        for net in ("VDD", "VSS"):
            mine = sorted((layer, x, y) for layer, x, y in points[net])
            if mine != committed[net]:
                ok = False
                print("bump_sources: %s: the configuration has %d points, the array %d; "
                      "they differ" % (net, len(committed[net]), len(mine)))
            else:
                print("bump_sources: %s: %d points equal the unshifted array's"
                      % (net, len(mine)))
        return 0 if ok else 1

    if args.update:
        if args.shift_x or args.shift_y:
            parser.error("--update writes the unshifted array only")
        head, marker, _ = config_text.partition("\n[power]\n")
        if not marker:
            sys.exit("bump_sources: the configuration has no [power] table")
        with open(args.config, "w") as handle:
            handle.write(head + "\n" + format_power(points, None))
        print("bump_sources: wrote the unshifted array's points into %s" % args.config)
        return 0

    if not args.out or not args.name:
        parser.error("--out and --name are needed unless --compare")
    head, marker, _ = config_text.partition("\n[power]\n")
    if not marker:
        sys.exit("bump_sources: the configuration has no [power] table")
    top_keys = re.split(r"^\[", head, maxsplit=1, flags=re.M)[0]
    if re.search(r"^\s*name\s*=", top_keys, re.M):
        sys.exit("bump_sources: the configuration names itself; can't rename the copy")
    banner = ("# Generated by scripts/bump_sources.py from %s: bump pitch %g um, pad %g um,\n"
              "# array shifted by (%g, %g) um. Do not edit.\n"
              % (args.config, args.pitch, args.pad, args.shift_x, args.shift_y))
    head = head.replace("include =", 'name = "%s"\ninclude =' % args.name, 1)
    with open(args.out, "w") as handle:
        handle.write(banner + head + "\n" + format_power(points, None))
    counts = ", ".join("%s %d points" % (net, len(points[net])) for net in ("VDD", "VSS"))
    print("bump_sources: wrote %s (%s)" % (args.out, counts))
    return 0


if __name__ == "__main__":
    sys.exit(main())
