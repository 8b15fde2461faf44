#!/usr/bin/env python3
# ============================================================================
# vt_mix.py : threshold voltage mix of a level's cells
# ============================================================================

import argparse
import re
import sys

SLVT_MOST = 28.0
RVT_LEAST = 35.0

FLAVOURS = (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT"))
INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_(R|L|SL))\s+\S+\s*\(", re.M)
MACRO = re.compile(r"^MACRO\s+(\S+)(.*?)^END\s+\1", re.M | re.S)
MODULE = re.compile(r"^module\s+(\w+)(.*?)^endmodule", re.M | re.S)


def result(ok, item, figure):
    print(f"{'PASS' if ok else 'FAIL'}  {item:<28} {figure}")
    return ok


def cell_areas(lef_paths):
    """Area of every logic cell in the LEFs, taps, fillers, decaps and ties left out."""
    areas = {}
    for path in lef_paths:
        with open(path) as handle:
            text = handle.read()
        for match in MACRO.finditer(text):
            body = match.group(2)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", body, re.M)
            if kind and size and kind.group(1).split() == ["CORE"]:
                areas[match.group(1)] = float(size.group(1)) * float(size.group(2))
    return areas


def module_text(path, module):
    with open(path) as handle:
        text = handle.read()
    for match in MODULE.finditer(text):
        if match.group(1) == module:
            return match.group(2)
    return None


def main():
    parser = argparse.ArgumentParser(description="Threshold voltage mix of a level's cells.")
    parser.add_argument("--level", required=True, help="the module whose own cells are counted")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="the kit's cell LEFs")
    parser.add_argument("--leakage", required=True, help="log of the leakage session")
    args = parser.parse_args()

    ok = True
    try:
        areas = cell_areas(args.lef)
        text = module_text(args.netlist, args.level)
    except OSError as error:
        result(False, "inputs", str(error))
        return 1
    if text is None:
        result(False, "inputs", f"no module {args.level} in {args.netlist}")
        return 1

    # ------------------------------------------------------------------------
    # Counts and areas by flavour
    # ------------------------------------------------------------------------
    counts = {flavour: 0 for flavour, _ in FLAVOURS}
    totals = {flavour: 0.0 for flavour, _ in FLAVOURS}
    unknown = set()
    for match in INSTANCE.finditer(text):
        cell, flavour = match.group(1), match.group(2)
        if cell not in areas:
            if not cell.startswith(("TAPCELL", "FILLER", "DECAP", "TIE")):
                unknown.add(cell)
            continue
        counts[flavour] += 1
        totals[flavour] += areas[cell]
    cells = sum(counts.values())
    area = sum(totals.values())

    ok &= result(not unknown and cells > 0, "cells",
                 f"{cells} logic cells in {args.level}" if not unknown
                 else f"no LEF size for {', '.join(sorted(unknown)[:5])}")
    if cells == 0:
        return 1

    print(f"      {'flavour':<8}{'cells':>9}{'%':>8}{'area (um2)':>14}{'%':>8}")
    for flavour, name in FLAVOURS:
        print(f"      {name:<8}{counts[flavour]:>9}{100.0 * counts[flavour] / cells:>8.1f}"
              f"{totals[flavour]:>14.1f}{100.0 * totals[flavour] / area:>8.1f}")
    print(f"      {'total':<8}{cells:>9}{100.0:>8.1f}{area:>14.1f}{100.0:>8.1f}")

    slvt = 100.0 * counts["SL"] / cells
    rvt = 100.0 * counts["R"] / cells
    ok &= result(slvt <= SLVT_MOST, "SLVT share", f"{slvt:.1f}% of cells, at most {SLVT_MOST:.0f}%")
    ok &= result(rvt >= RVT_LEAST, "RVT share", f"{rvt:.1f}% of cells, at least {RVT_LEAST:.0f}%")

    # ------------------------------------------------------------------------
    # Leakage from the timer
    # ------------------------------------------------------------------------
    leakage = None
    spares = None
    by_flavour = {}
    names = {name: flavour for flavour, name in FLAVOURS}
    try:
        with open(args.leakage) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) == 4 and fields[0] == "leakage_w" and fields[1] == args.level:
                    leakage = (float(fields[2]), float(fields[3]))
                if len(fields) == 5 and fields[0] == "leakage_flavour" and fields[1] == args.level \
                        and fields[2] in names:
                    by_flavour[names[fields[2]]] = (int(fields[3]), float(fields[4]))
                if len(fields) == 5 and fields[0] == "leakage_spares" and fields[1] == args.level:
                    spares = (int(fields[3]), float(fields[4]))
    except (OSError, ValueError) as error:
        ok &= result(False, "leakage TT", str(error))
    else:
        if leakage is None:
            ok &= result(False, "leakage TT", f"no figure for {args.level} in {args.leakage}")
        else:
            result(True, "leakage TT", f"{leakage[0] * 1e6:.1f} uW in the level's own cells, "
                                       f"{leakage[1] * 1e6:.1f} uW in macros")
        # The flavours' sums must make up the level's own leakage.
        if len(by_flavour) != len(FLAVOURS):
            ok &= result(False, "leakage by flavour",
                         f"{len(by_flavour)} of {len(FLAVOURS)} flavours in {args.leakage}")
        elif leakage is not None:
            summed = sum(watts for _, watts in by_flavour.values())
            agree = abs(summed - leakage[0]) <= 0.01 * max(leakage[0], 1e-12)
            ok &= result(agree, "leakage by flavour",
                         f"{summed * 1e6:.1f} uW summed over the flavours"
                         + ("" if agree else f", not the level's {leakage[0] * 1e6:.1f} uW"))
            # The timer counts every cell with a timing view, ties and taps too.
            timed = sum(count for count, _ in by_flavour.values())
            print(f"      {'flavour':<8}{'timed':>9}{'%':>8}{'leakage (uW)':>14}{'%':>8}")
            for flavour, name in FLAVOURS:
                count, watts = by_flavour[flavour]
                print(f"      {name:<8}{count:>9}{100.0 * count / max(timed, 1):>8.1f}"
                      f"{watts * 1e6:>14.2f}{100.0 * watts / max(summed, 1e-30):>8.1f}")
            print(f"      {'total':<8}{timed:>9}{100.0:>8.1f}"
                  f"{summed * 1e6:>14.2f}{100.0:>8.1f}")
            if spares is not None:
                print(f"INFO  {'spares':<28} {spares[0]} spare and revision cells, included above, "
                      f"{spares[1] * 1e6:.2f} uW ({100.0 * spares[1] / max(summed, 1e-30):.2f}%) of leakage")

    print(f"vt mix {args.level}: {'passed' if ok else 'failed'}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
