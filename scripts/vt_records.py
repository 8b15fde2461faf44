#!/usr/bin/env python3
"""Before-and-after record of the threshold-voltage recovery of both levels.

Gathers, for the tile and the top, into one text table:
  * the Vt mix (share of logic cells by flavour) before and after, from the
    output of scripts/vt_mix.py that make vt-mix and make vt-mix-vt keep
    (vt_mix.txt in each level's folder);
  * the leakage at TT by flavour (cells, uW) before and after, from the
    leakage sessions' logs (leakage.log, lines leakage_flavour and leakage_w);
  * the worst setup and hold slack at SS and FF in modes func and shift,
    before (the sign-off command's timing reports of the closed level, from
    its extraction run) and after (those of the recovered level's sign-off
    run): the least 'slack' figure of each setup.rpt and hold.rpt;
  * the flat timing of the recovered top with the recovered tiles, from the
    logs of make flat-timing.

Every input must be there and parse; anything missing or unparsed ends the
script with status 1 and says what, and nothing is written.

Usage:
    vt_records.py --level corr_tile --closed-timing EXT/timing \
        --recovered-timing RUN/timing --closed-vt DIR --recovered-vt DIR \
        [--level corr_top ...] [--flat build/own/flat_timing] --out FILE
    (the options after each --level belong to that level)
"""

import argparse
import os
import re
import sys

FLAVOURS = ("SLVT", "LVT", "RVT")
MODES = ("func", "shift")
CORNERS = ("SS", "FF")
errors = []


def read(path):
    if not os.path.isfile(path):
        errors.append("missing %s" % path)
        return None
    with open(path) as handle:
        return handle.read()


def worst_slack_ps(path):
    text = read(path)
    if text is None:
        return None
    values = [float(v) for v in re.findall(r"^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)", text, re.M)]
    if not values:
        errors.append("no slack in %s" % path)
        return None
    return 1000.0 * min(values)


def vt_mix(folder):
    text = read(os.path.join(folder, "vt_mix.txt"))
    if text is None:
        return None
    shares = {}
    for flavour in FLAVOURS:
        match = re.search(r"^\s+%s\s+(\d+)\s+(\d+\.\d)\s" % flavour, text, re.M)
        if match is None:
            errors.append("no %s row in %s/vt_mix.txt" % (flavour, folder))
            return None
        shares[flavour] = (int(match.group(1)), float(match.group(2)))
    match = re.search(r"^\s+total\s+(\d+)\s", text, re.M)
    if match is None:
        errors.append("no total row in %s/vt_mix.txt" % folder)
        return None
    shares["total"] = (int(match.group(1)), 100.0)
    return shares


def leakage(folder, level):
    text = read(os.path.join(folder, "leakage.log"))
    if text is None:
        return None
    result = {}
    for flavour in FLAVOURS:
        match = re.search(r"^leakage_flavour %s %s (\d+) (\S+)$" % (level, flavour), text, re.M)
        if match is None:
            errors.append("no leakage of %s in %s/leakage.log" % (flavour, folder))
            return None
        result[flavour] = (int(match.group(1)), 1e6 * float(match.group(2)))
    match = re.search(r"^leakage_w %s (\S+) (\S+)$" % level, text, re.M)
    if match is None:
        errors.append("no leakage_w line in %s/leakage.log" % folder)
        return None
    result["own"] = 1e6 * float(match.group(1))
    result["macros"] = 1e6 * float(match.group(2))
    return result


def flat(folder):
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(folder, "%s_%s" % (mode, corner), "flat.log")
            text = read(path)
            if text is None:
                continue
            for check in ("setup", "hold"):
                match = re.search(r"^(PASS|FAIL)\s+%s %s %s\s+worst (-?\d+\.\d) ps" % (check, mode, corner),
                                  text, re.M)
                if match is None:
                    errors.append("no %s %s %s line in %s" % (check, mode, corner, path))
                    continue
                rows.append((check, mode, corner, float(match.group(2)), match.group(1)))
    return rows


