#!/usr/bin/env python3
# ============================================================================
# spare_fixture.py : small layouts for the spare cell check's self-test
# ============================================================================
"""Write a small placed top with two spare clusters, or a tile netlist and scan log."""

import argparse
import re
import sys

UNITS = 1000
FLAVOUR = "_ASAP7_75t_R"
SITE = 54
ROW = 270
ROW_CELLS = 6

# Master: width in sites, input pins, output pins
CELLS = {
    "INVx2":    (4,  ["A"], ["Y"]),
    "NAND2x1":  (6,  ["A", "B"], ["Y"]),
    "NOR2x1":   (6,  ["A", "B"], ["Y"]),
    "AOI22x1":  (10, ["A1", "A2", "B1", "B2"], ["Y"]),
    "OAI22x1":  (10, ["A1", "A2", "B1", "B2"], ["Y"]),
    "XOR2x1":   (12, ["A", "B"], ["Y"]),
    "BUFx4":    (7,  ["A"], ["Y"]),
    "DFFHQNx1": (20, ["CLK", "D"], ["QN"]),
    "TIEHIx1":  (3,  [], ["H"]),
    "TIELOx1":  (3,  [], ["L"]),
}
KIND_MASTER = {"inv": "INVx2", "nand2": "NAND2x1", "nor2": "NOR2x1", "aoi22": "AOI22x1",
               "oai22": "OAI22x1", "xor2": "XOR2x1", "buf": "BUFx4", "dff": "DFFHQNx1"}
STANDARD = {"inv": 2, "nand2": 2, "nor2": 2, "aoi22": 1, "oai22": 1, "xor2": 1, "buf": 1, "dff": 2}
# Cluster 0 lies beside the configuration decoder and the reply queue, with
# twice a standard cluster's gates and flops.
CLUSTERS = [
    (0, 27.0, 39.96, 2),
    (1, 87.0, 39.96, 1),
]

# Own cells, macros, taps and fillers: name, master, x and y in um
# The tap, filler and decap lie beyond the reach of both clusters and must
# not count as own logic.
OTHERS = [
    ("u_control.u_config.mode\\[0\\]$_DFF_P_", "SDFHx1_ASAP7_75t_R", 20.0, 29.97),
    ("u_control.u_config.addr\\[3\\]$_DFF_P_", "SDFHx1_ASAP7_75t_R", 24.0, 47.97),
    ("u_control.u_replies.head\\[1\\]$_DFF_P_", "SDFHx1_ASAP7_75t_L", 36.0, 51.84),
    ("_101_", "NAND2x1_ASAP7_75t_R", 12.0, 11.88),
    ("_102_", "INVx1_ASAP7_75t_R", 50.004, 21.87),
    ("_103_", "AO21x1_ASAP7_75t_SL", 60.0, 57.78),
    ("_104_", "NOR2x1_ASAP7_75t_R", 99.996, 11.88),
    ("_105_", "BUFx2_ASAP7_75t_R", 108.0, 67.77),
    ("_106_", "OA21x2_ASAP7_75t_R", 79.992, 37.8),
    ("TAP_0", "TAPCELL_ASAP7_75t_R", 4.968, 77.76),
    ("FILLER_0_1", "FILLERxp5_ASAP7_75t_R", 117.99, 1.08),
    ("FILLER_0_2", "DECAPx1_ASAP7_75t_R", 1.998, 1.08),
    ("g_bank\\[0\\].u_bank.u_ram.u_macro", "fakeregfile_128x64", 60.0, 40.0),
    ("g_tile\\[0\\].u_tile", "corr_tile", 100.0, 60.0),
]
NETS = [
    ("_001_", [("_101_", "Y"), ("_102_", "A")]),
    ("_002_", [("_102_", "Y"), ("_103_", "A1"), ("_106_", "A1")]),
    ("_003_", [("_104_", "Y"), ("_105_", "A")]),
    ("_004_", [("u_control.u_config.mode\\[0\\]$_DFF_P_", "QN"), ("_101_", "A")]),
]
REVISION_BITS = 32
REVISION_ORIGIN = (28.0, 44.01)
REVISION_ROW = 16

TILE_CHAINS = 8


def snap(value, step):
    return int(round(value * UNITS / step)) * step


def spare_cells():
    """Spare cells of both clusters: name, master, x, y (DBU), net of each input."""
    cells = []
    for cluster, x0, y0, scale in CLUSTERS:
        names = [(f"spare_{cluster}_tiehi", "TIEHIx1"), (f"spare_{cluster}_tielo", "TIELOx1")]
        for kind, count in STANDARD.items():
            names += [(f"spare_{cluster}_{kind}_{index}", KIND_MASTER[kind]) for index in range(count * scale)]
        x, row = snap(x0, SITE), 0
        for number, (name, master) in enumerate(names):
            if number and number % ROW_CELLS == 0:
                x, row = snap(x0, SITE), row + 1
            inputs = CELLS[master][1]
            # Gate inputs alternate low and high, flop inputs are all low
            ties = {pin: f"spare_{cluster}_{'low' if master == 'DFFHQNx1' or index % 2 == 0 else 'high'}"
                    for index, pin in enumerate(inputs)}
            cells.append((name, master + FLAVOUR, x, snap(y0, ROW) + row * ROW, ties))
            x += (CELLS[master][0] + 2) * SITE
    return cells


