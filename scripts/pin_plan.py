#!/usr/bin/env python3
# ============================================================================
# pin_plan.py : pin plan of a level, written and checked
# ============================================================================
"""Write a level's pin plan from a routed DEF, or check a DEF and a LEF
abstract against the plan.

    pin_plan.py write --def LEVEL.def --level NAME --source TEXT --out PLAN
    pin_plan.py check --plan PLAN --def LEVEL.def [--lef LEVEL.lef]
"""

import argparse
import re
import sys

# A DEF holds coordinates in database units, 1,000 to the micron here, and
# the plan in microns to three places, so the two compare exactly.
DBU = 1000


def result(ok, item, figure):
    print(f"{'PASS' if ok else 'FAIL'}  {item:<24} {figure}")
    return ok


def some(names, count=5):
    shown = list(names)[:count]
    if len(names) > count:
        shown.append(f"and {len(names) - count} more")
    return ", ".join(shown)


class PlanError(Exception):
    pass


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
PIN_START = re.compile(r"^\s*- (\S+) \+ NET (\S+)(.*)$")
PIN_LAYER = re.compile(r"^\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*$")
PIN_PLACE = re.compile(r"^\s*\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW) ;\s*$")
DIEAREA = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;\s*$")
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+) ;\s*$")


def orient_box(box, orientation):
    """A shape's box turned by the pin's orientation (N, S, E and W only)."""
    x1, y1, x2, y2 = box
    if orientation == "N":
        return (x1, y1, x2, y2)
    if orientation == "S":
        return (-x2, -y2, -x1, -y1)
    if orientation == "E":
        return (y1, -x2, y2, -x1)
    if orientation == "W":
        return (-y2, x1, -y1, x2)
    raise PlanError(f"pin orientation {orientation} is not handled")


def read_def(path):
    """Die box and signal pins {name: (layer, (x1, y1, x2, y2))}, in DBU."""
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise PlanError(f"cannot read {path}: {error}")
    if not any(line.startswith("END DESIGN") for line in lines):
        raise PlanError(f"{path} ends before END DESIGN")

    die = None
    pins = {}
    in_pins = False
    current = None
    for number, line in enumerate(lines, 1):
        match = UNITS.match(line)
        if match and int(match.group(1)) != DBU:
            raise PlanError(f"{path}:{number}: {match.group(1)} units to the micron, not {DBU}")
        match = DIEAREA.match(line)
        if match:
            die = tuple(int(value) for value in match.groups())
            continue
        if line.startswith("PINS "):
            in_pins = True
            continue
        if line.startswith("END PINS"):
            in_pins = False
            continue
        if not in_pins or not line.strip():
            continue

        match = PIN_START.match(line)
        if match:
            special = "+ SPECIAL" in match.group(3)
            current = None if special else {"name": match.group(1).replace("\\", ""), "shapes": []}
            if current is not None:
                if current["name"] in pins:
                    raise PlanError(f"{path}:{number}: pin {current['name']} listed twice")
                pins[current["name"]] = current
            continue
        if current is None:
            continue
        match = PIN_LAYER.match(line)
        if match:
            current["shapes"].append((match.group(1), tuple(int(value) for value in match.groups()[1:])))
            continue
        match = PIN_PLACE.match(line)
        if match:
            current["place"] = (int(match.group(2)), int(match.group(3)), match.group(4))
            continue
        if line.strip() == "+ PORT":
            continue
        raise PlanError(f"{path}:{number}: unparsed pin line: {line.strip()}")

    if die is None:
        raise PlanError(f"{path} has no DIEAREA")
    if not pins:
        raise PlanError(f"{path} has no signal pins")

    placed = {}
    for name, pin in pins.items():
        if len(pin["shapes"]) != 1 or "place" not in pin:
            raise PlanError(f"pin {name} has {len(pin['shapes'])} shapes and "
                            f"{'a' if 'place' in pin else 'no'} place; one placed shape is expected")
        layer, box = pin["shapes"][0]
        x, y, orientation = pin["place"]
        x1, y1, x2, y2 = orient_box(box, orientation)
        placed[name] = (layer, (x + x1, y + y1, x + x2, y + y2))
    return die, placed


# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------
def read_lef(path, macro):
    """Size and signal pins {name: [(layer, box), ...]} of one macro, in DBU."""
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise PlanError(f"cannot read {path}: {error}")

    size = None
    pins = {}
    in_macro = False
    pin = None
    use = None
    layer = None
    shapes = []
    found = False
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            in_macro = words[1] == macro
            found = found or in_macro
            continue
        if not in_macro:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == macro:
            in_macro = False
            continue
        if words[0] == "SIZE":
            size = (round(float(words[1]) * DBU), round(float(words[3]) * DBU))
        elif words[0] == "PIN":
            pin, use, layer, shapes = words[1].replace("\\", ""), "SIGNAL", None, []
        elif pin is not None and words[0] == "USE":
            use = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            try:
                box = tuple(round(float(value) * DBU) for value in words[1:5])
            except ValueError:
                raise PlanError(f"{path}:{number}: unparsed RECT: {line.strip()}")
            shapes.append((layer, box))
        elif pin is not None and words[0] == "END" and len(words) > 1 and words[1].replace("\\", "") == pin:
            if use not in ("POWER", "GROUND"):
                pins[pin] = shapes
            pin = None
    if not found:
        raise PlanError(f"{path} has no macro {macro}")
    if size is None:
        raise PlanError(f"{path} gives no SIZE for {macro}")
    return size, pins


