#!/usr/bin/env python3
# ============================================================================
# spare_report.py : spare cell reach, supply and connectivity
# ============================================================================
"""Spare cells of a placed level against the reach rule and a patch's needs."""

import argparse
import collections
import math
import re
import sys

# Kind, master and count in a standard cluster
KINDS = (
    ("inv",   "INVx2",    2),
    ("nand2", "NAND2x1",  2),
    ("nor2",  "NOR2x1",   2),
    ("aoi22", "AOI22x1",  1),
    ("oai22", "OAI22x1",  1),
    ("xor2",  "XOR2x1",   1),
    ("buf",   "BUFx4",    1),
    ("dff",   "DFFHQNx1", 2),
)
KIND_NAMES      = [kind for kind, _, _ in KINDS]
FLAVOUR         = "_ASAP7_75t_R"
SPARE_MASTER    = {kind: master + FLAVOUR for kind, master, _ in KINDS}
STANDARD        = {kind: count for kind, _, count in KINDS}
TIE_MASTER      = {"tiehi": "TIEHIx1" + FLAVOUR, "tielo": "TIELOx1" + FLAVOUR}
REVISION_MASTER = {"hi": "TIEHIx1" + FLAVOUR, "lo": "TIELOx1" + FLAVOUR}
TIE_NET         = {"tiehi": "high", "tielo": "low"}
REACH_UM        = {"top": 40.0, "tile": 25.0}
REVISION_BITS   = 32
NEED_FACTOR     = 2
LEAST_FLOPS     = 4
NOT_OWN         = ("TAPCELL", "FILLER", "DECAP")
SHOWN           = 5

NUMBER      = r"(0|[1-9][0-9]*)"
SPARE       = re.compile(r"spare_%s_(%s)_%s$" % (NUMBER, "|".join(KIND_NAMES), NUMBER))
SPARE_TIE   = re.compile(r"spare_%s_(tiehi|tielo)$" % NUMBER)
REVISION    = re.compile(r"revision_%s_(hi|lo)$" % NUMBER)
TIE_NETNAME = re.compile(r"spare_%s_(high|low)$" % NUMBER)
STD_CELL    = re.compile(r"_ASAP7_75t_(R|L|SL)$")
COMPONENT   = re.compile(r"- (\S+) (\S+)((?: \+ .*)?) ;$")
PLACEMENT   = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW) ")
ROTATED     = ("E", "W", "FE", "FW")


class InputError(Exception):
    pass


def result(ok, item, figure):
    print(f"{'PASS' if ok else 'FAIL'}  {item:<28} {figure}")
    return ok


def info(item, figure):
    print(f"INFO  {item:<28} {figure}")


def counted(count, noun):
    return f"{count:,} {noun}" + ("" if count == 1 else "s")


def plain(name):
    return name.replace("\\", "")


def some(names, total=None):
    shown = ", ".join(names[:SHOWN])
    count = len(names) if total is None else total
    return shown + (f" and {count - SHOWN:,} more" if count > SHOWN else "")


def open_input(path):
    try:
        return open(path)
    except OSError as error:
        raise InputError(f"cannot read {path} ({error.strerror})")


# ----------------------------------------------------------------------------
# LEF masters
# ----------------------------------------------------------------------------
Master = collections.namedtuple("Master", "macro_class width height pins")