def revision_cells():
    cells = []
    for bit in range(REVISION_BITS):
        for side, master in (("hi", "TIEHIx1"), ("lo", "TIELOx1")):
            slot = 2 * bit + (side == "lo")
            x = snap(REVISION_ORIGIN[0], SITE) + (slot % REVISION_ROW) * 5 * SITE
            y = snap(REVISION_ORIGIN[1], ROW) + (slot // REVISION_ROW) * ROW
            cells.append((f"revision_{bit}_{side}", master + FLAVOUR, x, y, {}))
    return cells


def write_def(args):
    leave_out = re.compile(args.leave_out) if args.leave_out else None
    masters = dict(item.split("=", 1) for item in args.master)
    cells = [(name, master, snap(x, SITE), snap(y, ROW), {}) for name, master, x, y in OTHERS]
    cells += spare_cells() + revision_cells()
    cells = [(name, masters.get(name, master), x, y, ties) for name, master, x, y, ties in cells
             if not (leave_out and leave_out.match(name))]
    present = {cell[0] for cell in cells}

    nets = {name: list(connections) for name, connections in NETS}
    for name, master, x, y, ties in cells:
        if master.startswith("TIEHI") and name.startswith("spare_"):
            nets.setdefault(name.replace("_tiehi", "_high"), []).insert(0, (name, "H"))
        elif master.startswith("TIELO") and name.startswith("spare_"):
            nets.setdefault(name.replace("_tielo", "_low"), []).insert(0, (name, "L"))
        for pin, net in ties.items():
            nets.setdefault(net, []).append((name, pin))
    if args.connect_output:
        spare = next(cell for cell in cells if cell[0] == args.connect_output)
        output = CELLS[spare[1].replace(FLAVOUR, "")][2][0]
        nets["eco_probe"] = [(spare[0], output), ("_106_", "B")]
    nets = {name: [c for c in connections if c[0] in present] for name, connections in nets.items()}
    nets = {name: connections for name, connections in nets.items() if connections}

    lines = [
        "# Generated by scripts/spare_fixture.py; do not edit.",
        "VERSION 5.8 ;",
        "DIVIDERCHAR \"/\" ;",
        "BUSBITCHARS \"[]\" ;",
        "DESIGN spare_fixture ;",
        "UNITS DISTANCE MICRONS %d ;" % UNITS,
        "DIEAREA ( 0 0 ) ( 120000 80000 ) ;",
        "COMPONENTS %d ;" % len(cells),
    ]
    for name, master, x, y, _ in cells:
        status = "FIXED" if not master.endswith(("_R", "_L", "_SL")) or master.startswith("TAPCELL") else "PLACED"
        source = " + SOURCE DIST" if name.startswith(("TAP", "FILLER")) else ""
        lines.append("    - %s %s%s + %s ( %d %d ) N ;" % (name, master, source, status, x, y))
    lines.append("END COMPONENTS")
    lines.append("NETS %d ;" % len(nets))
    for name, connections in nets.items():
        pins = " ".join("( %s %s )" % pin for pin in connections)
        lines.append("    - %s %s + USE %s" % (name, pins, "TIEOFF" if name.startswith("spare_") else "SIGNAL"))
        lines.append("      + ROUTED M1 ( 1000 2000 ) ( 1200 * ) ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    return lines


def write_netlist(args):
    lines = ["// Generated by scripts/spare_fixture.py; do not edit.",
             "module corr_tile (clk, scan_en, scan_in, scan_out);",
             "  input clk;", "  input scan_en;", f"  input [{TILE_CHAINS - 1}:0] scan_in;",
             f"  output [{TILE_CHAINS - 1}:0] scan_out;", "  wire spare_0_low;", ""]
    for chain in range(TILE_CHAINS):
        lines.append(f"  SDFHx1_ASAP7_75t_R \\row_q[{chain}]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), "
                     f".SI(scan_in[{chain}]), .QN(scan_out[{chain}]));")
    lines.append("  TIELOx1_ASAP7_75t_R spare_0_tielo (.L(spare_0_low));")
    for index in range(2):
        lines.append(f"  DFFHQNx1_ASAP7_75t_R spare_0_dff_{index} (.CLK(spare_0_low), .D(spare_0_low), .QN());")
    if args.stray_flop:
        lines.append(f"  DFFHQNx1_ASAP7_75t_R {args.stray_flop} (.CLK(clk), .D(1'b0), .QN());")
    lines.append("endmodule")
    return lines


def write_scan_log():
    lines = [f"PASS  chain {chain}  length 1, inverted" for chain in range(TILE_CHAINS)]
    lines.append(f"scan shift: {TILE_CHAINS} chains, 0 failed, {TILE_CHAINS} flops on the passing chains")
    lines.append("SCAN PASS")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--leave-out", metavar="REGEX", help="leave out the cells whose names match")
    parser.add_argument("--master", action="append", default=[], metavar="CELL=MASTER",
                        help="give a cell another master")
    parser.add_argument("--connect-output", metavar="CELL", help="connect a spare's output to an own cell")
    parser.add_argument("--netlist", action="store_true", help="write a tile netlist with two spare flops")
    parser.add_argument("--stray-flop", metavar="NAME", help="add a non-scan flop to the netlist")
    parser.add_argument("--scan-log", action="store_true", help="write a passing scan log of that netlist")
    args = parser.parse_args()

    if args.netlist:
        lines = write_netlist(args)
    elif args.scan_log:
        lines = write_scan_log()
    else:
        lines = write_def(args)
    sys.stdout.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
