# ============================================================================
# netlist.py : cells, drivers and loads of a flat gate netlist
# ============================================================================

import re

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}

# Output pins of the kit's cells. Macro outputs are never traced.
OUTPUTS = {"Y", "QN", "GCLK", "CON", "SN", "H", "L"}


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = path.read_text()
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for match in INSTANCE.finditer(self.text):
            master, name, body = match.groups()
            if master in KEYWORDS:
                continue
            pins = {pin: net.strip() for pin, net in PIN.findall(body)}
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        if not self.cells:
            raise ValueError(f"{path}: no cells")

    def master(self, name):
        return self.cells[name][0]

    def pins(self, name):
        return self.cells[name][1]

    def driving_cell(self, net):
        """Name and master of the cell that drives a net, else None."""
        found = self.driver.get(net)
        return None if found is None else (found[0], self.master(found[0]))

    def inverter_input(self, net):
        """The input of the inverter that drives a net, else None."""
        found = self.driving_cell(net)
        if found is None or not found[1].startswith("INV"):
            return None
        return self.pins(found[0])["A"]

    def registers_behind(self, net, depth):
        """Names of the registers within depth cells behind a net."""
        seen, found, front = set(), set(), [net]
        for _ in range(depth + 1):
            following = []
            for each in front:
                cell = self.driving_cell(each)
                if cell is None or cell[0] in seen:
                    continue
                seen.add(cell[0])
                if cell[1].startswith("DFF"):
                    found.add(cell[0])
                    continue
                following += [other for pin, other in self.pins(cell[0]).items() if pin not in OUTPUTS]
            front = following
        return found

    def cone_pins(self, net, depth):
        """(cell, pin, net) of every input pin within depth cells behind a net."""
        seen, found, front = set(), [], [net]
        for _ in range(depth):
            following = []
            for each in front:
                cell = self.driving_cell(each)
                if cell is None or cell[0] in seen or cell[1].startswith("DFF"):
                    continue
                seen.add(cell[0])
                for pin, other in self.pins(cell[0]).items():
                    if pin not in OUTPUTS:
                        found.append((cell[0], pin, other))
                        following.append(other)
            front = following
        return found

    def reconnect(self, text, cell, pin, old, new):
        """text with one pin of one cell moved from net old to net new."""
        pattern = re.compile(r"(\b" + re.escape(self.master(cell)) + r"\s+" + re.escape(cell)
                             + r"\s*\([^;]*?)\." + pin + r"\(" + re.escape(old) + r"\)", re.S)
        text, count = pattern.subn(lambda match: match.group(1) + f".{pin}({new})", text, count=1)
        if count != 1:
            raise ValueError(f"{cell}.{pin} is not on {old}")
        return text


def group_of(pin):
    """The product term of an AND-OR cell's input pin (A1 and A2 share A)."""
    return pin.rstrip("0123456789")
