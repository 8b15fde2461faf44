#!/usr/bin/env python3
"""Count a layout's hold buffers by what their chains drive.

Hold repair names its buffers hold<N>. Each buffer is followed forward
through any further hold buffers, and through plain inverters and buffers
(a scan flop has only an inverted output), to the pins at the end of its
chain, and takes the class of those pins:

    sram    an input of a register file or of the SRAM
    tile    an input of a hardened tile
    scan    a scan input (SI) of a scan flop, or a scan_out port
    port    another output port of the level
    other   any other pin (a flop's data or enable input, a gate)
    mixed   pins of more than one class

For each class the script also counts where the chains start: the driver
of the first buffer's input (a register's output, a tile's or an SRAM's
output, an input port, or a gate). Pin directions come from the LEF files.

Usage:
    hold_buffers.py --def 6_final.def --lef TECH_AND_CELL.lef ... [--out FILE]
"""

import argparse
import collections
import re
import sys


def read_lefs(paths):
    """Masters: name -> (width * height in um2, {pin: direction})."""
    masters = {}
    for path in paths:
        macro = None
        pin = None
        size = 0.0
        pins = {}
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pins, size, pin = words[1], {}, 0.0, None
                elif macro and words[0] == "SIZE":
                    size = float(words[1]) * float(words[3])
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    pins[pin] = words[1].rstrip(";").strip()
                elif macro and words[0] == "END" and len(words) > 1:
                    if words[1] == macro:
                        masters[macro] = (size, pins)
                        macro = None
                    elif words[1] == pin:
                        pin = None
    if not masters:
        sys.exit("hold_buffers: no MACRO in the LEF files")
    return masters


def read_def(path):
    """Instances (name -> master) and nets (name -> [(instance or PIN, pin)])."""
    instances = {}
    nets = {}
    section = None
    net = None
    pending = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("COMPONENTS"):
                section = "components"
                continue
            if text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
                continue
            if text.startswith("NETS"):
                section = "nets"
                continue
            if section == "components" and text.startswith("- "):
                words = text.split()
                instances[words[1]] = words[2]
            elif section == "nets":
                if text.startswith("- "):
                    net = text.split()[1]
                    pending = text
                elif pending:
                    pending += " " + text
                if pending and (" + " in pending or pending.endswith(";")
                                or text.startswith("+")):
                    head = re.split(r" \+ |;", pending)[0]
                    nets[net] = re.findall(r"\( (\S+) (\S+) \)", head)
                    pending = ""
    if not instances or not nets:
        sys.exit("hold_buffers: no COMPONENTS or NETS in %s" % path)
    return instances, nets