def read_lefs(paths):
    """Masters by name, with class, size in um and {pin: (direction, use)}."""
    masters = {}
    for path in paths:
        macro = pin = None
        with open_input(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                    macro_class, width, height, pins = "", None, None, {}
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro_class = " ".join(words[1:])
                elif words[0] == "SIZE" and pin is None:
                    width, height = float(words[1]), float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    pins[pin] = ["INPUT", "SIGNAL"]
                elif words[0] == "DIRECTION" and pin:
                    pins[pin][0] = words[1]
                elif words[0] == "USE" and pin:
                    pins[pin][1] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        if width is None:
                            raise InputError(f"MACRO {macro} in {path} has no SIZE")
                        masters[macro] = Master(macro_class, width, height,
                                                {name: tuple(value) for name, value in pins.items()})
                        macro = None
    if not masters:
        raise InputError("no MACRO in the LEF files")
    return masters


# ----------------------------------------------------------------------------
# DEF components and nets
# ----------------------------------------------------------------------------
Component = collections.namedtuple("Component", "master status x y orient")


class Layout:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.dbu = None
        self.components = {}
        self.nets = {}
        self.net_count = 0
        self.pins_of = collections.defaultdict(dict)
        self.declared = {}


def kept_net(name, connections):
    """Only nets of spare and revision cells are kept, to hold the top in memory."""
    return name.startswith("spare_") or any(
        inst.startswith(("spare_", "revision_")) for inst, _ in connections)


def parse_component(layout, statement, number):
    text = " ".join(statement.split())
    match = COMPONENT.match(text)
    if not match:
        raise InputError(f"line {number} of {layout.path} is no COMPONENTS statement: {text[:80]}")
    name, master, options = match.groups()
    placed = PLACEMENT.search(options + " ")
    if placed:
        status, x, y, orient = placed.group(1), int(placed.group(2)), int(placed.group(3)), placed.group(4)
    elif re.search(r"\+ (PLACED|FIXED|COVER)\b", options):
        raise InputError(f"line {number} of {layout.path} has an unparsed placement: {text[:80]}")
    else:
        status, x, y, orient = "UNPLACED", 0, 0, "N"
    layout.components[name] = Component(master, status, x, y, orient)


def net_connections(tokens):
    """(instance, pin) pairs of a net's head, the tokens before its first option."""
    pairs, group, depth = [], [], 0
    for token in tokens:
        if token == "(":
            depth, group = 1, []
        elif token == ")" and depth:
            if len(group) >= 2:
                pairs.append((group[0], group[1]))
            depth = 0
        elif depth:
            group.append(token)
    return pairs


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def read_def(path, with_nets=True):
    layout = Layout(path)
    section = None
    statement, start = None, 0
    net_name, net_tokens, in_head = None, [], False
    ended = False
    with open_input(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text[0] == "#":
                continue

            # Nets: the head is read, the routing only scanned for its end
            if section == "NETS":
                if text.startswith("END NETS"):
                    if net_name is not None:
                        raise InputError(f"net {net_name} in {path} has no closing semicolon")
                    section = None
                    continue
                if net_name is None:
                    if text[0] != "-":
                        raise InputError(f"line {number} of {path} is no NETS statement: {text[:80]}")
                    tokens = text.split()
                    net_name, net_tokens, in_head = tokens[1], [], True
                    tokens = tokens[2:]
                elif in_head:
                    tokens = text.split()
                else:
                    if text.endswith(";"):
                        net_name = None
                    continue
                depth = 0
                for token in tokens:
                    if token == "(":
                        depth = 1
                    elif token == ")":
                        depth = 0
                    elif token in ("+", ";") and not depth:
                        in_head = False
                        break
                    net_tokens.append(token)
                if not in_head or text.endswith(";"):
                    layout.net_count += 1
                    if with_nets:
                        connections = net_connections(net_tokens)
                        if kept_net(net_name, connections):
                            layout.nets[net_name] = connections
                            for inst, pin in connections:
                                layout.pins_of[inst][pin] = net_name
                    in_head = False
                    if text.endswith(";"):
                        net_name = None
                continue

            if section == "COMPONENTS":
                if text.startswith("END COMPONENTS"):
                    if statement is not None:
                        raise InputError(f"line {start} of {path} is an unfinished COMPONENTS statement")
                    section = None
                elif statement is None:
                    if text[0] != "-":
                        raise InputError(f"line {number} of {path} is no COMPONENTS statement: {text[:80]}")
                    statement, start = text, number
                else:
                    if text[0] == "-":
                        raise InputError(f"line {start} of {path} is an unfinished COMPONENTS statement")
                    statement += " " + text
                if statement is not None and statement.endswith(";"):
                    parse_component(layout, statement, start)
                    statement = None
                continue

            words = text.split()
            if words[0] == "DESIGN" and len(words) > 1:
                layout.design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                if len(words) < 4 or not words[3].isdigit():
                    raise InputError(f"line {number} of {path} gives no units: {text[:80]}")
                layout.dbu = int(words[3])
            elif words[0] in ("COMPONENTS", "NETS"):
                if len(words) < 2 or not words[1].isdigit():
                    raise InputError(f"line {number} of {path} gives no count: {text[:80]}")
                section = words[0]
                layout.declared[section] = int(words[1])
            elif text.startswith("END DESIGN"):
                ended = True

    if not ended:
        raise InputError(f"{path} ends before END DESIGN")
    if layout.dbu is None:
        raise InputError(f"{path} has no UNITS DISTANCE MICRONS")
    for name, found in (("COMPONENTS", len(layout.components)), ("NETS", layout.net_count)):
        if name not in layout.declared:
            raise InputError(f"{path} has no {name} section")
        if found != layout.declared[name]:
            raise InputError(f"{path} declares {layout.declared[name]} {name} but holds {found}")
    return layout


# ----------------------------------------------------------------------------
# Nearest points
# ----------------------------------------------------------------------------
class Grid:
    """Points in square buckets of one reach, searched ring by ring."""

    def __init__(self, points, size):
        self.size = size
        self.buckets = collections.defaultdict(list)
        for x, y, name in points:
            self.buckets[(int(x // size), int(y // size))].append((x, y, name))
        if self.buckets:
            columns = [key[0] for key in self.buckets]
            rows = [key[1] for key in self.buckets]
            self.bounds = (min(columns), max(columns), min(rows), max(rows))

    @staticmethod
    def ring(column, row, radius):
        if radius == 0:
            yield column, row
            return
        for offset in range(-radius, radius + 1):
            yield column + offset, row - radius
            yield column + offset, row + radius
        for offset in range(-radius + 1, radius):
            yield column - radius, row + offset
            yield column + radius, row + offset

    def nearest(self, x, y):
        if not self.buckets:
            return None
        column, row = int(x // self.size), int(y // self.size)
        low_column, high_column, low_row, high_row = self.bounds
        last = max(abs(column - low_column), abs(column - high_column),
                   abs(row - low_row), abs(row - high_row))
        best = None
        for radius in range(last + 1):
            for key in self.ring(column, row, radius):
                for px, py, name in self.buckets.get(key, ()):
                    distance = math.hypot(px - x, py - y)
                    if best is None or distance < best[0]:
                        best = (distance, name)
            # Every bucket further out lies at least radius buckets away
            if best is not None and best[0] <= radius * self.size:
                break
        return best

    def within(self, x, y, reach):
        column, row = int(x // self.size), int(y // self.size)
        for radius in (0, 1):
            for key in self.ring(column, row, radius):
                for px, py, name in self.buckets.get(key, ()):
                    if math.hypot(px - x, py - y) <= reach:
                        yield name


# ----------------------------------------------------------------------------
# Patch needs
# ----------------------------------------------------------------------------
def read_need(path):
    need = {}
    with open_input(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) != 2 or words[0] not in KIND_NAMES or not words[1].isdigit():
                raise InputError(f"line {number} of {path} is no 'kind count' line: {line.strip()}")
            need[words[0]] = need.get(words[0], 0) + int(words[1])
    return need


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True,
                        help="the kit's LEFs, and at the top the memories' and the tile's")
    parser.add_argument("--level", choices=sorted(REACH_UM), required=True)
    parser.add_argument("--reach", type=float, help="reach in um, by default 40 at the top and 25 in the tile")
    parser.add_argument("--near-units", nargs="+", default=[], metavar="UNIT",
                        help="units whose cells a patch will change, such as u_control.u_config")
    parser.add_argument("--need", help="file of 'kind count' lines, the gates of a planned patch")
    parser.add_argument("--same-as", metavar="DEF", help="a DEF whose spare and revision cells must match")
    parser.add_argument("--out", help="file for the table of clusters and the list of holes")
    args = parser.parse_args()
    if args.need and not args.near_units:
        parser.error("--need needs --near-units")
    if args.reach is not None and args.reach <= 0:
        parser.error("--reach must be above 0 um")
    reach = args.reach if args.reach is not None else REACH_UM[args.level]

    # ------------------------------------------------------------------------
    # Inputs
    # ------------------------------------------------------------------------
    try:
        masters = read_lefs(args.lef)
    except InputError as error:
        result(False, "lefs", str(error))
        return 1
    try:
        layout = read_def(args.def_path)
    except InputError as error:
        result(False, "layout", str(error))
        return 1
    components = layout.components
    result(True, "layout", f"{layout.design}: {len(components):,} components, "
                           f"{layout.net_count:,} nets, {layout.dbu} units per um")

    # Spare and revision cells are standard cells whatever their masters'
    # names, so a master of theirs without a LEF fails too.
    unknown = collections.Counter(c.master for c in components.values() if c.master not in masters)
    eco_masters = {c.master for name, c in components.items()
                   if c.master in unknown and name.startswith(("spare_", "revision_"))}
    no_lef_cells = sorted(master for master in unknown if STD_CELL.search(master) or master in eco_masters)
    no_lef_macros = sorted(master for master in unknown if master not in no_lef_cells)
    if no_lef_macros:
        info("macros without a LEF", "left out as no standard cells: " + ", ".join(
            f"{master} {unknown[master]}" for master in no_lef_macros))
    if no_lef_cells:
        result(False, "masters", "standard cells of unknown size, no LEF for " + some(no_lef_cells))
        return 1
    ok = result(True, "masters", f"{len(set(c.master for c in components.values())) - len(unknown)} "
                                 f"masters, every standard cell's in the LEFs")

    def centre(component):
        master = masters[component.master]
        width, height = master.width, master.height
        if component.orient in ROTATED:
            width, height = height, width
        return (component.x / layout.dbu + width / 2, component.y / layout.dbu + height / 2)

    def is_standard_cell(component):
        master = masters.get(component.master)
        return master is not None and master.macro_class.split()[:1] == ["CORE"]

    # ------------------------------------------------------------------------
    # Spare and revision cells by name
    # ------------------------------------------------------------------------
    spares, ties, revisions, misnamed = {}, {}, {}, []
    for name in components:
        if name.startswith("spare_"):
            match = SPARE.match(name)
            tie = SPARE_TIE.match(name)
            if match:
                spares[name] = (int(match.group(1)), match.group(2))
            elif tie:
                ties[name] = (int(tie.group(1)), tie.group(2))
            else:
                misnamed.append(name)
        elif name.startswith("revision_"):
            match = REVISION.match(name)
            if match:
                revisions[name] = (int(match.group(1)), match.group(2))
            else:
                misnamed.append(name)

    own = [name for name, component in components.items()
           if is_standard_cell(component) and not component.master.startswith(NOT_OWN)
           and not name.startswith(("spare_", "revision_"))]
    unplaced_own = [plain(name) for name in own if components[name].status == "UNPLACED"]
    own = [name for name in own if components[name].status != "UNPLACED"]
    own_centres = {name: centre(components[name]) for name in own}

    clusters = collections.defaultdict(collections.Counter)
    for name, (cluster, kind) in list(spares.items()) + list(ties.items()):
        clusters[cluster][kind] += 1
    if not spares:
        ok &= result(False, "spares present", f"no spares in {layout.design}, no cell named spare_K_<kind>_I")
    else:
        ok &= result(True, "spares present",
                     f"{len(spares):,} gates and flops and {len(ties)} tie cells in {len(clusters)} clusters"
                     + (f", table in {args.out}" if args.out else ""))
    if spares or ties:
        by_master = collections.Counter(components[name].master for name in list(spares) + list(ties))
        info("spares by master", ", ".join(f"{master.replace(FLAVOUR, '')} {count:,}"
                                           for master, count in sorted(by_master.items())))
    if misnamed:
        ok &= result(False, "spare names",
                     f"{counted(len(misnamed), 'cell')} of no known name form: {some(sorted(misnamed))}")

    if spares or ties:
        wrong = sorted(f"{name} {components[name].master}" for name, (_, kind) in
                       list(spares.items()) + list(ties.items())
                       if components[name].master != (SPARE_MASTER.get(kind) or TIE_MASTER[kind]))
        ok &= result(not wrong, "spare masters",
                     f"{counted(len(wrong), 'spare')} not of the kind's RVT master: {some(wrong)}" if wrong
                     else "every spare of its kind's RVT master")
        unplaced = sorted(name for name in list(spares) + list(ties) if components[name].status == "UNPLACED")
        ok &= result(not unplaced, "spares placed",
                     f"{counted(len(unplaced), 'spare')} unplaced: {some(unplaced)}" if unplaced
                     else f"{len(spares) + len(ties):,} placed")
        short = []
        for cluster in sorted(clusters):
            missing = [f"{kind} {clusters[cluster][kind]} of {STANDARD[kind]}" for kind in KIND_NAMES
                       if clusters[cluster][kind] < STANDARD[kind]]
            missing += [f"{tie} {clusters[cluster][tie]} of 1" for tie in TIE_NET if clusters[cluster][tie] != 1]
            if missing:
                short.append(f"cluster {cluster} ({', '.join(missing)})")
        ok &= result(not short, "spare clusters",
                     f"{counted(len(short), 'cluster')} short of a standard cluster: {some(short)}" if short
                     else f"{counted(len(clusters), 'cluster')}, each holding a standard cluster at least")

    # ------------------------------------------------------------------------
    # Reach of each kind
    # ------------------------------------------------------------------------
    if unplaced_own:
        ok &= result(False, "own cells placed",
                     f"{counted(len(unplaced_own), 'cell')} unplaced: {some(unplaced_own)}")
    placed_spares = {name: centre(components[name]) for name in spares
                     if components[name].status != "UNPLACED"}
    out_of_reach = collections.defaultdict(list)
    for kind in KIND_NAMES:
        grid = Grid([(x, y, name) for name, (x, y) in placed_spares.items() if spares[name][1] == kind], reach)
        if not own:
            ok &= result(False, f"reach {kind}", f"no placed own cells in {layout.design} to measure")
            continue
        if not grid.buckets:
            ok &= result(False, f"reach {kind}", f"no spares of kind {kind}, {len(own):,} own cells out of reach")
            for name in own:
                out_of_reach[name].append((kind, None))
            continue
        worst, worst_cell, outside = -1.0, None, 0
        for name in own:
            distance, _ = grid.nearest(*own_centres[name])
            if distance > worst:
                worst, worst_cell = distance, name
            if distance > reach:
                outside += 1
                out_of_reach[name].append((kind, distance))
        figure = f"worst {worst:.1f} um at {plain(worst_cell)}, bound {reach:g} um"
        if outside:
            figure += f", {outside:,} cells beyond"
        ok &= result(outside == 0, f"reach {kind}", figure)

    holes = sorted(out_of_reach)

    def hole_text(name, distances=False):
        found = out_of_reach[name]
        if not distances and len(found) == len(KIND_NAMES):
            return f"{plain(name)} (every kind)"
        kinds = ", ".join(kind if distance is None or not distances else f"{kind} {distance:.1f} um"
                          for kind, distance in found)
        return f"{plain(name)} ({kinds})"

    if own:
        ok &= result(not holes, "holes", f"{len(holes):,} of {len(own):,} own cells" +
                     (f": {some([hole_text(name) for name in holes[:SHOWN]], len(holes))}" if holes else ""))

    # ------------------------------------------------------------------------
    # Spare connectivity
    # ------------------------------------------------------------------------
    if spares:
        astray, driven, inputs = [], [], 0
        for name, (cluster, _) in sorted(spares.items()):
            own_nets = (f"spare_{cluster}_high", f"spare_{cluster}_low")
            for pin, (direction, use) in sorted(masters[components[name].master].pins.items()):
                if use in ("POWER", "GROUND"):
                    continue
                net = layout.pins_of.get(name, {}).get(pin)
                if direction == "INPUT":
                    inputs += 1
                    if net not in own_nets:
                        astray.append(f"{name}/{pin} on {net or 'no net'}")
                elif net is not None:
                    driven.append(f"{name}/{pin} on {net}")
        for name, (cluster, tie) in sorted(ties.items()):
            net = f"spare_{cluster}_{TIE_NET[tie]}"
            for pin, (direction, use) in masters[components[name].master].pins.items():
                if direction == "OUTPUT" and layout.pins_of.get(name, {}).get(pin) != net:
                    astray.append(f"{name}/{pin} not on {net}")
        for net, connections in sorted(layout.nets.items()):
            match = TIE_NETNAME.match(net)
            if not match:
                continue
            cluster, level = int(match.group(1)), match.group(2)
            tie = "tiehi" if level == "high" else "tielo"
            # Spare pins on the wrong net are listed above, by the spare
            for inst, pin in connections:
                if inst == f"spare_{cluster}_{tie}" or inst in spares:
                    continue
                astray.append(f"{plain(inst)}/{pin} on {net}")
        ok &= result(not astray, "spare inputs tied",
                     f"{counted(len(astray), 'pin')} off their cluster's tie nets: {some(astray)}" if astray
                     else f"{inputs:,} inputs on their cluster's spare_K_high or spare_K_low")
        ok &= result(not driven, "spare outputs open",
                     f"{counted(len(driven), 'output')} on a net: {some(driven)}" if driven
                     else "no spare output on a net")

    # ------------------------------------------------------------------------
    # Near units
    # ------------------------------------------------------------------------
    unit_cells = {unit: [name for name in own if plain(name).startswith(unit + ".")] for unit in args.near_units}
    near_cells = [name for names in unit_cells.values() for name in names]
    empty_units = [unit for unit, names in unit_cells.items() if not names]
    if empty_units:
        ok &= result(False, "near units", f"no placed cells named {', '.join(u + '.*' for u in empty_units)}")
    centroid = None
    if near_cells:
        centroid = (sum(own_centres[name][0] for name in near_cells) / len(near_cells),
                    sum(own_centres[name][1] for name in near_cells) / len(near_cells))

    near_clusters = set()
    if args.near_units:
        grid = Grid([(x, y, name) for name, (x, y) in placed_spares.items()], reach)
        for name in near_cells:
            for spare in grid.within(*own_centres[name], reach):
                near_clusters.add(spares[spare][0])
        try:
            need = read_need(args.need) if args.need else {}
        except InputError as error:
            need = None
            ok &= result(False, "near-unit supply", str(error))
        if need is not None:
            supply = collections.Counter()
            for cluster in near_clusters:
                supply.update({kind: clusters[cluster][kind] for kind in KIND_NAMES})
            wanted = {kind: NEED_FACTOR * count for kind, count in need.items() if count}
            wanted["dff"] = max(wanted.get("dff", 0), LEAST_FLOPS)
            kinds = [kind for kind in KIND_NAMES if kind in wanted]
            short = [kind for kind in kinds if supply[kind] < wanted[kind]]
            where = ("cluster" + ("s " if len(near_clusters) > 1 else " ") +
                     ", ".join(str(c) for c in sorted(near_clusters)) if near_clusters else "no cluster")
            figure = (", ".join(f"{kind} {supply[kind]} of {wanted[kind]}" for kind in kinds) +
                      f" in {where} within {reach:g} um of {counted(len(near_cells), 'unit cell')}")
            if short:
                figure += f", short of {', '.join(short)}"
            ok &= result(bool(near_cells) and not short, "near-unit supply", figure)

    # ------------------------------------------------------------------------
    # Revision cells
    # ------------------------------------------------------------------------
    if args.level == "tile":
        ok &= result(not revisions, "revision cells",
                     f"{len(revisions)} revision cells in a tile" if revisions else "none, as in every tile")
    else:
        problems = []
        expected = {f"revision_{bit}_{side}" for bit in range(REVISION_BITS) for side in ("hi", "lo")}
        missing = sorted(expected - set(revisions),
                         key=lambda name: (int(REVISION.match(name).group(1)), REVISION.match(name).group(2)))
        extra = sorted(set(revisions) - expected)
        if missing:
            problems.append(f"{len(missing)} missing ({some(missing)})")
        if extra:
            problems.append(f"{len(extra)} beyond bit {REVISION_BITS - 1} ({some(extra)})")
        wrong = sorted(name for name, (_, side) in revisions.items()
                       if components[name].master != REVISION_MASTER[side])
        if wrong:
            problems.append(f"{len(wrong)} of another master ({some(wrong)})")
        unplaced = sorted(name for name in revisions if components[name].status == "UNPLACED")
        if unplaced:
            problems.append(f"{len(unplaced)} unplaced ({some(unplaced)})")
        driven = sorted(f"{name}/{pin} on {net}" for name in revisions
                        for pin, net in layout.pins_of.get(name, {}).items()
                        if masters[components[name].master].pins.get(pin, ("INPUT",))[0] == "OUTPUT")
        if driven:
            problems.append(f"{len(driven)} outputs on nets ({some(driven)})")
        distances = [math.dist(centre(components[name]), centroid) for name in revisions
                     if centroid is not None and components[name].status != "UNPLACED"]
        if distances:
            where = (f"{min(distances):.1f} to {max(distances):.1f} um from the near units' centroid "
                     f"({centroid[0]:.1f}, {centroid[1]:.1f})")
        elif args.near_units:
            where = "no distance, as no near unit was found"
        else:
            where = "no near units named"
        ok &= result(not problems, "revision cells",
                     "; ".join(problems) if problems
                     else f"{REVISION_BITS} pairs of TIEHIx1 and TIELOx1, placed, outputs open, {where}")

    # ------------------------------------------------------------------------
    # Same master and place in another DEF
    # ------------------------------------------------------------------------
    if args.same_as:
        try:
            other = read_def(args.same_as, with_nets=False)
        except InputError as error:
            other = None
            ok &= result(False, "same as", str(error))
        if other is not None:
            names = set(spares) | set(ties) | set(revisions)
            other_names = {name for name in other.components if name.startswith(("spare_", "revision_"))}
            differ = [f"{name} only in {args.def_path}" for name in sorted(names - other_names)]
            differ += [f"{name} only in {args.same_as}" for name in sorted(other_names - names)]
            for name in sorted(names & other_names):
                here, there = components[name], other.components[name]
                if here.master != there.master:
                    differ.append(f"{name} {here.master} against {there.master}")
                elif (here.x, here.y, here.orient) != (there.x, there.y, there.orient) or \
                        layout.dbu != other.dbu:
                    differ.append(f"{name} at ({here.x} {here.y}) {here.orient} against "
                                  f"({there.x} {there.y}) {there.orient}")
            if not names and not other_names:
                differ.append("no spare or revision cells in either")
            ok &= result(not differ, "same as",
                         f"{counted(len(differ), 'difference')} from {args.same_as}: {some(differ)}" if differ
                         else f"{len(names):,} spare and revision cells of the same master and place "
                              f"in {args.same_as}")

    # ------------------------------------------------------------------------
    # Table of clusters
    # ------------------------------------------------------------------------
    if args.out:
        columns = KIND_NAMES + ["tiehi", "tielo"]
        row = "%7s %9s %9s " + " ".join("%5s" for _ in columns) + " %4s"
        lines = [f"# Generated by scripts/spare_report.py from {args.def_path}; do not edit.",
                 f"# Clusters of {layout.design} with centres in um. Near clusters lie within {reach:g} um "
                 f"of the near units.",
                 row % tuple(["cluster", "x", "y"] + columns + ["near"])]
        members = collections.defaultdict(list)
        for name, (cluster, _) in list(spares.items()) + list(ties.items()):
            if components[name].status != "UNPLACED":
                members[cluster].append(centre(components[name]))
        for cluster in sorted(clusters):
            points = members[cluster] or [(float("nan"), float("nan"))]
            x = sum(point[0] for point in points) / len(points)
            y = sum(point[1] for point in points) / len(points)
            lines.append(row % tuple([cluster, f"{x:.2f}", f"{y:.2f}"] +
                                     [clusters[cluster][kind] for kind in columns] +
                                     ["yes" if cluster in near_clusters else "-"]))
        lines.append("")
        lines.append("Spare flops and revision cells, master, status and lower left corner in um:")
        listed = sorted((name for name in list(spares) + list(revisions)
                         if name in revisions or re.match(r"spare_\d+_dff_\d+$", name)), key=natural)
        for name in listed:
            component = components[name]
            lines.append(f"  {name:<22} {component.master:<22} {component.status:<8} "
                         f"{component.x / layout.dbu:9.3f} {component.y / layout.dbu:9.3f} {component.orient}")
        lines.append("")
        lines.append(f"Holes: {len(holes)} own cells beyond {reach:g} um of a spare of some kind")
        lines += ["  " + hole_text(name, distances=True) for name in holes]
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    print(f"spare cells: {'passed' if ok else 'failed'}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
