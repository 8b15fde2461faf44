#!/usr/bin/env python3
# ============================================================================
# count_cells.py : spare cells of an ECO netlist by kind
# ============================================================================

import argparse
import pathlib
import re
import sys

SUFFIX = "_ASAP7_75t_R"

# An AOI21 or OAI21 is the spare AOI22 or OAI22 with two inputs on one net.
KINDS = {
    "INVx2": "inv",
    "NAND2x1": "nand2",
    "NOR2x1": "nor2",
    "AOI22x1": "aoi22",
    "AOI21x1": "aoi22",
    "OAI22x1": "oai22",
    "OAI21x1": "oai22",
    "XOR2x1": "xor2",
    "BUFx4": "buf",
    "DFFHQNx1": "dff",
}
ORDER = ["inv", "nand2", "nor2", "aoi22", "oai22", "xor2", "buf", "dff"]

DECLARATION = re.compile(r"(module|input|output|inout|wire|assign)\b")
INSTANCE = re.compile(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)", re.S)


def count(path):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", path.read_text(), flags=re.S)
    modules = len(re.findall(r"\bendmodule\b", text))
    text = re.sub(r"\bendmodule\b", ";", text)
    counts = {kind: 0 for kind in ORDER}
    problems = []
    for statement in (part.strip() for part in text.split(";")):
        if not statement or DECLARATION.match(statement):
            continue
        match = INSTANCE.fullmatch(statement)
        if not match:
            problems.append(f"unparsed: {' '.join(statement.split())[:80]}")
            continue
        master = match.group(1)
        kind = KINDS.get(master[:-len(SUFFIX)]) if master.endswith(SUFFIX) else None
        if kind is None:
            problems.append(f"{match.group(2)}: {master} is no spare master")
            continue
        counts[kind] += 1
    if modules != 1:
        problems.append(f"{modules} modules, not one")
    elif sum(counts.values()) == 0:
        problems.append("no cells")
    return counts, problems


def main():
    parser = argparse.ArgumentParser(description="Count the spare cells of a netlist by kind.")
    parser.add_argument("netlist", type=pathlib.Path, nargs="?")
    parser.add_argument("--masters", action="store_true", help="print the masters that synthesis may use")
    arguments = parser.parse_args()

    if arguments.masters:
        print(" ".join(master + SUFFIX for master in KINDS))
        return 0
    if arguments.netlist is None:
        parser.error("a netlist is needed")

    counts, problems = count(arguments.netlist)
    if problems:
        for problem in problems:
            print(f"{arguments.netlist}: {problem}", file=sys.stderr)
        return 1
    for kind in ORDER:
        print(f"{kind} {counts[kind]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
