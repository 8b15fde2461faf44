# ============================================================================
# corr_top_1200_vt.toml : the Vt-recovered 1.2 GHz top
# ============================================================================
# The closed top of corr_top_1200.toml after the threshold-voltage recovery
# (eco/vt_recover.tcl), with the recovered tile: the same design, limits,
# modes, crossings and power feed, with the layouts of the ECOs' build
# folders, frozen against the closed top.

include = "signoff/corr_top_1200.limits.toml"
design  = "designs/corr_top_1200.json"

[files]
synth = "build/grade_1200/corr_top/1_synth.v"
def   = "build/grade_1200/eco/corr_top/6_final.def"
gds   = "build/grade_1200/eco/corr_top/6_final.gds"

# The ECO only changes cells' masters between threshold voltages of one
# footprint: ports, pins, outline, placement, logic and every layer's wires,
# vias and fill stay those of the closed top.
[frozen]
start  = "build/grade_1200/corr_top/6_final.def"
keep   = ["ports", "pins", "outline", "placement", "logic"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a Vt recovery swaps masters of one footprint on the routed top"

# ----------------------------------------------------------------------------
# Goal of the grade
# ----------------------------------------------------------------------------
# Power at SS with the workload: the 1.1 GHz grade's 356.7 mW with its
# dynamic part scaled to 1.2 GHz gives 384 mW; the faster carries, the
# clock trunk, the repeaters and the low-Vt leakage take the rest.
[[goal]]
figure = "power_mw"
max    = 400

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# The constraints take the grade's mission period from CLK_PERIOD_PS.
[[mode]]
name = "func"
sdc  = ["constraints/corr_top.func.sdc"]
vars = { CLK_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc  = ["constraints/corr_top.shift.sdc"]
vars = { CLK_PERIOD_PS = "833" }

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The register files and the servo SRAM are the kit's, with the project's
# own models. The tile is the recovered corr_tile, seen through the views
# written from its own layout; the levels check reads the recovered tile's
# whole run that make signoff-tile-vt writes.
[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name   = "corr_tile"
lef    = "build/grade_1200/eco/corr_tile/views/corr_tile.lef"
gds    = "build/grade_1200/eco/corr_tile/6_final.gds"
report = "build/grade_1200/signoff/corr_tile_vt/report.json"

[macro.lib]
slow    = "build/grade_1200/eco/corr_tile/views/corr_tile_SS.lib"
typical = "build/grade_1200/eco/corr_tile/views/corr_tile_TT.lib"
fast    = "build/grade_1200/eco/corr_tile/views/corr_tile_FF.lib"

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
modes  = ["func"]
reason = "rst_n is asynchronous at the pin and enters the two-flop synchronizer"

# The tile chains' inputs are held by the tester in mode func, where the
# tiles' scan muxes select the functional data. The mission constraints give
# them input delays of 0 and remove only their setup check, and that false
# path makes the sign-off command take them as asynchronous.
[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["g_tile[*].u_tile.scan_in"]
modes  = ["func"]
reason = "scan_in is held constant in mode func and only shifts in mode shift, where scan_en selects it"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's own scan flops replace the plain ones after the floorplan and its 20 chains are stitched after placement"

# ----------------------------------------------------------------------------
# Power feed
# ----------------------------------------------------------------------------
# The chip feeds the M9 straps through bumps 50 um apart on each rail, with
# the VSS bumps half a pitch off the VDD bumps both ways (doc/integration.rst,
# section Power). A bump's 16 um pad covers two or three straps of its net,
# and each such strap gets one point under the pad's centre. Fed over the
# whole length of every strap instead, the grid would show no drop along M9
# at all. scripts/bump_sources.py --update writes the points below from the
# routed DEF, and make ir-alignments checks that they still match it.
[power]
sources.VDD = [
    ["M9", 20.08, 25], ["M9", 30.08, 25], ["M9", 20.08, 75], ["M9", 30.08, 75],
    ["M9", 20.08, 125], ["M9", 30.08, 125], ["M9", 20.08, 175], ["M9", 30.08, 175],
    ["M9", 20.08, 225], ["M9", 30.08, 225], ["M9", 20.08, 275], ["M9", 30.08, 275],
    ["M9", 20.08, 325], ["M9", 30.08, 325], ["M9", 20.08, 375], ["M9", 30.08, 375],
    ["M9", 20.08, 425], ["M9", 30.08, 425], ["M9", 20.08, 475], ["M9", 30.08, 475],
    ["M9", 70.08, 25], ["M9", 80.08, 25], ["M9", 70.08, 75], ["M9", 80.08, 75],
    ["M9", 70.08, 125], ["M9", 80.08, 125], ["M9", 70.08, 175], ["M9", 80.08, 175],
    ["M9", 70.08, 225], ["M9", 80.08, 225], ["M9", 70.08, 275], ["M9", 80.08, 275],
    ["M9", 70.08, 325], ["M9", 80.08, 325], ["M9", 70.08, 375], ["M9", 80.08, 375],
    ["M9", 70.08, 425], ["M9", 80.08, 425], ["M9", 70.08, 475], ["M9", 80.08, 475],
    ["M9", 120.08, 25], ["M9", 130.08, 25], ["M9", 120.08, 75], ["M9", 130.08, 75],
    ["M9", 120.08, 125], ["M9", 130.08, 125], ["M9", 120.08, 175], ["M9", 130.08, 175],
    ["M9", 120.08, 225], ["M9", 130.08, 225], ["M9", 120.08, 275], ["M9", 130.08, 275],
    ["M9", 120.08, 325], ["M9", 130.08, 325], ["M9", 120.08, 375], ["M9", 130.08, 375],
    ["M9", 120.08, 425], ["M9", 130.08, 425], ["M9", 120.08, 475], ["M9", 130.08, 475],
    ["M9", 170.08, 25], ["M9", 180.08, 25], ["M9", 170.08, 75], ["M9", 180.08, 75],
    ["M9", 170.08, 125], ["M9", 180.08, 125], ["M9", 170.08, 175], ["M9", 180.08, 175],
    ["M9", 170.08, 225], ["M9", 180.08, 225], ["M9", 170.08, 275], ["M9", 180.08, 275],
    ["M9", 170.08, 325], ["M9", 180.08, 325], ["M9", 170.08, 375], ["M9", 180.08, 375],
    ["M9", 170.08, 425], ["M9", 180.08, 425], ["M9", 170.08, 475], ["M9", 180.08, 475],
    ["M9", 220.08, 25], ["M9", 230.08, 25], ["M9", 220.08, 75], ["M9", 230.08, 75],
    ["M9", 220.08, 125], ["M9", 230.08, 125], ["M9", 220.08, 175], ["M9", 230.08, 175],
    ["M9", 220.08, 225], ["M9", 230.08, 225], ["M9", 220.08, 275], ["M9", 230.08, 275],
    ["M9", 220.08, 325], ["M9", 230.08, 325], ["M9", 220.08, 375], ["M9", 230.08, 375],
    ["M9", 220.08, 425], ["M9", 230.08, 425], ["M9", 220.08, 475], ["M9", 230.08, 475],
    ["M9", 270.08, 25], ["M9", 280.08, 25], ["M9", 270.08, 75], ["M9", 280.08, 75],
    ["M9", 270.08, 125], ["M9", 280.08, 125], ["M9", 270.08, 175], ["M9", 280.08, 175],
    ["M9", 270.08, 225], ["M9", 280.08, 225], ["M9", 270.08, 275], ["M9", 280.08, 275],
    ["M9", 270.08, 325], ["M9", 280.08, 325], ["M9", 270.08, 375], ["M9", 280.08, 375],
    ["M9", 270.08, 425], ["M9", 280.08, 425], ["M9", 270.08, 475], ["M9", 280.08, 475],
    ["M9", 320.08, 25], ["M9", 330.08, 25], ["M9", 320.08, 75], ["M9", 330.08, 75],
    ["M9", 320.08, 125], ["M9", 330.08, 125], ["M9", 320.08, 175], ["M9", 330.08, 175],
    ["M9", 320.08, 225], ["M9", 330.08, 225], ["M9", 320.08, 275], ["M9", 330.08, 275],
    ["M9", 320.08, 325], ["M9", 330.08, 325], ["M9", 320.08, 375], ["M9", 330.08, 375],
    ["M9", 320.08, 425], ["M9", 330.08, 425], ["M9", 320.08, 475], ["M9", 330.08, 475],
    ["M9", 370.08, 25], ["M9", 380.08, 25], ["M9", 370.08, 75], ["M9", 380.08, 75],
    ["M9", 370.08, 125], ["M9", 380.08, 125], ["M9", 370.08, 175], ["M9", 380.08, 175],
    ["M9", 370.08, 225], ["M9", 380.08, 225], ["M9", 370.08, 275], ["M9", 380.08, 275],
    ["M9", 370.08, 325], ["M9", 380.08, 325], ["M9", 370.08, 375], ["M9", 380.08, 375],
    ["M9", 370.08, 425], ["M9", 380.08, 425], ["M9", 370.08, 475], ["M9", 380.08, 475],
]
sources.VSS = [
    ["M9", 45.08, 50], ["M9", 55.08, 50], ["M9", 45.08, 100], ["M9", 55.08, 100],
    ["M9", 45.08, 150], ["M9", 55.08, 150], ["M9", 45.08, 200], ["M9", 55.08, 200],
    ["M9", 45.08, 250], ["M9", 55.08, 250], ["M9", 45.08, 300], ["M9", 55.08, 300],
    ["M9", 45.08, 350], ["M9", 55.08, 350], ["M9", 45.08, 400], ["M9", 55.08, 400],
    ["M9", 45.08, 450], ["M9", 55.08, 450], ["M9", 95.08, 50], ["M9", 105.08, 50],
    ["M9", 95.08, 100], ["M9", 105.08, 100], ["M9", 95.08, 150], ["M9", 105.08, 150],
    ["M9", 95.08, 200], ["M9", 105.08, 200], ["M9", 95.08, 250], ["M9", 105.08, 250],
    ["M9", 95.08, 300], ["M9", 105.08, 300], ["M9", 95.08, 350], ["M9", 105.08, 350],
    ["M9", 95.08, 400], ["M9", 105.08, 400], ["M9", 95.08, 450], ["M9", 105.08, 450],
    ["M9", 145.08, 50], ["M9", 155.08, 50], ["M9", 145.08, 100], ["M9", 155.08, 100],
    ["M9", 145.08, 150], ["M9", 155.08, 150], ["M9", 145.08, 200], ["M9", 155.08, 200],
    ["M9", 145.08, 250], ["M9", 155.08, 250], ["M9", 145.08, 300], ["M9", 155.08, 300],
    ["M9", 145.08, 350], ["M9", 155.08, 350], ["M9", 145.08, 400], ["M9", 155.08, 400],
    ["M9", 145.08, 450], ["M9", 155.08, 450], ["M9", 195.08, 50], ["M9", 205.08, 50],
    ["M9", 195.08, 100], ["M9", 205.08, 100], ["M9", 195.08, 150], ["M9", 205.08, 150],
    ["M9", 195.08, 200], ["M9", 205.08, 200], ["M9", 195.08, 250], ["M9", 205.08, 250],
    ["M9", 195.08, 300], ["M9", 205.08, 300], ["M9", 195.08, 350], ["M9", 205.08, 350],
    ["M9", 195.08, 400], ["M9", 205.08, 400], ["M9", 195.08, 450], ["M9", 205.08, 450],
    ["M9", 245.08, 50], ["M9", 255.08, 50], ["M9", 245.08, 100], ["M9", 255.08, 100],
    ["M9", 245.08, 150], ["M9", 255.08, 150], ["M9", 245.08, 200], ["M9", 255.08, 200],
    ["M9", 245.08, 250], ["M9", 255.08, 250], ["M9", 245.08, 300], ["M9", 255.08, 300],
    ["M9", 245.08, 350], ["M9", 255.08, 350], ["M9", 245.08, 400], ["M9", 255.08, 400],
    ["M9", 245.08, 450], ["M9", 255.08, 450], ["M9", 295.08, 50], ["M9", 305.08, 50],
    ["M9", 295.08, 100], ["M9", 305.08, 100], ["M9", 295.08, 150], ["M9", 305.08, 150],
    ["M9", 295.08, 200], ["M9", 305.08, 200], ["M9", 295.08, 250], ["M9", 305.08, 250],
    ["M9", 295.08, 300], ["M9", 305.08, 300], ["M9", 295.08, 350], ["M9", 305.08, 350],
    ["M9", 295.08, 400], ["M9", 305.08, 400], ["M9", 295.08, 450], ["M9", 305.08, 450],
    ["M9", 345.08, 50], ["M9", 355.08, 50], ["M9", 345.08, 100], ["M9", 355.08, 100],
    ["M9", 345.08, 150], ["M9", 355.08, 150], ["M9", 345.08, 200], ["M9", 355.08, 200],
    ["M9", 345.08, 250], ["M9", 355.08, 250], ["M9", 345.08, 300], ["M9", 355.08, 300],
    ["M9", 345.08, 350], ["M9", 355.08, 350], ["M9", 345.08, 400], ["M9", 355.08, 400],
    ["M9", 345.08, 450], ["M9", 355.08, 450], ["M9", 395.08, 50], ["M9", 395.08, 100],
    ["M9", 395.08, 150], ["M9", 395.08, 200], ["M9", 395.08, 250], ["M9", 395.08, 300],
    ["M9", 395.08, 350], ["M9", 395.08, 400], ["M9", 395.08, 450],
]
