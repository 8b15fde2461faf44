#!/usr/bin/env python3
# ============================================================================
# taps.py : nets of the synthesized top that the REVISION cone taps
# ============================================================================

import argparse
import json
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from netlist import OUTPUTS, Netlist, group_of

STAT_DATA = re.compile(r"\\u_control\.u_status\.stat_data\[(\d+)\]")
ENTRY_ADDRESS = re.compile(r"u_replies\.entry_address\[\d+\]\[(\d+)\]")
FRAMES = re.compile(r"u_window\.win_frames\[\d+\]")
HEADER_ALLOWED = re.compile(r"\\u_control\.u_config\.header_allowed\b")
ADDRESS_BIT0 = re.compile(r"\\u_capture\.cap_side\[12\]")
DEPTH = 8


class TapError(Exception):
    pass


def one(items, what):
    items = sorted(set(items))
    if len(items) != 1:
        raise TapError(f"{what}: {len(items)} candidates {items[:4]}")
    return items[0]


def register(netlist, pattern):
    return one([name for name in netlist.cells if pattern.match(name)], pattern.pattern)


# ============================================================================
# Reply queue
# ============================================================================

def stat_data_flops(netlist):
    flops = {}
    for name in netlist.cells:
        match = STAT_DATA.match(name)
        if match:
            flops[int(match.group(1))] = name
    if sorted(flops) != list(range(64)):
        raise TapError(f"stat_data has {len(flops)} registers, not 64")
    return flops


def head_address(netlist, flops):
    """The nets head_address[k] == 0 and the reply's load term, from stat_data[39:32]."""
    zero, loads = [], []
    for bit in range(8):
        cell, _ = netlist.driving_cell(netlist.pins(flops[32 + bit])["D"])
        pins = {pin: net for pin, net in netlist.pins(cell).items() if pin not in OUTPUTS}
        address = [pin for pin, net in pins.items()
                   if {int(ENTRY_ADDRESS.search(name).group(1)) for name in netlist.registers_behind(net, DEPTH)
                       if ENTRY_ADDRESS.search(name)} == {bit}]
        pin = one(address, f"stat_data[{32 + bit}]: pin of head_address[{bit}]")
        inverted = netlist.inverter_input(pins[pin])
        if inverted is None:
            raise TapError(f"head_address[{bit}] has no inverse")
        zero.append(inverted)
        loads += [net for other, net in pins.items() if other != pin and group_of(other) == group_of(pin)]
    return zero, one(loads, "reply load term")


def value_taps(netlist, flops):
    """Tap, class and taken-over pin of each stat_data[31:0]."""
    taps, header_loads = [], []
    for bit in range(32):
        data = netlist.pins(flops[bit])["D"]
        cell, master = netlist.driving_cell(data)
        pins = netlist.pins(cell)
        kind, tap = "held", data
        if master.startswith("INV"):
            kind, tap = "inverted", pins["A"]
        elif master.startswith("AND2"):
            for pin, other in (("A", "B"), ("B", "A")):
                frames = netlist.inverter_input(pins[pin])
                driver = netlist.driving_cell(frames) if frames else None
                if driver and driver[1].startswith("DFF") and FRAMES.search(driver[0]):
                    kind, tap = "header", frames
                    header_loads.append(pins[other])
        taps.append({"bit": bit, "class": kind, "tap": tap, "cell": flops[bit], "pin": "D", "old": data})
    return taps, one(header_loads, "header load term") if header_loads else None


# ============================================================================
# Decoder
# ============================================================================

def read_term(netlist):
    """The pin that holds address[0] == 0 in the read term, and a sibling net."""
    allowed = register(netlist, HEADER_ALLOWED)
    bit0 = netlist.pins(register(netlist, ADDRESS_BIT0))["QN"]
    cone = netlist.cone_pins(netlist.pins(allowed)["D"], 4)
    pins = [(cell, pin) for cell, pin, net in cone if net == bit0]
    cell, pin = one(pins, "address[0] == 0 in the address check")
    if not re.match(r"AOI?\d", netlist.master(cell)):
        raise TapError(f"{cell} is {netlist.master(cell)}, not an AND-OR cell")
    siblings = [net for other, net in netlist.pins(cell).items()
                if other != pin and other not in OUTPUTS and group_of(other) == group_of(pin)]
    if not siblings:
        raise TapError(f"{cell}.{pin} stands alone in its term")
    return {"cell": cell, "pin": pin, "old": bit0, "term": siblings[0]}


# ============================================================================
# Report
# ============================================================================

def find(path):
    netlist = Netlist(path)
    flops = stat_data_flops(netlist)
    zero, reply_load = head_address(netlist, flops)
    taps, header_load = value_taps(netlist, flops)
    if any(tap["class"] == "header" for tap in taps) and header_load is None:
        raise TapError("no header load term")
    mask = {kind: sum(1 << tap["bit"] for tap in taps if tap["class"] == kind) for kind in ("inverted", "header")}
    return {
        "netlist": str(path),
        "decoder": read_term(netlist),
        "reply_load": reply_load,
        "header_load": header_load,
        "head_zero": zero,
        "values": taps,
        "parameters": {"TapInverted": f"32'h{mask['inverted']:08X}", "TapHeader": f"32'h{mask['header']:08X}"},
    }


def table(taps):
    decoder = taps["decoder"]
    lines = [
        f"decoder     {decoder['cell']}.{decoder['pin']} moves from {decoder['old']} to {decoder['term']}",
        f"reply load  {taps['reply_load']}",
        f"header load {taps['header_load']}",
        f"head zero   {' '.join(taps['head_zero'])} (bits 0 to 7)",
    ]
    for tap in taps["values"]:
        lines.append(f"bit {tap['bit']:2d}      {tap['class']:8s} tap {tap['tap']:10s} "
                     f"takes {tap['cell']}.{tap['pin']} from {tap['old']}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Find the taps of the REVISION cone in a synthesized top.")
    parser.add_argument("netlist", type=pathlib.Path, nargs="?")
    parser.add_argument("--out", type=pathlib.Path, help="JSON file of the taps")
    parser.add_argument("--parameters", type=pathlib.Path, metavar="JSON",
                        help="print the cone's parameters from a JSON file of taps")
    arguments = parser.parse_args()
    if arguments.parameters:
        parameters = json.loads(arguments.parameters.read_text())["parameters"]
        print(" ".join(f"{name}={value}" for name, value in parameters.items()))
        return 0
    if arguments.netlist is None or arguments.out is None:
        parser.error("a netlist and --out are needed")
    try:
        taps = find(arguments.netlist)
    except (OSError, KeyError, ValueError, TapError) as error:
        print(f"{arguments.netlist}: {error}", file=sys.stderr)
        return 1
    arguments.out.write_text(json.dumps(taps, indent=2) + "\n")
    print(table(taps))
    return 0


if __name__ == "__main__":
    sys.exit(main())
