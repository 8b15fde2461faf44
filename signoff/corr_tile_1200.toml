# ============================================================================
# corr_tile_1200.toml : sign-off configuration of the 1.2 GHz tile
# ============================================================================

include = "signoff/corr_tile_1200.limits.toml"
design  = "designs/corr_tile_1200.json"

[files]
synth = "build/grade_1200/corr_tile/1_synth.v"
def   = "build/grade_1200/corr_tile/6_final.def"
gds   = "build/grade_1200/corr_tile/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# The constraints take the grade's mission period from CLK_PERIOD_PS.
[[mode]]
name = "func"
sdc  = ["constraints/corr_tile.func.sdc"]
vars = { CLK_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc  = ["constraints/corr_tile.shift.sdc"]
vars = { CLK_PERIOD_PS = "833" }

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The top's head registers launch the inputs and its dump registers capture
# the outputs, 550 ps from the mean clock arrival on each side of the channel.
# The sample and reset inputs reach every tile at least 17, 11 and 19 ps
# after the tile's mean clock arrival (the earliest over the sixteen tiles
# at FF, less 5 ps), so their minimum input delays are that much; every
# other input keeps 0 ps.
[[timing.port]]
name      = "row_smp*"
modes     = ["func"]
input_ns  = [0.017, 0.550]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "col_smp*"
modes     = ["func"]
input_ns  = [0.011, 0.550]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "rst_n"
modes     = ["func"]
input_ns  = [0.019, 0.550]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "row_smp*"
modes     = ["shift"]
input_ns  = [0.017, 3.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "col_smp*"
modes     = ["shift"]
input_ns  = [0.011, 3.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "rst_n"
modes     = ["shift"]
input_ns  = [0.019, 3.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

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
