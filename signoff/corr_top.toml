# ============================================================================
# corr_top.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/corr_top.limits.toml"
design  = "designs/corr_top.json"

[files]
synth = "build/corr_top/1_synth.v"
def   = "build/corr_top/6_final.def"
gds   = "build/corr_top/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# The constraints take the grade's mission period from CLK_PERIOD_PS.
[[mode]]
name = "func"
sdc  = ["constraints/corr_top.func.sdc"]
vars = { CLK_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc  = ["constraints/corr_top.shift.sdc"]
vars = { CLK_PERIOD_PS = "909" }

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The register files and the servo SRAM are the kit's, with the project's
# own models. The tile is the hardened corr_tile, seen through the views
# written from its own layout; the levels check reads the tile's whole run
# that make signoff-tile writes.
[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name   = "corr_tile"
lef    = "build/corr_tile/views/corr_tile.lef"
gds    = "build/corr_tile/6_final.gds"
report = "build/signoff/corr_tile/report.json"

[macro.lib]
slow    = "build/corr_tile/views/corr_tile_SS.lib"
typical = "build/corr_tile/views/corr_tile_TT.lib"
fast    = "build/corr_tile/views/corr_tile_FF.lib"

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
    ["M9", 20.08, 25], ["M9", 26.08, 25], ["M9", 32.08, 25], ["M9", 20.08, 75],
    ["M9", 26.08, 75], ["M9", 32.08, 75], ["M9", 20.08, 125], ["M9", 26.08, 125],
    ["M9", 32.08, 125], ["M9", 20.08, 175], ["M9", 26.08, 175], ["M9", 32.08, 175],
    ["M9", 20.08, 225], ["M9", 26.08, 225], ["M9", 32.08, 225], ["M9", 20.08, 275],
    ["M9", 26.08, 275], ["M9", 32.08, 275], ["M9", 20.08, 325], ["M9", 26.08, 325],
    ["M9", 32.08, 325], ["M9", 20.08, 375], ["M9", 26.08, 375], ["M9", 32.08, 375],
    ["M9", 20.08, 425], ["M9", 26.08, 425], ["M9", 32.08, 425], ["M9", 20.08, 475],
    ["M9", 26.08, 475], ["M9", 32.08, 475], ["M9", 68.08, 25], ["M9", 74.08, 25],
    ["M9", 80.08, 25], ["M9", 68.08, 75], ["M9", 74.08, 75], ["M9", 80.08, 75],
    ["M9", 68.08, 125], ["M9", 74.08, 125], ["M9", 80.08, 125], ["M9", 68.08, 175],
    ["M9", 74.08, 175], ["M9", 80.08, 175], ["M9", 68.08, 225], ["M9", 74.08, 225],
    ["M9", 80.08, 225], ["M9", 68.08, 275], ["M9", 74.08, 275], ["M9", 80.08, 275],
    ["M9", 68.08, 325], ["M9", 74.08, 325], ["M9", 80.08, 325], ["M9", 68.08, 375],
    ["M9", 74.08, 375], ["M9", 80.08, 375], ["M9", 68.08, 425], ["M9", 74.08, 425],
    ["M9", 80.08, 425], ["M9", 68.08, 475], ["M9", 74.08, 475], ["M9", 80.08, 475],
    ["M9", 116.08, 25], ["M9", 122.08, 25], ["M9", 128.08, 25], ["M9", 116.08, 75],
    ["M9", 122.08, 75], ["M9", 128.08, 75], ["M9", 116.08, 125], ["M9", 122.08, 125],
    ["M9", 128.08, 125], ["M9", 116.08, 175], ["M9", 122.08, 175], ["M9", 128.08, 175],
    ["M9", 116.08, 225], ["M9", 122.08, 225], ["M9", 128.08, 225], ["M9", 116.08, 275],
    ["M9", 122.08, 275], ["M9", 128.08, 275], ["M9", 116.08, 325], ["M9", 122.08, 325],
    ["M9", 128.08, 325], ["M9", 116.08, 375], ["M9", 122.08, 375], ["M9", 128.08, 375],
    ["M9", 116.08, 425], ["M9", 122.08, 425], ["M9", 128.08, 425], ["M9", 116.08, 475],
    ["M9", 122.08, 475], ["M9", 128.08, 475], ["M9", 170.08, 25], ["M9", 176.08, 25],
    ["M9", 182.08, 25], ["M9", 170.08, 75], ["M9", 176.08, 75], ["M9", 182.08, 75],
    ["M9", 170.08, 125], ["M9", 176.08, 125], ["M9", 182.08, 125], ["M9", 170.08, 175],
    ["M9", 176.08, 175], ["M9", 182.08, 175], ["M9", 170.08, 225], ["M9", 176.08, 225],
    ["M9", 182.08, 225], ["M9", 170.08, 275], ["M9", 176.08, 275], ["M9", 182.08, 275],
    ["M9", 170.08, 325], ["M9", 176.08, 325], ["M9", 182.08, 325], ["M9", 170.08, 375],
    ["M9", 176.08, 375], ["M9", 182.08, 375], ["M9", 170.08, 425], ["M9", 176.08, 425],
    ["M9", 182.08, 425], ["M9", 170.08, 475], ["M9", 176.08, 475], ["M9", 182.08, 475],
    ["M9", 218.08, 25], ["M9", 224.08, 25], ["M9", 230.08, 25], ["M9", 218.08, 75],
    ["M9", 224.08, 75], ["M9", 230.08, 75], ["M9", 218.08, 125], ["M9", 224.08, 125],
    ["M9", 230.08, 125], ["M9", 218.08, 175], ["M9", 224.08, 175], ["M9", 230.08, 175],
    ["M9", 218.08, 225], ["M9", 224.08, 225], ["M9", 230.08, 225], ["M9", 218.08, 275],
    ["M9", 224.08, 275], ["M9", 230.08, 275], ["M9", 218.08, 325], ["M9", 224.08, 325],
    ["M9", 230.08, 325], ["M9", 218.08, 375], ["M9", 224.08, 375], ["M9", 230.08, 375],
    ["M9", 218.08, 425], ["M9", 224.08, 425], ["M9", 230.08, 425], ["M9", 218.08, 475],
    ["M9", 224.08, 475], ["M9", 230.08, 475], ["M9", 266.08, 25], ["M9", 272.08, 25],
    ["M9", 278.08, 25], ["M9", 266.08, 75], ["M9", 272.08, 75], ["M9", 278.08, 75],
    ["M9", 266.08, 125], ["M9", 272.08, 125], ["M9", 278.08, 125], ["M9", 266.08, 175],
    ["M9", 272.08, 175], ["M9", 278.08, 175], ["M9", 266.08, 225], ["M9", 272.08, 225],
    ["M9", 278.08, 225], ["M9", 266.08, 275], ["M9", 272.08, 275], ["M9", 278.08, 275],
    ["M9", 266.08, 325], ["M9", 272.08, 325], ["M9", 278.08, 325], ["M9", 266.08, 375],
    ["M9", 272.08, 375], ["M9", 278.08, 375], ["M9", 266.08, 425], ["M9", 272.08, 425],
    ["M9", 278.08, 425], ["M9", 266.08, 475], ["M9", 272.08, 475], ["M9", 278.08, 475],
    ["M9", 320.08, 25], ["M9", 326.08, 25], ["M9", 332.08, 25], ["M9", 320.08, 75],
    ["M9", 326.08, 75], ["M9", 332.08, 75], ["M9", 320.08, 125], ["M9", 326.08, 125],
    ["M9", 332.08, 125], ["M9", 320.08, 175], ["M9", 326.08, 175], ["M9", 332.08, 175],
    ["M9", 320.08, 225], ["M9", 326.08, 225], ["M9", 332.08, 225], ["M9", 320.08, 275],
    ["M9", 326.08, 275], ["M9", 332.08, 275], ["M9", 320.08, 325], ["M9", 326.08, 325],
    ["M9", 332.08, 325], ["M9", 320.08, 375], ["M9", 326.08, 375], ["M9", 332.08, 375],
    ["M9", 320.08, 425], ["M9", 326.08, 425], ["M9", 332.08, 425], ["M9", 320.08, 475],
    ["M9", 326.08, 475], ["M9", 332.08, 475], ["M9", 368.08, 25], ["M9", 374.08, 25],
    ["M9", 380.08, 25], ["M9", 368.08, 75], ["M9", 374.08, 75], ["M9", 380.08, 75],
    ["M9", 368.08, 125], ["M9", 374.08, 125], ["M9", 380.08, 125], ["M9", 368.08, 175],
    ["M9", 374.08, 175], ["M9", 380.08, 175], ["M9", 368.08, 225], ["M9", 374.08, 225],
    ["M9", 380.08, 225], ["M9", 368.08, 275], ["M9", 374.08, 275], ["M9", 380.08, 275],
    ["M9", 368.08, 325], ["M9", 374.08, 325], ["M9", 380.08, 325], ["M9", 368.08, 375],
    ["M9", 374.08, 375], ["M9", 380.08, 375], ["M9", 368.08, 425], ["M9", 374.08, 425],
    ["M9", 380.08, 425], ["M9", 368.08, 475], ["M9", 374.08, 475], ["M9", 380.08, 475],
]
sources.VSS = [
    ["M9", 41.08, 50], ["M9", 47.08, 50], ["M9", 53.08, 50], ["M9", 41.08, 100],
    ["M9", 47.08, 100], ["M9", 53.08, 100], ["M9", 41.08, 150], ["M9", 47.08, 150],
    ["M9", 53.08, 150], ["M9", 41.08, 200], ["M9", 47.08, 200], ["M9", 53.08, 200],
    ["M9", 41.08, 250], ["M9", 47.08, 250], ["M9", 53.08, 250], ["M9", 41.08, 300],
    ["M9", 47.08, 300], ["M9", 53.08, 300], ["M9", 41.08, 350], ["M9", 47.08, 350],
    ["M9", 53.08, 350], ["M9", 41.08, 400], ["M9", 47.08, 400], ["M9", 53.08, 400],
    ["M9", 41.08, 450], ["M9", 47.08, 450], ["M9", 53.08, 450], ["M9", 95.08, 50],
    ["M9", 101.08, 50], ["M9", 107.08, 50], ["M9", 95.08, 100], ["M9", 101.08, 100],
    ["M9", 107.08, 100], ["M9", 95.08, 150], ["M9", 101.08, 150], ["M9", 107.08, 150],
    ["M9", 95.08, 200], ["M9", 101.08, 200], ["M9", 107.08, 200], ["M9", 95.08, 250],
    ["M9", 101.08, 250], ["M9", 107.08, 250], ["M9", 95.08, 300], ["M9", 101.08, 300],
    ["M9", 107.08, 300], ["M9", 95.08, 350], ["M9", 101.08, 350], ["M9", 107.08, 350],
    ["M9", 95.08, 400], ["M9", 101.08, 400], ["M9", 107.08, 400], ["M9", 95.08, 450],
    ["M9", 101.08, 450], ["M9", 107.08, 450], ["M9", 143.08, 50], ["M9", 149.08, 50],
    ["M9", 155.08, 50], ["M9", 143.08, 100], ["M9", 149.08, 100], ["M9", 155.08, 100],
    ["M9", 143.08, 150], ["M9", 149.08, 150], ["M9", 155.08, 150], ["M9", 143.08, 200],
    ["M9", 149.08, 200], ["M9", 155.08, 200], ["M9", 143.08, 250], ["M9", 149.08, 250],
    ["M9", 155.08, 250], ["M9", 143.08, 300], ["M9", 149.08, 300], ["M9", 155.08, 300],
    ["M9", 143.08, 350], ["M9", 149.08, 350], ["M9", 155.08, 350], ["M9", 143.08, 400],
    ["M9", 149.08, 400], ["M9", 155.08, 400], ["M9", 143.08, 450], ["M9", 149.08, 450],
    ["M9", 155.08, 450], ["M9", 191.08, 50], ["M9", 197.08, 50], ["M9", 203.08, 50],
    ["M9", 191.08, 100], ["M9", 197.08, 100], ["M9", 203.08, 100], ["M9", 191.08, 150],
    ["M9", 197.08, 150], ["M9", 203.08, 150], ["M9", 191.08, 200], ["M9", 197.08, 200],
    ["M9", 203.08, 200], ["M9", 191.08, 250], ["M9", 197.08, 250], ["M9", 203.08, 250],
    ["M9", 191.08, 300], ["M9", 197.08, 300], ["M9", 203.08, 300], ["M9", 191.08, 350],
    ["M9", 197.08, 350], ["M9", 203.08, 350], ["M9", 191.08, 400], ["M9", 197.08, 400],
    ["M9", 203.08, 400], ["M9", 191.08, 450], ["M9", 197.08, 450], ["M9", 203.08, 450],
    ["M9", 245.08, 50], ["M9", 251.08, 50], ["M9", 257.08, 50], ["M9", 245.08, 100],
    ["M9", 251.08, 100], ["M9", 257.08, 100], ["M9", 245.08, 150], ["M9", 251.08, 150],
    ["M9", 257.08, 150], ["M9", 245.08, 200], ["M9", 251.08, 200], ["M9", 257.08, 200],
    ["M9", 245.08, 250], ["M9", 251.08, 250], ["M9", 257.08, 250], ["M9", 245.08, 300],
    ["M9", 251.08, 300], ["M9", 257.08, 300], ["M9", 245.08, 350], ["M9", 251.08, 350],
    ["M9", 257.08, 350], ["M9", 245.08, 400], ["M9", 251.08, 400], ["M9", 257.08, 400],
    ["M9", 245.08, 450], ["M9", 251.08, 450], ["M9", 257.08, 450], ["M9", 293.08, 50],
    ["M9", 299.08, 50], ["M9", 305.08, 50], ["M9", 293.08, 100], ["M9", 299.08, 100],
    ["M9", 305.08, 100], ["M9", 293.08, 150], ["M9", 299.08, 150], ["M9", 305.08, 150],
    ["M9", 293.08, 200], ["M9", 299.08, 200], ["M9", 305.08, 200], ["M9", 293.08, 250],
    ["M9", 299.08, 250], ["M9", 305.08, 250], ["M9", 293.08, 300], ["M9", 299.08, 300],
    ["M9", 305.08, 300], ["M9", 293.08, 350], ["M9", 299.08, 350], ["M9", 305.08, 350],
    ["M9", 293.08, 400], ["M9", 299.08, 400], ["M9", 305.08, 400], ["M9", 293.08, 450],
    ["M9", 299.08, 450], ["M9", 305.08, 450], ["M9", 341.08, 50], ["M9", 347.08, 50],
    ["M9", 353.08, 50], ["M9", 341.08, 100], ["M9", 347.08, 100], ["M9", 353.08, 100],
    ["M9", 341.08, 150], ["M9", 347.08, 150], ["M9", 353.08, 150], ["M9", 341.08, 200],
    ["M9", 347.08, 200], ["M9", 353.08, 200], ["M9", 341.08, 250], ["M9", 347.08, 250],
    ["M9", 353.08, 250], ["M9", 341.08, 300], ["M9", 347.08, 300], ["M9", 353.08, 300],
    ["M9", 341.08, 350], ["M9", 347.08, 350], ["M9", 353.08, 350], ["M9", 341.08, 400],
    ["M9", 347.08, 400], ["M9", 353.08, 400], ["M9", 341.08, 450], ["M9", 347.08, 450],
    ["M9", 353.08, 450], ["M9", 395.08, 50], ["M9", 401.08, 50], ["M9", 395.08, 100],
    ["M9", 401.08, 100], ["M9", 395.08, 150], ["M9", 401.08, 150], ["M9", 395.08, 200],
    ["M9", 401.08, 200], ["M9", 395.08, 250], ["M9", 401.08, 250], ["M9", 395.08, 300],
    ["M9", 401.08, 300], ["M9", 395.08, 350], ["M9", 401.08, 350], ["M9", 395.08, 400],
    ["M9", 401.08, 400], ["M9", 395.08, 450], ["M9", 401.08, 450],
]
