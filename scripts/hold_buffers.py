#!/usr/bin/env python3
# ============================================================================
# hold_buffers.py : hold repair cells by chain class
# ============================================================================
"""Count a closed level's hold repair cells by where their chains start and end."""

import argparse
import collections
import re
import sys

HOLD_NAME = re.compile(r"hold\d+$")
BUFFER_MASTER = re.compile(r"BUF")
DELAY_MASTER = re.compile(r"HB\d")
PASS_THROUGH = ("INV", "BUF", "HB")
REGISTER_MASTER = ("DFF", "SDF", "DHL", "DLL", "ASYNC")
MEMORY_MASTER = ("fakeregfile", "fakeram")
TILE_MASTER = "corr_tile"
SAMPLE_PORT = "smp_"
ECO_CELLS = ("spare_", "revision_")
MAX_DEPTH = 200

TOP_CLASSES = [
    ("sram", "register file and SRAM inputs"),
    ("sample", "sample capture registers"),
    ("flop", "other flop inputs"),
    ("gate", "other gate inputs"),
    ("scan", "scan hops"),
    ("tile", "tile inputs"),
    ("port", "output ports"),
    ("mixed", "mixed"),
]
TILE_CLASSES = [
    ("west", "west inputs"),
    ("scan", "scan hops"),
    ("other", "other"),
    ("mixed", "mixed"),
]
ALWAYS_SHOWN = {"sram", "sample", "flop", "scan", "tile", "west", "other"}


def fail(message):
    print("FAIL hold cells: %s" % message)
    sys.exit(1)


def read_file(path):
    try:
        handle = open(path)
    except OSError as error:
        fail("cannot read %s (%s)" % (path, error.strerror))
    with handle:
        for line in handle:
            yield line


# ----------------------------------------------------------------------------
# LEF masters
# ----------------------------------------------------------------------------
def read_lefs(paths):
    """Masters: name -> (width * height in um2, {pin: direction})."""
    masters = {}
    for path in paths:
        macro = None
        pin = None
        size = 0.0
        pins = {}
        for line in read_file(path):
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
        fail("no MACRO in the LEF files")
    return masters


# ----------------------------------------------------------------------------
# DEF connectivity and pins
# ----------------------------------------------------------------------------
class Layout:
    def __init__(self):
        self.design = None
        self.die = None
        self.instances = {}
        self.nets = {}
        self.pins = {}
        self.declared = {}


def read_def(path):
    """Instances, nets, placed pins and die area, checked against the DEF's own counts."""
    layout = Layout()
    section = None
    net = None
    pending = ""
    pin_text = ""
    ended = False
    for line in read_file(path):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        words = text.split()
        if section is None:
            if words[0] == "DESIGN" and len(words) > 1:
                layout.design = words[1]
            elif words[0] == "DIEAREA":
                points = [int(value) for value in re.findall(r"-?\d+", text)]
                xs, ys = points[0::2], points[1::2]
                layout.die = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
                layout.declared[section] = int(words[1])
            elif text.startswith("END DESIGN"):
                ended = True
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue

        if section == "COMPONENTS" and words[0] == "-":
            layout.instances[words[1]] = words[2]

        elif section == "PINS":
            if words[0] == "-":
                pin_text = text
            else:
                pin_text += " " + text
            if pin_text.endswith(";"):
                name = pin_text.split()[1]
                direction = re.search(r"\+ DIRECTION (\w+)", pin_text)
                place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", pin_text)
                layout.pins[name] = (direction.group(1) if direction else "INPUT",
                                     (int(place.group(1)), int(place.group(2))) if place else None)
                pin_text = ""

        elif section == "NETS":
            if words[0] == "-":
                net = words[1]
                pending = text
            elif pending:
                pending += " " + text
            if pending and (" + " in pending or pending.endswith(";") or text.startswith("+")):
                head = re.split(r" \+ |;", pending)[0]
                layout.nets[net] = re.findall(r"\( (\S+) (\S+) \)", head)
                pending = ""

    if not ended:
        fail("%s ends before END DESIGN" % path)
    for section, found in (("COMPONENTS", layout.instances), ("PINS", layout.pins),
                           ("NETS", layout.nets)):
        if section not in layout.declared:
            fail("%s has no %s section" % (path, section))
        if len(found) != layout.declared[section]:
            fail("%s declares %d %s but holds %d" % (path, layout.declared[section], section,
                                                    len(found)))
    if layout.die is None:
        fail("%s has no DIEAREA" % path)
    return layout