# ----------------------------------------------------------------------------
# Plan file
# ----------------------------------------------------------------------------
def um(value):
    return f"{value / DBU:.3f}"


def edge_of(die, box):
    x1, y1, x2, y2 = box
    if x1 <= die[0]:
        return "west"
    if x2 >= die[2]:
        return "east"
    if y1 <= die[1]:
        return "south"
    if y2 >= die[3]:
        return "north"
    return "inside"


def write_plan(args):
    die, pins = read_def(args.def_path)
    lines = [
        "# " + "=" * 76,
        f"# {args.out.split('/')[-1]} : {args.level} pins, names, layers and places",
        "# " + "=" * 76,
        f"# Generated by scripts/pin_plan.py write from {args.source}.",
        "# Each pin is one rectangle: its centre and its width and height, in um.",
        "",
        f"level   {args.level}",
        "outline " + " ".join(um(value) for value in die),
        "",
        f"# {'name':<22} {'layer':<5} {'edge':<5} {'x':>9} {'y':>9} {'width':>6} {'height':>6}",
    ]
    for name in sorted(pins, key=natural_key):
        layer, box = pins[name]
        centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        lines.append(f"pin {name:<22} {layer:<5} {edge_of(die, box):<5} {centre_x / DBU:>9.4f} {centre_y / DBU:>9.4f} "
                     f"{um(box[2] - box[0]):>6} {um(box[3] - box[1]):>6}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"pin plan: {len(pins)} pins of {args.level} written to {args.out}")
    return 0


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def read_plan(path):
    """Level, outline and pins {name: (layer, edge, box)} of a plan, in DBU."""
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise PlanError(f"cannot read {path}: {error}")
    level = None
    outline = None
    pins = {}
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "level" and len(words) == 2:
            level = words[1]
            continue
        try:
            if words[0] == "outline" and len(words) == 5:
                outline = tuple(round(float(value) * DBU) for value in words[1:])
                continue
            if words[0] == "pin" and len(words) == 8:
                name, layer, edge = words[1:4]
                x, y = (round(float(value) * DBU * 2) for value in words[4:6])
                width, height = (round(float(value) * DBU) for value in words[6:8])
                box = ((x - width) // 2, (y - height) // 2, (x + width) // 2, (y + height) // 2)
                pins[name] = (layer, edge, box)
                continue
        except ValueError:
            pass
        raise PlanError(f"{path}:{number}: unparsed plan line: {line.strip()}")
    if level is None or outline is None or not pins:
        raise PlanError(f"{path} lacks its level, its outline or its pins")
    return level, outline, pins


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def compare(label, plan_pins, built):
    """Pins missing, added and differing; built is {name: [(layer, box), ...]}."""
    missing = sorted(set(plan_pins) - set(built), key=natural_key)
    added = sorted(set(built) - set(plan_pins), key=natural_key)
    differing = []
    for name in sorted(set(plan_pins) & set(built), key=natural_key):
        layer, _, box = plan_pins[name]
        if built[name] != [(layer, box)]:
            shapes = "; ".join(f"{shape_layer} {' '.join(um(value) for value in shape_box)}"
                               for shape_layer, shape_box in built[name])
            differing.append(f"{name} at {shapes or 'no shape'}, planned {layer} {' '.join(um(value) for value in box)}")
    ok = True
    ok &= result(not missing, f"{label} pins missing", some(missing) if missing else "none")
    ok &= result(not added, f"{label} pins unplanned", some(added) if added else "none")
    ok &= result(not differing, f"{label} pins moved", f"{len(differing)}: {some(differing, 3)}" if differing
                 else f"{len(built)} pins on their planned layer and rectangle")
    return ok


def check_plan(args):
    ok = True
    try:
        level, outline, plan_pins = read_plan(args.plan)
    except PlanError as error:
        result(False, "plan", str(error))
        return 1
    result(True, "plan", f"{len(plan_pins)} pins and the outline from {args.plan}")

    try:
        die, pins = read_def(args.def_path)
        ok &= result(die == outline, "DEF outline",
                     " ".join(um(value) for value in die) + ("" if die == outline else ", planned " +
                                                            " ".join(um(value) for value in outline)))
        ok &= compare("DEF", plan_pins, {name: [shape] for name, shape in pins.items()})
    except PlanError as error:
        ok = result(False, "DEF", str(error))

    if args.lef:
        try:
            size, pins = read_lef(args.lef, level)
            planned = (outline[2] - outline[0], outline[3] - outline[1])
            ok &= result(size == planned and outline[:2] == (0, 0), "LEF size",
                         f"{um(size[0])} by {um(size[1])}, planned {um(planned[0])} by {um(planned[1])}")
            ok &= compare("LEF", plan_pins, pins)
        except PlanError as error:
            ok = result(False, "LEF", str(error))

    print(f"pin plan {args.plan}: {'pass' if ok else 'fail'}")
    return 0 if ok else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write")
    write.add_argument("--def", dest="def_path", required=True)
    write.add_argument("--level", required=True)
    write.add_argument("--source", required=True, help="where the DEF came from, for the plan's header")
    write.add_argument("--out", required=True)
    check = commands.add_parser("check")
    check.add_argument("--plan", required=True)
    check.add_argument("--def", dest="def_path", required=True)
    check.add_argument("--lef", help="the level's abstract, whose macro is named as the plan's level")
    args = parser.parse_args()
    if args.command == "write":
        try:
            return write_plan(args)
        except PlanError as error:
            print(f"FAIL  {'pin plan':<24} {error}")
            return 1
    return check_plan(args)


if __name__ == "__main__":
    sys.exit(main())