def is_output(masters, instances, inst, pin):
    if inst == "PIN":
        return False          # a level's output port is a sink here
    size_pins = masters.get(instances.get(inst, ""), (0.0, {}))[1]
    return size_pins.get(pin, "INPUT") == "OUTPUT"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out")
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    instances, nets = read_def(args.def_path)
    missing = sorted({m for m in instances.values() if m not in masters})
    if missing:
        sys.exit("hold_buffers: masters without a LEF: %s" % ", ".join(missing[:5]))

    holds = sorted(name for name in instances if re.match(r"hold\d+$", name))
    if not holds:
        sys.exit("hold_buffers: the layout has no hold buffers named hold<N>")

    in_net, out_net = {}, {}
    for name, conns in nets.items():
        for inst, pin in conns:
            if inst in instances and re.match(r"hold\d+$", inst):
                if is_output(masters, instances, inst, pin):
                    out_net[inst] = name
                else:
                    in_net[inst] = name

    def sink_class(inst, pin):
        if inst == "PIN":
            return "scan" if pin.startswith("scan_out") else "port"
        master = instances[inst]
        if master.startswith(("fakeregfile", "fakeram")):
            return "sram"
        if master == "corr_tile":
            return "tile"
        if pin == "SI":
            return "scan"
        return "other"

    def driver_class(inst, pin):
        if inst == "PIN":
            return "input port"
        master = instances[inst]
        if master.startswith(("fakeregfile", "fakeram")):
            return "SRAM output"
        if master == "corr_tile":
            return "tile output"
        if master.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC")):
            return "register"
        return "gate"

    memo = {}
    outputs = {}
    for name, conns in nets.items():
        for inst, pin in conns:
            if inst != "PIN" and is_output(masters, instances, inst, pin):
                outputs.setdefault(inst, []).append(name)

    def through_inverters(inst, pin, depth=0):
        """The pins that a plain inverter or buffer passes the signal on to."""
        master = instances.get(inst, "")
        if inst == "PIN" or not master.startswith(("INV", "BUF")) or depth > 20:
            return [(inst, pin)]
        ends = []
        for net in outputs.get(inst, []):
            for next_inst, next_pin in nets[net]:
                if next_inst != inst:
                    ends += through_inverters(next_inst, next_pin, depth + 1)
        return ends or [(inst, pin)]

    def unit_of(inst):
        if inst == "PIN":
            return "ports"
        name = inst.replace("\\", "")
        unit = name.split(".")[0] if "." in name else "top"
        return re.sub(r"\[\d+\]", "[*]", unit)

    units = {}

    def classes_of(buffer, depth=0):
        if buffer in memo:
            return memo[buffer]
        if depth > 200:
            sys.exit("hold_buffers: a chain of hold buffers longer than 200 at %s" % buffer)
        found = set()
        net = out_net.get(buffer)
        if net is None:
            sys.exit("hold_buffers: %s drives no net" % buffer)
        for inst, pin in nets[net]:
            if inst == buffer:
                continue
            if inst in instances and re.match(r"hold\d+$", inst):
                found |= classes_of(inst, depth + 1)
                units.setdefault(buffer, set()).update(units.get(inst, set()))
            else:
                for end_inst, end_pin in through_inverters(inst, pin):
                    found.add(sink_class(end_inst, end_pin))
                    units.setdefault(buffer, set()).add(unit_of(end_inst))
        if not found:
            sys.exit("hold_buffers: the chain from %s ends at no pin" % buffer)
        memo[buffer] = found
        return found

    def chain_source(buffer):
        seen = 0
        while True:
            net = in_net.get(buffer)
            if net is None:
                sys.exit("hold_buffers: %s has no input net" % buffer)
            drivers = [(i, p) for i, p in nets[net]
                       if i != buffer and (i == "PIN" or is_output(masters, instances, i, p))]
            if not drivers:
                return "undriven"
            inst, pin = drivers[0]
            if inst != "PIN" and re.match(r"hold\d+$", inst):
                buffer = inst
                seen += 1
                if seen > 200:
                    sys.exit("hold_buffers: a loop of hold buffers at %s" % buffer)
                continue
            return driver_class(inst, pin)

    by_unit = collections.defaultdict(collections.Counter)
    counts = collections.Counter()
    areas = collections.Counter()
    sources = collections.defaultdict(collections.Counter)
    for buffer in holds:
        found = classes_of(buffer)
        label = next(iter(found)) if len(found) == 1 else "mixed"
        counts[label] += 1
        areas[label] += masters[instances[buffer]][0]
        sources[label][chain_source(buffer)] += 1
        sink_units = units.get(buffer, set())
        by_unit[label][next(iter(sink_units)) if len(sink_units) == 1 else "several"] += 1

    total_area = sum(areas.values())
    lines = ["# Generated by scripts/hold_buffers.py from %s; do not edit." % args.def_path,
             "%-7s %8s %7s %11s  %s" % ("class", "buffers", "share", "area_um2", "chains start at")]
    for label in ("sram", "tile", "scan", "port", "other", "mixed"):
        if counts[label] == 0 and label in ("port", "mixed"):
            continue
        start = ", ".join("%s %d" % (k, v) for k, v in sources[label].most_common())
        lines.append("%-7s %8d %6.1f%% %11.2f  %s" % (
            label, counts[label], 100.0 * counts[label] / len(holds), areas[label], start or "-"))
    lines.append("%-7s %8d %6.1f%% %11.2f" % ("total", len(holds), 100.0, total_area))
    lines.append("")
    lines.append("Units of the pins at the chains' ends, by class (the five largest):")
    for label in ("sram", "tile", "scan", "port", "other", "mixed"):
        if counts[label]:
            lines.append("%-7s %s" % (label, ", ".join(
                "%s %d" % (k, v) for k, v in by_unit[label].most_common(5))))
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