def edge_of(die, point):
    x, y = point
    distances = {"west": x - die[0], "south": y - die[1], "east": die[2] - x, "north": die[3] - y}
    return min(distances, key=distances.get)


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--level", choices=("top", "tile"), required=True)
    parser.add_argument("--max", type=int, help="fail when the level holds more hold cells")
    parser.add_argument("--out")
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    layout = read_def(args.def_path)
    instances, nets = layout.instances, layout.nets
    missing = sorted({m for m in instances.values() if m not in masters})
    if missing:
        fail("masters without a LEF: %s" % ", ".join(missing[:5]))

    holds = sorted(name for name in instances if HOLD_NAME.match(name))
    if not holds:
        fail("%s has no cells named hold<N>" % args.def_path)

    def is_hold(inst):
        return inst in instances and HOLD_NAME.match(inst) is not None

    def is_output(inst, pin):
        if inst == "PIN":
            return layout.pins.get(pin, ("INPUT", None))[0] == "INPUT"
        return masters[instances[inst]][1].get(pin, "INPUT") == "OUTPUT"

    # Pins of each cell on each net
    in_net, out_net = {}, {}
    for name, conns in nets.items():
        for inst, pin in conns:
            if inst == "PIN":
                continue
            if is_output(inst, pin):
                out_net.setdefault(inst, []).append(name)
            elif masters[instances[inst]][1].get(pin, "INPUT") == "INPUT":
                in_net.setdefault(inst, []).append(name)

    def passes(inst):
        return inst != "PIN" and instances[inst].startswith(PASS_THROUGH)

    # Chain ends
    def through_buffers(inst, pin, depth=0):
        """The pins that a plain inverter, buffer or delay cell passes the signal on to."""
        if not passes(inst) or depth > MAX_DEPTH:
            return [(inst, pin)]
        ends = []
        for net in out_net.get(inst, []):
            for next_inst, next_pin in nets[net]:
                if next_inst != inst and not is_output(next_inst, next_pin):
                    ends += through_buffers(next_inst, next_pin, depth + 1)
        return ends or [(inst, pin)]

    def end_class(inst, pin):
        if inst == "PIN":
            return "scan" if pin.startswith("scan_out") else "port"
        master = instances[inst]
        if master.startswith(MEMORY_MASTER):
            return "sram"
        if master == TILE_MASTER:
            return "tile"
        if pin == "SI":
            return "scan"
        if master.startswith(REGISTER_MASTER):
            return "flop"
        return "gate"

    def unit_of(inst):
        if inst == "PIN":
            return "ports"
        name = inst.replace("\\", "")
        unit = name.split(".")[0] if "." in name else "top"
        return re.sub(r"\[\d+\]", "[*]", unit)

    ends_memo = {}
    units = {}

    def ends_of(cell, depth=0):
        if cell in ends_memo:
            return ends_memo[cell]
        if depth > MAX_DEPTH:
            fail("a chain of hold cells longer than %d at %s" % (MAX_DEPTH, cell))
        if len(out_net.get(cell, [])) != 1:
            fail("%s drives %d nets" % (cell, len(out_net.get(cell, []))))
        found = set()
        for inst, pin in nets[out_net[cell][0]]:
            if inst == cell or is_output(inst, pin):
                continue
            if is_hold(inst):
                found |= ends_of(inst, depth + 1)
                units.setdefault(cell, set()).update(units.get(inst, set()))
            else:
                for end_inst, end_pin in through_buffers(inst, pin):
                    found.add(end_class(end_inst, end_pin))
                    units.setdefault(cell, set()).add(unit_of(end_inst))
        if not found:
            fail("the chain from %s ends at no pin" % cell)
        ends_memo[cell] = found
        return found

    # Chain starts
    # Plain buffers and inverters before the chain are passed, so that a chain
    # behind an input port's buffer starts at the port.
    def driver_of(cell):
        nets_in = in_net.get(cell, [])
        if len(nets_in) != 1:
            fail("%s has %d input nets" % (cell, len(nets_in)))
        drivers = [(i, p) for i, p in nets[nets_in[0]] if i != cell and is_output(i, p)]
        return drivers[0] if drivers else None

    def chain_start(cell):
        for _ in range(MAX_DEPTH):
            driver = driver_of(cell)
            if driver is None:
                return "undriven", None
            inst, pin = driver
            if inst == "PIN":
                return "input port", pin
            if is_hold(inst) or passes(inst):
                cell = inst
                continue
            master = instances[inst]
            if master.startswith(MEMORY_MASTER):
                return "SRAM output", None
            if master == TILE_MASTER:
                return "tile output", None
            if master.startswith(REGISTER_MASTER):
                return "register", None
            return "gate", None
        fail("a loop of hold cells at %s" % cell)

    def class_of(cell):
        found = ends_of(cell)
        start, port = chain_start(cell)
        if args.level == "top":
            if len(found) > 1:
                return "mixed", start
            label = next(iter(found))
            if label == "flop" and port is not None and port.startswith(SAMPLE_PORT):
                label = "sample"
            return label, start
        # A scan hop keeps its class wherever it starts
        if found == {"scan"}:
            return "scan", start
        if "scan" in found:
            return "mixed", start
        if port is not None and layout.pins[port][1] is not None \
                and edge_of(layout.die, layout.pins[port][1]) == "west":
            return "west", start
        return "other", start

    # Counts by class and master
    classes = TOP_CLASSES if args.level == "top" else TILE_CLASSES
    kinds = collections.defaultdict(collections.Counter)
    areas = collections.Counter()
    starts = collections.defaultdict(collections.Counter)
    by_unit = collections.defaultdict(collections.Counter)
    other_masters = collections.Counter()
    for cell in holds:
        label, start = class_of(cell)
        master = instances[cell]
        if DELAY_MASTER.match(master):
            kind = "delay"
        elif BUFFER_MASTER.match(master):
            kind = "buffer"
        else:
            kind = "other"
            other_masters[master] += 1
        kinds[label][kind] += 1
        areas[label] += masters[master][0]
        starts[label][start] += 1
        sink_units = units.get(cell, set())
        by_unit[label][next(iter(sink_units)) if len(sink_units) == 1 else "several"] += 1

    # Table
    width = max(len(name) for _, name in classes)
    row = "%-*s %8s %11s %13s %6s %7s %10s  %s"
    lines = ["# Generated by scripts/hold_buffers.py from %s; do not edit." % args.def_path,
             row % (width, "class", "buffers", "delay_cells", "other_masters", "total", "share",
                    "area_um2", "chains start at")]
    totals = collections.Counter()
    for label, name in classes:
        count = sum(kinds[label].values())
        if count == 0 and label not in ALWAYS_SHOWN:
            continue
        totals.update(kinds[label])
        start = ", ".join("%s %d" % item for item in starts[label].most_common())
        lines.append(row % (width, name, kinds[label]["buffer"], kinds[label]["delay"],
                            kinds[label]["other"], count, "%.1f%%" % (100.0 * count / len(holds)),
                            "%.2f" % areas[label], start or "-"))
    total_row = row % (width, "total", totals["buffer"], totals["delay"], totals["other"],
                       len(holds), "100.0%", "%.2f" % sum(areas.values()), "")
    lines.append(total_row.rstrip())
    if other_masters:
        lines.append("")
        lines.append("Hold cells of other masters: %s" % ", ".join(
            "%s %d" % item for item in sorted(other_masters.items())))
    # Hold repair may also size a buffer that another step placed, such as
    # a port buffer, into a delay cell. Such cells are no hold<N> cells and
    # are not in the total, but are listed by the prefix of their names.
    hold_names = set(holds)
    resized = collections.Counter(
        re.sub(r"\d+$", "", name) for name, master in instances.items()
        if DELAY_MASTER.match(master) and name not in hold_names and not name.startswith(ECO_CELLS))
    lines.append("")
    lines.append("Delay cells under other names (placed by other steps, sized by hold repair): %d%s" % (
        sum(resized.values()),
        (" (" + ", ".join("%s %d" % item for item in resized.most_common()) + ")") if resized else ""))
    eco = collections.Counter(name.split("_")[0] for name in instances if name.startswith(ECO_CELLS))
    lines.append("Spare and revision cells (no hold repair, left out): %d (spare %d, revision %d)" % (
        sum(eco.values()), eco["spare"], eco["revision"]))
    lines.append("")
    lines.append("Units of the pins at the chains' ends, by class (the five largest):")
    for label, name in classes:
        if by_unit[label]:
            lines.append("%-*s %s" % (width, name, ", ".join(
                "%s %d" % item for item in by_unit[label].most_common(5))))

    # Verdict
    status = 0
    if args.max is not None:
        figures = "%d hold cells in %s (buffers %d, delay cells %d, other masters %d)" % (
            len(holds), layout.design, totals["buffer"], totals["delay"], totals["other"])
        lines.append("")
        if len(holds) > args.max:
            lines.append("FAIL %s, over the bound of %d" % (figures, args.max))
            status = 1
        else:
            lines.append("PASS %s, bound %d" % (figures, args.max))

    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
