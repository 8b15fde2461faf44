# ============================================================================
# floorplan.tcl : corr_tile outline, grid, pins and scan flops
# ============================================================================

source flow/corr_tile/setup.tcl
open_netlist $build_dir/1_synth.v

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The core holds the synthesized cells at 58%, each flop at the area of its
# scan twin, since the swap below enlarges the flops inside a fixed outline.
set utilization 0.58
set aspect      1.2
set margin      0.54
set core_needed [expr {([cell_area] + [scan_swap_growth]) / $utilization}]

# Height over width is 1.2 for the die. The height is a whole number of
# 2.16 um steps (8 rows, 45 M4 tracks), the width of 0.432 um (8 sites,
# 9 M5 tracks), so that pins stay on the top's tracks. The width solves
# (width - 2 margin) (1.2 width - 2 margin) = core area.
set sum     [expr {2 * $margin * (1 + $aspect)}]
set width   [expr {($sum + sqrt($sum * $sum - 4 * $aspect * (4 * $margin * $margin - $core_needed))) / (2 * $aspect)}]
set height  [expr {2.16 * ceil($aspect * $width / 2.16)}]
set width   [expr {0.432 * round($height / $aspect / 0.432)}]
set width   [format %.3f $width]
set height  [format %.3f $height]
puts "floorplan: die $width x $height um for [format %.0f $core_needed] um2 of core"

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $kit/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master  TAPCELL_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# M1 and M2 rails, M5 and M6 straps, supply pins on M6
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe  -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe  -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe  -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Every pin stands where the routed tile of release 1.1 put it, so that both
# grades share one footprint. Row r's band there holds row byte r and column
# bytes 2r and 2r+1 on the west edge, the dump bits leave at the middle of
# the east edge, and chain k enters and leaves in stripe k of the width.
place_planned_pins flow/corr_tile/pin_plan.txt

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
scan_swap scan_en

save_stage 2_floorplan