def level_records(args):
    lines = []
    level = args["level"]
    before_mix, after_mix = vt_mix(args["closed_vt"]), vt_mix(args["recovered_vt"])
    before_leak, after_leak = leakage(args["closed_vt"], level), leakage(args["recovered_vt"], level)
    timing = []
    for mode in MODES:
        for corner in CORNERS:
            for check in ("setup", "hold"):
                name = "%s.rpt" % check
                before = worst_slack_ps(os.path.join(args["closed_timing"], mode, corner, name))
                after = worst_slack_ps(os.path.join(args["recovered_timing"], mode, corner, name))
                timing.append((check, mode, corner, before, after))
    if errors:
        return lines
    lines.append("== %s" % level)
    lines.append("Vt mix, share of logic cells (limits: SLVT at most 28%, RVT at least 35%)")
    lines.append("  %-8s %18s %18s" % ("flavour", "closed", "recovered"))
    for flavour in FLAVOURS + ("total",):
        b, a = before_mix[flavour], after_mix[flavour]
        lines.append("  %-8s %9d %6.1f%% %9d %6.1f%%" % (flavour, b[0], b[1], a[0], a[1]))
    lines.append("Leakage at TT by flavour, cells with a timing view (uW)")
    lines.append("  %-8s %18s %18s" % ("flavour", "closed", "recovered"))
    for flavour in FLAVOURS:
        b, a = before_leak[flavour], after_leak[flavour]
        lines.append("  %-8s %9d %8.2f %9d %8.2f" % (flavour, b[0], b[1], a[0], a[1]))
    lines.append("  %-8s %9s %8.2f %9s %8.2f" % ("own", "", before_leak["own"], "", after_leak["own"]))
    lines.append("  %-8s %9s %8.2f %9s %8.2f" % ("macros", "", before_leak["macros"], "", after_leak["macros"]))
    lines.append("Worst slack (ps), sign-off timing: closed level's extraction run, recovered level's run")
    lines.append("  %-6s %-6s %-6s %10s %10s" % ("check", "mode", "corner", "closed", "recovered"))
    for check, mode, corner, before, after in timing:
        lines.append("  %-6s %-6s %-6s %+10.1f %+10.1f" % (check, mode, corner, before, after))
    return lines


def main():
    argv = sys.argv[1:]
    common = argparse.ArgumentParser()
    common.add_argument("--flat")
    common.add_argument("--out", required=True)
    per_level = argparse.ArgumentParser()
    for key in ("--closed-timing", "--recovered-timing", "--closed-vt", "--recovered-vt"):
        per_level.add_argument(key, required=True)
    groups, rest, current = [], [], None
    for word in argv:
        if word == "--level":
            current = []
            groups.append(current)
        if current is None:
            rest.append(word)
        else:
            current.append(word)
    # --flat and --out may stand anywhere: move them out of the level groups
    for group in groups:
        for key in ("--flat", "--out"):
            while key in group:
                index = group.index(key)
                rest.extend(group[index:index + 2])
                del group[index:index + 2]
    options = common.parse_args(rest)
    if not groups:
        sys.exit("vt_records: no --level given")
    lines = ["Vt recovery records, written by scripts/vt_records.py", ""]
    for group in groups:
        level = group[1] if len(group) > 1 else None
        parsed = vars(per_level.parse_args(group[2:]))
        parsed["level"] = level
        lines.extend(level_records(parsed))
        lines.append("")
    if options.flat:
        rows = flat(options.flat)
        lines.append("== flat timing of the recovered top with the recovered tiles (make flat-timing)")
        lines.append("  %-6s %-6s %-6s %10s" % ("check", "mode", "corner", "worst ps"))
        for check, mode, corner, value, verdict in rows:
            lines.append("  %-6s %-6s %-6s %+10.1f  %s" % (check, mode, corner, value, verdict))
    if errors:
        for error in errors:
            print("FAIL  vt records: %s" % error)
        sys.exit(1)
    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print("PASS  vt records written to %s" % options.out)


if __name__ == "__main__":
    main()
