# ============================================================================
# corr_tile_vt.toml : sign-off configuration of the Vt-recovered tile
# ============================================================================
# The closed tile of corr_tile.toml after the threshold-voltage recovery
# (eco/vt_recover.tcl): the same design, limits, modes and budgets, with the
# layout of the ECO's build folder, frozen against the closed tile.

include = "signoff/corr_tile.limits.toml"
design  = "designs/corr_tile.json"

[files]
synth = "build/corr_tile/1_synth.v"
def   = "build/eco/corr_tile/6_final.def"
gds   = "build/eco/corr_tile/6_final.gds"

# The ECO only changes cells' masters between threshold voltages of one
# footprint: ports, pins, outline, placement, logic and every layer's wires,
# vias and fill stay those of the closed tile.
[frozen]
start  = "build/corr_tile/6_final.def"
keep   = ["ports", "pins", "outline", "placement", "logic"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a Vt recovery swaps masters of one footprint on the routed tile"

# ----------------------------------------------------------------------------
# Goal of the recovery
# ----------------------------------------------------------------------------
# Leakage at the sign-off power corner (SS): 0.176 mW before the recovery
# and 0.130 mW after it with 20 ps of setup margin (runs/, Vt recovery);
# the bound kept it within 1% of that, 0.131 mW. From release 1.3 on the
# bound adds the 84 spare cells' own share, 0.14 uW at SS (make
# spare-leakage, run 019).
[[goal]]
figure = "leakage_power_mw"
max    = 0.1312

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# The constraints take the grade's mission period from CLK_PERIOD_PS.
[[mode]]
name = "func"
sdc  = ["constraints/corr_tile.func.sdc"]
vars = { CLK_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc  = ["constraints/corr_tile.shift.sdc"]
vars = { CLK_PERIOD_PS = "909" }

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The top's head registers launch the inputs and its dump registers capture
# the outputs, 550 ps from the mean clock arrival on each side of the channel.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched after placement"

# ----------------------------------------------------------------------------
# Memories of the surrounding design
# ----------------------------------------------------------------------------
# The tile is tested where it stands, in the top's bench, which needs the
# models of the top's memories.
[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]
